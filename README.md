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

There are three releases, each named by its commit. Release 1.0 (5bf9bbe) is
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
and what is open). Release 2.0's three earlier layouts are kept as history:
the first (9106ac9) signed off but had moved 115 pins, the second (fce74fb)
signed off as a drop-in but left the own clock tree check 0.01 ps over its
limit, heap level 1 in two parts and two spare groups split, and the third
(89662ac) signed off as a drop-in but its slow timing model asked 6.8 ps
more setup at `s_axi_arvalid` than the block, since four outputs shared
their net with gates inside. `main` builds release 2.0; `make release-1.0`
and `make release-1.1` rebuild the earlier releases from their commits.

![ARL placement by unit, release 2.0](doc/images/arl_units.png)

*Release 2.0's final placement coloured by unit (`make picture-units` in its
release run of c18c23b, drawn by scripts/unit_picture.py from the final DEF
and netlist): the four table banks stand as two facing pairs in the left
half, the departure loop, event and grant units and the AXI slave along the
bottom, heap level 1 at the foot of the left half, levels 2 to 5 above the
banks, level 6 at the foot of the column beside the notch, and levels 7 to
10 with their memories in the arm under the queue manager's notch, level 7's
registers in their region west of its memory. Each level stands in one part;
40 of level 1's 207 registers stand up the column beside the notch. The
spare groups are the grey dots. Release 1.1's picture is
`doc/images/arl_eco1_units.png`.*

## Release 2.0 (c18c23b): targets and results

Release 2.0 is commit c18c23b. From a clean checkout of that commit beside
the locked limits, with an empty `build/` and an empty HOME, a whole
`make signoff THREADS=8` built the block from the committed files and ended
with SIGNOFF PASS (29 checks pass, lock, goals and record included) and all
eight own checks passing, in 47 minutes; `signoff run signoff/arl.toml
--release` on the same build passed with the same 29 checks in 40 minutes;
`make readback` read every view back and passed, `make test-readback` saw
each read-back refuse a spoilt view, the pin-access trial reached every pin
of the abstract, and the drop-in checks against release 1.1's rebuild passed
for the outline, ports, pins, pin order and abstracts and failed for the
port timing (below). Four further DRC draws ran on the same build. Commits
after c18c23b change only documents, run records, pictures and the pending
list (`tb/pending`, whose one row is the port timing below; the release bars
passed again on the same build with it). The run records
[Release 2.0: the layout done again](runs/relayout20.rst) and
[Release 2.0 sign-off](runs/release20-signoff.rst) give the runs, and
`runs/signoff/release20.txt` and `runs/signoff/release20-own-checks.txt` the
reports' lines.

