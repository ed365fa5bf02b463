Sign-off of the revised RTL and grid
====================================

The RTL of commit 9bea4eb (design review R14, R15 and R17) went through the
whole flow again, in the outline frozen at RTL freeze. Three runs decided
what changed on the way: a sign-off of the layout groups on the first routed
layout, two runs of the power and drop checks on grid variants, and a whole
sign-off, first in the working tree and then from a clean checkout of commit
ed249aa (``make signoff THREADS=8``, 24 minutes). The excerpt of the
last report is in ``runs/signoff/revised.txt``.

Verdict: ``SIGNOFF PASS``, and the own checks all pass. The lock check reads
N/A in the clean checkout, which has no locked copy of the limits beside it,
and passed in the working-tree run. The final DEF of the clean checkout is
byte for byte the working tree's.

Outline
-------

The floorplan stage used to solve the die from each netlist at 48%. The
revised RTL synthesized to 29,135 cells, 656 fewer than at the freeze, and
the stage drew a smaller die (221.18 x 147.42 um), which would have moved
the outline and every feed point. The outline is now a setting, 147.96 um
high at 3:2, and the stage reports what the netlist alone would need. The
revised netlist starts at 47.63% in it.

DRC
---

The layout groups on the first routed layout failed the deck once:

::

    FAIL  drc          3 of 4 items passed, 375 s
            fail rule/V1.S.3: 1 of 'Min. corner-to-corner spacing between two V1 instances...' at (12.13, 28.06) in arl

The window's GDS showed a scan flop's SE cut at (12.114, 28.026) um, 27 nm
from a supply V1 array on the rail above. The routing stage takes such
arrays out before global routing, but the repair on global routes legalized
cells again and moved this flop beside an array. The search now runs again
after that legalization and in the ECO; its second pass took out 9 more
arrays, and the deck found nothing on the next run.

Static IR drop
--------------

The first routed layout read 3.09% on VDD and 4.43% on VSS at sign-off. The
worst VSS node was heap level 10b, 22 um east of the last VSS bundle, with
the cells around it at 15.7 mV, so most of its drop was the M6 run from the
bundle to the arm's east end. Two grid causes were found and fixed together.

* The sources gave one 0.544 um point on one wire of each bundle, while the
  chip lands on every wire of a bundle at a feed point, as the grid stage's
  own estimate already assumed. The feed list now has one source a wire.
  This alone brought VDD to 2.33% and VSS to 3.23%.
* The VSS bundles stood 20 um after the VDD bundles, 30 to 32 um from the
  die's east and west edges, against 10 to 12 um for VDD. The VSS bundle now
  stands beside the VDD bundle, which adds a VSS column over the heap arm's
  east end.

.. list-table::
   :header-rows: 1

   * - grid
     - VDD
     - VSS
     - worst VSS node
   * - one source a bundle, VSS 20 um after VDD
     - 3.09%
     - 4.43%
     - heap level 10b
   * - one source a wire
     - 2.33%
     - 3.23%
     - heap level 10b
   * - one source a wire, VSS beside VDD
     - 2.33%
     - 2.18%
     - heap arm, top row (150.7, 52.4) um

M7 straps take 15.4% of the tracks by the strap check (13.7% before), and M6
stays at 27.1%. Sign-off still counts 59.7 mW for the nine macros, their
Liberty power plus the specification's figures.

Figures by stage
----------------

Flow figures are our own, on placement estimates up to the tree and on
extraction with the kit's rules after routing. The last row is sign-off's.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
     - notes
   * - placement, ideal clocks
     - 57.3
     - -10.9
     -
     - 31,093
     -
   * - clock trees and repair
     - 24.3
     - 21.5
     - 5.2
     - 33,307
     - 1,651 hold buffers, 15 at macro pins
   * - routed, extracted
     - 42.7
     - 20.5
     - 5.2
     - 34,237
     - overflow 0, 0 router violations
   * - ECO
     - 42.7
     - 20.5
     - 5.2
     - 34,237
     - nothing to repair
   * - sign-off
     - 58.0
     - 21.2
     - 5.3
     - 34,237
     - TNS 0 at every corner and mode

Clock figures at sign-off: 8.4 ps of port skew, 29.6 ps of clock skew, 234 ps
of latency and 25.0 ps of clock slew. The record of figures
(``runs/signoff.csv``) was renewed from the working-tree run, whose only
failure was that record (29,135 synthesized cells against 29,791).

Not checked
-----------

The deck ran on 69 of the 345 windows. Power, drop and the macros' timing
rest on the macros' typical-only Liberty and the specification's figures, so
they are estimates. The ECO ran on our own extraction in the clean checkout,
since no sign-off of this layout existed there.
