#!/usr/bin/env python3
"""SLVT share of the standard cells in a netlist or DEF, taps, fill and decaps left out."""
import argparse
import re
import sys

from layout_text import Def, ReadError
from netlist_text import NetlistError, leaf_counts, read_netlist, top_module

parser = argparse.ArgumentParser()
parser.add_argument("design", help="gate-level netlist (.v) or DEF")
parser.add_argument("--top", help="top module of a netlist")
parser.add_argument("--max-share", type=float, default=28.0, help="percent of the cells")
parser.add_argument("--macros", default=r"^fake(ram|regfile)_", help="masters that are macros, not cells")
arguments = parser.parse_args()

VT_SUFFIX = {"L": "LVT", "R": "RVT", "SL": "SLVT"}
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")


def verdict(passed, figure):
    print(f"CHECK vt {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


try:
    if arguments.design.endswith(".def"):
        counts = {}
        for _, master in Def(arguments.design).components():
            counts[master] = counts.get(master, 0) + 1
    else:
        modules = read_netlist(arguments.design)
        counts = leaf_counts(modules, top_module(modules, arguments.top))
except (ReadError, NetlistError) as error:
    verdict(False, str(error))

split = {"LVT": 0, "RVT": 0, "SLVT": 0}
unknown = {}
for master, count in counts.items():
    if re.search(arguments.macros, master) or PHYSICAL.match(master):
        continue
    suffix = re.fullmatch(r".+_ASAP7_75t_([A-Z]+)", master)
    if not suffix or suffix.group(1) not in VT_SUFFIX:
        unknown[master] = count
        continue
    split[VT_SUFFIX[suffix.group(1)]] += count
if unknown:
    verdict(False, f"{sum(unknown.values())} cells of no known threshold voltage, such as {sorted(unknown)[0]}")
total = sum(split.values())
if total == 0:
    verdict(False, f"no standard cells in {arguments.design}")

share = 100.0 * split["SLVT"] / total
parts = ", ".join(f"{vt} {count} ({100.0 * count / total:.1f}%)" for vt, count in split.items())
verdict(share <= arguments.max_share, f"SLVT {share:.1f}% of {total} cells (limit {arguments.max_share:.0f}%; {parts})")
