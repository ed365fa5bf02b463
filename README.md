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

There are four releases, each named by its commit. Release 1.0 (5bf9bbe) is
the block as first signed off. Release 1.1 (59ed052) is its first engineering
change order: the members' VTs are charged without bias by a dither carry, so
the low-latency member keeps to its share at every tick size, and 23 groups of
spare cells are added, all on release 1.0's routed layout with no cell of it
moved. Release 2.0 (c18c23b) is release 1.1's design laid out anew for the
chip's next base-layer revision, as a drop-in replacement: it signs off from
a clean checkout (SIGNOFF PASS, the release bars too, every own check) with
the scan chains ordered by clock leaf, the layout stages timed as sign-off
times them, every heap level in one part with level 7 beside its memory, the
late gated clock branches mended in the tree stage, the spare groups placed
whole with the design and every output driven by a cell that drives nothing
inside the block, and it keeps release 1.1's outline, every pin's layer,
shape, place and order, the supply pins, feed points, M7 straps and mean
clock arrivals; its views read back within tolerance. One item stays open:
222 of the 616 port figures of its timing models moved by more than 5 ps
against release 1.1's (missed after four attempts; section What is closed
and what is open). Release 2.1 (`2008590`) is release 2.0's first metal
revision: one functional change made on release 2.0's routed layout with its
spare cells alone, so that no base-layer mask is made again. Every release
before it reads 0x41524C01 in the ID register, although release 1.1 changed
how the members are charged, so software cannot tell them apart; from
release 2.1 on, the ID's bits 7:0 hold the release, major in bits 7:4 and
minor in bits 3:0, and release 2.1 reads 0x41524C21. The byte is built from
spare cells so that a later metal revision can set it by moving ties (ARL
specification, section Revision byte of the ID register). `main` builds
release 2.0 and release 2.1 (`make signoff` signs off `arl`, release 2.0,
and `arl_eco2`, release 2.1); `make release-1.0` and `make release-1.1`
rebuild the earlier releases from their commits.

![ARL placement by unit, release 2.1](doc/images/arl21_units.png)

*Release 2.1's final placement coloured by unit (`make eco-picture` in its
release run of 2008590, drawn by scripts/unit_picture.py from the final DEF
and netlist). Release 2.1 adds, removes and moves no cell of release 2.0:
the four table banks stand as two facing pairs in the left half, the
departure loop, event and grant units and the AXI slave along the bottom,
heap level 1 at the foot of the left half, levels 2 to 5 above the banks,
level 6 at the foot of the column beside the notch, and levels 7 to 10 with
their memories in the arm under the queue manager's notch, level 7's
registers in their region west of its memory. Each level stands in one part;
40 of level 1's 207 registers stand up the column beside the notch. The
spare groups are the grey dots. Release 2.0's picture is
`doc/images/arl_units.png`, release 1.1's `doc/images/arl_eco1_units.png`.*

![The change of release 2.1 in metal](doc/images/arl21_change.png)

*Release 2.1's change (`make eco-picture`, the same run, drawn by
eco/picture.tcl): the 33 nets that it routed again, highlighted over the
cells and M1 to M3, from x = 38 to 93 um and y = 0 to 28 um. Group 1 stands
beside the read-data register at the bottom (the select, bits 0, 1 and 5),
group 6 at the top left (bits 3, 4 and 7) and group 7 at the top right (bits
2 and 6); the long wires to groups 6 and 7 run on M2 and M3 alone.*

## Release 2.1 (2008590): targets and results

Release 2.1 is commit `2008590`: release 2.0's final layout, held to that of
its release run by the DEF's checksum, with the ID register's revision byte
built from spare cells of groups 1, 6 and 7 and its nets routed again on M2
and M3, so that the masks made again are V1, M2, V2 and M3 (ARL
specification, section Metal revision of release 2.1). `rtl/` and `tb/` stay
release 2.0's; `eco/rtl.patch` and `eco/tb.patch` make release 2.1's RTL and
bench in `build/eco2/src`. Its release run, from a clean clone of 2008590
with an empty `build/` and an empty HOME: `make signoff THREADS=8` ended
with SIGNOFF PASS of `arl` (29 checks) and of `arl_eco2` (30 checks, the
frozen check among them) and all eight own checks passing on both layouts,
`signoff run signoff/arl_eco2.toml --release` ended with SIGNOFF PASS (30
checks), and every target below was run on that build; each figure below
comes from it. The sign-off excerpts are in `runs/signoff/release21.txt`,
`release21-arl.txt` and `release21-own-checks.txt`. The run record [Release
2.1: the revision in metal only](runs/eco2.rst) gives the runs and their
figures.

