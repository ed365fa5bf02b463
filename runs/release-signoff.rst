Release 1.0 sign-off
====================

Release 1.0 is commit 5bf9bbe (tag ``v1.0``). The RTL, the constraints and
the layout settings are those of the closure sign-off (commit d6ef209); since
then the hand-off views, their read-back and the documents changed.
The release was run from a clean clone of that commit, beside the locked
limits, with an empty ``build/`` and an empty HOME, in four steps:

#. ``make signoff THREADS=8``: synthesis, every layout stage, the hand-off
   views, the whole sign-off and the project's own checks, 54 minutes in all
   (synthesis and layout 5, views 1, sign-off 47, own checks 2).
#. ``signoff run signoff/arl.toml --release --out build/signoff/release -j 8``
   on that build.
#. ``make handoff``, ``make readback`` and ``make test-readback``.
#. ``make picture-units`` and ``make picture-final``, which drew the README's
   picture and the specification's routed picture.

The excerpts of the reports are in ``runs/signoff/release.txt`` (sign-off,
each check's line and at most two of its notes) and
``runs/signoff/release-own-checks.txt`` (the own checks' verdicts).

Verdict
-------

``make signoff`` ended ``SIGNOFF PASS arl: 29 passed`` (lock and record
among them; frozen, antenna, rebuilt, levels and faults do not apply), and
every own check passed. The lock check compared the configuration with the
locked limits and passed.

``signoff run --release`` on the same build took 46 minutes and ended
``SIGNOFF PASS arl: 29 passed`` as well, with the same checks and the same
figures; its bench runs took 105 s (118 s in the plain run).

.. list-table::
   :header-rows: 1

   * - figure
     - limit
     - release run
   * - setup, ``func`` at SS
     - >= 0, +30 ps kept for integration
     - +55.4 ps, TNS 0 (TT +365.8, FF +462.2 ps)
   * - setup, ``shift`` at SS
     - >= 0
     - +6,458.7 ps
   * - hold, both modes
     - >= 10 ps for integration
     - +27.5 ps at SS, +21.4 ps at TT, +14.3 ps at FF
   * - timed endpoints, exceptions
     - every one timed
     - 33,354 timed, 8 exceptions on 8 endpoints
   * - mean register arrival ``clk`` / ``cfg_clk``
     - within 25 ps
     - 261.3 / 271.8 ps at SS, 159.1 / 154.3 ps at FF
   * - clock skew, port skew, latency
     - sign-off's limits
     - 30.4, 13.2, 271.8 ps
   * - static IR drop
     - 3% a rail
     - VDD 2.34% (16.4 mV), VSS 1.81% (12.7 mV), both in the heap arm's top row
   * - power on the workload at TT
     - estimate
     - 64.06 mW
   * - DRC deck
     - no marker
     - 0 judged markers in 69 of the 345 windows; 258 rules ran
   * - router
     - no violation, no overflow
     - 0 and 0
   * - coverage
     - 90% of lines and branches
     - 632 of 632 lines, 342 of 342 branches (two exclusions with reasons)
   * - mutants
     - 85% of all, 70% in control
     - 30 of 30, 19 of 20
   * - gate-level simulation
     - every run passes
     - 24 of 24 items
   * - bench
     - every run passes
     - 16 of 16 items, 118 s, 8.00 cycles a departure
   * - cells
     - about 49,000 planned
     - 29,873 synthesized (sign-off's count), 36,677 routed

The own checks read: utilization of the L 47.76%, M6 straps 27.1% and M7
15.4% of the tracks, SLVT 3.2% of 36,677 cells, no shape above M7 (38 layers,
397,391 shapes), worst skew 29.6 ps, latest arrival 282.4 ps, ``cfg_clk``
12.3 ps after ``clk`` at SS, scan shift through all eight chains, and no
logic between the data ports and their registers.

Every figure equals the closure sign-off's (``runs/signoff/closure.txt``).
After the closure the layout stages changed only in the ECO's choice of
parasitics, which by default stays the router's own extraction, as before, and
the stream comment; the ECO then changed the same 46 cells. The survivor of the mutants is the closure's (the level-10 heap write gated by
``clear``), and the same twelve mutants were set aside by rule.

Hand-off views
--------------

``make handoff`` gathered the ten files of ``build/handoff``. ``make
readback`` read each one back and passed, with the figures of the earlier
read-back (run record: hand-off read-back), and ``make test-readback`` saw
each read-back refuse its spoilt view: a shifted model, a moved pin, a shape
on M8, a net left out of the SPEF and an unknown cell. Lines of the read-back::

    readback_timing: slow setup        worst model minus block +4.3 ps at s_axi_rready
    readback_timing: fast setup        worst model minus block +0.8 ps at s_axi_rready
    readback_timing: slow clk max clock tree path model 273.2 block 273.2 ps (-0.0)
    readback_timing: PASS, every timed port within 5.0 ps at both corners
    readback_abstract: SIZE 221.94 BY 147.96 equals the die's box
    readback_abstract: 184 pins compared (182 signal, 2 supply), 0 mismatches
    readback_abstract: PASS
    readback_gds: 9 memories in the DEF, 9 in the GDS, 0 placed otherwise
    readback_gds: PASS
    readback_netlist: slow_func: 267026 instances from build/handoff/arl.v: 36677 standard cells, fakeregfile_128x64 3, fakeregfile_64x64 2, fakeram_256x128 4, 230340 taps and fillers; 0 unresolved cells
    readback_netlist: slow_func: worst setup slack 53.8 ps, worst hold slack 27.5 ps
    readback_netlist: fast_func: worst setup slack 460.7 ps, worst hold slack 14.2 ps

The timer's ``check_setup`` again named only the six unused protection
inputs as unconstrained endpoints. The pictures that ``make picture-units``
and ``make picture-final`` drew from this build are, byte for byte, the
README's picture and the specification's routed picture.

Not covered
-----------

* The release bars added nothing on this design that the plain run had not
  passed: the project has no pending list, no fault and no extra bench, and
  the kit's deck has no release-only rules.
* The DRC deck ran on 69 of the 345 windows, sign-off's draw; the windows
  over the memories were never drawn, in this run or the further draws.
* The bench took 118 s against sign-off's guidance of 40 s, so gate-level
  simulation and the mutants took most of the run.
* The memories have typical views only: their paths, power and drop are
  estimates.
