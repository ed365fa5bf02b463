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

There are five releases, each named by its commit. Release 3.0 (`8644992`)
is the delivered one: release 2.1's function with three faults at its ports
mended, laid out anew by the flow with release 2.1's outline, pins, pin order
and supply pins, so that every mask is made again. A core reset of the least
legal width now resets the block completely, whether the synchronizer samples
it low at two `clk` edges or at one; the queue manager voids the first grant
of a member that it takes after offering a drop of that member's head, so that
no packet leaves on a grant charged for another length; and the slot event's
row write floors the row as the scrubber would, so that events can no longer
hold the scrubber on one row (ARL design review R37 to R39). ID reads
0x41524C30. Release 2.1 (2008590) is release 2.0's first metal revision, the
ID's revision byte built from spare cells (0x41524C21); release 2.0 (c18c23b)
is release 1.1's design laid out anew as a drop-in replacement; release 1.1
(59ed052) is release 1.0's first engineering change order, the dither carry
of the members' VTs and 23 groups of spare cells; and release 1.0 (5bf9bbe)
is the block as first signed off. `main` builds release 3.0, and `make
signoff` signs it off; `make release-1.0` to `make release-2.1` rebuild the
earlier releases from their commits. Release 2.1's change (`eco/`) and its
sign-off configuration (`signoff/arl_eco2.toml`) stay in the tree outside
the build and CI, and run at 2008590.

![ARL placement by unit, release 3.0](doc/images/arl30_units.png)

*Release 3.0's final placement coloured by unit (`make picture-units` in its
release run of 8644992, drawn by scripts/unit_picture.py from the final DEF
and netlist). The four table banks stand as two facing pairs in the left half, the departure loop, event and grant units and the AXI slave along the bottom, heap level 1 at the foot of the left half, levels 2 and 3 up the column beside the notch, 4 and 5 above the banks, and levels 6 to 10 in the arm with their memories, level 7's registers in their region west of its memory. Level 8's count registers stand above banks 0 and 1, about 150 um from its memory (section What is closed and what is open). Release 2.0's picture, which release 2.1 keeps, is
`doc/images/arl_units.png`, release 1.1's `doc/images/arl_eco1_units.png`.*

## Release 3.0 (8644992): targets and results

Release 3.0 is commit `8644992`. Its release run, from a clean clone of that
commit with an empty `build/` and an empty HOME: `make signoff THREADS=8`
ended with SIGNOFF PASS of `arl` (29 checks) and all eight own checks
passing, `signoff run signoff/arl.toml --release` ended with SIGNOFF PASS
(29 checks), and every target below was run on that build; each figure
below comes from it. The sign-off excerpts are in `runs/signoff/release30.txt`
and `release30-own-checks.txt`. The run record
[Release 3.0: three mends at the ports, laid out anew](runs/release30.rst)
gives the faults, the runs and their figures.

