Release 2.0 sign-off
====================

Commit c18c23b is release 2.0: release 1.1's design laid out anew, with
every pin drawn as release 1.1 has it, the late gated clock branches mended
in the tree stage, the banks' strip blockage off, and each output that
shared its net with gates inside given a buffer of its own in the ECO stage
(run record Release 2.0: the layout done again, sections The third layout
and The fourth layout). The release was run from a clean clone of that
commit, beside the locked limits, with an empty ``build/`` and an empty
HOME, in these steps:

#. ``make signoff THREADS=8``: synthesis, layout, views, the whole sign-off
   of ``signoff/arl.toml`` and the own checks. It took 47 minutes.
#. ``signoff run signoff/arl.toml --release --out build/signoff/release -j 8``
   on that build.
#. ``make readback`` and ``make test-readback``, the drop-in checks against
   release 1.1's rebuild (``make dropin RELEASE11_BUILD=...``), the
   pin-access trial and its failing case, the spare listing and its failing
   case, ``make test-own-checks``, the pictures and the worst paths, the
   cells by kind and the standard-cell power against release 1.1's; then the
   drop-in comparisons' failing cases (``make test-compare-abstracts`` and
   ``make test-compare-port-timing``).
#. Four further DRC draws on the same build, each with its own ``--out``.

