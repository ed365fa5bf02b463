#!/usr/bin/env python3
"""Two GDS files of the block compared layer by layer, over the whole die.

Reads GDS A and GDS B and the flow's layer map (NAME : LAYER/DATATYPE). For
every layer/datatype in either file, the top cell is flattened with all its
instances, and the merged polygons of A and B are XORed; the texts (labels,
pin names) are compared as string and position. A layer differs if the XOR is
not empty or a text is on one side only. Prints one line per layer and the
layers that differ, by name (M2 and M2.PIN both count as M2).

Fails if a file, the map or the top cell can't be read, if no layer is read,
or, with --expect, if the layers that differ are not exactly the listed ones.
Runs in a Python with the klayout module ($PYTHON_EXE).
"""
import argparse
import collections
import os
import re
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("gds_a", help="GDS of release A")
parser.add_argument("gds_b", help="GDS of release B")
parser.add_argument("--map", required=True, help="the flow's layer map (NAME : LAYER/DATATYPE)")
parser.add_argument("--top", help="top cell, default the single top cell of each file")
parser.add_argument("--expect", help="comma-separated layer names that must differ, and no other (empty: none)")
parser.add_argument("--threads", type=int, default=min(8, os.cpu_count() or 1),
                    help="1: one flat XOR per layer; more: the die cut in tiles, XORed in parallel")
parser.add_argument("--tile", type=float, default=50.0, help="tile size in um, with more than one thread")
arguments = parser.parse_args()


def say(text):
    print(f"compare_gds_layers: {text}", flush=True)


def stop(text):
    say(f"FAIL {text}")
    sys.exit(1)


try:
    import klayout.db as kdb
except ImportError:
    stop(f"no klayout module in {sys.executable}")

# layer names
names = {}
try:
    for line in open(arguments.map):
        line = line.split("#", 1)[0].strip()
        if line:
            match = re.fullmatch(r"(\S+)\s*:\s*(\d+)/(\d+)", line)
            if not match:
                stop(f"{arguments.map}: can't read '{line}'")
            names.setdefault((int(match.group(2)), int(match.group(3))), match.group(1))
except OSError as error:
    stop(f"can't read {error.filename}: {error.strerror}")
if not names:
    stop(f"{arguments.map} names no layer")


def layer_name(key):
    """(layer name, purpose): M2.PIN is M2 and PIN, M2 is M2 and drawing, an unnamed layer its numbers."""
    name = names.get(key)
    if name is None:
        return f"{key[0]}/{key[1]}", "unnamed"
    base, _, purpose = name.partition(".")
    return base, purpose or "drawing"


def read(path):
    layout = kdb.Layout()
    try:
        layout.read(path)
    except RuntimeError as error:
        stop(f"can't read {path}: {str(error).splitlines()[0]}")
    if arguments.top:
        top = layout.cell(arguments.top)
        if top is None:
            stop(f"no cell {arguments.top} in {path}")
    else:
        tops = layout.top_cells()
        if len(tops) != 1:
            stop(f"{path} has {len(tops)} top cells ({' '.join(cell.name for cell in tops)}); name one with --top")
        top = tops[0]
    return layout, top


started = time.time()
layout_a, top_a = read(arguments.gds_a)
layout_b, top_b = read(arguments.gds_b)
if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
    say(f"database units {layout_a.dbu:g} um (A) and {layout_b.dbu:g} um (B): B scaled to A's")
    layout_b.transform(kdb.ICplxTrans(layout_b.dbu / layout_a.dbu))
    layout_b.dbu = layout_a.dbu
dbu = layout_a.dbu
keys = sorted({(info.layer, info.datatype)
               for layout in (layout_a, layout_b)
               for info in (layout.get_info(index) for index in layout.layer_indexes())})
if not keys:
    stop(f"no layer in {arguments.gds_a} or {arguments.gds_b}")
say(f"A {arguments.gds_a} ({top_a.name}), B {arguments.gds_b} ({top_b.name}), {len(keys)} layers, "
    f"read in {time.time() - started:.1f} s")


def xor(key):
    """Merged XOR of the flattened polygons of A and B on one layer."""
    index_a = layout_a.layer(*key)
    index_b = layout_b.layer(*key)
    if arguments.threads <= 1:
        region_a = kdb.Region(top_a.begin_shapes_rec(index_a))
        region_b = kdb.Region(top_b.begin_shapes_rec(index_b))
        return region_a ^ region_b
    # Each tile XORs every shape that touches it and keeps the part inside it;
    # the pieces are merged again across the tile borders.
    processor = kdb.TilingProcessor()
    processor.input("a", top_a.begin_shapes_rec(index_a))
    processor.input("b", top_b.begin_shapes_rec(index_b))
    processor.dbu = dbu
    processor.tile_size(arguments.tile, arguments.tile)
    processor.threads = arguments.threads
    pieces = kdb.Region()
    processor.output("pieces", pieces)
    # (no tile when the layer holds no polygon)
    processor.queue("_output(pieces, _tile ? (a ^ b) & _tile : a ^ b, false)")
    try:
        processor.execute("XOR of two layouts")
    except RuntimeError as error:
        stop(f"XOR of layer {key[0]}/{key[1]} failed: {str(error).splitlines()[0]}")
    return pieces.merged()


def texts(layout, top, key):
    found = collections.Counter()
    for text in kdb.Texts(top.begin_shapes_rec(layout.layer(*key))).each():
        found[(text.string, text.x, text.y)] += 1
    return found


differing = {}
for key in keys:
    difference = xor(key)
    texts_a, texts_b = texts(layout_a, top_a, key), texts(layout_b, top_b, key)
    text_changes = sum(((texts_a - texts_b) + (texts_b - texts_a)).values())
    name, purpose = layer_name(key)
    label = f"layer {names.get(key, name)} ({key[0]}/{key[1]})"
    if difference.is_empty() and text_changes == 0:
        print(f"{label}: same", flush=True)
        continue
    differing.setdefault(name, []).append(purpose)
    parts = [f"{difference.count()} XOR polygons", f"area {difference.area() * dbu * dbu:.6g} um2"]
    if text_changes:
        parts.append(f"{text_changes} texts on one side only (A {sum(texts_a.values())}, B {sum(texts_b.values())})")
    box = difference.bbox().to_dtype(dbu) if not difference.is_empty() else None
    if text_changes:
        for string, x, y in (texts_a - texts_b) + (texts_b - texts_a):
            point = kdb.DBox(x * dbu, y * dbu, x * dbu, y * dbu)
            box = point if box is None else box + point
    parts.append(f"bbox ({box.left:g},{box.bottom:g};{box.right:g},{box.top:g})")
    print(f"{label}: differs, {', '.join(parts)}", flush=True)

say(f"{len(keys)} layers compared in {time.time() - started:.1f} s, {arguments.threads} threads")
listed = " ".join(f"{name} ({', '.join(purposes)})" for name, purposes in differing.items())
say(f"{len(differing)} layers differ: {listed or 'none'}")
if arguments.expect is not None:
    expected = {name.strip() for name in arguments.expect.split(",") if name.strip()}
    if set(differing) != expected:
        stop(f"differing layers {','.join(differing) or 'none'} but expected {','.join(sorted(expected)) or 'none'}")
    say(f"PASS the layers that differ are the expected ones ({','.join(differing) or 'none'})")
