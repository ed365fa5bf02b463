#!/usr/bin/env python3
"""Write the netlist copy and the job file for an eqcheck run."""

import argparse
import os
import re
import shutil
import sys

# Physical-only cells without signal pins that a placed netlist holds
PHYSICAL_CELLS = ("TAPCELL_ASAP7*", "FILLER*", "DECAP*")

# Findings that make an x of the RTL a don't-care ('gatesyn help ref')
X_FINDINGS = {"x", "undriven", "full_case", "parallel_case"}


def fail(message):
    sys.exit(f"eq_prepare: {message}")


def drop_ports(text, top, ports):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        fail(f"no module {top} in the netlist")
    header = match.group(1)
    names = [name.strip() for name in header.split(",")]
    for port in ports:
        if port not in names:
            fail(f"the netlist's {top} has no port {port}")
    kept = ", ".join(name for name in names if name not in ports)
    text = text[:match.start(1)] + kept + text[match.end(1):]

    body_start = match.start(1) + len(kept)
    for port in ports:
        declaration = re.compile(r"^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        found = declaration.search(text, body_start)
        if not found:
            fail(f"no output declaration of {port}")
        wire = re.compile(r"^\s*wire\s+(?:\[[^\]]+\]\s*)?" + re.escape(port) + r"\s*;", re.M)
        if wire.search(text, body_start):
            text = text[:found.start()] + text[found.end():]
        else:
            text = text[:found.start()] + f"{found.group(1)}wire{found.group(2)}{port};" + text[found.end():]
    return text


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--run", required=True, help="eqcheck's working folder; inputs go to run/in")
    parser.add_argument("--findings", required=True, help="findings of the reference")
    parser.add_argument("--hints", help="synthesis stages")
    parser.add_argument("--remove-port", action="append", default=[])
    parser.add_argument("--clock", action="append", required=True)
    parser.add_argument("--constant", action="append", default=[], help="NAME=0|1")
    parser.add_argument("--lib", action="append", required=True)
    parser.add_argument("--budget", type=int, required=True, help="wall seconds")
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--golden-netlist", help="a netlist proved equal to the RTL, compared in the reference's place")
    args = parser.parse_args()

    inputs = os.path.join(args.run, "in")
    for name in ("ref.v", "ref.v.boxes"):
        if not os.path.isfile(os.path.join(inputs, name)):
            fail(f"missing {os.path.join(inputs, name)}")

    with open(args.netlist, encoding="utf-8") as handle:
        netlist = handle.read()
    if not netlist.strip():
        fail(f"{args.netlist} is empty")
    with open(os.path.join(inputs, "net.v"), "w", encoding="utf-8") as handle:
        handle.write(drop_ports(netlist, args.top, args.remove_port))

    golden = "in/ref.v"
    if args.golden_netlist:
        with open(args.golden_netlist, encoding="utf-8") as handle:
            reference = handle.read()
        if not reference.strip():
            fail(f"{args.golden_netlist} is empty")
        with open(os.path.join(inputs, "golden.v"), "w", encoding="utf-8") as handle:
            handle.write(drop_ports(reference, args.top, args.remove_port))
        golden = "in/golden.v"
        print(f"eq_prepare: the golden is {args.golden_netlist}, in the RTL reference's place")

    job = [
        "input_paths:",
        f"  - ['{golden}', 'in/ref.v.boxes']",
        "  - ['in/net.v', 'in/ref.v.boxes']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        f"liberty_files: {quoted(os.path.realpath(lib) for lib in args.lib)}",
        "mode: replace",
        "coarse_cells: true",
        f"clock: {quoted(args.clock)}",
        # Two clocks: the pulse rule would refuse the pair, so it is off.
        "control_rule: off",
    ]

    with open(args.findings, encoding="utf-8") as handle:
        kinds = {line.split()[0] for line in handle if line.strip()}
    if "stop" in kinds:
        fail("the reference was not written (finding 'stop')")
    found_x = sorted(kinds & X_FINDINGS)
    if found_x and not args.golden_netlist:
        print(f"eq_prepare: the RTL leaves values open ({', '.join(found_x)}), so x is a don't-care")
        job.append("golden_x: dont_care")
    else:
        job.append("golden_x: free")

    if args.constant:
        pairs = [item.split("=", 1) for item in args.constant]
        job.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in pairs) + "}")

    present = [pattern for pattern in PHYSICAL_CELLS
               if re.search(r"^\s*" + pattern.replace("*", r"\w*") + r"\s", netlist, re.M)]
    if present:
        print(f"eq_prepare: physical cells left out: {' '.join(present)}")
        job.append(f"ignored_cells: {quoted(present)}")

    if args.hints and not args.golden_netlist:
        shutil.copytree(args.hints, os.path.join(inputs, "stages"))
        job.append("hints: ['in/stages']")

    job += [f"budget_wall_s: {args.budget}",
            f"threads: {args.threads}",
            "report_json: report.json",
            "log_file: eqcheck.log"]
    with open(os.path.join(args.run, "job.yaml"), "w", encoding="utf-8") as handle:
        handle.write("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
