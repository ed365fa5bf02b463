#!/usr/bin/env python3
"""Skew and insertion delay of clk and cfg_clk at the registers and at the macros,
at the slow and the fast corner, measured by the timer on a layout with its clock trees.

Both limits are fractions of the core period, which also bounds every path
between clk and cfg_clk. Skew (latest less earliest arrival among one clock's
registers, and again among its macro clock pins) is held to 5%, 58.8 ps, the
distance from the mean that the sign-off allows a port register, here taken
end to end over all of them. Insertion (the latest arrival) is held to 25%,
294 ps, so that the 5% early and late derates on the unshared part of the tree
cost a path at most about 29 ps, less than the 35 ps setup uncertainty.

The two clocks are timed as one synchronous pair, so the mean register arrival
of the second is held within 25 ps of the first's at both corners (the layout
delays the shallower tree at its root to meet that).
"""
import argparse
import os
import subprocess
import sys
from statistics import mean

parser = argparse.ArgumentParser()
parser.add_argument("def_file", metavar="DEF", help="layout with clock trees, routed for extraction")
parser.add_argument("--out", required=True, help="folder for the arrival tables and logs")
parser.add_argument("--parasitics", choices=["extract", "estimate"], default="extract")
parser.add_argument("--spef", help="parasitics to read instead")
parser.add_argument("--sdc", default="constraints/func.sdc")
parser.add_argument("--clocks", nargs="+", default=["clk", "cfg_clk"])
parser.add_argument("--period", type=float, default=1176.47, help="core clock period, ps")
parser.add_argument("--skew-share", type=float, default=5.0, help="percent of the period")
parser.add_argument("--insertion-share", type=float, default=25.0, help="percent of the period")
parser.add_argument("--balance", type=float, default=25.0, help="ps between the clocks' mean register arrivals")
arguments = parser.parse_args()


def verdict(passed, figure):
    print(f"CHECK clock_tree {'PASS' if passed else 'FAIL'} {figure}")
    sys.exit(0 if passed else 1)


os.makedirs(arguments.out, exist_ok=True)
corners = ["slow", "fast"]
runs = {}
for corner in corners:
    environment = dict(os.environ, ARRIVAL_DEF=arguments.def_file, ARRIVAL_CORNER=corner,
                       ARRIVAL_OUT=os.path.join(arguments.out, f"arrivals.{corner}.tsv"),
                       ARRIVAL_SDC=arguments.sdc, ARRIVAL_PARASITICS=arguments.parasitics,
                       ARRIVAL_SPEF=arguments.spef or "")
    for stale in (environment["ARRIVAL_OUT"], os.path.splitext(environment["ARRIVAL_OUT"])[0] + ".spef"):
        if os.path.exists(stale):
            os.remove(stale)
    log = open(os.path.join(arguments.out, f"arrivals.{corner}.log"), "w")
    try:
        runs[corner] = (subprocess.Popen(["openroad", "-exit", "-no_init", "scripts/clock_arrivals.tcl"],
                                         env=environment, stdout=log, stderr=subprocess.STDOUT), environment["ARRIVAL_OUT"])
    except OSError as error:
        verdict(False, f"can't start the timer: {error.strerror}")

arrivals = {}
source = {}
for corner, (process, table) in runs.items():
    status = process.wait()
    log_path = os.path.join(arguments.out, f"arrivals.{corner}.log")
    if status != 0 or not os.path.exists(table):
        errors = [line.strip() for line in open(log_path) if "ERROR" in line or line.startswith("Error")]
        verdict(False, f"the {corner} corner did not run: {errors[-1] if errors else 'see ' + log_path}")
    for line in open(table):
        if line.startswith("#"):
            source[corner] = line.split("parasitics", 1)[1].strip()
            continue
        clock, kind, pin, arrival = line.rstrip("\n").split("\t")
        arrivals.setdefault((corner, clock, kind), []).append((float(arrival), pin))

skew_limit = arguments.period * arguments.skew_share / 100
insertion_limit = arguments.period * arguments.insertion_share / 100
print(f"clock tree: limits skew {skew_limit:.1f} ps, insertion {insertion_limit:.1f} ps, "
      f"balance {arguments.balance:.1f} ps; parasitics {source.get('slow', '?')}")
print(f"{'corner':6} {'clock':8} {'sinks':9} {'count':>5} {'earliest':>9} {'mean':>7} {'latest':>7} {'skew':>6}  latest pin")
faults = []
worst = {"skew": (0.0, ""), "insertion": (0.0, ""), "balance": (0.0, "")}
for corner in corners:
    for clock in arguments.clocks:
        if (corner, clock, "register") not in arrivals:
            faults.append(f"{clock} reaches no register at the {corner} corner")
            continue
        for kind in ("register", "macro"):
            values = arrivals.get((corner, clock, kind))
            if not values:
                continue
            earliest, latest = min(values), max(values)
            skew = latest[0] - earliest[0]
            print(f"{corner:6} {clock:8} {kind + 's':9} {len(values):5d} {earliest[0]:9.1f} {mean(v for v, _ in values):7.1f} "
                  f"{latest[0]:7.1f} {skew:6.1f}  {latest[1]}")
            where = f"{clock} {kind}s {corner}"
            if skew > worst["skew"][0]:
                worst["skew"] = (skew, where)
            if latest[0] > worst["insertion"][0]:
                worst["insertion"] = (latest[0], where)
            if skew > skew_limit:
                faults.append(f"skew {skew:.1f} ps at the {where}")
            if latest[0] > insertion_limit:
                faults.append(f"insertion {latest[0]:.1f} ps at the {where}")
    # balance of the pair
    if all((corner, clock, "register") in arrivals for clock in arguments.clocks[:2]) and len(arguments.clocks) > 1:
        means = [mean(v for v, _ in arrivals[(corner, clock, "register")]) for clock in arguments.clocks[:2]]
        offset = means[1] - means[0]
        print(f"{corner:6} mean arrival {arguments.clocks[1]} less {arguments.clocks[0]}: {offset:.1f} ps")
        if abs(offset) > abs(worst["balance"][0]):
            worst["balance"] = (offset, corner)
        if abs(offset) > arguments.balance:
            faults.append(f"{arguments.clocks[1]} registers {offset:.1f} ps from the {arguments.clocks[0]} registers "
                          f"at the {corner} corner")

figure = (f"worst skew {worst['skew'][0]:.1f} ps ({worst['skew'][1]}, limit {skew_limit:.1f}), "
          f"worst insertion {worst['insertion'][0]:.1f} ps ({worst['insertion'][1]}, limit {insertion_limit:.1f})")
if len(arguments.clocks) > 1:
    figure += (f", worst balance {worst['balance'][0]:.1f} ps ({arguments.clocks[1]} less {arguments.clocks[0]} "
               f"{worst['balance'][1]}, limit {arguments.balance:.1f})")
if faults:
    verdict(False, f"{'; '.join(faults[:4])}{' and more' if len(faults) > 4 else ''}; {figure}")
verdict(True, figure)
