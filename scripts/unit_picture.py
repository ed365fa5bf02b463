#!/usr/bin/env python3
"""Final placement coloured by unit, for the README."""
import argparse
import os
import re
import subprocess
import sys
import tempfile

import numpy as np

HEAP_LIGHT = np.array([254, 217, 118])
HEAP_DARK = np.array([102, 37, 6])

# label, legend text, colour
UNITS = [("table", "table banks", (33, 102, 172)),
         ("init", "table init", (103, 169, 207))]
UNITS += [("heap%d" % level, "heap level %d" % level,
           tuple(int(c) for c in HEAP_LIGHT + (HEAP_DARK - HEAP_LIGHT) * (level - 1) / 9))
          for level in range(1, 11)]
UNITS += [("departure", "departure loop", (35, 139, 69)),
          ("event", "event unit", (118, 42, 131)),
          ("grant", "grant unit", (231, 41, 138)),
          ("axi", "AXI slave", (0, 128, 128)),
          ("csr", "registers", (102, 205, 170)),
          ("reset", "resets", (228, 26, 28)),
          ("clock", "clock tree", (64, 64, 64)),
          ("other", "other", (190, 190, 190))]
LABELS = [unit[0] for unit in UNITS]
PALETTE = np.array([unit[2] for unit in UNITS], dtype=float)
VOTERS = len(LABELS) - 2

TOP_UNITS = {"u_table": "table", "u_init": "init", "u_departure": "departure",
             "u_event": "event", "u_grant": "grant", "u_axi": "axi", "u_csr": "csr",
             "u_core_reset": "reset", "u_cfg_reset": "reset"}
PHYSICAL = ("FILLER", "TAP", "ENDCAP")
CLOCK = ("clkbuf_", "cfg_clk_balance", "macro_clock_buffer")
SCAN = ("scan_en_buffer", "scan_out_gate")
FANOUT_LIMIT = 32
SCALE = 3.95
MARGIN = 10
FONT = "DejaVu-Sans"


def fail(message):
    sys.exit("unit_picture: error: " + message)


