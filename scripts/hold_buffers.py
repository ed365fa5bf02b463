#!/usr/bin/env python3
"""Hold buffers of a routed DEF, counted by the path that each one delays."""
import argparse
import re
import sys
from collections import defaultdict

from layout_text import ReadError, read_text

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs, for the pin directions")
parser.add_argument("--netlist", help="the layout's Verilog netlist, whose hold buffers must match the DEF's")
parser.add_argument("--max", type=int, help="most hold buffers allowed")
parser.add_argument("--tsv", help="one line per hold buffer")
parser.add_argument("--hold", default=r"hold[0-9]+", help="names of the hold buffers")
parser.add_argument("--scan-flops", default=r"^SDFH", help="masters of the scan flops")
parser.add_argument("--macros", default=r"^fake(ram|regfile)", help="masters that are macros")
arguments = parser.parse_args()

CLASSES = ("scan hop within a leaf", "scan hop across leaves", "port", "macro pin", "functional")
HOLD = re.compile(arguments.hold)
SCAN_FLOP = re.compile(arguments.scan_flops)
MACRO = re.compile(arguments.macros)


def verdict(passed, figure, code=1):
    print(f"CHECK hold_buffers {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else code)


# LEF pin directions

def read_directions(paths):
    directions = {}
    for path in paths:
        text = read_text(path)
        for match in re.finditer(r"^\s*MACRO\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.MULTILINE | re.DOTALL):
            master, body = match.groups()
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.MULTILINE | re.DOTALL):
                direction = re.search(r"^\s*DIRECTION\s+(\w+)", pin.group(2), re.MULTILINE)
                use = re.search(r"^\s*USE\s+(\w+)", pin.group(2), re.MULTILINE)
                if use and use.group(1) in ("POWER", "GROUND"):
                    continue
                pins[pin.group(1)] = direction.group(1) if direction else "INPUT"
            directions[master] = pins
    if not directions:
        raise ReadError(f"no MACRO in {' '.join(paths)}")
    return directions


# DEF

SECTIONS_READ = ("COMPONENTS", "PINS", "NETS")
SECTIONS_PASSED = ("VIAS", "NONDEFAULTRULES", "BLOCKAGES", "SPECIALNETS", "REGIONS", "GROUPS", "FILLS", "STYLES",
                   "SCANCHAINS", "PINPROPERTIES", "PROPERTYDEFINITIONS")
STATEMENTS = ("VERSION", "NAMESCASESENSITIVE", "DIVIDERCHAR", "BUSBITCHARS", "DESIGN", "TECHNOLOGY", "UNITS",
              "HISTORY", "DIEAREA", "ROW", "TRACKS", "GCELLGRID")


def connections(tokens, where):
    """Connections (component, pin) at the start of a net statement, up to its first option."""
    found = []
    index = 0
    while index < len(tokens) and tokens[index] not in ("+", ";"):
        if tokens[index] != "(":
            raise ReadError(f"{where}: {tokens[index]} where a connection should be")
        closing = tokens.index(")", index) if ")" in tokens[index:] else None
        inner = tokens[index + 1:closing]
        if closing is None or len(inner) < 2:
            raise ReadError(f"{where}: connection ( {' '.join(inner)}")
        found.append((inner[0], inner[1]))
        index = closing + 1
    return found


def read_def(path):
    components, pins, nets = {}, {}, {}
    counts = {}
    section = None
    statement = None
    statement_open = False
    net_tokens = None
    ended = False
    try:
        handle = open(path)
    except OSError as error:
        raise ReadError(f"can't read {path}: {error.strerror}")
    with handle:
        for number, line in enumerate(handle, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            where = f"{path}:{number}"
            closes = line.rstrip().endswith(";")

            if section is None:
                if statement_open:
                    statement_open = not closes
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    ended = True
                    break
                elif words[0] in SECTIONS_READ + SECTIONS_PASSED:
                    if words[0] in counts:
                        raise ReadError(f"{where}: a second {words[0]} section")
                    section = words[0]
                    declared = int(words[1]) if len(words) > 1 and words[1].isdigit() else None
                    counts[section] = [declared, 0]
                elif words[0] in STATEMENTS:
                    statement_open = not closes
                else:
                    raise ReadError(f"{where}: unknown DEF statement {words[0]}")
                continue

            if words[0] == "END":
                if words[1:2] != [section]:
                    raise ReadError(f"{where}: END {' '.join(words[1:2])} inside {section}")
                if statement_open:
                    raise ReadError(f"{where}: {section} ends inside a statement")
                declared, seen = counts[section]
                if declared is not None and declared != seen:
                    raise ReadError(f"{where}: {section} declares {declared} items and holds {seen}")
                section = None
                continue
            if words[0] == "-":
                if statement_open:
                    raise ReadError(f"{where}: a new {section} item before the last one closed")
                counts[section][1] += 1
                statement = [words[1]]
                statement_open = True
            elif not statement_open:
                raise ReadError(f"{where}: text outside any {section} item")

            if section == "COMPONENTS":
                if words[0] == "-":
                    if len(words) < 3:
                        raise ReadError(f"{where}: component without a master")
                    components[words[1]] = words[2]
            elif section == "PINS":
                statement.extend(words if words[0] != "-" else words[2:])
                if closes:
                    options = dict(zip(statement[1:], statement[2:]))
                    pins[statement[0]] = (options.get("NET", statement[0]), options.get("DIRECTION", "INPUT"))
            elif section == "NETS":
                if words[0] == "-":
                    net_tokens = re.findall(r"\(|\)|;|[^\s();]+", line)[2:]
                elif net_tokens is not None:
                    net_tokens += re.findall(r"\(|\)|;|[^\s();]+", line)
                if net_tokens is not None and ("+" in net_tokens or ";" in net_tokens):
                    nets[statement[0]] = connections(net_tokens, where)
                    net_tokens = None
            statement_open = not closes
    if not ended:
        raise ReadError(f"{path}: no END DESIGN, the file is cut short")
    for name in ("COMPONENTS", "NETS"):
        if name not in counts or counts[name][1] == 0:
            raise ReadError(f"{path}: no {name}")
    return components, pins, nets


def read_netlist_holds(path):
    """Hold buffers of a flat Verilog netlist: name -> (master, {pin: net})."""
    text = read_text(path)
    holds = {}
    for match in re.finditer(r"^\s*(\S+)\s+(\S+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL):
        master, name, body = match.groups()
        if not HOLD.fullmatch(name):
            continue
        ports = {}
        for port in re.finditer(r"\.(\w+)\s*\(\s*(\\\S+|[^\s()]+)\s*\)", body):
            ports[port.group(1)] = port.group(2).lstrip("\\")
        holds[name] = (master, ports)
    return holds


def plain(name):
    return name.replace("\\", "")


try:
    directions = read_directions(arguments.lef)
    components, pins, nets = read_def(arguments.def_file)
except (ReadError, ValueError) as error:
    verdict(False, str(error), 2)

# connectivity
net_of = {}
for net, members in nets.items():
    for component, pin in members:
        if component == "*":
            continue
        if component != "PIN" and component not in components:
            verdict(False, f"net {net} names component {component}, which COMPONENTS lacks", 2)
        if component == "PIN" and pin not in pins:
            verdict(False, f"net {net} names pin {pin}, which PINS lacks", 2)
        net_of[component, pin] = net

holds = sorted((name for name in components if HOLD.fullmatch(name)), key=lambda name: int(re.sub(r"\D", "", name) or 0))
if not holds:
    verdict(False, f"no component named {arguments.hold} in {arguments.def_file}", 2)

hold_pins = {}
for name in holds:
    master = components[name]
    if master not in directions:
        verdict(False, f"{name}: master {master} is in no LEF given", 2)
    inputs = [pin for pin, direction in directions[master].items() if direction == "INPUT"]
    outputs = [pin for pin, direction in directions[master].items() if direction == "OUTPUT"]
    if len(inputs) != 1 or len(outputs) != 1:
        verdict(False, f"{name}: master {master} is not a buffer", 2)
    hold_pins[name] = (inputs[0], outputs[0])


def direction(component, pin):
    if component == "PIN":
        return {"INPUT": "OUTPUT", "OUTPUT": "INPUT"}.get(pins[pin][1], pins[pin][1])
    master = components[component]
    if master not in directions:
        raise ReadError(f"master {master} of {component} is in no LEF given")
    if pin not in directions[master]:
        raise ReadError(f"{component}: {master} has no pin {pin}")
    return directions[master][pin]


def driver(net):
    drivers = [member for member in nets.get(net, ()) if member[0] != "*" and direction(*member) == "OUTPUT"]
    return drivers[0] if drivers else None


def origin(name):
    """The first driver before a chain of hold buffers, or None for an undriven one."""
    seen = set()
    while name not in seen:
        seen.add(name)
        source = driver(net_of.get((name, hold_pins[name][0])))
        if source is None or source[0] not in hold_pins:
            return source
        name = source[0]
    raise ReadError(f"{name} is on a loop of hold buffers")


def sinks(name):
    """The pins after a hold buffer, past any hold buffers that follow it."""
    found, waiting, seen = [], [name], set()
    while waiting:
        current = waiting.pop()
        if current in seen:
            continue
        seen.add(current)
        net = net_of.get((current, hold_pins[current][1]))
        for member in nets.get(net, ()):
            if member[0] == "*" or direction(*member) == "OUTPUT":
                continue
            if member[0] in hold_pins and member[1] == hold_pins[member[0]][0]:
                waiting.append(member[0])
            else:
                found.append(member)
    return sorted(found)


def scan_flop(member, pin):
    return member is not None and member[0] != "PIN" and member[1] == pin and SCAN_FLOP.match(components[member[0]])


def at_port(member, side):
    """A port pin, or the single-input cell that buffers a port (side: that cell's pin on the port net)."""
    if member is None:
        return False
    if member[0] == "PIN":
        return True
    cell = directions.get(components[member[0]], {})
    wanted = [pin for pin, kind in cell.items() if kind == side]
    if len(cell) != 2 or len(wanted) != 1:
        return False
    port_side = "OUTPUT" if side == "INPUT" else "INPUT"
    return any(component == "PIN" and direction(component, pin) == port_side
               for component, pin in nets.get(net_of.get((member[0], wanted[0])), ()))


# Port comes first, then macro pin, then the scan hop. A buffer whose sinks mix
# SI pins with any other pin is functional, because its delay lands on that pin too.
def classify(source, ends):
    if at_port(source, "INPUT") or any(at_port(end, "OUTPUT") for end in ends):
        return "port"
    if any(component != "PIN" and MACRO.match(components[component]) for component, _ in ends):
        return "macro pin"
    if ends and scan_flop(source, "QN") and all(scan_flop(end, "SI") for end in ends):
        leaf = net_of.get((source[0], "CLK"))
        if leaf is None:
            raise ReadError(f"scan flop {source[0]} has no clock net")
        same = all(net_of.get((component, "CLK")) == leaf for component, _ in ends)
        return "scan hop within a leaf" if same else "scan hop across leaves"
    return "functional"


def pin_name(member):
    if member is None:
        return "undriven"
    return f"PIN {member[1]}" if member[0] == "PIN" else f"{member[0]}/{member[1]}"


rows = []
try:
    for name in holds:
        source, ends = origin(name), sinks(name)
        rows.append((name, components[name], classify(source, ends), pin_name(source), " ".join(map(pin_name, ends))))
except ReadError as error:
    verdict(False, str(error), 2)

# netlist agreement
if arguments.netlist:
    try:
        listed = read_netlist_holds(arguments.netlist)
    except ReadError as error:
        verdict(False, str(error), 2)
    missing = [name for name in holds if name not in listed]
    extra = [name for name in listed if name not in components]
    if missing or extra:
        example = (missing + extra)[0]
        verdict(False, f"{len(missing)} hold buffers of the DEF missing from the netlist and {len(extra)} "
                       f"of the netlist missing from the DEF (such as {example})", 2)
    for name in holds:
        master, ports = listed[name]
        wired = {pin: plain(net_of.get((name, pin), "")) for pin in hold_pins[name]}
        if master != components[name] or any(ports.get(pin) != net for pin, net in wired.items()):
            verdict(False, f"{name} differs between the DEF ({components[name]} {wired}) "
                           f"and the netlist ({master} {ports})", 2)

# table
counts = defaultdict(int)
for row in rows:
    counts[row[2]] += 1
total = len(rows)
print(f"# generated by scripts/hold_buffers.py from {arguments.def_file}")
print(f"{'class':<24}{'count':>7}{'share':>9}")
for name in CLASSES:
    print(f"{name:<24}{counts[name]:>7}{100.0 * counts[name] / total:>8.1f}%")
print(f"{'total':<24}{total:>7}{100.0:>8.1f}%")
mixed = sum(1 for row in rows if row[2] == "functional" and "/SI" in row[4])
print("A buffer counts once, in the first class that fits: port, macro pin, scan hop, functional.")
print("A port path starts at an input port or its port buffer, or ends at an output port or its port buffer.")
print(f"A buffer whose sinks mix scan SI pins with other pins is functional ({mixed} of them).")

if arguments.tsv:
    with open(arguments.tsv, "w") as handle:
        handle.write(f"# generated by scripts/hold_buffers.py from {arguments.def_file}\n")
        handle.write("name\tmaster\tclass\tdriver\tsinks\n")
        for row in rows:
            handle.write("\t".join(row) + "\n")

if arguments.max is None:
    verdict(True, f"{total} hold buffers (no bound)")
if total > arguments.max:
    verdict(False, f"{total} hold buffers ({total - arguments.max} over the bound of {arguments.max})")
verdict(True, f"{total} hold buffers (bound {arguments.max})")
