#!/usr/bin/env python3
"""Bad input for the hold buffer count: a chain of extra hold buffers on one scan hop within a leaf.

usage: extra_hold_buffers.py GOOD.def BAD.def [COUNT]

The chain takes the first net that joins the QN of a scan flop to the SI of
another on the same clock net, and the SI alone moves to its end. Its
buffers are named hold900000 upward.
"""
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
count = int(sys.argv[3]) if len(sys.argv) > 3 else 25
first = 900000
text = open(good).read()

components = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS$", text, re.MULTILINE | re.DOTALL)
nets = re.search(r"^NETS (\d+) ;\n(.*?)^END NETS$", text, re.MULTILINE | re.DOTALL)
if not components or not nets:
    sys.exit(f"extra_hold_buffers: no COMPONENTS or NETS in {good}")

placed = {}
for name, master, x, y in re.findall(r"^\s*- (\S+) (\S+) .*?PLACED \( (-?\d+) (-?\d+) \)", components.group(2), re.MULTILINE):
    placed[name] = (master, x, y)
if f"hold{first}" in placed:
    sys.exit(f"extra_hold_buffers: {good} already has a hold{first}")

# connections of every net
statement = re.compile(r"^\s*- (\S+)((?:\s*\( \S+ \S+ \))*)\s*[+;]", re.MULTILINE)
members = {}
clock = {}
for match in statement.finditer(nets.group(2)):
    pins = re.findall(r"\( (\S+) (\S+) \)", match.group(2))
    members[match.group(1)] = (match.start(2), match.end(2), pins)
    for component, pin in pins:
        if pin == "CLK":
            clock[component] = match.group(1)


def scan_flop(name):
    return name in placed and placed[name][0].startswith("SDFH")


hop = None
for net, (start, end, pins) in members.items():
    drivers = [pin for pin in pins if pin[1] == "QN" and scan_flop(pin[0])]
    sinks = [pin for pin in pins if pin[1] == "SI" and scan_flop(pin[0])]
    if len(drivers) == 1 and len(sinks) == 1 and clock.get(drivers[0][0]) is not None \
            and clock.get(drivers[0][0]) == clock.get(sinks[0][0]):
        hop, driver, sink = net, drivers[0], sinks[0]
        break
if hop is None:
    sys.exit(f"extra_hold_buffers: no scan hop within a leaf in {good}")

# chain from the hop's QN to its SI, the net's other pins left in place
start, end, pins = members[hop]
kept = "".join(f" ( {component} {pin} )" for component, pin in pins if (component, pin) != sink)
names = [f"hold{first + index}" for index in range(count)]
_, x, y = placed[sink[0]]
new_components = "".join(f"    - {name} BUFx2_ASAP7_75t_R + PLACED ( {x} {y} ) N ;\n" for name in names)
new_nets = ""
for index, name in enumerate(names):
    target = f"( {names[index + 1]} A )" if index + 1 < count else f"( {sink[0]} {sink[1]} )"
    new_nets += f"    - extra_hold_net_{index} ( {name} Y ) {target} + USE SIGNAL ;\n"

body = nets.group(2)
body = body[:start] + kept + f" ( {names[0]} A )" + body[end:] + new_nets
text = (text[:nets.start()] + f"NETS {int(nets.group(1)) + count} ;\n" + body + "END NETS" + text[nets.end():])
text = (text[:components.start()] + f"COMPONENTS {int(components.group(1)) + count} ;\n" + components.group(2)
        + new_components + "END COMPONENTS" + text[components.end():])
open(bad, "w").write(text)
print(f"extra_hold_buffers: {count} hold buffers between {driver[0]} QN and {sink[0]} SI (net {hop})")
