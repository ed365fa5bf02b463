#!/usr/bin/env python3
"""Share of the M6 and M7 routing tracks over the core that the supply straps take."""
import argparse
import sys

from layout_text import Def, ReadError, inset, read_routing_layers, spans_inside

parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--layers", nargs="+", default=["M6", "M7"])
parser.add_argument("--max-share", type=float, default=30.0, help="percent of the tracks over the core")
arguments = parser.parse_args()


def verdict(passed, figure):
    print(f"CHECK straps {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def merged_length(intervals):
    total = 0
    end = None
    for start, stop in sorted(intervals):
        if end is None or start > end:
            total += stop - start
            end = stop
        elif stop > end:
            total += stop - end
            end = stop
    return total


# A track is taken where a wire of minimum width on it would come closer to a
# strap than the spacing that the strap's width demands.
def keep_off(layer, strap_width, units):
    spacing = layer.get("spacing", 0.0)
    for row_width, row_spacing in layer["table"]:
        if strap_width >= row_width - 1e-9:
            spacing = row_spacing
    return round((spacing + layer.get("width", 0.0) / 2) * units)


try:
    layout = Def(arguments.def_file)
    technology = read_routing_layers(arguments.tech_lef)
    if len(layout.die) < 4 or not layout.rows:
        verdict(False, "no die outline or rows")
    margin = min(row[0] for row in layout.rows) - min(x for x, _ in layout.die)
    core = inset(layout.die, margin)
    wires = layout.special_wires(set(arguments.layers))
except ReadError as error:
    verdict(False, str(error))

figures = []
passed = True
for name in arguments.layers:
    if name not in technology:
        verdict(False, f"{name} is no routing layer of {arguments.tech_lef}")
    layer = technology[name]
    if "pitch" not in layer or "direction" not in layer:
        verdict(False, f"{name} has no pitch or direction")
    horizontal = layer["direction"] == "HORIZONTAL"
    pitch = round(layer["pitch"] * layout.units)
    # track origin from the DEF where it has one, else the LEF's offset
    axis = "Y" if horizontal else "X"
    if (name, axis) in layout.tracks:
        origin, _, step = layout.tracks[(name, axis)]
        if step != pitch:
            verdict(False, f"{name} tracks step {step} in the DEF, pitch {pitch} in the LEF")
    else:
        origin = round(layer.get("offset", layer["pitch"] / 2) * layout.units)

    low = min(y if horizontal else x for x, y in core)
    high = max(y if horizontal else x for x, y in core)
    first = origin + max(0, -(-(low - origin) // pitch)) * pitch
    blocked_by_track = {}
    for _, layer_name, x1, y1, x2, y2 in wires:
        if layer_name != name:
            continue
        across_low, across_high = (y1, y2) if horizontal else (x1, x2)
        along = (x1, x2) if horizontal else (y1, y2)
        distance = keep_off(layer, layout.um(across_high - across_low), layout.units)
        track = first + max(0, -(-(across_low - distance - first) // pitch)) * pitch
        while track < across_high + distance and track <= high:
            if track > across_low - distance:
                blocked_by_track.setdefault(track, []).append(along)
            track += pitch

    available = 0
    blocked = 0
    track = first
    while track <= high:
        spans = spans_inside(core, "y" if horizontal else "x", track)
        available += sum(stop - start for start, stop in spans)
        pieces = []
        for along_low, along_high in blocked_by_track.get(track, []):
            for start, stop in spans:
                if min(along_high, stop) > max(along_low, start):
                    pieces.append((max(along_low, start), min(along_high, stop)))
        blocked += merged_length(pieces)
        track += pitch
    if available == 0:
        verdict(False, f"no {name} track over the core")
    share = 100.0 * blocked / available
    strap_count = sum(1 for wire in wires if wire[1] == name)
    if strap_count == 0:
        passed = False
        figures.append(f"{name} no straps")
        continue
    passed = passed and share <= arguments.max_share
    figures.append(f"{name} {share:.1f}%")

verdict(passed, ", ".join(figures) + f" of the tracks over the core (limit {arguments.max_share:.0f}% each)")
