#!/usr/bin/env python3
"""Scan shift of the final netlist in the simulator: every chain takes a random
pattern at scan_in and must give it back at scan_out after exactly its length
in cycles, inverted where the chain's path inverts.

  scan_shift.py prepare --netlist V --chains TXT --out DIR   testbench, cell models and file list
  scan_shift.py judge --out DIR --log LOG --status N          compares the simulator's log
"""
import argparse
import glob
import json
import os
import random
import re
import sys

from netlist_text import NetlistError, read_netlist, top_module

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB|CKBUF)")
INVERTER = re.compile(r"^(INV|CKINV)")
VT_SUFFIX = re.compile(r"^(.+_ASAP7_75t_)(L|R|SL)$")
MACRO = re.compile(r"^fake(ram|regfile)_")
EXTRA_BITS = 64
PERIOD_NS = 10


class ShiftError(Exception):
    pass


def verdict(passed, figure):
    print(f"CHECK scan_shift {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


def plain(name):
    return name.replace("\\", "").strip()


# chains

def read_chains(path):
    """Chains as the layout flow lists them: index, clock, length, then the
    flops from scan_in to scan_out, on the same line or on the lines below."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise ShiftError(f"can't read {path}: {error.strerror}")
    chains = []
    for line in lines:
        line = line.split("#", 1)[0].strip()
        words = [word for word in re.split(r"[\s,;:]+", line)
                 if word and word.lower() not in ("chain", "clock", "length", "flops")]
        if not words:
            continue
        header = re.fullmatch(r"(?:scan_in\[)?(\d+)\]?", words[0])
        if header and len(words) >= 3 and words[2].isdigit():
            chains.append({"index": int(header.group(1)), "clock": words[1], "length": int(words[2]),
                           "flops": [plain(word) for word in words[3:]]})
        elif chains:
            chains[-1]["flops"].extend(plain(word) for word in words)
        else:
            raise ShiftError(f"{path}: can't read '{line[:60]}'")
    if not chains:
        raise ShiftError(f"{path} lists no chain")
    return chains


# kit models

def kit_models(folder):
    """Module name -> (file, ports in order, output ports) of the kit's cell models.
    The folder's DFF re-implementation for Verilator is left out, as it
    repeats modules of the sequential file."""
    models = {}
    for path in sorted(glob.glob(os.path.join(folder, "*.v"))):
        if os.path.basename(path) == "dff.v":
            continue
        text = open(path).read()
        for match in re.finditer(r"^\s*module\s+(\w+)\s*(\(([^)]*)\))?\s*;(.*?)^\s*endmodule", text,
                                 re.MULTILINE | re.DOTALL):
            ports = [port.strip() for port in (match.group(3) or "").split(",") if port.strip()]
            outputs = set()
            for declaration in re.findall(r"^\s*output\s+([^;]+);", match.group(4), re.MULTILINE):
                outputs.update(name.strip() for name in declaration.split(","))
            models.setdefault(match.group(1), (path, ports, outputs))
    if not models:
        raise ShiftError(f"no cell models in {folder}")
    return models


def prepare(arguments):
    chains = read_chains(arguments.chains)
    try:
        modules = read_netlist(arguments.netlist)
        top = top_module(modules, arguments.top)
    except NetlistError as error:
        raise ShiftError(str(error))
    models = kit_models(arguments.cell_models)

    # cell models
    # The kit models only the RVT cells; LVT and SLVT cells of the same name
    # share their logic, so each gets a wrapper around its RVT model.
    masters = {instance.master for instance in top.instances}
    wrappers, kit_files, macro_files, missing = [], set(), [], []
    outputs_of = {}
    for master in sorted(masters):
        if master in modules:
            raise ShiftError(f"the netlist is not flat ({master})")
        if MACRO.match(master):
            path = os.path.join(arguments.macro_models, f"{master}.sv")
            if not os.path.exists(path):
                missing.append(master)
            macro_files.append(path)
            outputs_of[master] = set()
            continue
        suffix = VT_SUFFIX.match(master)
        model = suffix and models.get(suffix.group(1) + "R")
        if not model:
            missing.append(master)
            continue
        path, ports, outputs = model
        kit_files.add(path)
        outputs_of[master] = outputs
        if master != suffix.group(1) + "R":
            lines = [f"module {master} ({', '.join(ports)});"]
            for port in ports:
                lines.append(f"  {'output' if port in outputs else 'input'} {port};")
            connections = ", ".join(f".{port}({port})" for port in ports)
            lines += [f"  {suffix.group(1)}R rvt ({connections});", "endmodule"]
            wrappers.append("\n".join(lines))
    if missing:
        raise ShiftError(f"no cell model for {len(missing)} masters, such as {missing[0]}")

    # connectivity
    drivers = {}
    instances = {}
    for instance in top.instances:
        instances[plain(instance.name)] = instance
        for pin, net in instance.pins.items():
            if pin in outputs_of[instance.master]:
                drivers[net] = (instance, pin)
    aliases = {left: right for left, right in top.assigns}

    def back(net):
        """Back through buffers and inverters: (net where it stops, inversions)."""
        inversions = 0
        for _ in range(512):
            if net in aliases:
                net = aliases[net]
                continue
            driver = drivers.get(net)
            if not driver:
                return net, inversions, None
            instance, _ = driver
            if BUFFER.match(instance.master) or INVERTER.match(instance.master):
                inversions += bool(INVERTER.match(instance.master))
                net = instance.pins.get("A")
                continue
            return net, inversions, driver
        raise ShiftError(f"a loop of buffers at {net}")

    # chains against the netlist
    scan_flops = {plain(instance.name) for instance in top.instances if SCAN_FLOP.match(instance.master)}
    width = top.ports.get("scan_in", ("input", 0))[1]
    listed = {}
    plans = []
    for chain in chains:
        index, flops = chain["index"], chain["flops"]
        where = f"chain {index}"
        if index >= width:
            raise ShiftError(f"{where}: the netlist has scan_in[{width - 1}:0] only")
        if chain["length"] != len(flops):
            raise ShiftError(f"{where}: length {chain['length']} but {len(flops)} flops listed")
        inversions = 0
        previous_net = f"scan_in[{index}]"
        previous_name = previous_net
        for name in flops:
            if name in listed:
                raise ShiftError(f"{where}: {name} is already in chain {listed[name]}")
            listed[name] = index
            flop = instances.get(name)
            if flop is None or not SCAN_FLOP.match(flop.master):
                raise ShiftError(f"{where}: {name} is no scan flop of the netlist")
            reached, count, _ = back(flop.pins.get("SI"))
            if reached != previous_net:
                raise ShiftError(f"{where}: the scan input of {name} does not come from {previous_name}")
            inversions += count
            output = "QN" if "QN" in flop.pins else "Q"
            inversions += output == "QN"
            previous_net, previous_name = flop.pins.get(output), name

        # tail gate, ANDed with scan_en
        reached, count, driver = back(f"scan_out[{index}]")
        inversions += count
        if reached != previous_net:
            if driver is None or not re.match(r"^N?AND\d", driver[0].master):
                raise ShiftError(f"{where}: scan_out[{index}] is driven by "
                                 f"{driver[0].master if driver else 'nothing'}, whose polarity is not known")
            gate = driver[0]
            inputs = [back(net) for pin, net in gate.pins.items() if pin not in outputs_of[gate.master]]
            from_tail = [entry for entry in inputs if entry[0] == previous_net]
            enables = [entry for entry in inputs if entry[0] == "scan_en" and entry[1] % 2 == 0]
            if len(from_tail) != 1 or len(enables) != len(inputs) - 1:
                raise ShiftError(f"{where}: the gate before scan_out[{index}] does not take {previous_name} and scan_en")
            inversions += from_tail[0][1] + gate.master.startswith("NAND")
        plans.append({"index": index, "clock": chain["clock"], "length": len(flops), "invert": inversions % 2})
    unlisted = scan_flops - set(listed)
    if unlisted:
        raise ShiftError(f"{len(unlisted)} of {len(scan_flops)} scan flops are in no chain, such as {sorted(unlisted)[0]}")
    if len({plan["index"] for plan in plans}) != len(plans):
        raise ShiftError("a chain index is listed twice")

    # testbench
    cycles = max(plan["length"] for plan in plans) + EXTRA_BITS
    generator = random.Random(arguments.seed)
    for plan in plans:
        plan["pattern"] = "".join(generator.choice("01") for _ in range(cycles))
    os.makedirs(arguments.out, exist_ok=True)
    connections = []
    for port, (direction, port_width) in top.ports.items():
        if port in ("clk", "cfg_clk"):
            connections.append(f".{port}({port})")
        elif port == "scan_in":
            connections.append(".scan_in(scan_in)")
        elif port == "scan_out":
            connections.append(".scan_out(scan_out)")
        elif port == "scan_en" or port.endswith("rst_n"):
            connections.append(f".{port}(1'b1)")
        elif direction == "input":
            connections.append(f".{port}({port_width}'d0)")
        else:
            connections.append(f".{port}()")
    patterns = [f"  localparam bit [{cycles - 1}:0] PATTERN_{plan['index']} = {cycles}'b{plan['pattern'][::-1]};"
                for plan in plans]
    scan_bits = []
    for bit in range(width - 1, -1, -1):
        scan_bits.append(f"PATTERN_{bit}[cycle]" if any(plan["index"] == bit for plan in plans) else "1'b0")
    testbench = "\n".join([
        f"// Generated by scripts/scan_shift.py from {arguments.netlist} and {arguments.chains}",
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        "  logic clk = 1'b0;",
        "  logic cfg_clk = 1'b0;",
        f"  logic [{width - 1}:0] scan_in = '0;",
        f"  wire [{width - 1}:0] scan_out;",
        *patterns,
        "",
        f"  {top.name} dut ({', '.join(connections)});",
        "",
        "  // both clocks at the shift rate, rising together",
        f"  always #{PERIOD_NS // 2} clk = ~clk;",
        f"  always #{PERIOD_NS // 2} cfg_clk = ~cfg_clk;",
        "",
        "  // scan_in changes and scan_out is read with the clocks low",
        "  initial begin",
        f"    for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        f"      scan_in = {{{', '.join(scan_bits)}}};",
        "      @(posedge clk);",
        "      @(negedge clk);",
        "      $display(\"SHIFT %0d %b\", cycle + 1, scan_out);",
        "    end",
        "    $finish;",
        "  end",
        "endmodule",
        ""])
    open(os.path.join(arguments.out, "scan_shift_tb.sv"), "w").write(testbench)
    open(os.path.join(arguments.out, "cells.v"), "w").write(
        "// Generated by scripts/scan_shift.py: LVT and SLVT names of the kit's RVT cell models\n"
        + "\n".join(wrappers) + "\n")
    files = [f"-v {path}" for path in sorted(kit_files)] + macro_files
    files += [os.path.join(arguments.out, "cells.v"), arguments.netlist, os.path.join(arguments.out, "scan_shift_tb.sv")]
    open(os.path.join(arguments.out, "files.f"), "w").write("\n".join(files) + "\n")
    json.dump({"cycles": cycles, "width": width, "chains": plans}, open(os.path.join(arguments.out, "expected.json"), "w"))
    print(f"scan shift: {len(plans)} chains, {sum(plan['length'] for plan in plans)} flops, {cycles} cycles, "
          f"{len(wrappers)} wrapped cell models")


# judging

def judge(arguments):
    try:
        expected = json.load(open(os.path.join(arguments.out, "expected.json")))
        log = open(arguments.log).read()
    except (OSError, ValueError) as error:
        raise ShiftError(f"no prepared run or log: {error}")
    seen = {}
    for cycle, bits in re.findall(r"^SHIFT (\d+) ([01xzXZ]+)\s*$", log, re.MULTILINE):
        seen[int(cycle)] = bits
    if arguments.status != 0:
        errors = [line for line in log.splitlines() if re.search(r"error|fatal", line, re.IGNORECASE)]
        raise ShiftError(f"the simulator stopped with {arguments.status}: {errors[0][:100] if errors else 'see ' + arguments.log}")
    cycles, width = expected["cycles"], expected["width"]
    if len(seen) != cycles:
        raise ShiftError(f"{len(seen)} of {cycles} cycles in the log")

    faults, lengths = [], []
    for plan in expected["chains"]:
        index, length, invert, pattern = plan["index"], plan["length"], plan["invert"], plan["pattern"]
        outputs = [seen[cycle][width - 1 - index] for cycle in range(1, cycles + 1)]

        def matches(lag, flip):
            return all(outputs[cycle - 1] == str(int(pattern[cycle - lag]) ^ flip) for cycle in range(lag, cycles + 1))

        lengths.append(str(length))
        if matches(length, invert):
            continue
        found = [f"{lag}{' inverted' if flip != invert else ''}" for lag in range(1, cycles - EXTRA_BITS // 2)
                 for flip in (0, 1) if matches(lag, flip)]
        faults.append(f"chain {index} ({length} flops) gives the pattern back "
                      f"{'after ' + found[0] + ' cycles' if found else 'nowhere'}")
    summary = (f"{len(expected['chains'])} chains of {', '.join(lengths)} flops, "
               f"{cycles} cycles at {1000 // PERIOD_NS} MHz")
    if faults:
        verdict(False, f"{'; '.join(faults)} ({summary})")
    verdict(True, f"every pattern back unchanged after its chain's length ({summary})")


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
preparing = commands.add_parser("prepare")
preparing.add_argument("--netlist", required=True)
preparing.add_argument("--chains", required=True)
preparing.add_argument("--out", required=True)
preparing.add_argument("--top")
preparing.add_argument("--cell-models", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                               "platforms/asap7/verilog/stdcell"))
preparing.add_argument("--macro-models", default="tb/models")
preparing.add_argument("--seed", type=int, default=1)
judging = commands.add_parser("judge")
judging.add_argument("--out", required=True)
judging.add_argument("--log", required=True)
judging.add_argument("--status", type=int, default=0)
arguments = parser.parse_args()
try:
    if arguments.command == "prepare":
        for stale in ("expected.json", "files.f"):
            if os.path.exists(os.path.join(arguments.out, stale)):
                os.remove(os.path.join(arguments.out, stale))
        prepare(arguments)
    else:
        judge(arguments)
except ShiftError as error:
    verdict(False, str(error))
