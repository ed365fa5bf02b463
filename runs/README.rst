Runs
====

One row for each run that decided something, newest last. Slack is at the
slow corner (SS, 0.63 V, 100 C, 5% OCV, 35 ps setup uncertainty) with global
routes; hold is the worst hold slack of the same run with ideal clocks, so it
counts what the clock tree and hold repair still have to do. Area is standard
cells with taps, macros apart.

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
