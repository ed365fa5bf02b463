#!/usr/bin/env python3
"""Routing congestion per gcell from the router's global-route guides.

usage: congestion_map.py --geometry G.tsv --guide F.guide --out PREFIX [--layer M6]

The geometry file (written by the placement stage) gives the gcell step, the
die, the layers' directions and pitches, the supply straps and the macros.
Demand on a layer is the number of nets whose guide covers the gcell there;
capacity is the gcell's tracks on that layer less those under supply straps.
Writes PREFIX.png (the chosen layer, macros outlined) and PREFIX.txt.
"""
import argparse
import struct
import zlib
from collections import defaultdict


def read_geometry(path):
    geometry = {"layers": {}, "straps": [], "macros": []}
    for line in open(path):
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "gcell":
            geometry["step"] = int(words[1])
        elif kind == "die":
            geometry["die"] = [int(w) for w in words[1:3]]
        elif kind == "notch":
            geometry["notch"] = [int(w) for w in words[1:3]]
        elif kind == "layer":
            geometry["layers"][words[1]] = (words[2], int(words[3]))
        elif kind == "strap":
            geometry["straps"].append((words[1], [int(w) for w in words[2:6]]))
        elif kind == "macro":
            geometry["macros"].append((words[1], words[2], [int(w) for w in words[3:7]]))
    return geometry