The excerpts of the reports are in ``runs/signoff/release20.txt`` (each
check's line and its notes) and ``runs/signoff/release20-own-checks.txt``
(the own checks' verdicts). The stages up to routing rebuilt run V's routed
database byte for byte, and the ECO stage changed the same 88 cells as run
Y; sign-off read 262,980 um of wire, slack of +78.1 and +14.7 ps and
64.06 mW.

Verdict
-------

``make signoff`` ended ``SIGNOFF PASS arl: 29 passed`` (lock, goals and
record among them; frozen, antenna, rebuilt, levels and faults not
applicable), and all eight own checks passed. The lock check compared the
bench and the limits with the locked copies and passed. The record held:
``runs/signoff.csv`` was recorded on run V (commit 89662ac), and run Y's
figures agree with it within the record's tolerances.

``signoff run signoff/arl.toml --release`` on the same build took 40
minutes and ended ``SIGNOFF PASS arl: 29 passed`` as well, with the same
checks and figures.

The missed port timing stands as the project's own row
``dropin:port_timing`` in the pending list ``tb/pending``, a key that names
no check of sign-off. The release bars were run once more on the same build
with that list beside it (``--release --out build/signoff/release-pending
-j 8``, 45 minutes): ``SIGNOFF PASS arl: 29 passed``, the lock check finding
no pending row outside the locked list, and every figure as above.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
     - release 2.0
   * - setup, ``func`` at SS
     - at least +30 ps
     - +53.4 ps
     - +78.1 ps, TNS 0 (TT +393.5, FF +487.1 ps)
   * - setup, ``shift`` at SS
     - >= 0
     - +6,458.7 ps
     - +6,472.8 ps
   * - hold, both modes
     - at least 10 ps
     - +27.5 ps SS, +21.5 ps TT, +13.9 ps FF
     - +16.0 ps SS, +18.7 ps TT, +14.7 ps FF
   * - mean register arrival ``clk``, SS / FF
     - within 5 ps of release 1.1's
     - 261.4 / 159.2 ps
     - 263.2 / 159.8 ps
   * - mean register arrival ``cfg_clk``, SS / FF
     - within 5 ps of release 1.1's
     - 271.8 / 154.3 ps
     - 274.7 / 151.1 ps
   * - clock skew, port skew, latency, clock slew
     -
     - 30.4, 15.1, 272 ps, 25.2 ps
     - 32.9, 15.4, 275 ps, 27.9 ps
   * - static IR drop VDD, VSS
     - within 3%
     - 2.34%, 1.81%
     - 1.88%, 1.69%
   * - power on the workload (all, memories with the specification's figures)
     -
     - 64.11 mW
     - 64.06 mW
   * - placed cells
     - at most 35,000
     - 37,349
     - 34,178
   * - coverage, lines and branches
     - at least 90%
     - 100%, 100%
     - 100%, 100%
   * - mutants, all and control
     - at least 85% and 70%
     - 29 of 30, 19 of 20
     - 29 of 30, 19 of 20 (survivors 10 and 107, as in release 1.1)
   * - DRC, judged markers
     - 0
     - 0
     - 0 (default draw)
   * - router violations, LVS
     - 0, all pins on their nets
     - 0, pass
     - 0, pass

Release 1.1's figures are those of its release run. The own checks read:
utilization 47.86% at the floorplan, straps 27.1% of M6 and 15.4% of M7,
SLVT 4.0% of 34,178 cells, no shape above M7, clock skew 35.6 ps and latest
arrival 288.3 ps (limits 58.8 and 294.1 ps), the clocks 10.9 ps apart, every
chain shifting its pattern back, no logic between a data port and its
register, and 1,346 hold buffers (bound 1,385).

Sign-off's rtl check proved the next states of 7,588 of the 7,648 registers
equal to the RTL; the other 60 (``u_departure.tat_high[10]`` and 59 more)
rest on 64 random runs of 20,000 cycles without a difference, which the
check accepts and notes as not a full proof. Its equiv check proved every
register and output equal to the synthesized netlist.

Targets and results
-------------------

Release 2.0 is commit c18c23b. From a clean checkout of that commit beside
the locked limits, with an empty ``build/`` and an empty HOME, a whole
``make signoff THREADS=8`` built the block from the committed files and
ended with SIGNOFF PASS (29 checks pass, lock, goals and record included)
and all eight own checks passing, in 47 minutes; ``signoff run
signoff/arl.toml --release`` on the same build passed with the same 29
checks in 40 minutes; ``make readback`` read every view back and passed,
``make test-readback`` saw each read-back refuse a spoilt view, the
pin-access trial reached every pin of the abstract, and the drop-in checks
against release 1.1's rebuild passed for the outline, ports, pins, pin order
and abstracts and failed for the port timing (below). Four further DRC draws
ran on the same build. Commits after c18c23b up to 0140160 change only
documents, run records, pictures and the pending list (``tb/pending``, whose
one row is the port timing below; the release bars passed again on the same
build with it); the later ones add the layout tools' hooks and release 2.1's
change. This record and the run record Release 2.0: the layout done again
give the runs, and ``runs/signoff/release20.txt`` and
``runs/signoff/release20-own-checks.txt`` the reports' lines.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run, commit
   * - drop-in: outline, ports, pins, pin order
     - as release 1.1's
     - all held: every signal pin drawn from release 1.1's final DEF (sign-off's frozen check: ports, pins, pin_order and outline pass)
     - ``make dropin``, c18c23b against release 1.1's rebuild
   * - drop-in: supply pins, feed points, M7 straps
     - as release 1.1's
     - the abstracts equal pin for pin: 182 of 182 signal pins, both supply pins (48 shapes)
     - abstract comparison, c18c23b
   * - mean register arrivals (R27)
     - within 5 ps of release 1.1's 261.4 / 271.8 ps at SS and 159.2 / 154.3 ps at FF
     - ``clk`` 263.2 / 159.8 ps, ``cfg_clk`` 274.7 / 151.1 ps (0.6 to 3.2 ps off)
     - release sign-off (goals), c18c23b
   * - functional port arcs of the timing models (R27)
     - within 5 ps of release 1.1's
     - **missed** after four attempts: 222 of the 616 figures moved by more than 5 ps, 96 of them in the direction that tightens the chip's timing, the worst ``gnt_member[6]``'s clock to output at SS, 137.6 ps later
     - read-backs of both releases (``make compare-port-timing``), c18c23b; attempts P, Q, S and X in the run record
   * - hand-off timing models
     - within 5 ps of the block's own port timing
     - met: worst differences +0.9 ps at SS and +0.5 ps at FF, setup needs +0.1 ps (``s_axi_arvalid`` 141.6 ps in both; 6.8 ps over in the third layout), clock tree arcs within 0.1 ps
     - ``make readback``, c18c23b
   * - setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty
     - at least +30 ps
     - +78.1 ps, TNS 0, both modes (TT +393.5, FF +487.1 ps)
     - release sign-off, c18c23b
   * - hold at SS and FF, both modes
     - at least 10 ps
     - +16.0 ps at SS, +18.7 ps at TT, +14.7 ps at FF
     - release sign-off, c18c23b
   * - flow against sign-off (R30)
     - setup at SS within 5 ps, hold at FF within 2 ps
     - ECO stage +78.1 and +14.7 ps against sign-off's +78.1 and +14.7 ps
     - flow's ECO report and release sign-off, c18c23b
   * - hold buffers (R29, R31)
     - at most 1,385
     - 1,346 (release 1.1: 4,270): 308 on hops within a leaf, 290 across leaves, 282 on port paths, 24 at macro pins, 442 functional
     - own check, c18c23b
   * - placed cells with the spares
     - at most 35,000
     - 34,178 (release 1.1: 37,349)
     - release sign-off (goals), c18c23b
   * - standard-cell power on the workload at TT, memories apart
     - no higher than release 1.1's 4.424 mW
     - 4.377 mW (-1.1%)
     - sign-off's power tables of both releases, c18c23b and release 1.1's rebuild
   * - clock trees in phase
     - mean register arrivals within 25 ps
     - 11.6 ps at SS, 8.7 ps at FF (own check: 10.9 ps)
     - release sign-off and own check, c18c23b
   * - own clock tree check: skew, latest arrival
     - 58.8 ps, 294.1 ps (25% of the period)
     - skew 35.6 ps, latest arrival 288.3 ps at SS
     - own check, c18c23b
   * - static IR drop per rail
     - within 3%
     - VDD 1.88%, VSS 1.69%
     - release sign-off, c18c23b
   * - power straps, SLVT share, shapes above M7
     - within 30% of M6 and M7 tracks, at most 28%, none
     - M6 27.1%, M7 15.4%; 4.0% of 34,178 cells; none
     - own checks, c18c23b
   * - starting utilization at the frozen outline
     - 48%
     - 47.86% at the floorplan
     - own check, c18c23b
   * - departure loop
     - at most 8 cycles
     - 8.00 cycles per departure
     - release sign-off (bench), c18c23b
   * - member_share and charge_carry
     - LL within 2% of 7,272.7 and 919.5 departures, aggregate within 1%, LL within 2% of half the bytes; VT at most now_s + 2^20 - 1
     - 7,279 of 14,545, 920 of 1,839, 50.08% of the bytes; the carry clamps
     - release sign-off (bench), c18c23b
   * - coverage and mutants on the locked bench
     - 90% of lines and branches, 85% and 70% of mutants
     - 100% and 100% (three exclusions with reasons), 29 of 30 and 19 of 20, the same two survivors as release 1.1
     - release sign-off, c18c23b
   * - DRC
     - no judged marker
     - 0 in the default draw and four more (seeds 4, 15, 24, 28), which cover 146 of the L's 268 windows
     - release sign-off and further draws on the same build, c18c23b
   * - every heap level in one part, level 7 beside its memory; spares over the L
     - one part each; groups spread, each within 20 um
     - met: the picture by unit shows each level once, level 7 beside its memory (40 of level 1's 207 registers stand up the column beside the notch); 23 groups over the L, each whole (``make spares`` passes)
     - picture by unit and spare listing, c18c23b

Other figures of release 2.0's release run: clock skew 32.9 ps, port skew
15.4 ps, latency 275 ps, clock slew 27.9 ps, 64.06 mW on the workload, 0
router violations, LVS pins all on their nets, equivalence of the final
netlist with the synthesized netlist proved (equiv) and with the RTL passed
(rtl: the next states of 7,588 of the 7,648 registers proved; the other 60,
``u_departure.tat_high[10]`` among them, rest on 64 random runs of 20,000
cycles without a difference, not on a proof), gate-level simulation of the
synthesized and final netlists passing, 30,053 cells synthesized and 34,178
placed, 262,980 um of wire. The chains hold 120 flops (``cfg_clk``, port 0)
and 1,075 or 1,076 (``clk``, ports 1 to 7). The netlist's clock gates of
heap levels 1 and 3 to 5 are ICGx4 where the RTL instantiates ICGx1 (the
tree stage's gated branches). The outputs ``s_axi_arready``,
``s_axi_bresp[1]``, ``s_axi_bvalid`` and ``s_axi_rvalid``, whose inverters
also drive gates inside, each have a BUFx4 at the pin from the ECO stage.

Standard-cell power
-------------------

``scripts/cell_power.py`` sums sign-off's power table on the workload at TT,
the memories apart, for release 2.0's release run and for release 1.1's
rebuild:

================  ========  =========  =======  =====
mW                internal  switching  leakage  total
================  ========  =========  =======  =====
release 1.1       2.660     1.723      0.041    4.424
release 2.0       2.633     1.702      0.042    4.377
================  ========  =========  =======  =====

Release 2.0 draws 1.1% less, and meets its target. Release 1.1's table comes
from sign-off's power check on release 1.1's rebuild on this machine
(``--only power``, 64.111 mW in all), and gives the same 4.424 mW as the
first rebuild.

Further DRC draws
-----------------

The deck's draws depend on the seed and not on the layout, so the four seeds
that added the most windows on release 1.0's L were run in full on the
release build, each with its own ``--out`` on three cores, two at a time
beside ``make signoff``. ``scripts/drc_windows.py`` placed their windows.

==========  ========  ===========  ==============  ==========
seed        windows   new windows  markers judged  run time
==========  ========  ===========  ==============  ==========
(default)   69        67           0               whole run
4           69        33           0               592 s
15          69        23           0               590 s
24          69        12           0               633 s
28          69        11           0               640 s
==========  ========  ===========  ==============  ==========

The five draws cover 146 of the 268 windows of the L, the windows of the
four output buffers at the bottom edge among them. Each counts 77,000 to
87,000 markers in the 13 rules that stock blocks break too, which sign-off
does not judge. The windows over the memories are never drawn.

Drop-in and read-back
---------------------

``make readback`` read every view back and passed. The timing read-back
compared every port arc of the two timing models with the block's own
timing: every timed figure agreed within the tolerance of 5 ps, the worst
differences it reports being +0.9 ps at SS and +0.5 ps at FF
(``scan_out[0]``'s latest clock to output) and +0.1 ps for the setup needs
(``s_axi_arvalid`` 141.6 ps in the model and in the block), and the clock
tree arcs agreed within 0.1 ps. The abstract, the GDS, the stack set-up
script and the netlist with its parasitics in three corner and mode pairs
passed too, and ``make test-readback`` saw each read-back refuse its
spoilt view. The pin-access trial reached all 182 signal pins and made the
132 supply landings with no violation at a pin, and refused an abstract
with a buried pin.

``make dropin RELEASE11_BUILD=...`` compared the layout with release 1.1's
rebuild:

* Sign-off's frozen check (``signoff/arl_dropin.toml``, ``--only frozen``)
  passed all four items: ports, pins, pin order and outline.
* The abstracts, compared pin by pin, are equal: 182 of 182 signal pins and
  both supply pins (230 shapes), and the obstructions too (289 shapes).
* The port timing of the two read-backs failed: 222 of the 616 figures of
  the functional ports moved by more than 5 ps, 96 of them in the direction
  that tightens the chip's timing. The largest is ``gnt_member[6]``'s latest
  clock to output at SS, 477.0 to 614.6 ps; the grant outputs make up the 18
  largest moves at SS. The run record of the layout gives the four attempts
  and what limits them.

Each comparison refused its bad input (a pin moved by one track, a model
shifted by 10 ps). ``make spares`` listed the 23 groups, each within 20 um,
and refused a layout without spare cells; the integration notes list every
group where it stands. The picture by unit (``make picture-units``) shows
each heap level in one part. ``make test-own-checks`` saw every own check
fail on its bad input.

The earlier layouts
-------------------

Release 2.0's three earlier layouts are kept as history: the first (9106ac9)
signed off but had moved 115 pins, the second (fce74fb) signed off as a
drop-in but left the own clock tree check 0.01 ps over its limit, heap level
1 in two parts and two spare groups split, and the third (89662ac) signed
off as a drop-in but its slow timing model asked 6.8 ps more setup at
``s_axi_arvalid`` than the block, since four outputs shared their net with
gates inside.

Release 2.0's first layout, commit 9106ac9 (run I), signed off from a clean
checkout the same way (SIGNOFF PASS, the release bars, every own check), but
its pin step had placed 115 of the bottom edge's pins by their logic, so
sign-off's frozen check against release 1.1 failed on pins and pin order;
its standard-cell power was 0.2% over release 1.1's. Its second layout,
commit fce74fb (run R), drew every pin from release 1.1 and signed off from
a clean checkout with the release bars and the drop-in checks of pins and
abstracts, but its own clock tree check read the latest arrival 0.01 ps over
its limit (294.13 ps), heap level 1 stood in two parts and two spare groups
were split by a blockage under the table banks; 289 port figures had moved
by more than 5 ps. Its third layout, commit 89662ac (run V), mended those
three and signed off from a clean checkout with the release bars and the
drop-in checks of pins and abstracts, but its read-back failed on one
figure: the slow model asked 149.9 ps of setup at ``s_axi_arvalid`` where
the block read 143.1 ps. The cause was four outputs whose nets also feed
gates inside, so that the chip's load on them reaches the block's paths; the
model's input checks are written as if each output carried about 44 fF, the
block's timing puts 10 fF there. Release 2.0's layout is run V's with those
four outputs buffered in the ECO stage. Their excerpts are
``runs/signoff/release20-first*.txt``,
``runs/signoff/release20-second*.txt`` and
``runs/signoff/release20-third*.txt``.

The third layout's release run
------------------------------

Commit 89662ac, release 2.0's third layout (run V), was run the same way
from a clean clone, on the same machine. ``make signoff`` (56 minutes) and
``--release`` (49 minutes) each ended ``SIGNOFF PASS arl: 29 passed``, and
all eight own checks passed, with the same figures as above but for the
four output buffers (34,174 placed cells, hold +15.9 ps at SS, 4.376 mW of
standard-cell power). The drop-in checks of pins and abstracts passed, and
223 port figures moved by more than 5 ps. ``make readback`` failed on one
figure: the slow model's setup need at ``s_axi_arvalid`` was 149.9 ps where
the block read 143.1 ps, 6.8 ps against the tolerance of 5 ps; the rest of
the read-back was run with ``make -o readback-timing readback`` and passed.
Its further DRC draws (the same seeds) covered the same 146 windows with no
judged marker. Its excerpts are ``runs/signoff/release20-third.txt`` and
``runs/signoff/release20-third-own-checks.txt``.

Release 1.1's rebuild
---------------------

``make release-1.1`` was run once while the layout was being done, with six
threads. It exported commit 59ed052 and ran its ``make signoff``: release
1.0's synthesis, layout and views, its whole sign-off (``SIGNOFF PASS arl:
28 passed``, lock not applicable outside the project's own place) and every
own check passed, and the ECO rebuilt release 1.1, whose final DEF equals
that of release 1.1's release run byte for byte. Its sign-off of release 1.1
was then cut short by a stray kill from the same session, and was resumed in
the same folder with ``make signoff-eco1 THREADS=8``: ``SIGNOFF PASS
arl_eco1: 29 passed`` (frozen among them), every own check on release 1.1's
layout and the four-state reset check of the patched RTL passed.

The release runs of 89662ac and c18c23b were made on a new machine, where
that rebuild was gone. There the same export of commit 59ed052 ran only what the comparisons
read: ``make eco-readback THREADS=6`` (release 1.0's layout, the ECO,
release 1.1's views and their read-back, which passed, in 4 minutes) and
``signoff run signoff/arl_eco1.toml --only power`` (64.111 mW, as in release
1.1's release run); its whole sign-off was not run in that folder.

Once release 2.0's release run of c18c23b was done, ``make release-1.1
THREADS=8`` was run again, whole and uninterrupted, from a clean clone of
commit 824a0c2 with an empty ``build/`` and an empty HOME, with nothing else
running. It took 84 minutes (5,033 s) and exited 0: release 1.0's ``make
signoff`` ended ``SIGNOFF PASS arl: 28 passed`` with every own check,
release 1.1's ``SIGNOFF PASS arl_eco1: 29 passed`` (frozen among them) with
every own check (SLVT 3.2% of 37,349 cells, clock tree skew 29.6 ps and
latest arrival 282.4 ps, chains of 120, 1,097 and 1,071 or 1,072 flops),
and the four-state reset check of the patched RTL passed. Release 1.1's final
DEF, abstract, timing models and netlist equal byte for byte those of the
partial rebuild that the drop-in checks of both release runs read.

The second layout's release run
-------------------------------

Commit fce74fb, release 2.0's second layout (run R), was run the same way
from a clean clone. ``make signoff`` (69 minutes) and ``--release`` (52
minutes) each ended ``SIGNOFF PASS arl: 29 passed``, and seven of the eight
own checks passed; the clock tree check failed, with the latest register
arrival at SS 294.13 ps against its limit of 294.12 ps. Read-back, pin
access and the drop-in checks of pins and abstracts passed; 289 port
figures moved by more than 5 ps. ``make spares`` refused two groups split by
the strip's blockage, and the picture by unit showed heap level 1 in two
parts. Its standard-cell power was 4.367 mW, and its further DRC draws
(seeds 4, 15, 24, 28, on the working tree's run R) covered 146 windows of
the L with no judged marker. Its excerpts are
``runs/signoff/release20-second.txt`` and
``runs/signoff/release20-second-own-checks.txt``.

The first layout's release run
------------------------------

Commit 9106ac9, release 2.0's first layout (run I), was run the same way
from a clean clone. ``make signoff`` and ``--release`` each ended
``SIGNOFF PASS arl: 29 passed``, every own check passed (clock tree skew
45.1 ps, latest arrival 290.6 ps), and read-back and pin access passed; its
excerpts are ``runs/signoff/release20-first.txt`` and
``runs/signoff/release20-first-own-checks.txt``. The drop-in checks failed:
sign-off's frozen check found 115 pins and 86 pin-order changes on the
bottom edge, where the flow's pin step had placed the pins by their logic,
and 250 port figures moved by more than 5 ps. Its standard-cell power was
4.435 mW (0.2% over release 1.1's). Its own DRC draws (seeds 4, 15, 24, 28)
covered 147 windows of the L, with no judged marker.