| target | limit | measured | run, commit |
|---|---|---|---|
| start (R36) | release 2.0's final DEF as its release run of c18c23b wrote it, by the recorded SHA-256 checksum; the change refuses to start otherwise | the start's DEF has release 2.0's release-run checksum (SHA-256 be94edda...609af4b8), and the check refuses a DEF one character off | `make eco-start` and `make test-eco-start`, 2008590 |
| cells | none added, removed, moved or resized; spare cells only | none added, removed, moved or resized (0, 0, 0, 0); spares used: 18 spare cells: 10 of group 1, 5 of group 6 and 3 of group 7; the other 20 groups untouched | sign-off's goals of `arl_eco2` and `make eco-spares`, 2008590 |
| masks (R32) | only V1, M2, V2 and M3 made again (M1's merged shapes unchanged): at most 33 nets routed again, none a clock net; the base layers, V3, M4 to M7 with their vias, the power straps, every clock net's wiring, the ports, pins, pin order and outline as release 2.0's | 33 nets routed again; held: ports, pins, pin order, outline, base layers, clock tree and V3, M4, V4, M5, V5, M6, V6 and M7 with 0 changes (14 of 14 items); GDS layer by layer: V1, M2, V2 and M3 differ and no other layer; M1's merged shapes are the same (refused with one box added on M4) | sign-off's frozen check and goals of `arl_eco2` against release 2.0's final layout, and `make eco-compare-gds`, 2008590 |
| DRC windows of the change (R35) | every window that holds a new or removed shape drawn by the default draw or a further seed; no judged marker | 15 windows hold a new or removed shape: the default draw reached 11 of them and seeds 15 and 24 the other 4 (6,0, 7,0, 4,1 and 7,2); all three draws pass with no judged marker (the default draw's 83,467 markers in the rules that stock blocks break too are release 2.0's count); with the default draw alone the map fails | sign-off's DRC, further draws and `make eco-windows`, 2008590 |
| equivalence | the final netlist equal to the patched RTL, synthesized as reference (equiv), and to the patched RTL (rtl) | equiv 6 of 6 items; rtl 7 of 7, the next states of all but 60 of 24,280 compare points proved, those 60 (`u_departure.tat_high[10]` among them, as in release 2.0) on 64 random runs of 20,000 cycles | release sign-off of `arl_eco2`, 2008590 |
| trial of revision 0x22, not a release | 0x22 set on release 2.1's layout by moving ties alone; sign-off's frozen check against release 2.1 and its equivalence checks against an RTL of that value pass | 2 nets routed again (`eco2_high`, `spare_1_low`), no cell changed; frozen 14 of 14 against release 2.1 with 0 changes, equiv 6 of 6 and rtl 7 of 7 against the RTL of 0x22; slack 36 of 36 on the trial's layout (setup +78.1 ps, hold +14.7 ps) | `make eco-trial`, 2008590 |
| setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | at least +30 ps | +78.1 ps, TNS 0, both modes (TT +393.5, FF +487.1 ps), as release 2.0 | release sign-off of `arl_eco2`, 2008590 |
| hold at SS and FF, both modes | at least 10 ps | +16.0 ps at SS, +14.7 ps (TT +18.7 ps) at FF | release sign-off of `arl_eco2`, 2008590 |
| flow against sign-off (R30) | setup at SS within 5 ps, hold at FF within 2 ps | the final layout timed by the layout tool with its hand-off parasitics: +78.1 ps at SS and +15.0 ps at FF, against sign-off's +78.1 and +14.7 ps | netlist read-back of `make eco-readback` and release sign-off of `arl_eco2`, 2008590 |
| mean register arrivals | as release 2.0's goals: within 5 ps of release 1.1's 261.4 / 271.8 ps at SS and 159.2 / 154.3 ps at FF | `clk` 263.2 / 159.8 ps, `cfg_clk` 274.7 / 151.1 ps at SS / FF, within 0.01 ps of release 2.0's | release sign-off of `arl_eco2` (goals), 2008590 |
| drop-in for release 2.0 | every functional port arc of the timing models within 1 ps of release 2.0's; abstracts equal pin for pin | every port arc within 0.1 ps at both corners (180 arcs a corner); abstracts equal: 182 of 182 signal pins, 2 of 2 supply pins, 289 obstruction shapes | `make eco-dropin` after `make readback` and `make eco-readback`, 2008590 |
| static IR drop per rail | within 3% | VDD 1.88%, VSS 1.69% | release sign-off of `arl_eco2`, 2008590 |
| power straps | within 30% of M6 and M7 tracks | M6 27.1%, M7 15.4% | own check, 2008590 |
| SLVT share | at most 28% | 4.0% of 34,178 cells | own check, 2008590 |
| shapes above M7 | none | none (38 layers in use) | own check, 2008590 |
| departure loop | at most 8 cycles | 8.00 cycles per departure | release sign-off of `arl_eco2` (bench), 2008590 |
| member_share and charge_carry | LL within 2% of 7,272.7 and 919.5 departures, aggregate within 1%, LL within 2% of half the bytes; VT at most now_s + 2^20 - 1 | 7,279 of 14,545, 920 of 1,839, 50.08% of the bytes; the carry clamps | release sign-off of `arl_eco2` (bench), 2008590 |
| coverage and mutants on release 2.1's bench | 90% of lines and branches, 85% and 70% of mutants | 100% of lines (637) and branches (341), three exclusions with reasons; mutants 30 of 30 (2 more proved equivalent) and 19 of 20 | release sign-off of `arl_eco2`, 2008590 |
| hold buffers | at most 1,385 | 1,346, as release 2.0 | own check, 2008590 |
| standard-cell power on the workload at TT, memories apart | no higher than release 1.1's 4.424 mW (release 2.0's target, kept); compared with release 2.0's 4.377 mW | 4.377 mW, 1.1% under release 1.1's figure from release 2.0's run record; 0.0008 mW (0.02%) over release 2.0's, from the 18 spares that now switch, so `scripts/cell_power.py`, which fails any rise over its reference, fails against release 2.0 | sign-off's power tables of both releases, 2008590 |
| hand-off, read-back and pin-access trial | every view built in `build/eco2/handoff` and read back; every pin of the abstract reached | every view built; `make eco-readback` passes (port timing of the models within 5 ps of the block at both corners, abstract, GDS, stack set-up script, netlist with parasitics in three corner and mode runs); pin-access trial: 182 signal pins and 132 supply landings reached, no violation at a pin, and a buried pin refused | `make eco-handoff`, `make eco-readback` and `make eco-pin-access`, 2008590 |

