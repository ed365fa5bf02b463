#!/usr/bin/env python3
"""Bad input for the abstract read-back: one pin of the abstract moved by one M5 track.

usage: moved_pin.py GOOD.lef BAD.lef [PIN [STEP_UM]]
"""
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
pin = sys.argv[3] if len(sys.argv) > 3 else "evt_valid"
step = float(sys.argv[4]) if len(sys.argv) > 4 else 0.048
text = open(good).read()
block = re.compile(rf"(^\s*PIN\s+{re.escape(pin)}\s*$.*?^\s*RECT\s+)(\S+)(\s+\S+\s+)(\S+)(.*?;)", re.MULTILINE | re.DOTALL)


def moved(match):
    x1, x2 = float(match.group(2)) + step, float(match.group(4)) + step
    return f"{match.group(1)}{x1:g}{match.group(3)}{x2:g}{match.group(5)}"


text, count = block.subn(moved, text, count=1)
if count != 1:
    sys.exit(f"moved_pin: no RECT of pin {pin} in {good}")
open(bad, "w").write(text)
