Release 2.0 sign-off
====================

Commit 9106ac9 is release 2.0's first layout, release 1.1's design laid out
anew (run record Release 2.0: the layout done again). The release was run from a clean
clone of that commit, beside the locked limits, with an empty ``build/`` and
an empty HOME, in these steps:

#. ``make signoff THREADS=8``: synthesis, layout, views, the whole sign-off
   of ``signoff/arl.toml`` and the own checks. It took 68 minutes, 15 of them
   for the build and the views.
#. ``signoff run signoff/arl.toml --release --out build/signoff/release20 -j 8``
   on that build.
#. ``make readback`` and ``make test-readback``, the pin-access trial and its
   failing case, the drop-in checks against release 1.1's rebuild
   (``make dropin RELEASE11_BUILD=...``) and their failing cases, the spare
   listing and its failing case, ``make test-own-checks``, the pictures and
   the worst paths, the cells by kind and the standard-cell power against
   release 1.1's.

The excerpts of the reports are in ``runs/signoff/release20.txt`` (each
check's line and at most two of its notes) and
``runs/signoff/release20-own-checks.txt`` (the own checks' verdicts).

Verdict
-------

``make signoff`` ended ``SIGNOFF PASS arl: 29 passed`` (lock, goals and
record among them; frozen, antenna, rebuilt, levels and faults not
applicable), and every own check passed. The lock check compared the bench
and the limits with the locked copies and passed. The record held to the
last digit, since the working tree's run I, from which ``runs/signoff.csv``
was recorded, has the same final DEF and netlist byte for byte.

``signoff run signoff/arl.toml --release`` on the same build took 53
minutes and ended ``SIGNOFF PASS arl: 29 passed`` as well, with the same
checks and figures. The drop-in checks against release 1.1 failed (section
Drop-in and read-back), so this layout is not yet the release.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.1
     - release 2.0
   * - setup, ``func`` at SS
     - at least +30 ps
     - +53.4 ps
     - +86.9 ps, TNS 0 (TT +362.9, FF +480.7 ps)
   * - setup, ``shift`` at SS
     - >= 0
     - +6,458.7 ps
     - +6,466.4 ps
   * - hold, both modes
     - at least 10 ps
     - +27.5 ps SS, +21.5 ps TT, +13.9 ps FF
     - +15.3 ps SS, +18.1 ps TT, +14.0 ps FF
   * - mean register arrival ``clk``, SS / FF
     - within 5 ps of release 1.1's
     - 261.4 / 159.2 ps
     - 264.2 / 161.3 ps
   * - mean register arrival ``cfg_clk``, SS / FF
     - within 5 ps of release 1.1's
     - 271.8 / 154.3 ps
     - 274.4 / 151.7 ps
   * - clock skew, port skew, latency
     -
     - 30.4, 15.1, 272 ps
     - 43.8, 24.4, 274 ps
   * - static IR drop VDD, VSS
     - within 3%
     - 2.34%, 1.81%
     - 2.45%, 2.26%
   * - power on the workload (all, memories with the specification's figures)
     -
     - 64.11 mW
     - 64.12 mW
   * - placed cells
     - at most 35,000
     - 37,349
     - 34,103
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
SLVT 3.4% of 34,103 cells, no shape above M7, clock skew 45.1 ps and latest
arrival 290.6 ps (limits 58.8 and 294.1 ps), the clocks 10.4 ps apart, every
chain shifting its pattern back, no logic between a data port and its
register, and 1,247 hold buffers (bound 1,385).

Standard-cell power
-------------------

``scripts/cell_power.py`` sums sign-off's power table on the workload at TT,
the memories apart, for release 2.0's release run and for release 1.1's
rebuild (``make release-1.1``):

================  ========  =========  =======  =====
mW                internal  switching  leakage  total
================  ========  =========  =======  =====
release 1.1       2.660     1.723      0.041    4.424
release 2.0       2.682     1.713      0.040    4.435
================  ========  =========  =======  =====

Release 2.0 misses its target by 0.011 mW (0.2%); the run record of the
layout gives the cause and the three attempts.

Further DRC draws
-----------------

The deck's draws depend on the seed and not on the layout, so the four seeds
that added the most windows on release 1.0's L were run in full on the
working tree's run I, whose GDS is the release's layout, each with its own
``--out`` on two cores. ``scripts/drc_windows.py`` placed their windows.

==========  ========  ===========  ==============  ==========
seed        windows   new windows  markers judged  run time
==========  ========  ===========  ==============  ==========
(default)   69        68           0               whole run
4           69        32           0               2,332 s
15          69        24           0               2,295 s
24          69        13           0               1,626 s
28          69        10           0               1,653 s
==========  ========  ===========  ==============  ==========

The five draws cover 147 of the 268 windows of the L. Each counts 77,000 to
87,000 markers in the 13 rules that stock blocks break too, which sign-off
does not judge. The windows over the memories are never drawn.

Drop-in and read-back
---------------------

``make readback`` read every view back and passed: the timing models agree
with the block's own port timing within 3.3 ps at SS and 0.9 ps at FF, and
the clock tree arcs within 0.1 ps. ``make test-readback`` saw each read-back
refuse its spoilt view. The pin-access trial reached all 182 signal pins and
made the 132 supply landings with no violation at a pin, and refused an
abstract with a buried pin.

``make dropin RELEASE11_BUILD=...`` compared the layout with release 1.1's
rebuild and failed:

* Sign-off's frozen check (``signoff/arl_dropin.toml``, ``--only frozen``)
  passed the outline and the ports and failed the pins (115 changes) and the
  pin order (86 changes). All of them lie on the bottom edge, where the
  flow's pin step places the clock, reset, AXI and scan pins by their logic,
  which the new placement moved by 0.4 to 13.1 um.
* The abstracts, compared pin by pin: both supply pins equal shape for
  shape (48 shapes), 67 of 182 signal pins equal, the 41 queue-manager pins
  on the notch among them.
* The port timing of the two read-backs: 250 functional arcs moved by more
  than 5 ps. The queue manager port moved most: ``gnt_member`` and
  ``gnt_valid`` leave up to 140 ps and 99 ps later at SS, and the event
  inputs' setup and hold move by up to 54 ps; the AXI port's arcs move by up
  to 24 ps. The port registers followed the new placement; in release 1.1
  they stood where release 1.0's placement had put them.

Each comparison refused its bad input (a VDD strap moved by 0.08 um, a pin
moved by one track, a model shifted by 10 ps). The fix is the next layout's:
the pins' places taken from release 1.1's final layout, and the port
registers held where release 1.1 had them.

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
