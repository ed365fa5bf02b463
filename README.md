# ARL: downstream aggregate rate limiter

The ARL is the downstream aggregate rate limiter of a 10G-PON OLT. It shapes
1,024 subscriber aggregates, each with a low-latency and a best-effort member,
by the virtual-clock rule: the queue manager reports each member's head packet,
and the ARL grants one member at a time back to it, at most one departure every
eight core cycles (106 million per second at 850 MHz). Due times are kept in a
ten-level timestamp heap (six levels in flops, four in register-file macros)
and aggregate state in four 256x128 table macros. Configuration comes over an
AXI4-Lite slave on a 425 MHz clock. The block is implemented on ASAP7 cut to
seven metal layers (M1 to M7) as an L-shaped outline.

![Routed ARL](doc/images/arl_routed.png)

*The routed layout of commit ed249aa (made by `make picture-final`,
flow/picture.tcl): table banks as two facing pairs on the left, the heap's
macro chain in the lower arm under the queue manager's notch, paired VDD and
VSS M7 bundles on the 40 um feed-point pitch.*

## Targets and results

A whole `make signoff` from a clean checkout of commit ed249aa ends with
SIGNOFF PASS, and the project's own checks pass. The lock check, which
compares the limits file with its locked copy, has no such copy in a clean
checkout and reads N/A there; in the working tree it passes. Each figure
names the run that made it; the runs are described in [runs/](runs/README.rst), and
`runs/signoff/revised.txt` holds the report's lines.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1,176.47 ps) | met: setup WNS +58.0 ps | sign-off from a clean checkout, ed249aa |
| setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0 | +58.0 ps, TNS 0, both modes | sign-off from a clean checkout, ed249aa |
| hold at SS and FF, 8 ps uncertainty | slack >= 0 | +21.2 ps at SS, +5.3 ps at FF | sign-off from a clean checkout, ed249aa |
| starting utilization of the L | 48% | 47.63% at the floorplan (outline frozen at RTL freeze) | own check, ed249aa |
| SLVT share | at most 28% of cells | 4.6% of the routed cells | own check, ed249aa |
| static IR drop per rail, with 4 / 2.5 / 1.5 mW per macro | within 3% | VDD 2.33%, VSS 2.18% (sign-off adds the macro figures to Liberty's power) | sign-off from a clean checkout, ed249aa |
| power straps | within 30% of M6 and of M7 tracks | M6 27.1%, M7 15.4% | own check, ed249aa |
| no shape above M7 | none in the GDS | none | own check, ed249aa |
| departure loop | at most 8 cycles | 8.00 cycles per departure (bench workload) | sign-off from a clean checkout, ed249aa |
| size | about 49,000 cells planned | 29,135 synthesized, 34,237 routed (plan corrected in the specification) | sign-off from a clean checkout, ed249aa |

Other figures of that run: clock skew 29.6 ps and port skew 8.4 ps, 63.9 mW
on the workload, 0 router violations, 0 DRC markers in the deck's windows,
LVS pins all on their nets, coverage 100% of lines and branches (one
exclusion with its reason), mutants 30 of 30 and 19 of 20 in control logic,
gate-level simulation of the synthesized and final netlists passing.

The ARL is one flat level: nothing is hardened separately, so flat timing
across a hierarchy does not apply, and one sign-off configuration
(`signoff/arl.toml`) with one limits file covers the block.

**RTL freeze.** The RTL was frozen at commit 7225888, which fixed the outline
(die box 221.94 x 147.96 um, core L 23,834.4 um2); the outline is a setting
of the flow since then. The RTL changed once after the freeze, at commit
9bea4eb, for three cases of a second review of the plan (design review R14,
R15 and R17): `now` keeps running while the queue manager holds grants back,
a new event input `evt_after_grant` keeps the lateness allowance across a
reinsertion, and an event is judged stale from its first offer.

## What is closed and what is open

Closed:
- The specification, the interface, the integration notes and the design
  review table (`doc/`), with the second review's four cases.
- The whole RTL at full size (`rtl/`, `FLOP_LEVELS` = 6; 5 also builds) and the
  slot-accurate reference model with the self-checking testbench (`tb/`):
  fifteen runs in twelve entries of the run list, BENCH PASS; coverage,
  mutants and gate-level simulation pass in sign-off.
- The four-state reset check (`make xcheck`) and its failing case.
- The seven-layer platform, the constraints of both modes, synthesis at
  850 MHz, the L floorplan, scan flops, the power grid, placement with repair,
  the equivalence of the placed netlist with the RTL and the early sign-off.
- Eight scan chains stitched by location, one on `cfg_clk` (120 flops) and
  seven on `clk` (1,066 or 1,067), clock trees with the macro clocks planned
  ahead of the registers (15 of 1,651 hold buffers at macro pins, design
  review R13), routing on M2 to M7 with no overflow and no router violation,
  the ECO stage, the final DEF, netlist and GDS, and the own checks
  (utilization, straps, SLVT share, layers above M7, clock skew and insertion
  delay, scan shift through every chain), each seen to fail on a bad input
  (`make test-own-checks`).
- The static IR drop, within 3% on both rails with the macro power that
  sign-off counts (59.7 mW for the nine macros), after the VSS bundle moved
  beside the VDD bundle and the feed was modelled on every wire of a bundle.
- The hand-off views (`make handoff`): GDS, DEF, abstract with M7 supply pins,
  timing models at SS and FF, netlist, SPEF, the constraints of both modes and
  the stack set-up script (`doc/integration.rst`).

Open and known weaknesses:
- One mutant survives: the level-10 heap node write gated by `clear`, which
  differs only if the tree is cleared with an operation in flight, which the
  initialization never does. No test reaches it; it stays listed.
- `evt_valid` reaches the `evt_ready` flop through one gate (so that
  `evt_ready` is exact in every cycle), and the AXI input registers load
  through enables. The architecture allows a gate between a pin and a port
  register only for `gnt_ready`, `s_axi_rready` and `s_axi_bready`.
- The router's own check marks the 41 queue-manager pins on the notch's
  edges against the outside of the L (82 markers); sign-off's routing and DRC
  checks pass there.
- The `cfg_clk` tree arrives about 133 ps before the `clk` tree; the paths
  between them are timed as synchronous and met, but the trees are not
  balanced.
- Hold at FF is met by 5.3 ps, the smallest margin of the block.
- The new backpressure run expects 8 or 9 grants per aggregate in eight
  rounds, which assumes that no aggregate runs more than W late after the
  first round; the specification allows the tail of a burst to run later with
  the default W (the run record of the second review's cases lists this and
  the other limits of the new runs).
- The bench's runs take about 34 s in sign-off's simulator alone and up to
  about 41 s when sign-off runs them beside the mutants on a loaded machine.
- The deck's DRC ran on 69 of the die's 345 windows, as sign-off samples them.

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout:

    make ci

It runs the bench, coverage and mutants through the sign-off command, the
four-state reset check, synthesis, the layout through placement and global route with
the floorplan checks (each seen to fail on a bad input), the equivalence of
the placed netlist with the RTL and the early sign-off of the placed layout,
in about 7 minutes on 8 threads.

Other targets: `make synth`, `make place`, `make picture`, `make equivalence`,
`make bench` (all runs in the simulator), `make xcheck`,
`make signoff-function`. Results go to `build/`, which starts empty.

The layout goes on from placement with `make chains`, `make cts`,
`make route`, `make eco` and `make gds`, which writes `build/pnr/6_final.def`,
`.v` and `.gds`; each stage reruns only when its inputs change. `make views`
writes the abstract, the timing models and the constraints of the final
layout, and `make handoff` gathers every view that the chip takes in
`build/handoff` (`doc/integration.rst`). `make signoff` builds all of it and
runs the whole sign-off and the own checks (24 minutes from a clean
checkout on 8 threads). The ECO reads the parasitics of the last whole
sign-off when they were extracted from the routed layout itself.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence use the team's tools, which `tools/README.rst` lists with their
versions and the step each one runs. OpenROAD draws the pictures, Verilator
runs the bench under sign-off, and Python 3 and Tcl run the project's own
scripts. The ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) supplies
the kit; `make platform` derives the seven-layer stack from it into `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file |
| `tb/` | testbench, reference model, own macro models |
| `tests/` | the four-state reset check and the bad inputs of the own checks |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | stack set-up script and the layout stages with their settings |
| `scripts/` | own checks (floorplan, congestion map, utilization, straps, SLVT share, GDS layers, clock tree, scan shift) |
| `tools/` | everything that names the team's tools |
| `signoff/` | sign-off configuration and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
