#!/usr/bin/env python3
"""Bad input for the utilization check: a floorplan DEF with one table bank left out.

usage: missing_bank.py GOOD.def BAD.def
"""
import re
import sys

good, bad = sys.argv[1], sys.argv[2]
text = open(good).read()
component = re.compile(r"^\s*- \\?u_table[./]u_bank3[./]\S*u_macro\s+fakeram_256x128\b[^;]*;\n", re.MULTILINE)
text, count = component.subn("", text)
if count != 1:
    sys.exit(f"missing_bank: table bank 3 not found in {good}")
text = re.sub(r"^(\s*COMPONENTS\s+)(\d+)", lambda match: f"{match.group(1)}{int(match.group(2)) - 1}", text, flags=re.MULTILINE)
open(bad, "w").write(text)
