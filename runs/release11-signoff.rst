Release 1.1 sign-off
====================

Release 1.1 is commit 59ed052. It holds release 1.0's RTL, bench runs and
layout scripts unchanged beside the first ECO (``eco/``), so that one clean
checkout builds and signs off both releases. The release was run from a clean
clone of that commit, beside the locked limits, with an empty ``build/`` and
an empty HOME, in three steps:

#. ``make signoff THREADS=8``: release 1.0's synthesis, layout, views, whole
   sign-off (``signoff/arl.toml``) and own checks, then the ECO from release
   1.0's final database, its views, the whole sign-off of
   ``signoff/arl_eco1.toml``, the own checks on the ECO layout and the
   four-state reset check of the patched RTL. It took 97 minutes: release
   1.0's build 5, its sign-off 40 and own checks 2; the patched synthesis, the
   ECO and release 1.1's views 3, its sign-off 45 and own checks 2.
#. ``signoff run signoff/arl_eco1.toml --release --out build/signoff/release11 -j 8``
   on that build.
#. ``make readback`` and ``make eco-readback``, ``test-readback`` on release
   1.1's views, the pin-access trial on both releases' abstracts and its
   failing case, ``make eco-spares test-eco-spares eco-paths`` and the picture
   by unit.

The excerpts of the reports are in ``runs/signoff/release11.txt`` (both
sign-offs, each check's line and at most two of its notes) and
``runs/signoff/release11-own-checks.txt`` (the own checks' verdicts).

Verdict
-------

``make signoff`` ended ``SIGNOFF PASS arl: 29 passed`` and
``SIGNOFF PASS arl_eco1: 30 passed`` (frozen and record among them), and
every own check passed on both layouts. The lock check compared both
configurations with the locked limits and passed. Release 1.0's final DEF is
byte for byte the one of release 1.0's own release run, and release 1.1's is
the one of the working tree's sign-off; the GDS files differ from those only
in the dates of their library and cell records. Both records of figures held
to the last digit.

``signoff run signoff/arl_eco1.toml --release`` on the same build took 47
minutes and ended ``SIGNOFF PASS arl_eco1: 30 passed`` as well, with the same
checks and figures.

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release 1.0 (this run)
     - release 1.1
   * - setup, ``func`` at SS
     - at least +30 ps
     - +55.4 ps
     - +53.4 ps, TNS 0 (TT +365.8, FF +461.8 ps)
   * - setup, ``shift`` at SS
     - >= 0
     - +6,458.7 ps
     - +6,458.7 ps
   * - hold, both modes
     - at least 10 ps
     - +27.5 / +21.4 / +14.3 ps at SS / TT / FF
     - +27.5 / +21.5 / +13.9 ps
   * - mean register arrival ``clk`` / ``cfg_clk``
     - within 25 ps
     - 261.3 / 271.8 ps at SS, 159.1 / 154.3 ps at FF
     - 261.4 / 271.8 ps at SS, 159.2 / 154.3 ps at FF
   * - clock skew, port skew, latency
     - sign-off's limits
     - 30.4, 13.2, 271.8 ps
     - 30.4, 15.1, 271.8 ps
   * - static IR drop
     - 3% a rail
     - VDD 2.34%, VSS 1.81%
     - VDD 2.34% (16.4 mV), VSS 1.81% (12.7 mV)
   * - power on the workload at TT
     - estimate
     - 64.06 mW
     - 64.11 mW
   * - frozen start
     - ports, placement, pins, pin order, outline
     - does not apply
     - all held; 672 cells added, 0 moved, 0 removed, 0 resized, 502 nets
       routed again
   * - coverage
     - 90% of lines and branches
     - 632 of 632, 342 of 342
     - 637 of 637, 341 of 341 (three exclusions with reasons)
   * - mutants
     - 85% of all, 70% in control
     - 30 of 30, 19 of 20
     - 29 of 30, 19 of 20
   * - member_share (bench)
     - the specification's bounds
     - not in release 1.0's run list (fails there)
     - LL 7,279 of 14,545 and 920 of 1,839, 466,470 of 931,470 bytes
   * - cells
     - 
     - 29,873 synthesized, 36,677 placed
     - 30,053 synthesized (reference only), 37,349 placed
   * - DRC deck, router
     - no judged marker, no violation
     - 0 and 0
     - 0 and 0

Own checks on release 1.1's layout: utilization of the L 47.76% (release
1.0's floorplan), straps M6 27.1% and M7 15.4%, SLVT 3.2% of 37,349 cells, no
shape above M7, worst skew 29.6 ps, latest insertion 282.4 ps, balance
12.2 ps, 8 chains shifting every pattern back (chain 1 of 1,097 flops), port
logic; the four-state reset check of the patched RTL passed.

Targets and results
-------------------

Release 1.1 is commit 59ed052, and ``make release-1.1`` rebuilds it from
that commit in ``build/release-1.1``: run whole and uninterrupted from a
clean checkout of commit 824a0c2 with ``make release-1.1 THREADS=8``, in 84
minutes, it ended with SIGNOFF PASS of ``arl`` (release 1.0, 28 checks) and
of ``arl_eco1`` (release 1.1, 29 checks, frozen among them), every own check
on both layouts and the four-state reset check passing, and release 1.1's
final DEF, abstract, timing models and netlist equal byte for byte to those
of the rebuild that the drop-in checks read (run record Release 2.0
sign-off). From a clean checkout of that commit, with an empty ``build/``
and an empty HOME, a whole ``make signoff THREADS=8`` rebuilt release 1.0
and release 1.1 from the committed files and ended with SIGNOFF PASS for
both (29 checks for ``arl`` and 30 for ``arl_eco1``, lock, record and the
frozen start included) and every own check passing on both layouts, in 97
minutes; ``signoff run signoff/arl_eco1.toml --release`` on the same build
passed with the same 30 checks; ``make eco-readback`` read release 1.1's
views back and passed, and the pin-access trial reached every pin of both
releases' abstracts. The next commit, 7e60fca, changed only documents and
run records. This record gives the commands and the reports' lines
(``runs/signoff/release11.txt``), and the run record First ECO: the LL
member's share gives the ECO itself.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured
     - run, commit
   * - LL member's share (member_share, 10,000 ticks)
     - LL within 2% of 7,272.7 and 919.5 departures, aggregate within 1% of 14,545.5 and 1,839.1, LL within 2% of half the bytes
     - 7,279 of 14,545, 920 of 1,839, 50.08% of the bytes; release 1.0 fails (10,000, 1,000, 51.55%)
     - release sign-off (bench), 59ed052; release 1.0's bench
   * - charge limit with the carry (R26)
     - new VT at most now_s + 2^20 - 1
     - clamps at leads of 79 and 78 ticks with the carry
     - release sign-off (bench), 59ed052
   * - frozen start
     - ports, placement, pins, pin order and outline of release 1.0's layout
     - all held: 672 cells added, 0 moved, 0 removed, 0 resized, 502 nets routed again (goals: at most 700, 0, 0, 20, 600)
     - release sign-off, 59ed052
   * - equivalence
     - the ECO netlist equal to the patched RTL, synthesized as reference, and to the RTL
     - both proved (equiv, rtl)
     - release sign-off, 59ed052
   * - setup at SS 0.63 V 100 C, 5% OCV, 35 ps uncertainty
     - at least +30 ps
     - +53.4 ps, TNS 0, both modes (C5 +95 ps, C4 ends with the carry +409 ps)
     - release sign-off and ``make eco-paths``, 59ed052
   * - hold at SS and FF
     - at least 10 ps, both modes
     - +27.5 ps at SS, +13.9 ps at FF
     - release sign-off, 59ed052
   * - clock trees in phase
     - mean register arrivals of ``clk`` and ``cfg_clk`` within 25 ps
     - 10.4 ps at SS, 4.9 ps at FF (own check: 12.2 ps)
     - release sign-off and own check, 59ed052
   * - static IR drop per rail
     - within 3%
     - VDD 2.34%, VSS 1.81%
     - release sign-off, 59ed052
   * - power straps, SLVT share, shapes above M7
     - within 30% of M6 and M7 tracks, at most 28%, none
     - M6 27.1%, M7 15.4%; 3.2% of 37,349 cells; none
     - own checks, 59ed052
   * - scan
     - every new register in a ``clk`` chain
     - 8 chains shift every pattern back, chain 1 of 1,097 flops with the 25 new registers
     - own check, 59ed052
   * - departure loop
     - at most 8 cycles
     - 8.00 cycles per departure
     - release sign-off (bench), 59ed052
   * - coverage and mutants on the patched bench
     - 90% of lines and branches, 85% and 70% of mutants
     - 637 of 637 lines, 341 of 341 branches (three exclusions with reasons), 29 of 30 and 19 of 20
     - release sign-off, 59ed052
   * - DRC over the change
     - no judged marker
     - 0 in the default draw and four more (seeds 19, 1, 6, 13), which cover all 13 windows of the change and 24 of the 25 of the spare groups alone
     - release sign-off, 59ed052; further draws on the same layout (run record First ECO: the LL member's share)
   * - hand-off timing models
     - within a few ps of the block's port timing
     - within 4.3 ps at SS and 0.8 ps at FF of the block's port timing, clock tree arcs within 0.1 ps; against release 1.0's models only ``scan_in[1]`` moves, by up to 13.1 ps
     - read-back, 59ed052

Other figures of release 1.1's release run: clock skew 30.4 ps, port skew
15.1 ps and latency 272 ps, 64.1 mW on the workload, 0 router violations,
LVS pins all on their nets, gate-level simulation of the synthesized and
final netlists passing, 30,053 cells synthesized from the patched RTL (the
reference only) and 37,349 placed.

Read-back and trials
--------------------

``make readback`` read release 1.0's views back and passed as at its own
release. ``make eco-readback`` read release 1.1's views back with sign-off's
parasitics of its layout and passed:

::

    readback_timing: slow setup        worst model minus block +4.3 ps at s_axi_rready
    readback_timing: fast setup        worst model minus block +0.8 ps at s_axi_rready
    readback_timing: PASS, every timed port within 5.0 ps at both corners
    readback_abstract: 184 pins compared (182 signal, 2 supply), 0 mismatches
    readback_gds: PASS
    readback_netlist: slow_func: parasitics from build/eco1/handoff/arl.spef: 374 unannotated drivers, 350 without a net and 24 on a net without a load; 0 nets with loads lack parasitics; 0 partly annotated
    readback_netlist: slow_func: worst setup slack 51.8 ps, worst hold slack 27.5 ps

The 350 drivers without a net are the 345 open outputs of the spare cells and
release 1.0's five. ``test-readback`` on release 1.1's views saw every
read-back refuse its spoilt view, once it was given release 1.1's parasitics
(``READBACK_PARASITICS=build/signoff/arl_eco1/parasitics``): the release
script first ran it with the default, release 1.0's parasitics, on which the
new net at ``scan_in[1]`` differed by 12.5 ps and the comparison failed
before its bad case.

``scripts/compare_port_timing.py`` on the two read-backs:

::

    slow: 180 port arcs, 2 figures moved by more than 1.0 ps, largest 13.1 ps
      scan_in[1] (clk) second: 138.3 -> 125.2 ps
      scan_in[1] (clk) first: -47.7 -> -36.8 ps
    fast: 180 port arcs, 2 figures moved by more than 1.0 ps, largest 6.6 ps
      scan_in[1] (clk) first: -63.5 -> -56.9 ps
      scan_in[1] (clk) second: 111.4 -> 108.1 ps

The pin-access trial passed on both releases' abstracts (``pin_access: PASS
182 signal pins and 132 supply landings reached, no violation at a pin``) and
refused its bad abstract (``FAIL 1 pins unreachable (evt_valid); 2 violations
at pins (M5 2)``). The spare listing refused release 1.0's layout, and the
picture by unit came out byte for byte the committed one.

Left unchecked
--------------

* The further DRC draws over the change and the spare groups ran on the
  working tree's GDS, whose records this run rebuilt the same but for their
  dates; they were not run again here.
* The memories' views are typical only, so macro paths, power and drop stay
  estimates, as in release 1.0.