| target | limit | measured | run, commit |
|---|---|---|---|
| the three faults (R37 to R39) | each new run of the bench passes, and fails before its mend | reset_width, grant_charge and scrub_hold pass in the bench (16 of 16 items, 46 s); `make test-bench-before`: reset_width and scrub_hold fail on release 2.1's RTL, grant_charge under release 2.1's queue manager rule, each with its own message | release sign-off (bench) and `make test-bench-before`, 8644992 |
| setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty | at least +30 ps | +72.1 ps, TNS 0, both modes (TT +387.2, FF +467.5 ps) | release sign-off, 8644992 |
| hold at SS and FF, both modes | at least 10 ps | +15.0 ps at FF (TT +22.7, SS +29.6 ps) | release sign-off, 8644992 |
| mean register arrivals | within 5 ps of release 1.1's 261.4 / 271.8 ps at SS and 159.2 / 154.3 ps at FF (release 2.0's goals, kept) | `clk` 259.1 / 157.5 ps, `cfg_clk` 272.8 / 151.1 ps at SS / FF | release sign-off (goals), 8644992 |
| clock skew, insertion and balance | skew within 5% of the period, insertion within 25%, the two trees within 25 ps | worst skew 36.4 ps (limit 58.8), worst insertion 281.6 ps (limit 294.1), balance 10.6 ps | own check, 8644992 |
| drop-in for release 2.1 | outline, ports, pins and pin order as release 2.1's; abstracts equal pin for pin | frozen 4 of 4 against release 2.1's final DEF; abstracts equal: 182 of 182 signal pins, 2 of 2 supply pins | `make dropin` after `make release-2.1-views`, 8644992 |
| port timing against release 2.1 | every functional port figure within 5 ps | missed: 196 of the 616 figures moved by more than 5 ps (141 at SS, 55 at FF), the largest `gnt_member[6]`'s clock to output at SS, 614.6 to 487.3 ps; open, `tb/pending` | `make dropin`, 8644992 |
| static IR drop per rail | within 3% | VDD 2.51%, VSS 1.59% | release sign-off, 8644992 |
| utilization of the L | 48% +- 0.5 | 47.88% | own check, 8644992 |
| power straps | within 30% of M6 and M7 tracks | M6 27.1%, M7 15.4% | own check, 8644992 |
| SLVT share | at most 28% | 4.0% of 33,781 cells | own check, 8644992 |
| shapes above M7 | none | none (38 layers in use) | own check, 8644992 |
| scan shift | every chain gives its pattern back | 8 chains of 120, 1,075 or 1,076 flops, 1,140 cycles at 100 MHz | own check, 8644992 |
| departure loop | at most 8 cycles | 8.00 cycles per departure | release sign-off (bench), 8644992 |
| member_share and charge_carry | LL within 2% of 7,272.7 and 919.5 departures, aggregate within 1%, LL within 2% of half the bytes | 7,279 of 14,545, 920 of 1,839, 50.08% of the bytes | release sign-off (bench), 8644992 |
| coverage and mutants | 90% of lines and branches, 85% and 70% of mutants | 100% of lines (642) and branches (346), three exclusions with reasons; mutants 30 of 30 (2 more proved equivalent), control mutants 19 of 20 | release sign-off, 8644992 |
| equivalence | final netlist equal to the synthesized one (equiv) and to the RTL (rtl) | equiv 6 of 6; rtl 7 of 7, the next states of all but 60 of 24,277 compare points proved, those 60 (`u_departure.tat_high[10]` among them) on 64 random runs of 20,000 cycles | release sign-off, 8644992 |
| hold buffers | at most 1,385 | 1,115 | own check, 8644992 |
| standard-cell power on the workload at TT, memories apart | no higher than release 2.1's 4.377 mW (its run record) | 4.374 mW; the block 64.06 mW | sign-off's power table and `scripts/cell_power.py`, 8644992 |
| DRC | no judged marker in the drawn windows | 0 in the default draw and four more (seeds 4, 15, 24, 28), all passing (their windows were not mapped in this run) | release sign-off and further draws, 8644992 |
| hand-off, read-back and pin-access trial | every view built and read back; every pin of the abstract reached | every view built; `make readback` passes (port timing of the models within 5 ps of the block at both corners, abstract, GDS, stack set-up script, netlist with parasitics in three corner and mode runs); pin-access trial: 182 signal pins and 132 supply landings reached | `make handoff`, `make readback`, `make pin-access`, 8644992 |

## Earlier releases

Release 2.1 is commit 2008590: release 2.0's final layout, held to that of
its release run by the DEF's checksum, with the ID register's revision byte
built from spare cells of groups 1, 6 and 7 and its nets routed again on M2
and M3, so that the masks made again were V1, M2, V2 and M3. At that commit
`make signoff` signs off release 2.0 (`arl`) and release 2.1 (`arl_eco2`).
From a clean clone of it both ended with SIGNOFF PASS (29 and 30 checks, the
frozen check among them) with all eight own checks on both layouts, the
release bars passed (30 checks), the trial of revision 0x22 passed, every
view was read back and the drop-in checks against release 2.0 passed (every
port arc within 0.1 ps, abstracts equal pin for pin). Setup was +78.1 ps at
SS and hold +14.7 ps at FF. Its known weaknesses stay those of its layout:
the two cut nets keep their old wire as dead ends on their drivers (18
dead-end points), the select's paths to the six bits that tie to 0 are
untimed, `rsp_rdata[2]`'s setup slack at SS fell from 248.0 to 107.6 ps, and
its standard cells draw 0.0008 mW more than release 2.0's. The run record
[Release 2.1: the revision in metal only](runs/eco2.rst) holds its targets,
results and runs.

Release 2.0 is commit c18c23b. From a clean checkout of that commit a whole
`make signoff` ended with SIGNOFF PASS (29 checks) and all eight own checks
passing, the release bars passed with the same checks, every view read
back, and the drop-in checks against release 1.1's rebuild passed for the
outline, ports, pins, pin order and abstracts and failed for the port
timing (222 of the 616 figures moved by more than 5 ps). The run record
[Release 2.0 sign-off](runs/release20-signoff.rst) holds its targets
and results and the history of its three earlier layouts, and
[Release 2.0: the layout done again](runs/relayout20.rst) its layout runs.

