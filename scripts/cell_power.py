#!/usr/bin/env python3
"""Standard-cell power on the workload from sign-off's per-instance power table, memories apart."""
import argparse
import csv
import re
import sys

MACROS = re.compile(r"^fake(ram|regfile)_")
COLUMNS = ("internal_w", "switching_w", "leakage_w", "total_w")


def fail(message):
    print(f"cell_power: FAIL {message}")
    sys.exit(1)


def read_table(path):
    cells = dict.fromkeys(COLUMNS, 0.0)
    macros = dict.fromkeys(COLUMNS, 0.0)
    count = 0
    try:
        with open(path, newline="") as handle:
            rows = csv.DictReader(handle, delimiter="\t")
            missing = [name for name in ("instance", "cell") + COLUMNS if name not in (rows.fieldnames or [])]
            if missing:
                fail(f"{path} has no column {', '.join(missing)}")
            for row in rows:
                try:
                    values = {name: float(row[name]) for name in COLUMNS}
                except (TypeError, ValueError):
                    fail(f"{path}: unreadable line for {row.get('instance')}")
                side = macros if MACROS.match(row["cell"]) else cells
                for name in COLUMNS:
                    side[name] += values[name]
                count += 1
    except OSError as error:
        fail(f"{path}: {error.strerror}")
    if count == 0:
        fail(f"{path} lists no instance")
    return cells, macros, count


def line(label, sums):
    return "%-28s %9.3f %9.3f %9.3f %9.3f" % (label, *(1e3 * sums[name] for name in COLUMNS))


parser = argparse.ArgumentParser()
parser.add_argument("table", help="power/instances.tsv of a sign-off run")
parser.add_argument("--reference", help="the same table of the release to compare with")
parser.add_argument("--label", default="this layout")
parser.add_argument("--reference-label", default="reference")
args = parser.parse_args()

cells, macros, count = read_table(args.table)
print("%-28s %9s %9s %9s %9s" % ("mW on the workload", "internal", "switching", "leakage", "total"))
print(line(f"{args.label}: cells", cells))
print(line(f"{args.label}: memories", macros))
if args.reference:
    ref_cells, ref_macros, _ = read_table(args.reference)
    print(line(f"{args.reference_label}: cells", ref_cells))
    print(line(f"{args.reference_label}: memories", ref_macros))
    change = 100.0 * (cells["total_w"] / ref_cells["total_w"] - 1.0)
    if cells["total_w"] > ref_cells["total_w"]:
        fail("standard cells draw %.3f mW, %.1f%% over %s's %.3f mW"
             % (1e3 * cells["total_w"], change, args.reference_label, 1e3 * ref_cells["total_w"]))
    print("cell_power: PASS standard cells draw %.3f mW, %.1f%% against %s's %.3f mW"
          % (1e3 * cells["total_w"], change, args.reference_label, 1e3 * ref_cells["total_w"]))
