#!/usr/bin/env python3
"""Bad input for the threshold-voltage check: every other RVT cell of a netlist made SLVT.

usage: slvt_swap.py GOOD.v BAD.v
"""
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()
swapped = 0


def swap(match):
    global swapped
    swapped += 1
    return match.group(1) + ("SL" if swapped % 2 else "R")


text = re.sub(r"^(\s*[A-Za-z0-9]+_ASAP7_75t_)R(?=\s)", swap, text, flags=re.MULTILINE)
if swapped == 0:
    sys.exit(f"slvt_swap: no RVT cell in {good}")
open(bad, "w").write(text)
