#!/usr/bin/env python3
"""Which 10 um windows of the die hold a new or removed shape of a change,
and which of sign-off's sampled DRC draws reached each of them.

The shapes of a change are the wiring of its changed nets, as the DEF before
and the DEF after it route them: every segment, via and patch of those nets
that is not in both. Each window that such a shape touches must be among the
windows of the draws given (sign-off's drc folders, placed on the die's grid
as scripts/drc_windows.py places them). Fails when one is not, when a draw's
folder has no window files, or when a changed net has no wiring in either DEF.
"""
import argparse
import math
import re
import sys

from drc_windows import window_centre
import glob

HALF = {"M1": 9, "M2": 9, "M3": 9, "M4": 12, "M5": 16, "M6": 16, "M7": 16}
VIA_HALF = 14


def net_wiring(path, names):
    """Net name -> set of routing elements (layer, points or via) as written."""
    wiring = {}
    in_nets = False
    current = None
    with open(path) as handle:
        for line in handle:
            if re.match(r"^NETS \d+ ;", line):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            match = re.match(r"^\s*- (\S+)", line)
            if match:
                current = match.group(1).replace("\\", "")
                routed = "+ ROUTED" in line
                if current in names:
                    wiring[current] = set()
                if not routed:
                    continue
            routed = routed or "+ ROUTED" in line
            if current in names and routed:
                element = re.sub(r"^.*?(\+ ROUTED|NEW)\s+", "", line.strip())
                element = re.sub(r"\s*;$", "", element).strip()
                if element:
                    wiring[current].add(element)
    return wiring


def boxes(element):
    """Boxes in DEF units that an element covers, with its layer's half width."""
    layer = element.split()[0]
    points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)", element)
    resolved = []
    for x, y in points:
        x = resolved[-1][0] if x == "*" else int(x)
        y = resolved[-1][1] if y == "*" else int(y)
        resolved.append((x, y))
    half = HALF.get(layer, 9)
    if "RECT" in element:
        x, y = resolved[0]
        dx1, dy1, dx2, dy2 = (int(v) for v in re.search(r"RECT \( (-?\d+) (-?\d+) (-?\d+) (-?\d+) \)", element).groups())
        return [(x + dx1, y + dy1, x + dx2, y + dy2)]
    if re.search(r"\bVIA\w*\s*$", element) or len(resolved) == 1:
        x, y = resolved[-1]
        return [(x - VIA_HALF, y - VIA_HALF, x + VIA_HALF, y + VIA_HALF)]
    (x1, y1), (x2, y2) = resolved[0], resolved[1]
    return [(min(x1, x2) - half, min(y1, y2) - half, max(x1, x2) + half, max(y1, y2) + half)]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--nets", required=True, help="file with one changed net a line")
    parser.add_argument("--draws", nargs="*", default=[], help="sign-off's drc folders")
    parser.add_argument("--die", nargs=2, type=float, default=[221.94, 147.96])
    parser.add_argument("--window", type=float, default=10.0)
    args = parser.parse_args()
    names = {line.strip() for line in open(args.nets) if line.strip()}
    before = net_wiring(args.before, names)
    after = net_wiring(args.after, names)
    columns = math.ceil(args.die[0] / args.window)
    rows = math.ceil(args.die[1] / args.window)
    pitch_x = args.die[0] / columns * 1000
    pitch_y = args.die[1] / rows * 1000
    windows = {}
    for name in sorted(names):
        old = before.get(name, set())
        new = after.get(name, set())
        if not old and not new:
            sys.exit(f"change_windows: FAIL net {name} has no wiring in either DEF")
        for kind, elements in (("removed", old - new), ("new", new - old)):
            for element in elements:
                for x1, y1, x2, y2 in boxes(element):
                    for column in range(max(0, int(x1 // pitch_x)), min(columns - 1, int(x2 // pitch_x)) + 1):
                        for row in range(max(0, int(y1 // pitch_y)), min(rows - 1, int(y2 // pitch_y)) + 1):
                            windows.setdefault((column, row), set()).add(kind)
    drawn = {}
    for folder in args.draws:
        files = glob.glob(folder + "/window*.gds")
        if not files:
            sys.exit(f"change_windows: FAIL no window files in {folder}")
        for path in files:
            centre = window_centre(path)
            if centre is None:
                continue
            key = (min(int(centre[0] * 1000 // pitch_x), columns - 1), min(int(centre[1] * 1000 // pitch_y), rows - 1))
            drawn.setdefault(key, []).append(folder)
    missing = []
    for key in sorted(windows, key=lambda k: (k[1], k[0])):
        column, row = key
        box = f"({column * pitch_x / 1000:.2f}, {row * pitch_y / 1000:.2f}) to ({(column + 1) * pitch_x / 1000:.2f}, {(row + 1) * pitch_y / 1000:.2f})"
        by = sorted(set(drawn.get(key, [])))
        print(f"window {column},{row} {box}: {' and '.join(sorted(windows[key]))} shapes; drawn by {', '.join(by) if by else 'no draw'}")
        if not by:
            missing.append(f"{column},{row}")
    print(f"change_windows: {len(windows)} windows hold a new or removed shape of the change; "
          f"{len(windows) - len(missing)} drawn by the {len(args.draws)} draws given")
    if missing:
        print(f"change_windows: FAIL not drawn: {' '.join(missing)}")
        sys.exit(1)


if __name__ == "__main__":
    main()
