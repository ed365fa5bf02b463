Release 2.0 sign-off
====================

Commit fce74fb is release 2.0: release 1.1's design laid out anew, with
every pin drawn as release 1.1 has it (run record Release 2.0: the layout
done again, section The second layout). The release was run from a clean
clone of that commit, beside the locked limits, with an empty ``build/`` and
an empty HOME, in these steps:

#. ``make signoff THREADS=8``: synthesis, layout, views, the whole sign-off
   of ``signoff/arl.toml`` and the own checks. It took 69 minutes.
#. ``signoff run signoff/arl.toml --release --out build/signoff/release20b -j 8``
   on that build.
#. ``make readback`` and ``make test-readback``, the pin-access trial and its
   failing case, the drop-in checks against release 1.1's rebuild
   (``make dropin RELEASE11_BUILD=...``) and their failing cases, the spare
   listing and its failing case, ``make test-own-checks``, the pictures and
   the worst paths, the cells by kind and the standard-cell power against
   release 1.1's.

The excerpts of the reports are in ``runs/signoff/release20.txt`` (each
check's line and at most two of its notes) and
``runs/signoff/release20-own-checks.txt`` (the own checks' verdicts). The
final DEF and netlist equal those of the working tree's run R byte for byte,
so the further DRC draws below, made on run R, hold for the release.

Verdict
-------

``make signoff`` ended ``SIGNOFF PASS arl: 29 passed`` (lock, goals and
record among them; frozen, antenna, rebuilt, levels and faults not
applicable). The lock check compared the bench and the limits with the
locked copies and passed. The record held, as ``runs/signoff.csv`` was
recorded on run R (commit 9b392f0). Seven of the eight own checks passed;
the clock tree check failed, and ``make signoff`` exited with status 2 for
it:

``CHECK clock_tree FAIL insertion 294.1 ps at the clk registers slow``

Its latest register arrival at SS, timed as built, is 294.13 ps against its
limit of 25% of the period, 294.12 ps. The run record of the layout gives
the registers (behind the clock gates of heap levels 2 and 4) and two
attempts that made it later. It stays open.

``signoff run signoff/arl.toml --release`` on the same build took 52
minutes and ended ``SIGNOFF PASS arl: 29 passed`` as well, with the same
checks and figures. The release bars judge sign-off's checks; the own
checks are the project's, and the clock tree check's failure stands beside
that verdict.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
     - release 2.0
   * - setup, ``func`` at SS
     - at least +30 ps
     - +53.4 ps
     - +71.8 ps, TNS 0 (TT +383.2, FF +477.6 ps)
   * - setup, ``shift`` at SS
     - >= 0
     - +6,458.7 ps
     - +6,402.9 ps
   * - hold, both modes
     - at least 10 ps
     - +27.5 ps SS, +21.5 ps TT, +13.9 ps FF
     - +20.0 ps SS, +20.1 ps TT, +14.9 ps FF
   * - mean register arrival ``clk``, SS / FF
     - within 5 ps of release 1.1's
     - 261.4 / 159.2 ps
     - 260.9 / 159.1 ps
   * - mean register arrival ``cfg_clk``, SS / FF
     - within 5 ps of release 1.1's
     - 271.8 / 154.3 ps
     - 273.8 / 151.5 ps
   * - clock skew, port skew, latency, clock slew
     -
     - 30.4, 15.1, 272 ps, 25.2 ps
     - 39.8, 26.1, 274 ps, 35.5 ps
   * - static IR drop VDD, VSS
     - within 3%
     - 2.34%, 1.81%
     - 2.35%, 2.45%
   * - power on the workload (all, memories with the specification's figures)
     -
     - 64.11 mW
     - 64.05 mW
   * - placed cells
     - at most 35,000
     - 37,349
     - 33,910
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
SLVT 3.6% of 33,910 cells, no shape above M7, clock skew 38.8 ps and latest
arrival 294.13 ps (limits 58.8 and 294.12 ps: failed), the clocks 11.5 ps
apart, every chain shifting its pattern back, no logic between a data port
and its register, and 1,156 hold buffers (bound 1,385).

Standard-cell power
-------------------

``scripts/cell_power.py`` sums sign-off's power table on the workload at TT,
the memories apart, for release 2.0's release run and for release 1.1's
rebuild (``make release-1.1``):

================  ========  =========  =======  =====
mW                internal  switching  leakage  total
================  ========  =========  =======  =====
release 1.1       2.660     1.723      0.041    4.424
release 2.0       2.561     1.766      0.041    4.367
================  ========  =========  =======  =====

Release 2.0 draws 1.3% less, and meets its target.

Further DRC draws
-----------------

The deck's draws depend on the seed and not on the layout, so the four seeds
that added the most windows on release 1.0's L were run in full on the
working tree's run R, whose GDS is the release's layout, each with its own
``--out`` on two cores. ``scripts/drc_windows.py`` placed their windows.

==========  ========  ===========  ==============  ==========
seed        windows   new windows  markers judged  run time
==========  ========  ===========  ==============  ==========
(default)   69        67           0               whole run
4           69        37           0               1,813 s
15          69        22           0               1,889 s
24          69        14           0               1,795 s
28          69        6            0               1,889 s
==========  ========  ===========  ==============  ==========

The five draws cover 146 of the 268 windows of the L. Each counts 76,000 to
86,000 markers in the 13 rules that stock blocks break too, which sign-off
does not judge. The windows over the memories are never drawn.

Drop-in and read-back
---------------------

``make readback`` read every view back and passed: the timing models agree
with the block's own port timing within 3.7 ps at SS and 1.1 ps at FF, and
the clock tree arcs within 0.1 ps. ``make test-readback`` saw each read-back
refuse its spoilt view. The pin-access trial reached all 182 signal pins and
made the 132 supply landings with no violation at a pin, and refused an
abstract with a buried pin.

``make dropin RELEASE11_BUILD=...`` compared the layout with release 1.1's
rebuild:

* Sign-off's frozen check (``signoff/arl_dropin.toml``, ``--only frozen``)
  passed all four items: ports, pins, pin order and outline.
* The abstracts, compared pin by pin, are equal: 182 of 182 signal pins and
  both supply pins (230 shapes), and the obstructions too (289 shapes).
* The port timing of the two read-backs failed: 289 of the 616 figures of
  the functional ports moved by more than 5 ps, 126 of them in the direction
  that tightens the chip's timing. The largest is ``gnt_member[2]``'s latest
  clock to output at SS, 87.1 ps later; the AXI valid inputs need up to
  56 ps more setup at SS. The run record of the layout gives the three
  attempts and what limits them.

Each comparison refused its bad input (a VDD strap moved by 0.08 um, a pin
moved by one track, a model shifted by 10 ps).

``make spares`` listed the 23 groups and refused two of them, as a group
may stand at most 20 um across: group 5 spreads over 5.0 x 95.6 um and group
10 over 14.3 x 98.5 um (the run record of the layout gives the cause). The
integration notes list every group where it stands. The picture by unit
(``make picture-units``) shows heap level 1 in two parts.

Release 1.1's rebuild
---------------------

``make release-1.1`` was run once from this work, with six threads, while the
layout was being done. It exported commit 59ed052 and ran its ``make
signoff``: release 1.0's synthesis, layout and views, its whole sign-off
(``SIGNOFF PASS arl: 28 passed``, lock not applicable outside the project's
own place) and every own check passed, and the ECO rebuilt release 1.1,
whose final DEF equals that of release 1.1's release run byte for byte. Its
sign-off of release 1.1 was then cut short by a stray kill from the same
session, and was resumed in the same folder with ``make signoff-eco1
THREADS=8``: ``SIGNOFF PASS arl_eco1: 29 passed`` (frozen among them), every
own check on release 1.1's layout and the four-state reset check of the
patched RTL passed. ``make eco-readback`` there read release 1.1's views
back and passed, and serves as the reference of the drop-in checks.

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
