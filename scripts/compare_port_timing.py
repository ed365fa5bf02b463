#!/usr/bin/env python3
"""Port timing of two releases' models, as their read-backs tabled it.

Reads ports_model_CORNER.tsv of two read-back folders and prints every port
whose figure moved by more than the given step, and the largest move.
"""
import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("old", help="read-back folder of the earlier release")
parser.add_argument("new", help="read-back folder of the later release")
parser.add_argument("--step", type=float, default=1.0, help="ps")
parser.add_argument("--max", type=float, help="largest move allowed on a functional port, ps")
parser.add_argument("--test-ports", default="scan_", help="prefix of the ports that only test uses")
args = parser.parse_args()
over = []


def load(folder, corner):
    path = f"{folder}/ports_model_{corner}.tsv"
    try:
        with open(path) as handle:
            return {(row["port"], row["clock"]): row for row in csv.DictReader(handle, delimiter="\t")}
    except (OSError, KeyError) as error:
        sys.exit(f"compare_port_timing: cannot read {path}: {error}")


for corner in ("slow", "fast"):
    old = load(args.old, corner)
    new = load(args.new, corner)
    if set(old) != set(new):
        print(f"{corner}: ports differ: {sorted(set(old) ^ set(new))}")
    moves = []
    for key in sorted(set(old) & set(new)):
        for field in ("first", "second"):
            before, after = old[key][field], new[key][field]
            if before == "-" or after == "-":
                if before != after:
                    moves.append((float("inf"), key, field, before, after))
                continue
            moves.append((abs(float(after) - float(before)), key, field, before, after))
    moves.sort(key=lambda move: -move[0])
    large = [move for move in moves if move[0] > args.step]
    print(f"{corner}: {len(new)} port arcs, {len(large)} figures moved by more than {args.step} ps, "
          f"largest {moves[0][0]:.1f} ps" if moves else f"{corner}: no figures")
    for size, (port, clock), field, before, after in large:
        print(f"  {port} ({clock}) {field}: {before} -> {after} ps")
    if args.max is not None:
        over += [(corner, move) for move in moves if move[0] > args.max and not move[1][0].startswith(args.test_ports)]
        if set(old) != set(new):
            over.append((corner, (float("inf"), ("port list", ""), "", "", "")))

if args.max is not None:
    if over:
        for corner, (size, (port, clock), field, before, after) in over:
            print(f"compare_port_timing: FAIL {corner}: {port} ({clock}) {field} moved {before} -> {after} ps, "
                  f"more than {args.max} ps")
        sys.exit(1)
    print(f"compare_port_timing: PASS every functional port arc within {args.max} ps at both corners")
