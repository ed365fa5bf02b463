#!/usr/bin/env python3
"""Which 10 um windows of the die the deck's sampled draws covered.

Reads the window GDS files that sign-off cuts for each draw, places each on the
die's grid of windows by the centre of its shapes, and prints the windows of
every draw and those that no draw covered.
"""
import argparse
import glob
import math
import re
from collections import Counter

import klayout.db as db


def window_centre(path):
    layout = db.Layout()
    layout.read(path)
    top = layout.top_cell()
    boxes = Counter()
    for index in layout.layer_indexes():
        box = top.dbbox_per_layer(index)
        if not box.empty():
            boxes[(round(box.left, 1), round(box.bottom, 1), round(box.right, 1), round(box.top, 1))] += 1
    if not boxes:
        return None
    # the die's own outline spans every window; the cut's box is the most common among the others
    left, bottom, right, top_edge = boxes.most_common(1)[0][0]
    return (left + right) / 2, (bottom + top_edge) / 2


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("draws", nargs="+", help="the drc folders of sign-off runs")
    parser.add_argument("--die", nargs=2, type=float, default=[221.94, 147.96])
    parser.add_argument("--window", type=float, default=10.0)
    args = parser.parse_args()
    columns = math.ceil(args.die[0] / args.window)
    rows = math.ceil(args.die[1] / args.window)
    pitch_x = args.die[0] / columns
    pitch_y = args.die[1] / rows
    covered = set()
    for folder in args.draws:
        found = set()
        files = glob.glob(folder + "/window*.gds")
        if not files:
            raise SystemExit(f"no window files in {folder}")
        for path in files:
            centre = window_centre(path)
            if centre is None:
                found.add("empty")
                continue
            found.add((min(int(centre[0] // pitch_x), columns - 1), min(int(centre[1] // pitch_y), rows - 1)))
        windows = sorted(w for w in found if w != "empty")
        new = [w for w in windows if w not in covered]
        covered.update(windows)
        print(f"{folder}: {len(files)} windows, {len(windows)} placed, {len(new)} new, {len(covered)} of {columns * rows} so far")
    missing = [(x, y) for y in range(rows) for x in range(columns) if (x, y) not in covered]
    print(f"covered {len(covered)} of {columns * rows}; not drawn: {' '.join(f'{x},{y}' for x, y in missing)}")


if __name__ == "__main__":
    main()