| target | limit | measured | run, commit |
|---|---|---|---|
| drop-in: outline, ports, pins, pin order | as release 1.1's | all held: every signal pin drawn from release 1.1's final DEF (sign-off's frozen check: ports, pins, pin_order and outline pass) | `make dropin`, c18c23b against release 1.1's rebuild |
| drop-in: supply pins, feed points, M7 straps | as release 1.1's | the abstracts equal pin for pin: 182 of 182 signal pins, both supply pins (48 shapes) | abstract comparison, c18c23b |
| mean register arrivals (R27) | within 5 ps of release 1.1's 261.4 / 271.8 ps at SS and 159.2 / 154.3 ps at FF | `clk` 263.2 / 159.8 ps, `cfg_clk` 274.7 / 151.1 ps (0.6 to 3.2 ps off) | release sign-off (goals), c18c23b |
| functional port arcs of the timing models (R27) | within 5 ps of release 1.1's | **missed** after four attempts: 222 of the 616 figures moved by more than 5 ps, 96 of them in the direction that tightens the chip's timing, the worst `gnt_member[6]`'s clock to output at SS, 137.6 ps later | read-backs of both releases (`make compare-port-timing`), c18c23b; attempts P, Q, S and X in the run record |
| hand-off timing models | within 5 ps of the block's own port timing | met: worst differences +0.9 ps at SS and +0.5 ps at FF, setup needs +0.1 ps (`s_axi_arvalid` 141.6 ps in both; 6.8 ps over in the third layout), clock tree arcs within 0.1 ps | `make readback`, c18c23b |
| setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | at least +30 ps | +78.1 ps, TNS 0, both modes (TT +393.5, FF +487.1 ps) | release sign-off, c18c23b |
| hold at SS and FF, both modes | at least 10 ps | +16.0 ps at SS, +18.7 ps at TT, +14.7 ps at FF | release sign-off, c18c23b |
| flow against sign-off (R30) | setup at SS within 5 ps, hold at FF within 2 ps | ECO stage +78.1 and +14.7 ps against sign-off's +78.1 and +14.7 ps | flow's ECO report and release sign-off, c18c23b |
| hold buffers (R29, R31) | at most 1,385 | 1,346 (release 1.1: 4,270): 308 on hops within a leaf, 290 across leaves, 282 on port paths, 24 at macro pins, 442 functional | own check, c18c23b |
| placed cells with the spares | at most 35,000 | 34,178 (release 1.1: 37,349) | release sign-off (goals), c18c23b |
| standard-cell power on the workload at TT, memories apart | no higher than release 1.1's 4.424 mW | 4.377 mW (-1.1%) | sign-off's power tables of both releases, c18c23b and release 1.1's rebuild |
| clock trees in phase | mean register arrivals within 25 ps | 11.6 ps at SS, 8.7 ps at FF (own check: 10.9 ps) | release sign-off and own check, c18c23b |
| own clock tree check: skew, latest arrival | 58.8 ps, 294.1 ps (25% of the period) | skew 35.6 ps, latest arrival 288.3 ps at SS | own check, c18c23b |
| static IR drop per rail | within 3% | VDD 1.88%, VSS 1.69% | release sign-off, c18c23b |
| power straps, SLVT share, shapes above M7 | within 30% of M6 and M7 tracks, at most 28%, none | M6 27.1%, M7 15.4%; 4.0% of 34,178 cells; none | own checks, c18c23b |
| starting utilization at the frozen outline | 48% | 47.86% at the floorplan | own check, c18c23b |
| departure loop | at most 8 cycles | 8.00 cycles per departure | release sign-off (bench), c18c23b |
| member_share and charge_carry | LL within 2% of 7,272.7 and 919.5 departures, aggregate within 1%, LL within 2% of half the bytes; VT at most now_s + 2^20 - 1 | 7,279 of 14,545, 920 of 1,839, 50.08% of the bytes; the carry clamps | release sign-off (bench), c18c23b |
| coverage and mutants on the locked bench | 90% of lines and branches, 85% and 70% of mutants | 100% and 100% (three exclusions with reasons), 29 of 30 and 19 of 20, the same two survivors as release 1.1 | release sign-off, c18c23b |
| DRC | no judged marker | 0 in the default draw and four more (seeds 4, 15, 24, 28), which cover 146 of the L's 268 windows | release sign-off and further draws on the same build, c18c23b |
| every heap level in one part, level 7 beside its memory; spares over the L | one part each; groups spread, each within 20 um | met: the picture by unit shows each level once, level 7 beside its memory (40 of level 1's 207 registers stand up the column beside the notch); 23 groups over the L, each whole (`make spares` passes) | picture by unit and spare listing, c18c23b |

Other figures of release 2.0's release run: clock skew 32.9 ps, port skew
15.4 ps, latency 275 ps, clock slew 27.9 ps, 64.06 mW on the workload, 0
router violations, LVS pins all on their nets, equivalence of the final
netlist with the synthesized netlist proved (equiv) and with the RTL passed
(rtl: the next states of 7,588 of the 7,648 registers proved; the other 60,
`u_departure.tat_high[10]` among them, rest on 64 random runs of 20,000
cycles without a difference, not on a proof), gate-level
simulation of the synthesized and final netlists passing, 30,053 cells
synthesized and 34,178 placed, 262,980 um of wire. The chains hold 120 flops
(`cfg_clk`, port 0) and 1,075 or 1,076 (`clk`, ports 1 to 7). The netlist's
clock gates of heap levels 1 and 3 to 5 are ICGx4 where the RTL instantiates
ICGx1 (the tree stage's gated branches). The outputs `s_axi_arready`,
`s_axi_bresp[1]`, `s_axi_bvalid` and `s_axi_rvalid`, whose inverters also
drive gates inside, each have a BUFx4 at the pin from the ECO stage.

Release 2.0's first layout, commit 9106ac9 (run I), signed off from a clean
checkout the same way (SIGNOFF PASS, the release bars, every own check), but
its pin step had placed 115 of the bottom edge's pins by their logic, so
sign-off's frozen check against release 1.1 failed on pins and pin order; its
standard-cell power was 0.2% over release 1.1's. Its second layout, commit
fce74fb (run R), drew every pin from release 1.1 and signed off from a clean
checkout with the release bars and the drop-in checks of pins and abstracts,
but its own clock tree check read the latest arrival 0.01 ps over its limit
(294.13 ps), heap level 1 stood in two parts and two spare groups were split
by a blockage under the table banks; 289 port figures had moved by more than
5 ps. Its third layout, commit 89662ac (run V), mended those three and
signed off from a clean checkout with the release bars and the drop-in
checks of pins and abstracts, but its read-back failed on one figure: the
slow model asked 149.9 ps of setup at `s_axi_arvalid` where the block read
143.1 ps. The cause was four outputs whose nets also feed gates inside, so
that the chip's load on them reaches the block's paths; the model's input
checks are written as if each output carried about 44 fF, the block's
timing puts 10 fF there. Release 2.0's layout is run V's with those four
outputs buffered in the ECO stage. Their excerpts are
`runs/signoff/release20-first*.txt`, `runs/signoff/release20-second*.txt` and
`runs/signoff/release20-third*.txt`.

## Release 1.1: targets and results

Release 1.1 is commit 59ed052, and `make release-1.1` rebuilds it from that
commit in `build/release-1.1`: run whole and uninterrupted from a clean checkout of commit 824a0c2 with `make release-1.1 THREADS=8`, in 84 minutes, it ended with SIGNOFF PASS of `arl` (release 1.0, 28 checks) and of `arl_eco1` (release 1.1, 29 checks, frozen among them), every own check on both layouts and the four-state reset check passing, and release 1.1's final DEF, abstract, timing models and netlist equal byte for byte to those of the rebuild that the drop-in checks read (run record Release 2.0 sign-off). From a clean checkout of that commit, with an
empty `build/` and an empty HOME, a whole `make signoff THREADS=8` rebuilt
release 1.0 and release 1.1 from the committed files and ended with SIGNOFF
PASS for both (29 checks for `arl` and 30 for `arl_eco1`, lock, record and
the frozen start included) and every own check passing on both layouts, in 97 minutes;
`signoff run signoff/arl_eco1.toml --release` on the same build passed with
the same 30 checks; `make eco-readback` read release 1.1's views back and
passed, and the pin-access trial reached every pin of both releases'
abstracts. Commits after 59ed052 change only documents and run records. The
run record [Release 1.1 sign-off](runs/release11-signoff.rst) gives the
commands and the reports' lines (`runs/signoff/release11.txt`), and
[runs/eco1.rst](runs/eco1.rst) the ECO itself.

| target | limit | measured | run, commit |
|---|---|---|---|
| LL member's share (member_share, 10,000 ticks) | LL within 2% of 7,272.7 and 919.5 departures, aggregate within 1% of 14,545.5 and 1,839.1, LL within 2% of half the bytes | 7,279 of 14,545, 920 of 1,839, 50.08% of the bytes; release 1.0 fails (10,000, 1,000, 51.55%) | release sign-off (bench), 59ed052; release 1.0's bench |
| charge limit with the carry (R26) | new VT at most now_s + 2^20 - 1 | clamps at leads of 79 and 78 ticks with the carry | release sign-off (bench), 59ed052 |
| frozen start | ports, placement, pins, pin order and outline of release 1.0's layout | all held: 672 cells added, 0 moved, 0 removed, 0 resized, 502 nets routed again (goals: at most 700, 0, 0, 20, 600) | release sign-off, 59ed052 |
| equivalence | the ECO netlist equal to the patched RTL, synthesized as reference, and to the RTL | both proved (equiv, rtl) | release sign-off, 59ed052 |
| setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | at least +30 ps | +53.4 ps, TNS 0, both modes (C5 +95 ps, C4 ends with the carry +409 ps) | release sign-off and `make eco-paths`, 59ed052 |
| hold at SS and FF | at least 10 ps, both modes | +27.5 ps at SS, +13.9 ps at FF | release sign-off, 59ed052 |
| clock trees in phase | mean register arrivals of `clk` and `cfg_clk` within 25 ps | 10.4 ps at SS, 4.9 ps at FF (own check: 12.2 ps) | release sign-off and own check, 59ed052 |
| static IR drop per rail | within 3% | VDD 2.34%, VSS 1.81% | release sign-off, 59ed052 |
| power straps, SLVT share, shapes above M7 | within 30% of M6 and M7 tracks, at most 28%, none | M6 27.1%, M7 15.4%; 3.2% of 37,349 cells; none | own checks, 59ed052 |
| scan | every new register in a `clk` chain | 8 chains shift every pattern back, chain 1 of 1,097 flops with the 25 new registers | own check, 59ed052 |
| departure loop | at most 8 cycles | 8.00 cycles per departure | release sign-off (bench), 59ed052 |
| coverage and mutants on the patched bench | 90% of lines and branches, 85% and 70% of mutants | 637 of 637 lines, 341 of 341 branches (three exclusions with reasons), 29 of 30 and 19 of 20 | release sign-off, 59ed052 |
| DRC over the change | no judged marker | 0 in the default draw and four more (seeds 19, 1, 6, 13), which cover all 13 windows of the change and 24 of the 25 of the spare groups alone | release sign-off, 59ed052; further draws on the same layout ([runs/eco1.rst](runs/eco1.rst)) |
| hand-off timing models | within a few ps of the block's port timing | within 4.3 ps at SS and 0.8 ps at FF of the block's port timing, clock tree arcs within 0.1 ps; against release 1.0's models only `scan_in[1]` moves, by up to 13.1 ps | read-back, 59ed052 |

Other figures of release 1.1's release run: clock skew 30.4 ps, port skew
15.1 ps and latency 272 ps, 64.1 mW on the workload, 0 router violations,
LVS pins all on their nets, gate-level simulation of the synthesized and
final netlists passing, 30,053 cells synthesized from the patched RTL (the
reference only) and 37,349 placed.

## Release 1.0: targets and results

Release 1.0 is commit 5bf9bbe, tagged `v1.0`, and `make release-1.0` rebuilds
it from that commit in `build/release-1.0`; release 1.1 starts from its final
database. From a clean checkout of that
commit, with an empty `build/` and an empty HOME, a whole
`make signoff THREADS=8` ended with SIGNOFF PASS (29 checks pass, lock and
record included) and every own check passing, in 54 minutes;
`signoff run --release` on the same build passed with the same 29 checks;
`make handoff` built every view, `make readback` read each one back and
passed, and `make test-readback` saw each read-back refuse a spoilt view. Commits after the tag change
only documents and run records. Each figure below names the run that made it;
the runs are described in [runs/](runs/README.rst), the release run in the
run record [Release 1.0 sign-off](runs/release-signoff.rst), and
`runs/signoff/release.txt` and `runs/signoff/release-own-checks.txt` hold the
reports' lines.

| target | limit | measured | run, commit |
|---|---|---|---|
| core clock | 850 MHz (1,176.47 ps) | met: setup WNS +55.4 ps | release sign-off, 5bf9bbe |
| setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | slack >= 0, and +30 ps kept for integration | +55.4 ps, TNS 0, both modes | release sign-off, 5bf9bbe |
| hold at SS and FF, 8 ps uncertainty | slack >= 10 ps for integration | +27.5 ps at SS, +14.3 ps at FF, both modes | release sign-off, 5bf9bbe |
| clock trees in phase | mean register arrivals of `clk` and `cfg_clk` within 25 ps | 10.5 ps at SS, 4.8 ps at FF (own check: 12.3 and 3.9 ps) | release sign-off and own check, 5bf9bbe |
| outline | die 221.94 x 147.96 um (32,838.2 um2), frozen | 32,838.2 um2 | release sign-off, 5bf9bbe |
| starting utilization of the L | 48% | 47.76% at the floorplan | own check, 5bf9bbe |
| SLVT share | at most 28% of cells | 3.2% of the routed cells | own check, 5bf9bbe |
| static IR drop per rail, with 4 / 2.5 / 1.5 mW per macro | within 3% | VDD 2.34%, VSS 1.81% (sign-off adds the macro figures to Liberty's power) | release sign-off, 5bf9bbe |
| power straps | within 30% of M6 and of M7 tracks | M6 27.1%, M7 15.4% | own check, 5bf9bbe |
| no shape above M7 | none in the GDS | none | own check, 5bf9bbe |
| departure loop | at most 8 cycles | 8.00 cycles per departure (bench workload) | release sign-off, 5bf9bbe |
| size | about 49,000 cells planned | 29,873 synthesized, 36,677 routed (plan corrected in the specification) | release sign-off, 5bf9bbe |
| hand-off timing models | within a few ps of the block's port timing | within 4.3 ps at SS and 0.8 ps at FF, clock tree arcs within 0.1 ps | read-back, 5bf9bbe |

Other figures of the release run: clock skew 30.4 ps, port skew 13.2 ps and
latency 272 ps, 64.1 mW on the workload, 0 router violations, 0 DRC markers
in the 69 windows of the deck's draw, LVS pins all on their nets, coverage 100% of lines
and branches (two exclusions with their reasons), mutants 30 of 30 and 19 of
20 in control logic, gate-level simulation of the synthesized and final
netlists passing. Eight further DRC draws found no marker either, and the
nine cover 170 of the 268 windows of the L. Two further mutant draws caught
29 of 30 and 20 of 20, and 27 of 30 and 19 of 20
([runs/review-draws.rst](runs/review-draws.rst)).

The ARL is one flat level: nothing is hardened separately, so flat timing
across a hierarchy does not apply. On `main` one sign-off configuration,
`signoff/arl.toml` with the locked limits of the specification, covers the
block, and `signoff/arl_dropin.toml` adds the frozen check of release 2.0's
pins against release 1.1's layout; both read the block's shared settings
from `signoff/arl_block.toml`. Release 1.1's own configuration
(`signoff/arl_eco1.toml`) stays at its commit.

**RTL freeze.** The RTL was frozen at commit 7225888, which fixed the outline
(die box 221.94 x 147.96 um, core L 23,834.4 um2); the outline is a setting
of the flow since then. The RTL changed twice after the freeze. Commit
9bea4eb took in three cases of a second review of the plan (design review
R14, R15 and R17): `now` keeps running while the queue manager holds grants
back, a new event input `evt_after_grant` keeps the lateness allowance across
a reinsertion, and an event is judged stale from its first offer. Commit
b114d8a took in two cases of a third review (R18 and R20): the TAT keeps a
7-bit fraction of its charges, and an event that keeps a leaving head in the
heap re-keys it as an insertion would.

## What is closed and what is open

Closed:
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
  left `main`, and `make release-1.0` and `make release-1.1` rebuild the
  earlier releases from their commits.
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
  Release 1.1 above).
- Release 1.0 (commit 5bf9bbe, tag `v1.0`): SIGNOFF PASS and every own check
  from a clean checkout, the release bars, every hand-off view built and read
  back (section Release 1.0 below).
- The specification (revision 6), the interface, the integration notes and
  the design review table (`doc/`), with the later reviews' cases (R14 to
  R31), each with its run.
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
- `make readback` stops at a failing timing read-back and leaves the other
  read-backs unrun, as `make test-readback` does; in the release run of
  release 2.0's third layout they were run on the same views with
  `make -o readback-timing`.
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
the chip takes in `build/handoff` (`doc/integration.rst`). `make signoff`
builds all of it and runs the whole sign-off and the own checks
(`make own-checks`, `make test-own-checks`). `make readback` then reads every
hand-off view back as the chip would (`make test-readback` shows each
read-back failing on a bad view); a failing timing read-back stops it before
the other read-backs, which `make -o readback-timing readback` then runs on
the same views. `make pin-access` routes to every pin of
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
NumPy fits the layer RC, and Python 3 and Tcl run the project's own scripts. The ASAP7 platform of OpenROAD-flow-scripts (`$FLOW_HOME`) supplies
the kit; `make platform` derives the seven-layer stack from it into `build/`.

## Layout of the repository

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module per file (release 1.1's, with the dither) |
| `tb/` | testbench, reference model, own macro models (locked), and the pending list of open items (`tb/pending`) |
| `tests/` | the four-state reset check, the bad inputs of the own checks and the ECO stage's floor trial |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | stack set-up script, the layout stages with their settings, the scan order by clock leaf, the supply-cut pass, the generated layer RC and the generated tables kept from release 1.1 (pins, port registers, port timing) |
| `scripts/` | own checks (floorplan, congestion map, utilization, straps, SLVT share, GDS layers, clock tree, scan shift, port logic, hold buffers), the DRC window map, read-backs, the pin-access top, the layer RC fit, the drop-in comparisons (abstracts, port timing), release 1.1's port table, the spare listing, cells by kind and standard-cell power |
| `tools/` | everything that names the team's tools |
| `signoff/` | the block's sign-off configuration, the drop-in configuration, their shared settings and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