## Earlier releases

Release 2.0 is commit c18c23b. From a clean checkout of that commit a whole
`make signoff` ended with SIGNOFF PASS (29 checks) and all eight own checks
passing, the release bars passed with the same checks, every view read
back, and the drop-in checks against release 1.1's rebuild passed for the
outline, ports, pins, pin order and abstracts and failed for the port
timing, which stays open (section What is closed and what is open). The run
record [Release 2.0 sign-off](runs/release20-signoff.rst) holds its targets
and results and the history of its three earlier layouts, and
[Release 2.0: the layout done again](runs/relayout20.rst) its layout runs.

Release 1.1 is commit 59ed052, and `make release-1.1` rebuilds it. From a
clean checkout of that commit a whole `make signoff` ended with SIGNOFF PASS
for release 1.0 (29 checks) and release 1.1 (30, the frozen start included)
and every own check passing on both layouts, the release bars passed, and
release 1.1's views read back. The run record
[Release 1.1 sign-off](runs/release11-signoff.rst) holds its targets and
results, and [First ECO: the LL member's share](runs/eco1.rst) the change.

Release 1.0 is commit 5bf9bbe, tagged `v1.0`, and `make release-1.0`
rebuilds it; release 1.1 starts from its final database. From a clean
checkout of that commit a whole `make signoff` ended with SIGNOFF PASS (29
checks) and every own check passing, the release bars passed, and every
hand-off view was built and read back. The run record
[Release 1.0 sign-off](runs/release-signoff.rst) holds its figures, and
[Further draws of the sampled checks](runs/review-draws.rst) its further DRC
and mutant draws.

The ARL is one flat level: nothing is hardened separately, so flat timing
across a hierarchy does not apply. On `main` the sign-off configuration
`signoff/arl.toml`, with the locked limits of the specification, covers
release 2.0, `signoff/arl_dropin.toml` adds the frozen check of release
2.0's pins against release 1.1's layout, and `signoff/arl_eco2.toml` covers
release 2.1, with its frozen check against release 2.0's final layout; all
three read the block's shared settings from `signoff/arl_block.toml`.
Release 1.1's own configuration (`signoff/arl_eco1.toml`) stays at its
commit.

**RTL freeze.** The RTL was frozen at commit 7225888, which fixed the outline
(die box 221.94 x 147.96 um, core L 23,834.4 um2); the outline is a setting
of the flow since then. The RTL changed twice after the freeze. Commit
9bea4eb took in three cases of a second review of the plan (design review
R14, R15 and R17): `now` keeps running while the queue manager holds grants
back, a new event input `evt_after_grant` keeps the lateness allowance across
a reinsertion, and an event is judged stale from its first offer. Commit
b114d8a took in two cases of a third review (R18 and R20): the TAT keeps a
7-bit fraction of its charges, and an event that keeps a leaving head in the
heap re-keys it as an insertion would. Release 2.1's one change, the ID
value, stands in `eco/rtl.patch`, which is applied to a copy, and leaves
`rtl/` as it is.

## What is closed and what is open

Closed:
- Release 2.1 (2008590): SIGNOFF PASS of `arl` and `arl_eco2` and every own
  check on both layouts from one clean checkout, the release bars of
  `arl_eco2`, the trial of revision 0x22, the views built and read back, the
  pin-access trial, and the drop-in checks against release 2.0 (port arcs
  within 1 ps, abstracts pin for pin); the revision byte made in metal only
  on release 2.0's spare cells, every bit of it settable by moving ties,
  with V1, M2, V2 and M3 the only masks made again (design review R32 to
  R36, each with its run).
- Release 2.0 (c18c23b): SIGNOFF PASS and every own check from a clean
  checkout, the release bars, the views built and read back, the pin-access
  trial, and the drop-in checks of the outline, ports, pins, pin order and
  abstracts against release 1.1's rebuild; every target of release 2.0 but
  the port timing under Open. The three items that release 2.0's second
  layout (fce74fb) left open are mended at their causes: the late gated
  clock branches in the tree stage (own clock tree check: latest arrival
  288.3 ps against 294.1 ps), and the strip blockage under the table banks
  taken off, so heap level 1 and every spare group stand in one part. The
  read-back that the third layout (89662ac) failed passes: each output that
  shared its net with gates inside has a buffer of its own from the ECO
  stage.
- Release 2.0's first layout (9106ac9): SIGNOFF PASS and every own check from
  a clean checkout; its pins had moved, so the layout was done again. Its
  second layout (fce74fb): SIGNOFF PASS, the release bars and the drop-in
  checks of pins and abstracts from a clean checkout, with the three items
  above open. Its third layout (89662ac): the same, with every own check,
  and the read-back failed at `s_axi_arvalid` (6.8 ps against 5 ps).
- The fold of release 1.1 into the sources: `eco/rtl.patch` and
  `eco/tb.patch` applied exactly to `rtl/`, `tb/` and `design.json`, so `tb/`
  equals the locked bench and `signoff lock` passes; `eco/` and `arl_eco1`
  left `main` (`eco/` now holds release 2.1's change), and `make release-1.0`
  and `make release-1.1` rebuild the earlier releases from their commits.
- The layout's weaknesses of releases 1.0 and 1.1, fixed at their causes
  (design review R27 to R31, each with its run): scan chains ordered by clock
  leaf after the trees, the routed stages timed with OpenROAD's extraction
  and the constraints read after it, the stages before routing on layer RC
  fitted to that extraction, repair margins of +35 ps and 12 to 15 ps, level
  7's registers beside its memory, spare groups placed with the design, both
  clock trees aimed at release 1.1's mean arrivals, and every pin drawn from
  release 1.1's final DEF (hold buffers 1,346 against 4,270; standard-cell
  power 1.1% under release 1.1's).
- Release 1.1 (commit 59ed052): SIGNOFF PASS of `arl_eco1` with its frozen
  start and of `arl` from one clean checkout, every own check on both
  layouts, the release bars, release 1.1's views built and read back (section
  Earlier releases).
- Release 1.0 (commit 5bf9bbe, tag `v1.0`): SIGNOFF PASS and every own check
  from a clean checkout, the release bars, every hand-off view built and read
  back (section Earlier releases).
- The specification (revision 7, release 2.1's), the interface, the
  integration notes and the design review table (`doc/`), with the later
  reviews' cases (R14 to R36), each with its run.
- The whole RTL at full size (`rtl/`, `FLOP_LEVELS` = 6; 5 also builds) and the
  slot-accurate reference model with the self-checking testbench (`tb/`,
  locked): the runs of the run list, BENCH PASS, with the queue manager
  checking every packet it sends against the length charged; coverage,
  mutants and gate-level simulation pass in sign-off.
- The four-state reset check (`make xcheck`) and its failing case.
- The own checks (utilization, straps, SLVT share, layers above M7, clock
  skew, insertion delay and balance, scan shift through every chain, logic
  between pins and port registers, hold buffers by class with their bound),
  each seen to fail on a bad input (`make test-own-checks`), and the drop-in
  checks (abstracts pin by pin, port arcs against release 1.1's, sign-off's
  frozen check of pins and outline), each seen to refuse a bad input.
- The hand-off views (`make handoff`): GDS, DEF, abstract with M7 supply pins,
  timing models at SS and FF, netlist, SPEF, the constraints of both modes
  and the stack set-up script, each read back as the chip reads it
  (`make readback`), and the pin-access trial of the abstract
  (`make pin-access`).

Open and known weaknesses:
- Release 2.1 (`2008590`): nothing of its targets is open. Known and left
  as they are: the two cut nets keep their old wire as dead ends on their
  drivers, with its M4 part (18 dead-end points in the router's check), so
  that no mask above M3 is made again; the select's paths to the six bits
  that tie to 0 are cut by the constant tie in the timer and are timed only
  once a revision ties such a bit to 1 (the trial of 0x22, which ties bit 1
  to 1, passed sign-off's slack check, 36 of 36, whose report gives each
  group's worst path, not bit 1's select path alone); the bits of groups 6
  and 7 reach their gates over about 25 and 35 um of M2 and M3, which takes
  `rsp_rdata[2]`'s setup slack at SS from 248.0 to 107.6 ps (the block's
  worst path stays at +78.1 ps); the 18 spares that now switch draw
  0.0008 mW more than release 2.0's standard cells, so the standard-cell
  power comparison against release 2.0 (`scripts/cell_power.py`) fails,
  while release 2.0's own target, no higher than release 1.1's 4.424 mW,
  holds; and the choice of the gates' nets in the read path rests on reading
  release 2.0's netlist and on the equivalence checks, not on a structure
  that names them.
- Release 2.0's port timing: 222 of the 616 figures of the functional ports
  in its timing models moved by more than 5 ps against release 1.1's, 96 of
  them in the direction that tightens the chip's timing (the worst
  `gnt_member[6]`'s clock to output at SS, 477.0 to 614.6 ps; the grant
  outputs make up the 18 largest moves at SS), a target of R27 that is
  missed after four attempts: the port registers held at release 1.1's
  places (run Q, 283 figures), those with release 1.1's port figures as
  repair targets (run P, 546, and 1,465 hold buffers), the targets alone
  (run S, 498), and the targets' setup side alone (run X, 376, the paths
  sped far past their targets). A figure follows its register's clock
  arrival and its path's delay, the repair moves a path only in whole
  buffers or cell sizes of tens of ps at SS, and release 1.1's port paths
  carry the hold buffers of its own layout. The grant outputs are slow
  because their paths have hundreds of ps of slack against the port budgets,
  so no repair sizes the INVx1 that drive the wire to the notch edge. The
  chip must time release 2.0 with its own models. The run record Release
  2.0: the layout done again gives the figures by port. The item stands in
  the pending list `tb/pending` as the project's own row
  `dropin:port_timing`, a key that names no check of sign-off, so it changes
  no sign-off verdict.
