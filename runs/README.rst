Runs
====

One row for each run that decided something, newest last. Slack is at the
slow corner (SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty). Up to
placement it is read with global routes, and hold is the worst hold slack
with ideal clocks, so it counts what the clock tree and hold repair still
have to do. For routed runs both are sign-off's, on its own extraction, and
hold is the worst over every corner and mode. DRC counts the deck's markers
in the windows it drew. Area is standard cells with taps, macros apart.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS clk (ps)
     - TNS clk (ps)
     - hold (ps)
     - overflow
     - DRC
     - area (um2)
   * - `Early constraints of the first placement <early-resets.rst>`_
     - ba58c13, 718d0fe
     - placement, early sign-off
     - 59.0
     - 0
     - -13.4
     - 3 edges
     - not run
     - 5228
   * - `Trial synthesis and placement <trial-netlist.rst>`_
     - 249e859
     - placement and global route
     - 77.6
     - 0
     - -10.9
     - 1 edge
     - not run
     - 5273
   * - `First sign-off of the routed layout <routed-first-signoff.rst>`_
     - d8665f2
     - routed, whole sign-off
     - 87.7
     - 0
     - -37.2
     - 0
     - 72
     - 5555
   * - `Sign-off of the routed layout after its fixes <routed-signoff.rst>`_
     - dc003f8
     - routed, whole sign-off
     - 71.1
     - 0
     - 6.0
     - 0
     - 0
     - 5454
   * - `Sign-off from a clean checkout <clean-signoff.rst>`_
     - 7d1896d
     - routed, whole sign-off, OPEN
     - 54.6
     - 0
     - 6.0
     - 0
     - 0
     - 5459
   * - `Cases of the second review <review-cases.rst>`_
     - f9ee25a, 9bea4eb
     - RTL, bench runs before and after the fixes
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Sign-off of the revised RTL and grid <revised-signoff.rst>`_
     - ed249aa
     - routed, whole sign-off, PASS
     - 58.0
     - 0
     - 5.3
     - 0
     - 0
     - 5466
   * - `Cases of the third review <third-review-cases.rst>`_
     - c2e77a4, b114d8a
     - RTL, bench runs before and after the fixes
     - 
     - 
     - 
     - 
     - 
     - 
   * - `Closure sign-off <closure-signoff.rst>`_
     - 2bdc276, d6ef209
     - routed, whole sign-off, PASS, and the release bars
     - 55.4
     - 0
     - 14.3
     - 0
     - 0
     - 5669
   * - `Further draws of the sampled checks <review-draws.rst>`_
     - 2bdc276
     - DRC in eight more draws, mutants in two
     - 
     - 
     - 
     - 
     - 0
     - 
   * - `Worst paths of the closure layout <worst-paths.rst>`_
     - 2bdc276
     - routed, paths at SS and FF
     - 53.8
     - 0
     - 12.3
     - 
     - 
     - 
   * - `Hand-off read-back <handoff-readback.rst>`_
     - d8ac0dc and later
     - views read back as the chip reads them
     - 53.8
     - 0
     - 14.2
     - 
     - 
     - 
   * - `Release 1.0 sign-off <release-signoff.rst>`_
     - 5bf9bbe
     - routed, whole sign-off from a clean checkout, release bars, views read back
     - 55.4
     - 0
     - 14.3
     - 0
     - 0
     - 5669
   * - `First ECO: the LL member's share <eco1.rst>`_
     - b3d3552 and later
     - ECO on the routed release 1.0 layout, whole sign-off, DRC in four more draws
     - 53.4
     - 0
     - 13.9
     - 0
     - 0
     - 5742
   * - `Release 1.1 sign-off <release11-signoff.rst>`_
     - 59ed052
     - both releases routed and signed off from a clean checkout, release bars, views read back
     - 53.4
     - 0
     - 13.9
     - 0
     - 0
     - 5742
   * - `Release 2.0: the layout done again <relayout20.rst>`_
     - 2bae26f to af4772d
     - release 1.1's design laid out anew, runs A to N, sign-off groups on run I
     - 86.9
     - 0
     - 14.0
     - 0
     - 0
     - 5473
   * - `Release 2.0 sign-off <release20-signoff.rst>`_ (its first layout)
     - 9106ac9
     - release 2.0's first layout, whole sign-off from a clean checkout, release bars, views read back; drop-in checks against release 1.1 fail (pins, port timing)
     - 86.9
     - 0
     - 14.0
     - 0
     - 0
     - 5473
   * - `Release 2.0: the layout done again <relayout20.rst>`_ (the second layout)
     - 235316e to fce74fb
     - pins drawn from release 1.1's final DEF; runs P to U, sign-off groups on run R with --record
     - 71.8
     - 0
     - 14.9
     - 0
     - 0
     - 5460
   * - `Release 2.0 sign-off <release20-signoff.rst>`_ (its second layout)
     - fce74fb
     - release 2.0's second layout, whole sign-off from a clean checkout, release bars, views read back, drop-in checks of pins and abstracts pass; port timing and the own clock tree check fail
     - 71.8
     - 0
     - 14.9
     - 0
     - 0
     - 5460
   * - `Release 2.0: the layout done again <relayout20.rst>`_ (the third layout)
     - 89662ac
     - gated clock branches mended in the tree stage, the strip blockage off, flops shifted clear of a rail's last supply array; runs V to X, sign-off groups on run V with --record
     - 78.1
     - 0
     - 14.7
     - 0
     - 0
     - 5471
   * - `Release 2.0 sign-off <release20-signoff.rst>`_ (its third layout)
     - 89662ac
     - release 2.0's third layout, whole sign-off and every own check from a clean checkout, release bars, drop-in checks of pins and abstracts pass; port timing fails, and the read-back fails on one figure of the slow model
     - 78.1
     - 0
     - 14.7
     - 0
     - 0
     - 5471
   * - `Release 2.0: the layout done again <relayout20.rst>`_ (the fourth layout)
     - c18c23b
     - the model's setup gap at ``s_axi_arvalid`` traced to four outputs that share their net with gates inside; the ECO stage buffers them on run V's routed layout (run Y)
     - 78.1
     - 0
     - 14.7
     - 0
     - 0
     - 5471
   * - `Release 2.0 sign-off <release20-signoff.rst>`_
     - c18c23b
     - release 2.0, whole sign-off and every own check from a clean checkout, release bars, read-back, drop-in checks of pins and abstracts pass; port timing fails
     - 78.1
     - 0
     - 14.7
     - 0
     - 0
     - 5471
   * - `Release 2.1: the revision in metal only <eco2.rst>`_
     - 97d2348 to 2008590
     - release 2.0's routed layout changed in metal only (the ID register's revision byte on spare cells, the changed nets routed alone on M2 and M3); SIGNOFF PASS of arl and arl_eco2 and every own check from a clean checkout, release bars, frozen and trial runs, read-back and drop-in checks against release 2.0
     - 78.1
     - 0
     - 14.7
     - 0 (33 nets routed alone)
     - 0
     - 5471
   * - `Release 3.0: three mends at the ports, laid out anew <release30.rst>`_
     - c062f0a to 8644992
     - release 2.1's function with three faults mended, laid out anew; SIGNOFF PASS and every own check from a clean clone, release bars, read-back, pin access and drop-in checks against release 2.1 (port timing open)
     - 72.1
     - 0
     - 15.0
     - 0
     - 0
     - 5467
