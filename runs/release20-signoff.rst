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