- The timing model writer does not take the constraints' load on the
  outputs when it writes the input checks: an output whose net feeds gates
  inside would make the model's setup needs behind it pessimistic, as it did
  by 6.8 ps at `s_axi_arvalid` in the third layout. The ECO stage now gives
  every such output a buffer of its own, so no input path meets an output's
  net; which load the writer takes was inferred (about 44 fF on the pin, near
  the INVx1's load limit) and not confirmed. An output added later that
  shares its net with logic would bring the gap back; the ECO stage's report
  lists any such output that is left.
- Heap level 1 stands in one part, but 40 of its 207 registers stand up the
  column between the table banks and the notch, below the picture's
  threshold for a part of its own; a region for the level (run W) moved the
  rest of the heap apart, so it is left free.
- The hold buffers, 1,346, stand 39 under their bound of 1,385 (the second
  layout had 1,156): without the strip blockage the placement changed and
  the trees took more (1,070 up to the trees against 977; run U, the second
  layout without the strip, took 1,348 in all). Hops within a leaf
  take 308 buffers, where the review's estimate expected none.
- The netlist's clock gates of heap levels 1 and 3 to 5 are ICGx4 without
  their sub-trees' root buffers, where the RTL instantiates ICGx1; sign-off's
  equivalence and structure checks accept them.
- The partial blockages of the table channels (40%) and the heap gaps (70%)
  empty their channels in the legalizer: release 2.0's two table channels
  hold no cell, where the specification intends them thin. Every release has
  had them so.
- The hold buffers are tied to the placement: moving the spare lattice clear
  of the bank channels (run M) took the trees from 920 to 1,282 hold
  buffers, so the spare lattice stays as it is.
- Against the RTL directly, the equivalence checker finds no relation between the registers
  of release 2.0's scan netlists (INCONCLUSIVE after about 20 minutes in
  modes replace and settled, with and without hints, on the netlists after
  the scan stage and after placement). CI therefore proves the placed
  netlist against the synthesized one and that against the RTL. Sign-off's
  equiv check proves the final netlist against the synthesized one; its rtl
  check proves the next states of 7,588 of the 7,648 registers against the
  RTL and passes the other 60 (the departure loop's `tat_high` bits among
  them) on 64 random runs of 20,000 cycles only.
