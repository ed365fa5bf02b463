#!/usr/bin/env python3
"""Cells of a layout's DEF by kind, for the run records."""
import argparse
import re
import sys
from collections import Counter

KINDS = [
    ("memories", lambda name, master: master.startswith(("fakeram", "fakeregfile"))),
    ("fillers", lambda name, master: master.startswith(("FILLER", "DECAP"))),
    ("taps and end caps", lambda name, master: master.startswith("TAPCELL")),
    ("spare cells", lambda name, master: name.startswith("spare_")),
    ("hold buffers", lambda name, master: re.fullmatch(r"hold[0-9]+", name) is not None),
    ("clock tree buffers", lambda name, master: name.startswith(
        ("clkbuf_", "clk_balance", "cfg_clk_balance", "macro_clock_buffer", "port_clock_delay"))),
    ("scan enable and scan out", lambda name, master: name.startswith(("scan_en_buffer", "scan_out_gate"))),
    ("clock gates", lambda name, master: master.startswith("ICG")),
    ("flops", lambda name, master: master.startswith(("SDF", "DFF", "DHL", "DLL"))),
    ("other buffers and inverters", lambda name, master: master.startswith(("BUF", "INV", "HB"))),
    ("logic", lambda name, master: True),
]

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--label", default="")
args = parser.parse_args()

try:
    text = open(args.def_file).read()
except OSError as error:
    sys.exit(f"cell_kinds: FAIL cannot read {args.def_file}: {error.strerror}")
start = text.find("\nCOMPONENTS ")
end = text.find("\nEND COMPONENTS", start)
if start < 0 or end < 0:
    sys.exit(f"cell_kinds: FAIL {args.def_file} has no COMPONENTS section")
declared = int(text[start:].split()[1])
counts = Counter()
found = 0
for match in re.finditer(r"^\s*- (\S+) (\S+)", text[start:end], re.M):
    name, master = match.group(1).replace("\\", ""), match.group(2)
    found += 1
    for kind, test in KINDS:
        if test(name, master):
            counts[kind] += 1
            break
if found != declared or found == 0:
    sys.exit(f"cell_kinds: FAIL {found} components read where the DEF declares {declared}")

print(f"# cells of {args.def_file} by kind{', ' + args.label if args.label else ''}, written by scripts/cell_kinds.py")
for kind, _ in KINDS:
    print(f"{kind:30s} {counts[kind]:7d}")
placed = found - counts["fillers"]
print(f"{'placed, fillers left out':30s} {placed:7d}")
print(f"{'standard cells, taps, fillers and memories left out':30s} "
      f"{placed - counts['taps and end caps'] - counts['memories']:7d}")
