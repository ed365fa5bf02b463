Release 2.0: the layout done again
==================================

Release 2.0 takes release 1.1's design, its dither RTL and its bench, through
a new full layout as a drop-in replacement for the chip's next base-layer
revision. First the first ECO's patches were applied exactly to ``rtl/``,
``tb/`` and ``design.json`` (commit 2bae26f), after which ``tb/`` equals the
locked bench and ``signoff lock`` passes; ``eco/`` and ``arl_eco1`` then left
``main`` (commit 55fa37f). The layout changes follow the plan's section
"Release 2.0: the layout done again" of the architecture and its review
(design review R27 to R31). All layout runs below used eight threads, the
release's count, and each was judged at the trees or at global routing
before it was routed in detail. The layout of the release run is run I,
whose flow is commit af4772d; it signs off but is not yet a drop-in
replacement.

What changed and why
--------------------

* Scan order (R29). The chains are stitched by location after placement, as
  before, and ordered again once the trees stand: leaf by leaf from the
  latest mean arrival at FF to the earliest, leaves within 5 ps of each other
  along the Hilbert curve, turning back at each step (``flow/scan_order.tcl``).
  Hold repair comes after. The cfg_clk chain keeps scan port 0.
* Stages timed as sign-off times them (R30). The routing and ECO stages
  extract with OpenROAD in a session of their own (``flow/extract.tcl``), as
  the hand-off views already did, and read the constraints again once the
  parasitics stand. The stages before routing use layer RC fitted to that
  extraction of release 1.1's final layout (``scripts/fit_layer_rc.py``,
  generated ``flow/layer_rc.tcl``): 37.35 pF over its nets against 36.88 pF
  extracted, where the platform's values give 44.18 pF.
* Repair margins (R28). Setup +35 ps at the trees and routing, the ECO floors
  +35 ps and 12 ps with margins of +40 ps and 15 ps, hold 15 ps at the trees
  and routing.
* Placement. Level 7's registers stand in a 12 x 52 um region west of its
  memory, and 23 spare groups of release 1.1's kinds are placed with the
  design after global placement.
* Clock latency (R27). Each tree is aimed at release 1.1's mean register
  arrival by sign-off, plus the stage's measured estimate offset, and padded
  at its root by buffers whose sizes, and the root buffer's, are chosen by
  measurement. Each macro's clock buffer tries the eight tree nets within
  120 um whose arrivals come nearest to its aim.
* Supply cuts. The pass that takes rail V1 arrays out beside scan flops' SE
  cuts now keeps every stretch of rail within 8.15 um of an array, mirrors
  flops where it must keep one, and takes an array out after all where a
  mirrored flop would meet another.

What failed on the way
----------------------

==========  ==================================================  ===========================================
run         change                                              result
==========  ==================================================  ===========================================
first       regions for levels 7 to 10, each a column of the    the placer kept every other cell out of the
place       arm from the notch to the midpoints between         regions; 660,000 um of estimated wire and
            memories                                            85,779 tracks of overflow in the placement's
                                                                global route; stopped, and level 7 alone
                                                                kept a small region
A           scan order, margins, OpenROAD's extraction in the   816, 119 and 116 hold buffers; setup
            routed stages, platform layer RC before routing     +83.7 ps and FF hold +14.7 ps by the flow
                                                                against +83.7 and +14.9 ps by sign-off
                                                                (timing and clocks only)
B           layer RC fitted to the extraction                   the tree came out 30 ps earlier; macros
                                                                fed from the nearest net took late leaves
                                                                (level 10b 125 ps late), 50 hold buffers at
                                                                macro pins; one BUFx2 at the clk root added
                                                                21 ps
C           macro feeds tried by measurement within 120 um;     0 hold buffers at macro pins; clk 266.2 /
            root buffers of several sizes                       163.4 ps by extraction, 4.9 and 4.3 ps over
                                                                release 1.1's
D, E        each root buffer and the root itself tries other    clk 265.0 / 162.0 ps; sign-off of E's
            sizes                                               layout: VSS drop 4.02% at a rail end left
                                                                without arrays, and hold at FF 8.1 ps on
                                                                ``evt_length[7]``, where the ECO stage read
                                                                15.0 ps because it read its constraints
                                                                before its parasitics
F           cfg_clk chain back on scan port 0                   as E, chains as release 1.1's ports
G           supply cuts keep arrays at most 11 um apart         35 cut pairs left beside flops; rejected
H           16.3 um apart and 8.15 um from a rail end;          10 cut pairs left
            constraints read after the parasitics
I           an array goes after all where a mirrored flop       0 pairs left, VSS 2.45%, hold at FF
            meets another                                       14.0 ps by sign-off; the release's layout
J           tree clusters 50 um across (to cut clock power)     436 leaves, but 1,169 hold buffers after the
                                                                trees, 36 at macro pins; rejected
