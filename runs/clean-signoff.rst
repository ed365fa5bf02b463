Sign-off from a clean checkout
==============================

Commit 7d1896d (layout 14fff32), ``make signoff THREADS=8`` in a fresh clone:
synthesis, the platform, every layout stage, the GDS, the whole sign-off and
the project's own checks, in 22 minutes. Synthesis and the final DEF came out
byte for byte as in the working tree. The excerpt of the report is in
``runs/signoff/final.txt``.

Verdict: ``SIGNOFF OPEN``, 28 checks pass and the static IR drop is open on
both rails, as listed in ``signoff/pending``. The own checks all pass
(utilization, straps, threshold voltages, layers above M7, clock tree, scan
shift).

Grid
----

The project's strap check, which counts the tracks that the spacing of wide
straps takes, read M6 at 30.9% in the previous layout. The M6 straps of each
net now run through that net's feed points, nine in every 40 um with the two
nets interleaved, and over the table banks one strap in three stays: 24.4%
by the grid stage's count and 27.1% by the strap check. Straps that cross a
bank's top or bottom edge stay whole, since cut ones left non-rectangular
metal against the macro grid's vias. The placement blockages no longer reach
the GDS, where the layer check had found them on 26/0.

::

    CHECK straps PASS M6 27.1%, M7 13.7% of the tracks over the core (limit 30% each)
    CHECK gds_layers PASS no shape above M7 (38 layers in use, 394339 shapes)
    OPEN  ir           0 of 2 items passed, 914 s
            fail drop/VDD: 3.2413 % (at most 3), 22.7 mV at macro_clock_buffer_7 (189.81, 53.73)
            fail drop/VSS: 4.432 % (at most 3), 31 mV at u_heap.u_level10b.regfile.u_macro (216.292, 36)

Figures by stage
----------------

Flow figures are our own, on placement estimates up to the tree and on
extraction with the kit's rules after routing. The last row is sign-off's.

.. list-table::
   :header-rows: 1

   * - stage
     - setup SS (ps)
     - setup FF (ps)
     - hold SS (ps)
     - hold FF (ps)
     - cells
     - notes
   * - placement, ideal clocks
     - 76.9
     - 
     - -10.8
     - 
     - 31,885
     - 
   * - scan chains
     - 
     - 
     - 
     - 
     - 
     - 8 chains, 264 scan_en buffers, 108 input buffers
   * - clock trees and repair
     - 43.5
     - 455.1
     - 21.2
     - 5.5
     - 34,371
     - 1,985 hold buffers, 2 at macro pins
   * - routed, extracted
     - 39.0
     - 464.1
     - 21.1
     - 6.3
     - 34,816
     - overflow 0, 0 router violations
   * - ECO
     - 39.0
     - 464.1
     - 21.1
     - 6.3
     - 34,816
     - nothing to repair
   * - sign-off
     - 54.6
     - 483.0
     - 19.8
     - 6.0
     - 34,816
     - TNS 0 at every corner and mode

Clock figures at sign-off: 15.2 ps of port skew, 41.2 ps of clock skew, 228
ps of latency and 25.3 ps of clock slew. The own clock tree check reads the
macros 48 to 77 ps ahead of the mean register at SS (their own spread is 29 ps), and ``cfg_clk`` 128 ps
ahead of ``clk``.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - after the fixes (dc003f8)
     - this run
   * - setup WNS at SS (ps)
     - 71.1
     - 54.6
   * - hold WNS (ps)
     - 6.0
     - 6.0
   * - IR drop VDD, VSS
     - 3.72%, 4.45%
     - 3.24%, 4.43%
   * - M6 straps, own check
     - 30.9%
     - 27.1%
   * - cell area (um2)
     - 5,453.6
     - 5,458.7
   * - verdict
     - FAIL (ir; nothing pending yet)
     - OPEN (ir)

Not checked
-----------

As before, the deck ran on 69 of the 345 windows, and power, drop and macro
timing rest on the macros' Liberty and the specification's figures. The ECO
ran on our own extraction here, since no sign-off of this layout existed in
the clean checkout; on the working tree it reads sign-off's parasitics once
they match the routed layout.
