#!/usr/bin/env python3
"""Port timing of the hand-off models against the routed block's, per corner."""

import argparse
import re
import sys
from pathlib import Path

CORNERS = ("slow", "fast")
KINDS = {"input": ("setup", "hold"), "output": ("latest out", "earliest out")}


def fail(message):
    print(f"readback_timing: FAIL {message}")
    sys.exit(1)


def read_table(path):
    if not path.is_file():
        fail(f"no table {path}")
    lines = path.read_text().splitlines()
    if not lines or not lines[0].startswith("port\t"):
        fail(f"{path} has no header")
    rows = {}
    for line in lines[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"unparsed line in {path}: {line!r}")
        rows[fields[0]] = fields[1:]
    return rows


def clock_tree_arcs(library):
    """First entry (ideal clock slew) of each clock pin's clock tree arcs."""
    if not library.is_file():
        fail(f"no model {library}")
    text = library.read_text()
    arcs = {}
    for pin in ("clk", "cfg_clk"):
        start = text.find(f'pin("{pin}")')
        end = text.find("    pin(", start + 1)
        if start < 0:
            fail(f"{library} has no pin {pin}")
        block = text[start:end]
        for kind in ("min", "max"):
            found = re.search(kind + r"_clock_tree_path;\s*cell_rise\([^)]*\)\s*\{\s*values\(\"([-0-9.]+)", block)
            if not found:
                fail(f"{library} has no {kind}_clock_tree_path on {pin}")
            arcs[pin, kind] = float(found.group(1))
    area = re.search(r"\n    area : ([0-9.]+);", text)
    leakage = re.search(r"\n    cell_leakage_power : ([0-9.]+);", text)
    if not area or not leakage:
        fail(f"{library} gives no area or no leakage")
    return arcs, float(area.group(1)), float(leakage.group(1)) * 1e-9


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tables", default="build/readback")
    parser.add_argument("--models", default="build/handoff")
    parser.add_argument("--limit", type=float, default=5.0, help="ps")
    args = parser.parse_args()
    tables = Path(args.tables)
    problems = []

    for corner in CORNERS:
        model = read_table(tables / f"ports_model_{corner}.tsv")
        block = read_table(tables / f"ports_block_{corner}.tsv")
        if set(model) != set(block):
            problems.append(f"{corner}: ports differ ({sorted(set(model) ^ set(block))[:4]})")
            continue
        worst = {}
        untimed = []
        for port, (direction, clock, *model_values) in model.items():
            block_values = block[port][2:]
            for kind, model_value, block_value in zip(KINDS[direction], model_values, block_values):
                if (model_value == "-") != (block_value == "-"):
                    problems.append(f"{corner}: {port} {kind} timed on one side only")
                    continue
                if model_value == "-":
                    untimed.append(f"{port} {kind}")
                    continue
                difference = float(model_value) - float(block_value)
                if kind not in worst or abs(difference) > abs(worst[kind][1]):
                    worst[kind] = (port, difference)
                if abs(difference) > args.limit:
                    problems.append(f"{corner}: {port} {kind} model {model_value} block {block_value} ps")
        print(f"readback_timing: {corner} {len(model)} ports, {len(untimed)} port arcs untimed on both sides")
        for kind, (port, difference) in sorted(worst.items()):
            print(f"readback_timing: {corner} {kind:12s} worst model minus block {difference:+.1f} ps at {port}")

        warnings = tables / f"warnings_{corner}.txt"
        if not warnings.is_file():
            problems.append(f"{corner}: no warning list of the model's reading")
        else:
            for line in warnings.read_text().splitlines():
                print(f"readback_timing: {corner} model warning {line}")

        arcs, area, leakage = clock_tree_arcs(Path(args.models) / f"arl_{corner}.lib")
        print(f"readback_timing: {corner} model area {area:.1f} um2, leakage {leakage:.4f} mW")
        clocks = read_table_clocks(tables / f"clocks_block_{corner}.tsv")
        for clock, (earliest, latest) in clocks.items():
            for kind, block_value in (("min", earliest), ("max", latest)):
                difference = arcs[clock, kind] - block_value
                print(f"readback_timing: {corner} {clock} {kind} clock tree path model {arcs[clock, kind]:.1f} "
                      f"block {block_value:.1f} ps ({difference:+.1f})")
                if abs(difference) > args.limit:
                    problems.append(f"{corner}: {clock} {kind} clock tree path off by {difference:+.1f} ps")

    for problem in problems:
        print(f"readback_timing: {problem}")
    if problems:
        fail(f"{len(problems)} differences over {args.limit} ps or unmatched")
    print(f"readback_timing: PASS, every timed port within {args.limit} ps at both corners")


def read_table_clocks(path):
    if not path.is_file():
        fail(f"no table {path}")
    clocks = {}
    for line in path.read_text().splitlines()[1:]:
        fields = line.split("\t")
        if len(fields) != 5:
            fail(f"unparsed line in {path}: {line!r}")
        clocks[fields[0]] = (float(fields[1]), float(fields[2]))
    if set(clocks) != {"clk", "cfg_clk"}:
        fail(f"{path} lacks a clock")
    return clocks


if __name__ == "__main__":
    main()
