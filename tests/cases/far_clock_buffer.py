#!/usr/bin/env python3
"""Bad input for the clock tree check: the clock buffer with the most flops moved to
the far end of the L, so that its flops' clock comes late. Time it with estimated
parasitics, since the buffer's routes stay behind.

usage: far_clock_buffer.py GOOD.def BAD.def
"""
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()

masters = dict(re.findall(r"^\s*-\s+(\S+)\s+(\S+)", re.search(r"^COMPONENTS.*?^END COMPONENTS", text, re.M | re.S).group(0), re.M))
best, best_loads = None, 0
nets = re.search(r"^NETS.*?^END NETS", text, re.M | re.S).group(0)
for statement in nets.split(";"):
    if "USE CLOCK" not in statement:
        continue
    pins = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", statement)
    drivers = [inst for inst, pin in pins if pin == "Y" and re.match(r"^(BUF|CKBUF|HB)", masters.get(inst, ""))]
    loads = sum(1 for inst, pin in pins if pin == "CLK" and masters.get(inst, "").startswith("SDF"))
    if len(drivers) == 1 and loads > best_loads:
        best, best_loads = drivers[0], loads
if best is None:
    sys.exit(f"far_clock_buffer: no clock buffer that drives flops in {good}")

points = [(int(x), int(y)) for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", re.search(r"^DIEAREA(.*?);", text, re.M).group(1))]
width = max(x for x, _ in points)
height = max(y for _, y in points)
component = re.compile(rf"^(\s*-\s+{re.escape(best)}\s+\S+\s+(?:\+\s+SOURCE\s+\w+\s+)?\+\s+PLACED\s+\(\s*)(-?\d+)\s+(-?\d+)(\s*\))", re.M)
placed = component.search(text)
if not placed:
    sys.exit(f"far_clock_buffer: {best} is not PLACED in {good}")
x, y = int(placed.group(2)), int(placed.group(3))
# lower-right tip of the L from the left half, upper-left tip from the right
far = (width - 5000, 5000) if x < width // 2 else (5000, height - 5000)
far = (far[0] - far[0] % 54, far[1] - far[1] % 270 + 1080 % 270)
text = component.sub(lambda match: f"{match.group(1)}{far[0]} {far[1]}{match.group(4)}", text, count=1)
open(bad, "w").write(text)
print(f"far_clock_buffer: {best} ({best_loads} flops) moved from ({x} {y}) to ({far[0]} {far[1]})")
