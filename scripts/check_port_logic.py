#!/usr/bin/env python3
"""Logic between the pins and their registers in a flat netlist.

Counts the logic cells (buffers and inverters left out) on the worst path from
each input pin to a register or macro pin, and from a register to each output
pin. Data inputs and outputs must have none; handshake inputs are reported.
"""
import argparse
import fnmatch
import re
import sys
from collections import defaultdict


def pin_directions(lef_files):
    directions = {}
    for path in lef_files:
        macro = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin:
                    directions.setdefault(macro, {})[pin] = words[1]
                    directions[macro][re.sub(r"\[\d+\]$", "", pin)] = words[1]
                elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                    pin = None
    return directions


def read_netlist(path, top):
    text = open(path).read()
    start = re.search(r"^module\s+%s\b" % re.escape(top), text, re.M)
    if not start:
        raise SystemExit(f"no module {top} in {path}")
    body = text[start.end():text.index("endmodule", start.end())]
    header_end = body.index(");")
    ports = {"input": [], "output": []}
    declarations = body[header_end + 2:]
    for kind, _, names in re.findall(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", declarations, re.M):
        ports[kind] += [name.strip() for name in names.split(",") if name.strip()]
    cells = []
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
    for master, name, connections in statement.findall(declarations):
        if master in ("input", "output", "wire", "assign", "supply0", "supply1"):
            continue
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", connections))
        cells.append((master, name, pins))
    assigns = re.findall(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", declarations, re.M)
    return ports, cells, assigns


def bit_nets(port, nets):
    pattern = re.compile(re.escape(port) + r"(\s*\[\d+\])?")
    return [net for net in nets if pattern.fullmatch(net)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--top", default="arl")
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--handshake", nargs="+", default=[])
    parser.add_argument("--free", nargs="+", default=[], help="ports exempt from the rule, with their reason given in the specification")
    args = parser.parse_args()

    directions = pin_directions(args.lef)
    ports, cells, assigns = read_netlist(args.netlist, args.top)
    if not ports["input"] or not ports["output"] or not cells:
        print("CHECK port_logic FAIL the netlist has no ports or no cells")
        return 1

    loads = defaultdict(list)
    drivers = {}
    unknown = set()
    for master, name, pins in cells:
        if master not in directions:
            unknown.add(master)
            continue
        for pin, connection in pins.items():
            direction = directions[master].get(pin)
            if direction is None:
                unknown.add(f"{master}.{pin}")
                continue
            # a bus pin connects a list of nets
            for net in connection.strip("{}").split(","):
                net = net.strip()
                if not net or re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net):
                    continue
                if direction == "OUTPUT":
                    drivers[net] = (master, name, pins)
                else:
                    loads[net].append((master, name, pin, pins))
    if unknown:
        print(f"CHECK port_logic FAIL cells or pins not in the LEF: {', '.join(sorted(unknown)[:5])}")
        return 1
    # plain assigns join two nets
    aliases = defaultdict(list)
    for left, right in assigns:
        aliases[right.strip()].append(left.strip())
        aliases[left.strip()].append(right.strip())

    def sequential(master, pin=None):
        pins = directions[master]
        if "CLK" in pins or master.startswith("fake"):
            return True
        return False

    def passive(master):
        return master.startswith(("BUF", "INV", "HB"))

    def cells_after(net):
        worst = 0
        stack = [(net, 0)]
        seen = {}
        while stack:
            current, depth = stack.pop()
            if seen.get(current, -1) >= depth:
                continue
            seen[current] = depth
            for alias in aliases.get(current, []):
                stack.append((alias, depth))
            for master, name, pin, pins in loads.get(current, []):
                if sequential(master):
                    worst = max(worst, depth)
                    continue
                step = depth if passive(master) else depth + 1
                for out_pin, out_net in pins.items():
                    if directions[master].get(out_pin) == "OUTPUT":
                        stack.append((out_net, step))
        return worst

    def cells_before(net):
        worst = 0
        stack = [(net, 0)]
        seen = {}
        while stack:
            current, depth = stack.pop()
            if seen.get(current, -1) >= depth:
                continue
            seen[current] = depth
            for alias in aliases.get(current, []):
                stack.append((alias, depth))
            if current not in drivers:
                continue
            master, name, pins = drivers[current]
            if sequential(master):
                worst = max(worst, depth)
                continue
            step = depth if passive(master) else depth + 1
            for in_pin, in_net in pins.items():
                if directions[master].get(in_pin) == "INPUT":
                    stack.append((in_net, step))
        return worst

    def matches(port, patterns):
        return any(fnmatch.fnmatch(port, pattern) for pattern in patterns)

    all_nets = set(loads) | set(drivers) | set(aliases)
    failures = []
    print(f"{'port':<20} {'dir':<4} {'kind':<10} logic cells")
    for port in ports["input"]:
        nets = bit_nets(port, all_nets)
        depth = max((cells_after(net) for net in nets), default=0)
        kind = "handshake" if matches(port, args.handshake) else "free" if matches(port, args.free) else "data"
        print(f"{port:<20} {'in':<4} {kind:<10} {depth}")
        if kind == "data" and depth > 0:
            failures.append(f"{port} in {depth}")
    for port in ports["output"]:
        nets = bit_nets(port, all_nets)
        depth = max((cells_before(net) for net in nets), default=0)
        kind = "free" if matches(port, args.free) else "data"
        print(f"{port:<20} {'out':<4} {kind:<10} {depth}")
        if kind == "data" and depth > 0:
            failures.append(f"{port} out {depth}")
    if failures:
        print(f"CHECK port_logic FAIL logic between pin and register: {', '.join(failures)}")
        return 1
    print("CHECK port_logic PASS data ports reach their registers through buffers and inverters only")
    return 0


if __name__ == "__main__":
    sys.exit(main())