- The layer RC of the stages before routing is fitted to release 1.1's
  final layout and was not fitted again to release 2.0's; the placement and
  tree stages still estimate the `clk` tree about 7 ps later at SS than
  extraction, which the trees' aims allow for.
- The flow keeps settings that are off, with their runs as reasons: the
  port registers held at release 1.1's places (`place(held)`), release 1.1's
  port figures as repair targets (`port_targets(file)`) and the strip under
  the table banks (`macros(bank_strip)`).
- Level 7's placement region keeps every other cell out of its 12 x 52 um.
- `make test-readback` stops at its first case that does not fail as it
  must, and leaves the later cases unrun; `make readback` itself runs every
  read-back and fails at the end.
- The first layout's drop-in checks were first run in its release run; they
  should have run on the working layouts, as they did for the later two.
- The drop-in checks of release 2.0's release run compared against a
  partial rebuild of release 1.1 (release 1.0's layout, the ECO, release
  1.1's views and read-back, and sign-off's power check of release 1.1),
  made on this machine before the whole `make release-1.1` was run again;
  the whole run's final DEF, abstract, timing models and netlist of release
  1.1 equal that rebuild's byte for byte, and the whole run, being `make
  signoff`, has no read-back of its own. The first whole `make release-1.1`,
  on an earlier machine, was cut short in its sign-off of release 1.1 and
  resumed in the same folder.
- Five mutants survive in release 1.0's draws, and no input reaches any of
  them: the level-10 heap write gated by `clear` (default draw), and four of
  the second further draw (a due-test threshold that only a lag beyond 2^20
  ticks would show, an early write clock on heap memory 10a that the bypass
  hides, a scrubber compare bit that only matters where the write changes
  nothing, and level 8 rewriting its last record). The reasons are in the run
  record of the further draws. On release 1.1's bench, which release 2.0
  keeps, two survive the default draw: the same level-10 write, and bit 4 of
  the member choice's subtraction, which the compare never reads; their
  better tests wait for a change that may touch the locked bench.
- The LFSR's zero state is reached only by scan, so the arm that steps it
  back to 1 is excluded from coverage, and a mutant of it, tried by hand,
  survives; no test loads the LFSR by scan.
- Release 1.0 keeps its whole-tick VT charge, as released: at a large
  TICK_SHIFT its LL member takes more than 1/2^shift of the aggregate's rate
  (member_share: 10,000 of 14,545 departures at TICK_SHIFT 7).
- The dither's mean is high by one part in 131,071, as the specification
  states, and one LFSR serves every aggregate.
- The bench's run list takes 105 to 154 s in sign-off's simulator against
  sign-off's guidance of 40 s (member_share adds about 26 s); gate-level
  simulation and the mutants repeat it, so a whole sign-off takes 60 to 90
  minutes, most of it in gate-level simulation of the wrap, stall and
  backpressure runs.
- charge_carry expects an event to take exactly two slots to become a
  departure, and fails rather than passes if that changes.
- The pin-access trial places the block once, unrotated, in an empty top;
  the chip's own wiring beside the L was not tried, and the landings stand
  in for the chip's vias onto the M7 straps.
- The DRC deck samples windows: release 2.0's five draws cover 146 of the 268 windows of the L (its first layout's 147), release 1.0's nine 170 and release 1.1's five 144. The windows over the memories
  were never drawn by any seed.
- The bench's queue manager decides whether a grant is void from the packet
  numbers that the reference model records; a real one keeps its own.
- The router's own check marks the 41 queue-manager pins on the notch's
  edges against the outside of the L (82 markers); sign-off's routing and DRC
  checks pass there.
- The backpressure run expects 8 or 9 grants per aggregate in eight
  rounds, which assumes that no aggregate runs more than W late after the
  first round; the specification allows the tail of a burst to run later with
  the default W (the run record of the second review's cases).
- The memories have typical views only, so macro paths, power and drop are
  estimates.
- The timing models' reader warns once, on the two constant response bits
  (`s_axi_bresp[0]`, `s_axi_rresp[0]`), which have no arc.
- The pin step of releases 1.0 and 1.1 took each queue manager bus bit
  twice, so those pins stand 1.92 um apart, twice the set pitch, and release
  2.0 keeps them there; the order is right.

Estimates, each with its reason:
- Paths through the nine memories: their timing views are typical only, so
  the constraints derate their own delays by 10% at every corner.
- Power, 64.1 mW on the workload at TT: the activity comes from a run
  without cell delays (no glitch power), and the memories' 59.7 mW is what
  their Liberty views give plus the specification's macro figures.
- Static IR drop: it rests on that memory power.
- The memories' leakage in the timing models (1.16 mW at both corners): their
  views are typical only.

## Building and testing

The test command, which CI runs through `.ci/run` on a clean checkout:

    make ci

It runs the lock, design, bench, coverage and mutants checks through the
sign-off command, the four-state reset check, synthesis, the layout through
placement and global route with the floorplan checks (each seen to fail on a
bad input), the equivalence of the synthesized netlist with the RTL and of the
placed netlist with the synthesized one, and the early sign-off of the placed
layout, in about 30 minutes on 8 threads.

Other targets: `make synth`, `make place`, `make picture`, `make equivalence`,
`make bench` (all runs in the simulator), `make xcheck`,
`make signoff-function`. Results go to `build/`, which starts empty.

The layout goes on from placement with `make chains`, `make cts`,
`make route`, `make eco` and `make gds`, which writes `build/pnr/6_final.def`,
`.v` and `.gds`; each stage reruns only when the content of its inputs
changes. `make views` writes the abstract, the timing models and the
constraints of the final layout, and `make handoff` gathers every view that
the chip takes in `build/handoff` (the integration notes, section Views).
`make signoff` builds all of it and runs the whole sign-off and the own checks
(`make own-checks`, `make test-own-checks`), first of release 2.0 (`arl`)
and then of release 2.1 (`arl_eco2`). `make readback` then reads every
hand-off view back as the chip would (`make test-readback` shows each
read-back failing on a bad view); every read-back runs, and the target fails
at the end if any of them failed. `make pin-access` routes to every pin of
the hand-off abstract from outside the L in a test top and lands the supply on
the M7 straps at the feed points (`make test-pin-access`).

The drop-in checks against release 1.1 need its rebuild (`make release-1.1`,
then `make eco-readback` in `build/release-1.1/src`): `make dropin` runs
sign-off's frozen check of the ports, pins, pin order and outline
(`signoff/arl_dropin.toml`, with `--only frozen`), compares the two abstracts
pin by pin (`make compare-abstracts`) and every functional port arc of the two
releases' timing models (`make compare-port-timing`, within 5 ps); their
`test-` targets show each refusing a bad input. `make spares` lists the spare
groups, `make worst-paths` the worst paths of each corner,
`make picture-units` and `make picture-final` draw the final layout, and
`make eco-floor-trial` shows the ECO stage repairing a routed layout that
reads under its floor. `make layer-rc` fits the layer RC of the stages before
routing to the extraction of a routed layout and writes `flow/layer_rc.tcl`
(committed, generated from release 1.1's final layout). `make
release11-places` writes `flow/release11_places.tsv`, the table from which
the floorplan draws every pin (release 1.1's pins, and its port registers'
places and clock latencies), and `make release11-ports` writes
`flow/release11_ports.tsv`, release 1.1's port timing; both are committed and
generated from release 1.1's rebuild.

Release 2.1's change (`eco/eco.mk`) builds in `build/eco2`. `make eco-start`
holds its start, release 2.0's final DEF, to the checksum of release 2.0's
release run (`make test-eco-start` shows it refusing a DEF that differs by
one character); `make eco-source` and `make eco-synth` make the patched RTL
and bench and synthesize the RTL as the reference for equivalence, and `make
eco-id-test` shows the patched bench failing on release 2.0's RTL. `make
eco-layout` connects the spare cells, cuts the two nets of the cut list,
routes the changed nets alone with every other net held, splices their
wiring into the start's DEF and writes the final database, netlist and GDS.
`make eco-handoff`, `make eco-readback` and `make eco-pin-access` build,
read back and try release 2.1's views in `build/eco2/handoff`; `make
eco-dropin` compares its abstract pin for pin and its port timing, within
1 ps, with release 2.0's; `make eco-compare-gds` compares the two releases'
GDS files layer by layer, where only V1, M2, V2 and M3 may differ (`make
test-eco-compare-gds` shows it refusing a box added on M4); `make
eco-windows` lists the DRC windows that hold a new or removed shape and the
draws that reached them; `make eco-spares` lists the spare groups with the
spares used; and `make eco-trial` sets revision 0x22 on release 2.1's
layout as a trial, not a release.

`make release-1.0` and `make release-1.1` export the commit of that release
under `build/release-N/src` and run its own `make signoff` there, which
rebuilds the release from its committed files and signs it off (release
1.1's rebuilds release 1.0 first, as its ECO starts from it). Each takes one
to two hours on 8 threads.

## Tools

The project needs the installed `signoff` command, which is its sign-off;
only its SIGNOFF PASS counts as signed off. Synthesis, layout, simulation and
equivalence use the team's tools, which `tools/README.rst` lists with their
versions and the step each one runs. OpenROAD draws the pictures, Verilator
runs the bench under sign-off, OpenROAD extracts the parasitics of the routed
stages and of the hand-off views,
Python 3 with NumPy and ImageMagick draw the picture by unit, Python 3 with
NumPy fits the layer RC, KLayout's Python reads the abstract and the GDS back
and compares GDS files layer by layer, and Python 3 and Tcl run the project's
own scripts. The ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) supplies
the kit; `make platform` derives the seven-layer stack from it into `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (release 2.0's, which is release 1.1's, with the dither) |
| `tb/` | testbench, reference model, own macro models (locked), and the pending list of open items (`tb/pending`) |
| `tests/` | the four-state reset check, the bad inputs of the own checks and of the GDS layer comparison, and the ECO stage's floor trial |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | stack set-up script, the layout stages with their settings, the scan order by clock leaf, the supply-cut pass, the generated layer RC and the generated tables kept from release 1.1 (pins, port registers, port timing) |
| `scripts/` | own checks (floorplan, congestion map, utilization, straps, SLVT share, GDS layers, clock tree, scan shift, port logic, hold buffers), the DRC window map, read-backs, the pin-access top, the layer RC fit, the drop-in comparisons (abstracts, port timing), release 1.1's port table, the spare listing, cells by kind, standard-cell power, and for release 2.1 the GDS layer comparison and the change's DRC windows |
| `eco/` | release 2.1's change: patches, revision mapping, cut list, scratch routing, splice, final stage |
| `tools/` | everything that names the team's tools |
| `signoff/` | the block's sign-off configuration, the drop-in configuration, release 2.1's configuration (`arl_eco2`), their shared settings and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
