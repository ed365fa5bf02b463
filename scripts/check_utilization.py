#!/usr/bin/env python3
"""Starting utilization of the L: standard cells and macros over the L's core area."""
import argparse
import sys

from layout_text import Def, ReadError, inset, polygon_area, read_masters

parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF", help="floorplan DEF")
parser.add_argument("--lef", nargs="+", required=True, help="cell and macro LEFs")
parser.add_argument("--target", type=float, default=48.0)
parser.add_argument("--tolerance", type=float, default=0.5)
arguments = parser.parse_args()


def verdict(passed, figure):
    print(f"CHECK utilization {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


try:
    layout = Def(arguments.def_file)
    masters = read_masters(arguments.lef)

    # core of the L
    # The core is the die less the margin that the rows keep from its
    # lower-left corner, on every edge, the notch's included.
    if len(layout.die) != 6:
        verdict(False, f"die has {len(layout.die)} corners, not the L's 6")
    if not layout.rows:
        verdict(False, "no rows")
    left = min(x for x, _ in layout.die)
    bottom = min(y for _, y in layout.die)
    margin_x = min(row[0] for row in layout.rows) - left
    margin_y = min(row[1] for row in layout.rows) - bottom
    if margin_x != margin_y or margin_x <= 0:
        verdict(False, f"core margin unclear: {layout.um(margin_x):.3f} um in x, {layout.um(margin_y):.3f} um in y")
    core_area = polygon_area(inset(layout.die, margin_x)) / layout.units ** 2

    # cells and macros
    # Taps, fill and decaps are physical only and stay out of the sum.
    cell_area = 0.0
    macro_area = 0.0
    unknown = set()
    for name, master in layout.components():
        if master not in masters:
            unknown.add(master)
            continue
        kind, width, height = masters[master]
        if kind.startswith("BLOCK"):
            macro_area += width * height
        elif kind.startswith("CORE") and kind not in ("CORE WELLTAP", "CORE SPACER"):
            cell_area += width * height
    if unknown:
        verdict(False, f"{len(unknown)} masters in no LEF, such as {sorted(unknown)[0]}")
except ReadError as error:
    verdict(False, str(error))

utilization = 100.0 * (cell_area + macro_area) / core_area
figure = (f"{utilization:.2f}% (target {arguments.target:.1f} +- {arguments.tolerance}; cells {cell_area:.1f} um2, "
          f"macros {macro_area:.1f} um2, core of the L {core_area:.1f} um2)")
verdict(abs(utilization - arguments.target) <= arguments.tolerance, figure)
