#!/usr/bin/env python3
"""Read-back of the hand-off GDS (arl.gds) against the routed DEF.

Runs in a Python with the klayout module ($PYTHON_EXE).
"""
import argparse
import os
import re
import sys

from layout_text import Def, ReadError, def_section, read_masters

parser = argparse.ArgumentParser()
parser.add_argument("--handoff", default=os.environ.get("HANDOFF_OUT", "build/handoff"))
parser.add_argument("--gds", help="layout, default HANDOFF/arl.gds")
parser.add_argument("--def", dest="def_file", help="routed design, default HANDOFF/arl.def")
parser.add_argument("--map", required=True, help="the flow's layer map (NAME : LAYER/DATATYPE)")
parser.add_argument("--kit-layers", help="the kit's layer properties (.lyp), for layers that the map leaves out")
parser.add_argument("--macro-lefs", nargs="+", required=True, help="LEF views of the memories, for their size")
parser.add_argument("--top", default="arl")
parser.add_argument("--top-metal", type=int, default=7)
parser.add_argument("--black-boxes", default=r"fake(ram|regfile)_.*")
arguments = parser.parse_args()
gds_path = arguments.gds or os.path.join(arguments.handoff, "arl.gds")
def_path = arguments.def_file or os.path.join(arguments.handoff, "arl.def")

faults = []


def say(text):
    print(f"readback_gds: {text}")


def fault(text):
    faults.append(text)
    say(f"FAIL {text}")


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


try:
    import klayout.db as kdb
except ImportError:
    stop(f"no klayout module in {sys.executable}")

# layer names, the flow's map first
names = {}
try:
    for line in open(arguments.map):
        line = line.split("#", 1)[0].strip()
        if line:
            match = re.fullmatch(r"(\S+)\s*:\s*(\d+)/(\d+)", line)
            if not match:
                stop(f"{arguments.map}: can't read '{line}'")
            names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
    kit_text = open(arguments.kit_layers).read() if arguments.kit_layers else ""
except OSError as error:
    stop(f"can't read {error.filename}: {error.strerror}")
mapped = set(names)
for block in re.findall(r"<properties>(.*?)</properties>", kit_text, re.DOTALL):
    source = re.search(r"<source>\s*(\d+)/(\d+)", block)
    name = re.search(r"<name>\s*\d+\s*/\s*\d+\s+(.+?)\s*</name>", block)
    if source and name:
        names.setdefault((int(source.group(1)), int(source.group(2))), name.group(1).replace(" ", "."))


def above_top(name):
    base = name.split(".")[0].upper()
    level = re.fullmatch(r"([MV])(\d+)", base)
    if level:
        number = int(level.group(2))
        return number > arguments.top_metal if level.group(1) == "M" else number >= arguments.top_metal
    return base in ("PAD", "AP", "RDL", "BUMP")


try:
    layout_def = Def(def_path)
    masters = read_masters(arguments.macro_lefs)
    components = re.findall(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)",
                            def_section(layout_def.text, "COMPONENTS", def_path), re.MULTILINE)
except ReadError as error:
    stop(str(error))

layout = kdb.Layout()
try:
    layout.read(gds_path)
except RuntimeError as error:
    stop(f"can't read {gds_path}: {str(error).splitlines()[0]}")

# top cell
tops = [cell.name for cell in layout.top_cells()]
say(f"{gds_path}: top cells {', '.join(tops)}, {layout.cells()} cells, database unit {layout.dbu:g} um")
if tops != [arguments.top]:
    fault(f"top cells {', '.join(tops)}, not {arguments.top} alone")
top = layout.cell(arguments.top)
if top is None:
    stop(f"no cell {arguments.top}")

# layers in use, shapes counted in every cell
in_use = {}
for index in layout.layer_indexes():
    info = layout.get_info(index)
    count = sum(cell.shapes(index).size() for cell in layout.each_cell())
    if count:
        in_use[(info.layer, info.datatype)] = count
if not in_use:
    stop(f"{gds_path} holds no shape")
