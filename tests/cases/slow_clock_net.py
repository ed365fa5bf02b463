#!/usr/bin/env python3
"""Bad input for the clock tree check: parasitics in which the clock buffer net
with the most flops has the resistance and capacitance of a route twenty times
as long.

With a net name, that net is made slow instead, such as the root net of one
clock's tree, which moves all of its registers against the other clock's.

usage: slow_clock_net.py GOOD.spef BAD.spef [FACTOR [NET]]
"""
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
factor = float(sys.argv[3]) if len(sys.argv) > 3 else 20.0
wanted = sys.argv[4] if len(sys.argv) > 4 else None
text = open(good).read()
names = dict(re.findall(r"^(\*\d+) (\S+)$", text[:text.find("*D_NET")], re.M))

nets = list(re.finditer(r"^\*D_NET (\S+) .*?^\*END\s*$", text, re.M | re.S))
best, best_loads = None, 0
for net in nets:
    connections = re.search(r"^\*CONN\s*$(.*?)^\*(CAP|RES|END)", net.group(0), re.M | re.S)
    if not connections:
        continue
    pins = re.findall(r"^\*I\s+\S+:(\w+)\s+([IOB])\s+.*?\*D\s+(\S+)", connections.group(1), re.M)
    drivers = [cell for pin, direction, cell in pins if direction == "O"]
    loads = sum(1 for pin, direction, cell in pins if pin == "CLK" and cell.startswith("SDF"))
    if wanted is not None:
        if names.get(net.group(1), net.group(1)) == wanted:
            best, best_loads = net, loads
        continue
    if len(drivers) == 1 and re.match(r"^(BUF|CKBUF|HB)", drivers[0]) and loads > best_loads:
        best, best_loads = net, loads
if best is None:
    sys.exit(f"slow_clock_net: no net {wanted} in {good}" if wanted else
             f"slow_clock_net: no clock buffer net that drives flops in {good}")

body = best.group(0)
for section in ("CAP", "RES"):
    values = re.search(rf"^\*{section}\s*$(.*?)^\*(?:RES|END)", body, re.M | re.S)
    if not values:
        sys.exit(f"slow_clock_net: net {best.group(1)} has no *{section} section")
    # ground capacitances have three fields, coupling ones four; the last is the value
    scaled = re.sub(r"^([ \t]*\d+(?:[ \t]+\S+)+?[ \t]+)([0-9.eE+-]+)[ \t]*$",
                    lambda match: f"{match.group(1)}{float(match.group(2)) * factor:g}", values.group(1), flags=re.M)
    body = body[:values.start(1)] + scaled + body[values.end(1):]
open(bad, "w").write(text[:best.start()] + body + text[best.end():])
print(f"slow_clock_net: net {names.get(best.group(1), best.group(1))} ({best_loads} flops) "
      f"has {factor:g} times its resistance and capacitance")
