#!/usr/bin/env python3
"""Bad input for the floorplan check: a placed DEF with one table bank flipped.

usage: flipped_macro.py GOOD.def BAD.def
The first bank of the table (its west bank, mirrored so that its pins face the
pin channel) is turned back to R0, so its pins face the die's west edge.
"""
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()
component = re.compile(r"^(\s*- \\?u_table[./]u_bank0[./]\S*u_macro\s+fakeram_256x128\s+\+\s+\w+\s+\(\s*-?\d+\s+-?\d+\s*\)\s+)FN(\s*;)",
                       re.MULTILINE)
text, count = component.subn(r"\1N\2", text)
if count != 1:
    sys.exit(f"flipped_macro: bank 0 with orientation FN not found in {good}")
open(bad, "w").write(text)