Release 1.1 is commit 59ed052. From a clean checkout of that commit a whole
`make signoff` ended with SIGNOFF PASS for release 1.0 (29 checks) and
release 1.1 (30, the frozen start included) and every own check passing on
both layouts, the release bars passed, and release 1.1's views read back.
The run record [Release 1.1 sign-off](runs/release11-signoff.rst) holds its
targets and results, and [First ECO: the LL member's share](runs/eco1.rst)
the change.

Release 1.0 is commit 5bf9bbe, tagged `v1.0`; release 1.1 starts from its
final database. From a clean checkout of that commit a whole `make signoff`
ended with SIGNOFF PASS (29 checks) and every own check passing, the release
bars passed, and every hand-off view was built and read back. The run record
[Release 1.0 sign-off](runs/release-signoff.rst) holds its figures, and
[Further draws of the sampled checks](runs/review-draws.rst) its further DRC
and mutant draws.

The ARL is one flat level: nothing is hardened separately, so flat timing
across a hierarchy does not apply. On `main` the sign-off configuration
`signoff/arl.toml`, with the locked limits of the specification, covers
release 3.0, and `signoff/arl_dropin.toml` adds the frozen check of its
ports, pins, pin order and outline against release 2.1's layout; both read
the block's shared settings from `signoff/arl_block.toml`.
`signoff/arl_eco2.toml` is release 2.1's and runs at its commit, and release
1.1's own configuration (`signoff/arl_eco1.toml`) stays at its commit.

**RTL freeze.** The RTL was frozen at commit 7225888, which fixed the outline
(die box 221.94 x 147.96 um, core L 23,834.4 um2); the outline is a setting
of the flow since then. The RTL changed four times after the freeze. Commit
9bea4eb took in three cases of a second review of the plan (design review
R14, R15 and R17): `now` keeps running while the queue manager holds grants
back, a new event input `evt_after_grant` keeps the lateness allowance across
a reinsertion, and an event is judged stale from its first offer. Commit
b114d8a took in two cases of a third review (R18 and R20): the TAT keeps a
7-bit fraction of its charges, and an event that keeps a leaving head in the
heap re-keys it as an insertion would. Release 1.1 added the dither carry of
the members' VTs (folded into `rtl/` for release 2.0). Commit c062f0a, release
3.0's, took in R37 and R39: the event port's ready stays low through the
whole reset window, the AXI slave takes the core's early reset held one
`clk` cycle longer, the slot event's row write floors the row and the
scrubber steps past it, and ID reads 0x41524C30. R38 changed the queue
manager's rule and the bench, not the RTL.

## What is closed and what is open

Closed:
- Release 3.0 (8644992): SIGNOFF PASS (29 checks) and every own check from a
  clean clone, the release bars, the views built and read back, the
  pin-access trial, and the drop-in checks of outline, ports, pins, pin order
  and abstracts against release 2.1; the three faults of release 2.1 at its
  ports mended (design review R37 to R39), each with a run of the bench that
  fails before its mend; the supply-cut pass's gap between arrays kept where
  a mirrored flop meets another array.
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
- The specification (revision 8, release 3.0's), the interface, the
  integration notes and the design review table (`doc/`), with the later
  reviews' cases (R14 to R39), each with its run.
- The whole RTL at full size (`rtl/`, `FLOP_LEVELS` = 6; 5 also builds) and the
  slot-accurate reference model with the self-checking testbench (`tb/`,
  locked, with `bench/tb.patch` for release 3.0): the runs of the run list, BENCH PASS, with the queue manager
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
- Release 3.0's port timing against release 2.1: 196 of the 616 functional
  port figures moved by more than 5 ps (141 at SS, 55 at FF), the largest
  `gnt_member[6]`'s clock to output at SS, 614.6 to 487.3 ps. The layout is
  new, so the chip must time release 3.0 with its own models; the item is the
  project's row `dropin:port_timing` in `tb/pending`.
- In release 3.0's layout 404 of heap level 8's 593 registers, its 384 count
  registers among them, stand above table banks 0 and 1, about 150 um from
  its memory, as level 7's did in releases 1.0 and 1.1; the gap between the
  memories of levels 7 and 8 cannot hold a region for them, so none was
  tried. Timing meets its margins.
- The scrubber's bound of one wait a row rests on two table window accesses
  being at least two slots apart; no run drives back-to-back window accesses
  at the scrubber's row.
- The bench's queue manager takes a grant that comes after it decided a drop
  but before it offered it as standing for the head last reported, and its
  drop flags survive a core reset; reset_width requires the event's
  handshake at exactly edge a+8,240.
- The VDD drop of 2.51% sits on a 7.2 um rail piece fed by one array beside
  the heap arm's memory clock buffers; it passes and was left as it is.
- The further DRC draws of release 3.0 (seeds 4, 15, 24, 28) passed, but
  their windows were not mapped, so which of the L's windows they reached is
  not recorded.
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

It makes the bench in its copy (`make bench-source`: `tb/` is locked, so
`bench/tb.patch` makes release 3.0's bench in `build/src`), runs the lock,
design, bench, coverage and mutants checks through the sign-off command, the
four-state reset check, the new runs of the bench before their mend (`make
test-bench-before`: reset_width and scrub_hold on release 2.1's RTL, which
`bench/rtl21.patch` makes from `rtl/`, and grant_charge under release 2.1's
rule for the queue manager, each required to fail with its own message),
synthesis, the layout through
placement and global route with the floorplan checks (each seen to fail on a
bad input), the equivalence of the synthesized netlist with the RTL and of the
placed netlist with the synthesized one, and the early sign-off of the placed
layout, in about 30 minutes on 8 threads.

Other targets: `make synth`, `make place`, `make picture`, `make equivalence`,
`make bench` (all runs in the simulator), `make xcheck`,
`make signoff-function`, and `make rtl21-patch`, which writes
`bench/rtl21.patch` (committed, generated from release 2.1's commit).
Results go to `build/`, which starts empty.

The layout goes on from placement with `make chains`, `make cts`,
`make route`, `make eco` and `make gds`, which writes `build/pnr/6_final.def`,
`.v` and `.gds`; each stage reruns only when the content of its inputs
changes. `make views` writes the abstract, the timing models and the
constraints of the final layout, and `make handoff` gathers every view that
the chip takes in `build/handoff` (the integration notes, section Views).
`make signoff` builds all of it and runs the whole sign-off and the own checks
(`make own-checks`, `make test-own-checks`) of release 3.0 (`arl`). `make
readback` then reads every
hand-off view back as the chip would (`make test-readback` shows each
read-back failing on a bad view); every read-back runs, and the target fails
at the end if any of them failed. `make pin-access` routes to every pin of
the hand-off abstract from outside the L in a test top and lands the supply on
the M7 straps at the feed points (`make test-pin-access`).

The drop-in checks against release 2.1 need its views (`make
release-2.1-views`, which builds them at 2008590 in `build/release-2.1/src`
and reads them back there): `make dropin` runs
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

Release 2.1's change stays in `eco/` with its sign-off configuration
`signoff/arl_eco2.toml`, outside the build and CI: its targets (`make
eco-layout`, `make eco-signoff`, `make eco-dropin`, `make eco-trial` and the
others) run at its commit, 2008590, where the top Makefile includes
`eco/eco.mk` and `rtl/` is release 2.0's.

`make release-1.0`, `make release-1.1`, `make release-2.0` and `make
release-2.1` export the commit of that release under `build/release-N/src`
and run its own `make signoff` there, which rebuilds the release from its
committed files and signs it off (release 1.1's rebuilds release 1.0 first,
as its ECO starts from it, and release 2.1's signs off release 2.0 first).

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
| `rtl/` | the RTL of release 3.0, one module per file |
| `tb/` | testbench, reference model and own macro models, locked as release 2.0 left them, and the pending list of open items (`tb/pending`) |
| `bench/` | release 3.0's bench as a patch on `tb/` (`tb.patch`), and `rtl21.patch`, generated, which turns `rtl/` into release 2.1's RTL for the runs before their mend |
| `tests/` | the four-state reset check, the bad inputs of the own checks and of the GDS layer comparison, and the ECO stage's floor trial |
| `constraints/` | SDC of the functional and scan shift modes |
| `flow/` | stack set-up script, the layout stages with their settings, the scan order by clock leaf, the supply-cut pass, the generated layer RC and the generated tables kept from release 1.1 (pins, port registers, port timing) |
| `scripts/` | the copy's design paths, own checks (floorplan, congestion map, utilization, straps, SLVT share, GDS layers, clock tree, scan shift, port logic, hold buffers), the DRC window map, read-backs, the pin-access top, the layer RC fit, the drop-in comparisons (abstracts, port timing), release 1.1's port table, the spare listing, cells by kind, standard-cell power, and for release 2.1 the GDS layer comparison and the change's DRC windows |
| `eco/` | release 2.1's change, run at its commit: patches, revision mapping, cut list, scratch routing, splice, final stage |
| `tools/` | everything that names the team's tools |
| `signoff/` | the block's sign-off configuration, the drop-in configuration against release 2.1, release 2.1's own configuration (`arl_eco2`, run at its commit), their shared settings and the specification's limits |
| `doc/` | specification, interface, integration notes, design review |
| `runs/` | run table and run records |