def seed_label(name):
    if name.startswith(CLOCK):
        return "clock"
    if name.startswith(SCAN):
        return "other"
    heap = re.match(r"u_heap\.(?:stage\[(\d+)\]|u_level(\d+))", name)
    if heap:
        return "heap" + (heap.group(1) or heap.group(2))
    return TOP_UNITS.get(name.split(".")[0])


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        text = open(path).read()
        for macro, body in re.findall(r"^\s*MACRO\s+(\S+)(.*?)^\s*END\s+\1\b", text, re.M | re.S):
            size = re.search(r"\bSIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            if size:
                sizes[macro] = (float(size.group(1)), float(size.group(2)))
    return sizes


def read_def(path):
    text = open(path).read()
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    if not units:
        fail("no UNITS in " + path)
    units = float(units.group(1))
    area = re.search(r"DIEAREA((?:\s*\(\s*-?\d+\s+-?\d+\s*\))+)\s*;", text)
    if not area:
        fail("no DIEAREA in " + path)
    points = [(int(x) / units, int(y) / units)
              for x, y in re.findall(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)", area.group(1))]
    if len(points) == 2:
        (x1, y1), (x2, y2) = points
        points = [(x1, y1), (x1, y2), (x2, y2), (x2, y1)]
    origin_x, origin_y = min(x for x, _ in points), min(y for _, y in points)
    points = [(x - origin_x, y - origin_y) for x, y in points]

    start = text.find("\nCOMPONENTS")
    end = text.find("\nEND COMPONENTS", start)
    components = []
    if start >= 0 and end > start:
        for name, cell, rest in re.findall(r"-\s+(\S+)\s+(\S+)([^;]*);", text[start:end]):
            place = re.search(r"\+\s*(?:PLACED|FIXED|FIRM|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", rest)
            if place:
                components.append((name.replace("\\", ""), cell, int(place.group(1)) / units - origin_x,
                                   int(place.group(2)) / units - origin_y, place.group(3)))
    return points, components


def read_netlist(path):
    keywords = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}
    pins = {}
    for statement in open(path).read().split(";"):
        match = re.match(r"\s*(\S+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", statement, re.S)
        if not match or match.group(1) in keywords:
            continue
        nets = []
        for expression in re.findall(r"\.\w+\s*\(([^()]*)\)", match.group(3)):
            nets += [token.lstrip("\\") for token in re.findall(r"\\\S+|[^\s,{}]+", expression)
                     if "'" not in token]
        pins[match.group(2).lstrip("\\")] = nets
    return pins


def propagate(names, labels, free, pins):
    index = {name: number for number, name in enumerate(names)}
    members = {}
    for name, nets in pins.items():
        if name in index:
            for net in set(nets):
                members.setdefault(net, []).append(index[name])
    neighbours = {number: {} for number in np.nonzero(free)[0]}
    for cells in members.values():
        if 2 <= len(cells) <= FANOUT_LIMIT:
            weight = 1.0 / (len(cells) - 1)
            for target in cells:
                if target in neighbours:
                    for source in cells:
                        if source != target:
                            neighbours[target][source] = neighbours[target].get(source, 0) + weight

    # In-place majority vote, and a cell changes only to a label with strictly more
    # votes: the synchronous form flips pairs of cells back and forth forever.
    labels = [int(label) for label in labels]
    rounds = 0
    while True:
        rounds += 1
        changed = 0
        for target, sources in neighbours.items():
            votes = {}
            for source, weight in sources.items():
                if 0 <= labels[source] < VOTERS:
                    votes[labels[source]] = votes.get(labels[source], 0) + weight
            if votes:
                best = max(sorted(votes), key=votes.get)
                if best != labels[target] and votes[best] > votes.get(labels[target], 0):
                    labels[target] = best
                    changed += 1
        if not changed:
            return np.array(labels), rounds


def die_mask(points, width, height):
    # even-odd test against the vertical edges of the rectilinear outline
    xs = (np.arange(width) + 0.5) / SCALE
    ys = (height - np.arange(height) - 0.5) / SCALE
    inside = np.zeros((height, width), dtype=bool)
    for (x1, y1), (x2, y2) in zip(points, points[1:] + points[:1]):
        if x1 == x2 and y1 != y2:
            rows = (ys >= min(y1, y2)) & (ys < max(y1, y2))
            inside ^= rows[:, None] & (xs[None, :] < x1)
    return inside


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--lef", action="extend", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in [args.def_file, args.netlist] + args.lef:
        if not os.path.isfile(path):
            fail("missing " + path)

    sizes = read_lef_sizes(args.lef)
    outline, components = read_def(args.def_file)
    if not components:
        fail("no placed component in " + args.def_file)
    pins = read_netlist(args.netlist)
    if not pins:
        fail("no instance in " + args.netlist)
    missing = sorted({cell for _, cell, _, _, _ in components} - set(sizes))
    if missing:
        fail("no LEF size for " + ", ".join(missing[:5]))

    # seeds from names
    cells = [c for c in components if not c[0].startswith(PHYSICAL)]
    names = [c[0] for c in cells]
    seeds = [seed_label(name) for name in names]
    labels = np.array([LABELS.index(s) if s else -1 for s in seeds])
    free = labels < 0
    if sum(name in pins for name in names) < 0.99 * len(names):
        fail("netlist does not match the DEF")
    labels, rounds = propagate(names, labels, free, pins)
    unlabelled = int((free & (labels < 0)).sum())
    spread = np.bincount(labels[free & (labels >= 0)], minlength=len(UNITS))
    labels[labels < 0] = LABELS.index("other")
    for number, (label, text, _) in enumerate(UNITS):
        count = int((labels == number).sum())
        print("unit_picture: %-15s %6d cells (%d by connectivity)" % (text, count, spread[number]))
    print("unit_picture: %d of %d unnamed cells unlabelled after %d rounds"
          % (unlabelled, int(free.sum()), rounds))
    if unlabelled > 0.10 * free.sum():
        fail("more than 10% of the logic cells have no unit")

    # canvas
    die_width = max(x for x, _ in outline) - min(x for x, _ in outline)
    die_height = max(y for _, y in outline) - min(y for _, y in outline)
    width, height = int(round(die_width * SCALE)), int(round(die_height * SCALE))
    inside = die_mask(outline, width, height)

    # cell area per pixel, sampled on a 0.05 um grid
    step = 0.05
    grid_columns, grid_rows = int(die_width / step) + 1, int(die_height / step) + 1
    grid = np.full((grid_rows, grid_columns), -1, dtype=np.int16)
    macros = []
    for (name, cell, x, y, orient), label in zip(cells, labels):
        cell_width, cell_height = sizes[cell]
        if orient in ("E", "W", "FE", "FW"):
            cell_width, cell_height = cell_height, cell_width
        if cell_width * cell_height > 100:
            macros.append((name, label, x, y, cell_width, cell_height))
            continue
        column, row = int(round(x / step)), int(round(y / step))
        grid[row:row + max(1, int(round(cell_height / step))),
             column:column + max(1, int(round(cell_width / step)))] = label
    grid_x = ((np.arange(grid_columns) + 0.5) * step * SCALE).astype(int).clip(0, width - 1)
    grid_y = (height - 1 - ((np.arange(grid_rows) + 0.5) * step * SCALE).astype(int)).clip(0, height - 1)
    pixel = (grid_y[:, None] * width + grid_x[None, :]).ravel()
    flat = grid.ravel()
    used = flat >= 0
    total = np.bincount(pixel, minlength=width * height).astype(float)
    occupied = np.bincount(pixel[used], minlength=width * height)
    colour_sum = np.stack([np.bincount(pixel[used], weights=PALETTE[flat[used], channel],
                                       minlength=width * height) for channel in range(3)], axis=1)

    # soften over 5x5 pixels so units read as regions
    def blur(values):
        values = values.reshape(height, width, -1)
        padded = np.pad(values, ((2, 2), (2, 2), (0, 0)))
        return sum(padded[dy:dy + height, dx:dx + width] for dy in range(5) for dx in range(5))
    total, occupied, colour_sum = blur(total), blur(occupied), blur(colour_sum)
    colour = colour_sum / np.maximum(occupied, 1)
    alpha = np.clip(occupied / np.maximum(total, 1) * 3.0, 0, 1)
    background = np.where(inside[..., None], 244.0, 255.0)
    die = background * (1 - alpha) + colour * alpha

    # macros: light fill, unit-coloured edge
    texts, numbers = [], []
    for name, label, x, y, macro_width, macro_height in macros:
        left, right = int(x * SCALE), int((x + macro_width) * SCALE)
        top, bottom = height - int((y + macro_height) * SCALE), height - int(y * SCALE)
        die[top:bottom, left:right] = 255 - (255 - PALETTE[label]) * 0.3
        for edge in (die[top:top + 2, left:right], die[bottom - 2:bottom, left:right],
                     die[top:bottom, left:left + 2], die[top:bottom, right - 2:right]):
            edge[:] = PALETTE[label] * 0.8
        short = re.search(r"u_(bank\d+|level\d+\w?)", name)
        if short:
            texts.append(((left + right) / 2, (top + bottom) / 2,
                          re.sub(r"(\D+)(\d)", r"\1 \2", short.group(1), count=1)))

    # heap level numbers on every dense spot of a level
    positions = np.array([(x, y) for _, _, x, y, _ in cells])
    for level in range(1, 11):
        placed = positions[labels == LABELS.index("heap%d" % level)]
        bins = (placed // 15).astype(int)
        keys, counts = np.unique(bins, axis=0, return_counts=True)
        spots = []
        for key, count in sorted(zip(map(tuple, keys), counts), key=lambda item: -item[1]):
            if count < 0.5 * counts.max():
                break
            centre = placed[(bins == key).all(axis=1)].mean(axis=0)
            if all(np.hypot(*(centre - spot)) > 60 for spot in spots):
                spots.append(centre)
                numbers.append((centre[0] * SCALE, height - centre[1] * SCALE, str(level)))

    # die outline
    for (x1, y1), (x2, y2) in zip(outline, outline[1:] + outline[:1]):
        column1, column2 = sorted((int(round(x1 * SCALE)), int(round(x2 * SCALE))))
        row1, row2 = sorted((height - int(round(y1 * SCALE)), height - int(round(y2 * SCALE))))
        die[max(row1 - 1, 0):min(row2 + 1, height), max(column1 - 1, 0):min(column2 + 1, width)] = 40

    # legend in the notch if the die leaves one there, else to the right
    entries = [unit for unit in UNITS if not unit[0].startswith("heap")]
    entries.insert(2, ("heap", "heap levels 1\u201310", None))
    legend_x, legend_y = width // 2 + 40, 24
    legend_width, legend_height = 200, len(entries) * 21 + 30
    extra = 0
    notch = inside[legend_y:legend_y + legend_height, legend_x:legend_x + legend_width]
    if notch.shape != (legend_height, legend_width) or notch.any():
        legend_x, extra = width + 20, legend_width + 20
    legend_x, legend_y = legend_x + MARGIN, legend_y + MARGIN
    canvas_height = max(height, legend_y + legend_height - MARGIN)
    image = np.full((canvas_height + 2 * MARGIN, width + extra + 2 * MARGIN, 3), 255.0)
    image[MARGIN:MARGIN + height, MARGIN:MARGIN + width] = die
    annotations = []
    for number, (label, text, rgb) in enumerate(entries):
        top = legend_y + number * 21
        if rgb is None:
            for level in range(10):
                left = legend_x + level * 4
                image[top:top + 14, left:left + 4] = PALETTE[LABELS.index("heap%d" % (level + 1))]
        else:
            image[top:top + 14, legend_x:legend_x + 40] = rgb
        annotations.append((legend_x + 50, top - 1, text))
    annotations.append((legend_x, legend_y + len(entries) * 21 + 8,
                        "die %.0f \u00d7 %.0f \u00b5m" % (die_width, die_height)))

    with tempfile.TemporaryDirectory() as folder:
        raw = os.path.join(folder, "units.ppm")
        with open(raw, "wb") as handle:
            handle.write(b"P6 %d %d 255\n" % (image.shape[1], image.shape[0]))
            handle.write(np.clip(image, 0, 255).round().astype(np.uint8).tobytes())
        command = ["convert", "-limit", "thread", "1", raw, "-font", FONT, "-fill", "black",
                   "-pointsize", "13", "-gravity", "NorthWest"]
        for x, y, text in annotations:
            command += ["-annotate", "+%d+%d" % (x, y), text]

        def centred(x, y):
            return "%+d%+d" % (x + MARGIN - image.shape[1] / 2, y + MARGIN - image.shape[0] / 2)
        command += ["-gravity", "Center", "-pointsize", "11"]
        for x, y, text in texts:
            command += ["-annotate", "270x270" + centred(x, y), text]
        command += ["-font", FONT + "-Bold", "-pointsize", "15"]
        for x, y, text in numbers:
            command += ["-stroke", "white", "-strokewidth", "3", "-annotate", centred(x, y), text,
                        "-stroke", "none", "-annotate", centred(x, y), text]
        command += ["-define", "png:exclude-chunks=date,time", "-strip", args.out]
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            fail("convert failed: " + result.stderr.strip())
    print("unit_picture: wrote %s (%dx%d)" % (args.out, image.shape[1], image.shape[0]))


if __name__ == "__main__":
    main()
