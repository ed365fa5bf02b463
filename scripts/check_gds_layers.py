#!/usr/bin/env python3
"""No shape above M7 in a GDS: every layer in use is named, and none lies above M7.

Runs in a Python with the klayout module ($PYTHON_EXE).
"""
import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("gds")
parser.add_argument("--map", required=True, help="layer map of the seven-layer platform (NAME : LAYER/DATATYPE)")
parser.add_argument("--kit-layers", required=True, help="the kit's layer properties (.lyp), which name every layer")
parser.add_argument("--top-metal", type=int, default=7)
arguments = parser.parse_args()


def verdict(passed, figure):
    print(f"CHECK gds_layers {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


try:
    import klayout.db as kdb
except ImportError:
    verdict(False, f"no klayout module in {sys.executable}")

# layer names
names = {}
try:
    for line in open(arguments.map):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        match = re.fullmatch(r"(\S+)\s*:\s*(\d+)/(\d+)", line)
        if not match:
            verdict(False, f"{arguments.map}: can't read '{line}'")
        names[(int(match.group(2)), int(match.group(3)))] = match.group(1)
    platform_count = len(names)
    kit_text = open(arguments.kit_layers).read()
except OSError as error:
    verdict(False, f"can't read {error.filename}: {error.strerror}")
if not names:
    verdict(False, f"{arguments.map} names no layer")

# The kit's properties name a layer as "19 / 0 M1 drawing"; the platform map
# wins where both name one.
kit_count = 0
for block in re.findall(r"<properties>(.*?)</properties>", kit_text, re.DOTALL):
    source = re.search(r"<source>\s*(\d+)/(\d+)", block)
    name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(\S+)", block)
    if source and name:
        kit_count += 1
        names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1))
if kit_count == 0:
    verdict(False, f"{arguments.kit_layers} names no layer")


def above_top(name):
    base = name.split(".")[0].upper()
    level = re.fullmatch(r"([MV])(\d+)", base)
    if level:
        number = int(level.group(2))
        return number > arguments.top_metal if level.group(1) == "M" else number >= arguments.top_metal
    return base in ("PAD", "AP", "RDL")


layout = kdb.Layout()
try:
    layout.read(arguments.gds)
except RuntimeError as error:
    verdict(False, f"can't read {arguments.gds}: {str(error).splitlines()[0]}")

shapes_by_layer = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    count = sum(cell.shapes(index).size() for cell in layout.each_cell())
    if count:
        shapes_by_layer[(info.layer, info.datatype)] = count
if not shapes_by_layer:
    verdict(False, f"{arguments.gds} holds no shape")

faults = []
for key, count in sorted(shapes_by_layer.items()):
    if key not in names:
        faults.append(f"{count} shapes on unnamed layer {key[0]}/{key[1]}")
    elif above_top(names[key]):
        faults.append(f"{count} shapes on {names[key]} ({key[0]}/{key[1]})")
summary = f"{len(shapes_by_layer)} layers in use, {sum(shapes_by_layer.values())} shapes"
if faults:
    verdict(False, f"{'; '.join(faults)} ({summary})")
verdict(True, f"no shape above M{arguments.top_metal} ({summary})")
