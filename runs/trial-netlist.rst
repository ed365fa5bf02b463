Trial synthesis and placement
=============================

Commit 249e859, ``make ci-layout THREADS=4``: synthesis at 850 MHz with
``FLOP_LEVELS = 6``, floorplan on the L, scan flops, power grid, placement
with repair at the slow corner, global route, the floorplan checks, the
equivalence of the placed netlist and the early sign-off.

Size and the choice of FLOP_LEVELS
-----------------------------------

Synthesis gave 29,800 cells with 7,583 registers and 4,427 um2 of standard
cells, plus the nine macros (6,928.8 um2). The heap alone had synthesized to
21,276 cells at six flop levels and 20,424 at five, so six comes nearest the
planned 49,000 and stays. The whole design is far below that plan, because
the architecture's tally counted more logic per heap level and per register
than synthesis builds. Nothing was padded or cut; the specification now plans
about 31,500 cells as placed.

::

    cells 29800
    flops 7583
    LVT 9488 31.8%
    RVT 18934 63.6%
    SLVT 1369 4.6%
    [FLOW-040] the clock of 1176 ps is met with 2 ps to spare, by an estimate of the layout

Outline and placement
---------------------

The die is the L itself, a six-point polygon, 221.94 x 147.96 um with the
notch corner at (110.97, 73.98); the core L of 23,834 um2 starts at 47.65%.
The four banks stand as two facing pairs with 11.8 um and 12.2 um pin
channels, and the heap macros run east from the corner in level order, pins
west.

::

    clk      max  WNS     77.6 ps  TNS        0.0 ps  failing endpoints 0
    cfg_clk  max  WNS    744.4 ps  TNS        0.0 ps  failing endpoints 0
    clk      min  WNS    -10.9 ps  TNS     -193.7 ps  failing endpoints 63
    utilization of the L: 51.19% (cells 5272.8 um2 with taps, macros 6928.8 um2, core 23834.4 um2)
    cells by threshold voltage (taps left out), 31885 in all:
      LVT    10522   33.0%
      RVT    19913   62.5%
      SLVT    1450    4.5%

The worst setup path is the departure loop's partial products,
``u_departure.row[32]`` to ``u_departure.tat_high[21]``, then the heap's
level-8 count update from its bypass register. The period is met at
placement with 6.6% of it to spare, before the clock tree.

Congestion over the table banks (R12)
-------------------------------------

::

    layer  usage  over the banks: mean  95th pct    max  tiles over 100%
    M5       8.0%               4.2%     17.9%   36.9%       0
    M6      12.1%              10.7%     26.7%   49.2%       0
    M7       6.5%               5.1%     16.1%   40.9%       0

The shared buses cross the banks on M6 at about a tenth of its tracks, so
R12's overflow does not occur. Global routing ends with one gcell edge one
track short at (182.4, 14.8) um, under heap macro 10a, which detailed routing
has to absorb.

Hold at the macro inputs (R13)
------------------------------

With ideal clocks, 45 of the 1,282 macro inputs miss hold at the fast corner,
worst by 10.9 ps, and none at the slow corner. A trial hold repair needed 326
buffers, 67 of them driving macro pins. The clock tree is not built yet, so
the planned arrival at the macros is still to be done.

Power grid
----------

The static IR estimate of the floorplan stage, with the specification's macro
powers and 21.9 mW of cells spread over the taps, fed at the 40 um points
on M7:

::

    VDD: 18 feed points, worst drop 13.10 mV (1.87%), average 3.03 mV
    VSS: 13 feed points, worst drop 20.10 mV (2.87%), average 5.97 mV

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first placement of the whole RTL
     - this run
   * - WNS clk (ps)
     - 59.0
     - 77.6
   * - placed cells
     - 31,383
     - 31,885
   * - macro inputs missing hold at FF
     - 96
     - 45
   * - worst IR drop (VSS)
     - 2.79%
     - 2.87%

The first placement ran on the RTL before the revision that floors the
head row's VTs in the loop; its extra compares sit in C3 and cost nothing at
the loop's worst path.

Also run
--------

The equivalence checker proved the placed netlist equal to the RTL (scan
enable held at 0, scan outputs left out, the nine macros compared at their
pins). The early sign-off passed lock, placement (taps), constrained,
exceptions and sdc.

Not run: the clock tree, hold repair, routing, extraction and every sign-off
check that needs them; scan chains are not yet stitched.

The picture of this placement is ``doc/images/arl_placed.png`` (``make picture``).