listed = []
for key, count in sorted(in_use.items()):
    name = names.get(key)
    listed.append(f"{key[0]}/{key[1]} {name or '?'} {count}")
    if name is None:
        fault(f"{count} shapes on layer {key[0]}/{key[1]}, which neither map names")
    elif above_top(name):
        fault(f"{count} shapes on {name} ({key[0]}/{key[1]}), above M{arguments.top_metal}")
say(f"{len(in_use)} layers in use, {sum(1 for key in in_use if key in mapped)} of them in the flow's map: {'; '.join(listed)}")

# die outline
outline_layer = next((key for key, name in names.items() if name == "DIEAREA"), None)
if outline_layer is None:
    fault("no DIEAREA layer in the map")
else:
    scale = layout_def.units * layout.dbu
    die = kdb.Region(kdb.Polygon([kdb.Point(round(x / scale), round(y / scale)) for x, y in layout_def.die]))
    drawn = kdb.Region(top.shapes(layout.layer(*outline_layer)))
    same = (drawn ^ die).is_empty()
    say(f"die outline on {outline_layer[0]}/{outline_layer[1]}: {drawn.count()} polygons, "
        f"{'the DEF L' if same else 'not the DEF L'}")
    if not same:
        fault("the die outline of the GDS is not the DEF's")

# memories: empty cells, placed as in the DEF
ORIENTATIONS = {"N": "r0", "S": "r180", "W": "r90", "E": "r270", "FN": "m90", "FS": "m0", "FW": "m45", "FE": "m135"}
black = re.compile(arguments.black_boxes)
wanted = {name: (master, int(x), int(y), orientation) for name, master, x, y, orientation in components
          if black.fullmatch(master)}
if not wanted:
    fault(f"no memory in the DEF matches {arguments.black_boxes}")
placed = {}
for instance in top.each_inst():
    if black.fullmatch(instance.cell.name):
        placed[instance.property(1) or f"unnamed {instance.cell.name}"] = instance
for master in sorted({master for master, *_ in wanted.values()} | {inst.cell.name for inst in placed.values()}):
    cell = layout.cell(master)
    count = sum(1 for inst in placed.values() if inst.cell.name == master)
    expected = sum(1 for entry in wanted.values() if entry[0] == master)
    state = "missing" if cell is None else "empty" if cell.is_empty() else \
        f"{sum(cell.shapes(index).size() for index in layout.layer_indexes())} shapes, {cell.child_instances()} instances"
    say(f"memory {master}: cell {state}, {count} instances in {arguments.top}, {expected} in the DEF")
    if state != "empty":
        fault(f"memory cell {master} is not an empty black box ({state})")
    if count != expected:
        fault(f"{master}: {count} instances in the GDS, {expected} in the DEF")
moved = 0
for name, (master, x, y, orientation) in sorted(wanted.items()):
    instance = placed.get(name)
    if instance is None:
        fault(f"memory {name} ({master}) is not in the GDS")
        continue
    if master not in masters:
        stop(f"no LEF view of {master} among --macro-lefs")
    width, height = masters[master][1:]
    box = instance.dcplx_trans * kdb.DBox(0, 0, width, height)
    rotation = instance.trans.to_s().split()[0]
    location = (x / layout_def.units, y / layout_def.units)
    if instance.cell.name != master or rotation != ORIENTATIONS.get(orientation) or \
            max(abs(box.left - location[0]), abs(box.bottom - location[1])) > layout.dbu / 2:
        moved += 1
        fault(f"memory {name}: GDS {instance.cell.name} {rotation} at ({box.left:g}, {box.bottom:g}), "
              f"DEF {master} {orientation} at ({location[0]:g}, {location[1]:g})")
for name in sorted(set(placed) - set(wanted)):
    fault(f"memory instance {name} of the GDS is not in the DEF")
say(f"{len(wanted)} memories in the DEF, {len(placed)} in the GDS, {moved} placed otherwise")

if faults:
    say(f"FAIL {len(faults)} faults")
    sys.exit(1)
say("PASS")
