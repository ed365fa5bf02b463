Closure sign-off
================

The closure took in revision 4 of the RTL (design review R18 and R20), a hold
margin for integration, balanced clock trees and the further draws of the
sampled checks. Four runs decided it: a sign-off of the timing and clock
groups on trial layouts of the new clock stage, a whole sign-off in the
working tree with ``--record`` (commit 2bdc276, 90 minutes beside the DRC
draws), a whole ``make signoff THREADS=8`` from a clean checkout of commit
d6ef209 (70 minutes, the first half beside two DRC draws), and ``signoff run --release`` on that checkout's build. The
excerpt of the clean checkout's report is in ``runs/signoff/closure.txt``.

Verdict: ``SIGNOFF PASS`` from the clean checkout, 29 checks passing, with
every own check passing, and ``SIGNOFF PASS`` with the release bars. The clean
checkout stood beside the locked limits, so its lock check compared them and
passed. Its final DEF is byte for byte the working tree's, and its GDS differs
only in the dates that GDS records carry. The recorded figures of the working
tree's run and the clean checkout's are the same.

Hold
----

Sign-off's hold slack was +5.3 ps at FF on the earlier layout and +4.5 ps on
revision 4 with the flow unchanged. At FF 747 ends stood under 10 ps: 733
scan chain hops (a flop's output straight to the next flop's scan input,
with the two flops often on different branches of the tree), 12 input ports
and 2 macro pins. The flow's estimate agreed with sign-off within 0.1 ps,
so the cause was the margin itself: every stage repaired to 5 ps, and the
ECO's floor was 0. The tree and routing stages now repair to 15 ps, and the
ECO mends any end under 10 ps with sign-off's parasitics. Hold repair pads
only the ends that miss the margin (a hook option of the router), which took
796 cells off the first trial.

Before the trees were balanced, the ``cfg_clk`` to ``clk`` paths missed hold
by up to 116 ps before repair, and the buffers that fixed them sat on the
worst ``cfg_clk`` to ``clk`` setup path. After balancing, the worst hold
before repair is -40 ps, on a scan input.

Clock trees
-----------

The clock stage now puts BUFx2 delay buffers between the ``cfg_clk`` pin and
its tree's root, one at a time while each brings the mean register arrival
closer to the ``clk`` registers' at the worse corner. It took nine. A chain
of BUFx12 did the same with fewer cells but overflowed global routing by one
or two tracks near (50 to 60, 30) um, a region that global routing reads as
110% full in every run, so BUFx2 stayed.

.. list-table::
   :header-rows: 1

   * - figure (sign-off)
     - revision 3, ed249aa
     - revision 4, old flow (trial)
     - closure
   * - setup ``func`` at SS
     - +58.0 ps
     - +132.2 ps
     - +55.4 ps
   * - hold at FF, ``func`` and ``shift``
     - +5.3 ps
     - +4.5 ps
     - +14.3 ps
   * - hold at SS, ``func`` and ``shift``
     - +21.2 ps
     - +17.3 ps
     - +27.5 ps
   * - mean clock arrival ``clk`` / ``cfg_clk`` at SS
     - 234.0 / 104.6 ps
     - 258.2 / 106.6 ps
     - 261.3 / 271.8 ps
   * - mean clock arrival ``clk`` / ``cfg_clk`` at FF
     - 138.0 / 61.6 ps
     - 156.2 / 62.7 ps
     - 159.1 / 154.3 ps
   * - hold buffers after the trees (at macro pins)
     - 1,651 (15)
     - 2,350 (0)
     - 3,936 (0)
   * - hold buffers after global routing, and in the ECO
     - not counted
     - 988, none
     - 221, 46 cells changed
   * - final cells
     - 34,237
     - 35,733
     - 36,677
   * - clock skew, port skew, latency
     - 29.6, 8.4, 234 ps
     - not run
     - 30.4, 13.2, 272 ps
   * - power on the workload
     - 63.9 mW
     - not run
     - 64.1 mW

Setup at SS moves with small changes of the input, between +56 and +132 ps
over the trials, because the routing stage's repair resizes about 3,000
cells. On the closure layout it is limited by the C3 floor compare and by
hold buffers on the table's write-data pins (the run record of the worst
paths). The latest clock arrival is now 282.4 ps, 12 ps under the own
check's limit of 294 ps.

Release bars
------------

``signoff run signoff/arl.toml --release --out build/signoff/release -j 13``
on the clean checkout's build took 46 minutes and ended ``SIGNOFF PASS``
with the same 29 checks. Every check had the same items and the same notes
as in the plain run, apart from the bench's time (142 s against 126 s). The
release bars refuse any open item, a release-only fault and an extra bench
that counts outside a release. The project has no pending list, no fault
and no extra bench, and the deck of this kit has no release-only rules, so
on this design the bars added nothing that the plain run had not already
passed.

Not covered
-----------

* The bench's run list takes 126 s in sign-off's simulator, against the
  40 s that sign-off's guidance asks for, because gate-level simulation and
  the mutants repeat it: gate-level simulation took 64 minutes of the clean
  checkout's run. The wrap run alone takes 42 s, as it did before revision 4.
* The DRC deck ran on 170 of the 268 windows of the L in nine draws (the
  run record of the further draws); the windows over the memories were never
  drawn.
* Most hold buffers serve scan chain hops. Ordering the chains by clock
  arrival would remove many of them, but the chain stage still orders by
  location only.
* The memories have typical views only, so the macro paths, power and drop
  are estimates.