def read_demand(path, step, layers):
    demand = {layer: defaultdict(int) for layer in layers}
    net_cells = set()
    for line in open(path):
        words = line.split()
        if len(words) == 1 and words[0] not in "()":
            for key in net_cells:
                demand[key[0]][key[1:]] += 1
            net_cells = set()
        elif len(words) == 5 and words[4] in demand:
            x1, y1, x2, y2 = (int(w) for w in words[:4])
            for gx in range(x1 // step, max(x1 // step + 1, (x2 + step - 1) // step)):
                for gy in range(y1 // step, max(y1 // step + 1, (y2 + step - 1) // step)):
                    net_cells.add((words[4], gx, gy))
    for key in net_cells:
        demand[key[0]][key[1:]] += 1
    return demand


def capacity_grid(geometry, layer, columns, rows):
    direction, pitch = geometry["layers"][layer]
    step = geometry["step"]
    full = step / pitch
    blocked = defaultdict(float)
    for strap_layer, (x1, y1, x2, y2) in geometry["straps"]:
        if strap_layer != layer:
            continue
        for gx in range(x1 // step, (x2 - 1) // step + 1):
            for gy in range(y1 // step, (y2 - 1) // step + 1):
                cx1, cy1 = gx * step, gy * step
                along = min(x2, cx1 + step) - max(x1, cx1) if direction == "HORIZONTAL" else min(y2, cy1 + step) - max(y1, cy1)
                across = min(y2, cy1 + step) - max(y1, cy1) if direction == "HORIZONTAL" else min(x2, cx1 + step) - max(x1, cx1)
                if along > 0 and across > 0:
                    blocked[(gx, gy)] += (across + pitch) / pitch * along / step
    return {(gx, gy): max(full - blocked[(gx, gy)], 0.5) for gx in range(columns) for gy in range(rows)}


def colour(value):
    # blue through green and yellow to red at 100%, white above
    if value is None:
        return (40, 40, 40)
    if value > 1.0:
        return (255, 255, 255)
    stops = [(0.0, (20, 30, 120)), (0.4, (30, 160, 80)), (0.7, (240, 220, 40)), (1.0, (220, 30, 30))]
    for (v1, c1), (v2, c2) in zip(stops, stops[1:]):
        if value <= v2:
            t = (value - v1) / (v2 - v1)
            return tuple(int(a + (b - a) * t) for a, b in zip(c1, c2))
    return stops[-1][1]


def write_png(path, pixels, width, height):
    raw = b"".join(b"\x00" + bytes(v for rgb in pixels[row] for v in rgb) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--geometry", required=True)
    parser.add_argument("--guide", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--layer", default="M6")
    parser.add_argument("--tile", type=int, default=8, help="gcells a side of each tile that is judged")
    parser.add_argument("--scale", type=int, default=3)
    args = parser.parse_args()

    geometry = read_geometry(args.geometry)
    step = geometry["step"]
    width, height = geometry["die"]
    notch_x, notch_y = geometry["notch"]
    columns, rows = (width + step - 1) // step, (height + step - 1) // step
    layers = sorted(geometry["layers"])
    demand = read_demand(args.guide, step, layers)

    # Gcells are a few tracks wide, so single ones read every via landing as
    # a jam; demand and capacity are summed over tiles.
    tile = args.tile
    tile_columns, tile_rows = (columns + tile - 1) // tile, (rows + tile - 1) // tile

    def in_die(tx, ty):
        x = min((tx + 0.5) * tile * step, (tx * tile * step + width) / 2)
        y = min((ty + 0.5) * tile * step, (ty * tile * step + height) / 2)
        return not (x > notch_x and y > notch_y)

    banks = [box for name, master, box in geometry["macros"] if "u_table" in name]

    def over_banks(tx, ty):
        x, y = (tx + 0.5) * tile * step, (ty + 0.5) * tile * step
        return any(x1 <= x <= x2 and y1 <= y <= y2 for x1, y1, x2, y2 in banks)

    lines = [f"global-route demand over capacity in tiles of {tile} x {tile} gcells ({tile * step / 1000:.2f} um)",
             "layer  usage  over the banks: mean  95th pct    max  tiles over 100%"]
    usage = {}
    for layer in layers:
        capacity = capacity_grid(geometry, layer, columns, rows)
        tile_demand, tile_capacity = defaultdict(float), defaultdict(float)
        for (gx, gy), value in capacity.items():
            tile_capacity[(gx // tile, gy // tile)] += value
        for (gx, gy), value in demand[layer].items():
            tile_demand[(gx // tile, gy // tile)] += value
        usage[layer] = {cell: tile_demand[cell] / tile_capacity[cell] for cell in tile_capacity if in_die(*cell)}
        total = sum(tile_demand[c] for c in usage[layer]) / max(sum(tile_capacity[c] for c in usage[layer]), 1)
        bank_values = sorted(v for c, v in usage[layer].items() if over_banks(*c))
        over = sum(1 for v in usage[layer].values() if v > 1.0)
        if bank_values:
            p95 = bank_values[int(0.95 * (len(bank_values) - 1))]
            lines.append(f"{layer:5}  {100 * total:5.1f}%  {100 * sum(bank_values) / len(bank_values):16.1f}%"
                         f"  {100 * p95:7.1f}%  {100 * bank_values[-1]:5.1f}%  {over:6d}")
        else:
            lines.append(f"{layer:5}  {100 * total:5.1f}%  {'-':>17}  {'-':>8}  {'-':>6}  {over:6d}")
    open(args.out + ".txt", "w").write("\n".join(lines) + "\n")
    print("\n".join(lines))

    scale = args.scale
    image_width, image_height = columns * scale, rows * scale
    pixels = [[(0, 0, 0)] * image_width for _ in range(image_height)]
    for gy in range(rows):
        for gx in range(columns):
            rgb = colour(usage[args.layer].get((gx // tile, gy // tile)))
            for dy in range(scale):
                row = pixels[image_height - 1 - (gy * scale + dy)]
                for dx in range(scale):
                    row[gx * scale + dx] = rgb
    for name, master, (x1, y1, x2, y2) in geometry["macros"]:
        px1, px2 = x1 * scale // step, min(x2 * scale // step, image_width - 1)
        py1, py2 = y1 * scale // step, min(y2 * scale // step, image_height - 1)
        for px in range(px1, px2 + 1):
            pixels[image_height - 1 - py1][px] = pixels[image_height - 1 - py2][px] = (255, 255, 255)
        for py in range(py1, py2 + 1):
            pixels[image_height - 1 - py][px1] = pixels[image_height - 1 - py][px2] = (255, 255, 255)
    write_png(args.out + ".png", pixels, image_width, image_height)


if __name__ == "__main__":
    main()