K           BUFx8 beside BUFx12 in the tree (clock power)       clk tree 10 ps later at SS than release
                                                                1.1's; rejected
L           clock wire priced by the M5 line in the tree        no change: the tree builder prices clock
            stage                                               trunks by their routing layers
M           spare lattice points 6 um clear of the memories     the placement moved and the trees took
            (two groups had been legalized into one place)      1,282 hold buffers; rejected
N           BUFx8 macro clock buffers (clock power)             clk 6 ps later at SS than aimed, and one
                                                                overflow in global routing; rejected
==========  ==================================================  ===========================================

The drop-in checks against release 1.1 (sign-off's frozen check of the
pins, the abstracts and the port timing of the two read-backs) ran only in
the release run, and they failed there: the flow's pin step had placed 115
of the bottom edge's pins anew, and the port registers had moved with the
placement, which moved 250 functional port arcs by more than 5 ps (run
record Release 2.0 sign-off). Checked on run A, they would have shown it
before any of the later runs.

Three attempts at the standard-cell power (J, K and N) each broke another
target, so it stays 0.2% over release 1.1's, with 12 more ``clk`` leaf
buffers in release 2.0's tree (section Results).

Results
-------

Release 1.1's figures come from its release run (commit 59ed052), release
2.0's from run I, the release's layout, with sign-off's timing, clocks, IR,
power, placement and routing groups on it (``--only``), the own checks and
the flow's reports. The release run from a clean checkout reproduced them
(run record Release 2.0 sign-off).

====================================  ====================  ====================
figure                                release 1.1           release 2.0
====================================  ====================  ====================
hold buffers, scan hop within a leaf  52                    265
hold buffers, scan hop across leaves  3,149                 328
hold buffers, port path               281                   269
hold buffers, macro pin               9                     8
hold buffers, functional              779                   377
hold buffers in all (bound 1,385)     4,270                 1,247
hold buffers after the trees, on      3,972, 254, 44        920, 264, 63
global routes, in the ECO (by name)
standard cells placed                 37,349                34,103
flops, clock gates                    7,648, 110            7,648, 110
clock tree buffers                    606                   596
other buffers and inverters           8,590                 8,483
logic cells                           15,484                15,404
spare cells                           368                   368
standard-cell power at TT (mW):       2.660, 1.723, 0.041,  2.682, 1.713, 0.040,
internal, switching, leakage, total   4.424                 4.435
setup at SS, sign-off / flow (ps)     +53.4 / +36.0         +86.9 / +86.4
hold at FF, sign-off / flow (ps)      +13.9 / +12.3         +14.0 / +15.0
hold at SS, sign-off (ps)             +27.5                 +15.3
mean register arrival ``clk``,        261.4 / 159.2         264.2 / 161.3
SS / FF (ps)
mean register arrival ``cfg_clk``,    271.8 / 154.3         274.4 / 151.7
SS / FF (ps)
clock skew, port skew (ps)            30.4, 15.1            43.8, 24.4
static IR drop VDD, VSS               2.34%, 1.81%          2.45%, 2.26%
scan chains (flops)                   120, 1,097, 1,072     120, 1,075 or 1,076
                                      (x 4), 1,071, 1,072   (x 7)
wire length (um)                      256,164               261,546
====================================  ====================  ====================

Release 1.1's flow read setup on its routed stages with the router's own
extraction, and its FF hold is the flow's timer on sign-off's parasitics.
Release 2.0's flow figures are its ECO stage's, on OpenROAD's extraction.

The standard-cell power is sign-off's instance table on the workload at TT,
memories apart (``scripts/cell_power.py``). Release 2.0 draws 0.011 mW (0.2%)
more: its clock tree takes 1.551 mW against 1.465, with 89 ungated ``clk``
leaf buffers against 77 and six buffers at the roots, while its hold buffers
save only 0.028 mW, since most of release 1.1's sat on scan hops, which do
not toggle in the functional workload, and its other logic saves 0.058 mW.

The worst setup paths at SS run from level 10's ``written_value`` registers
to level 9's, across the arm (+86.9 ps), and the worst hold path at FF is an
input port path, ``evt_length`` into the event unit's registers (+14.0 ps).
``make worst-paths`` on the release run gives them in full.

The picture by unit (``doc/images/arl_units.png``) shows every heap level in
one part, with level 7 beside its memory. Two spare groups (15 and 16) were
legalized into one place at the top of the channel between table banks 0 and
1; moving the lattice points clear of the channels (run M) changed the whole
placement and took the trees to 1,282 hold buffers, so it was left.

Apart from the drop-in checks, nothing failed in the release's layout. The
own clock-tree check reads the
``clk`` tree's latest arrival at 290.6 ps, 3.5 ps under its limit, and its
skew at 45.1 ps, under the limit of 58.8 ps but wider than release 1.0's
29.6 ps.

