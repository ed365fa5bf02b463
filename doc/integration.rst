=====================
ARL integration notes
=====================

The ARL is handed to the chip as one routed block on the seven-layer ASAP7
stack (M1 to M7). Its ports and their behaviour are given in the ARL
interface specification, and its floorplan, clocking and power grid in the
ARL specification, section Floorplan and clocking. These notes give what a
chip team needs to place, feed, clock and time the block. They describe
release 3.0, the delivered release, and its figures stand once, in section
Figures. Release 1.0 (commit 5bf9bbe, tag ``v1.0``) is the block as first
signed off, release 1.1 (commit 59ed052) the same block after its first
engineering change order, release 2.0 (commit c18c23b) release 1.1's design
laid out anew as a drop-in replacement, and release 2.1 (commit 2008590)
release 2.0's first metal revision. Sections Release 3.0 to Release 1.1 give
what each release changed for the chip, with figures from its own release
run.

Release 3.0
===========

Release 3.0 is release 2.1's function with three mends (ARL design review
R37 to R39), one of them a rule for the queue manager, laid out anew by the
flow (ARL specification, section Function). Against release 2.1, it changes
the following.

* Behaviour: a core reset of the least legal width, which the synchronizer
  may sample low at one ``clk`` edge only, resets the block completely with
  the same effects at the ports as a longer one. ``evt_ready`` stays low
  from its start, and the AXI port refuses requests and answers a stranded
  transaction with SLVERR (ARL interface specification, section Resets).
  The scrubber no longer waits on the row of the slot's event (ARL
  specification, section Scrubber). ID reads 0x41524C30, and its bits 7:0
  now come from synthesis, so release 2.1's revision byte of spare cells is
  not in the layout (ARL specification, section Revision byte of the ID
  register).
* Queue manager: the first grant for a member that the queue manager takes
  in or after the first cycle in which it offers a drop for that member is
  void (section Known limits). This rule applies to every release, since
  the rule given before was unsafe for every release.
* Masks: a new layout, so every mask is made again. The outline, pins, pin
  order and supply pins are release 2.1's.
* Timing models: against release 2.1's, 196 of the 616 functional port
  figures moved by more than 5 ps, the largest by 127.3 ps, so the chip
  must time release 3.0 with its own models (section Figures).
* Scan: the chains are new (section Figures), so the chip's test patterns
  must be generated again from release 3.0's final netlist.
* Spare cells: the 23 groups are placed anew with the design. Their places,
  from ``make spares`` on release 3.0's final layout, are listed by that target
* Views: ``make handoff`` builds release 3.0's views in ``build/handoff``,
  with the same file names as before (section Views).

Release 2.1
===========

Release 2.1 (commit 2008590) is release 2.0's routed layout with one
change in metal only, made with release 2.0's spare cells alone (ARL
specification, section Metal revision of release 2.1). Against release 2.0,
it changes the following.

* Behaviour: the ID register reads 0x41524C21, where releases 1.0 to 2.0 read
  0x41524C01. Bits 31:8 stay 0x41524C, and bits 7:0 hold the release, the
  major number in bits 7:4 and the minor in bits 3:0 (ARL interface
  specification, section Registers). Nothing else of the function changes.
* Masks: V1, M2, V2 and M3 are made again. M1 gains via pads only where
  M1 already stands, so its mask is release 2.0's. No base-layer mask changes,
  and neither do V3, M4 to M7 with their vias, the power straps or any clock
  net's wiring; the outline, pins, pin order, supply pins and feed points are
  release 2.0's. Sign-off's frozen check against release 2.0's final layout
  and the comparison of the two GDS files layer by layer
  (``make eco-compare-gds``): V1, M2, V2 and M3 differ and no other layer; M1's merged shapes are the same (refused with one box added on M4).
* Scan: the chains keep release 2.0's ports, clocks, order and lengths
  (chain 0 on ``cfg_clk`` with 120 flops, chains 1 to 7 on ``clk`` with
  1,075 or 1,076). An ID read, however, now captures a 1 in bit 5 of the
  read-data register, so release 2.0's test patterns fail on release 2.1's
  parts: the chip's patterns must be generated again from release 2.1's
  final netlist (ARL design review R34).
* Timing models and abstract: release 2.1's timing models are compared with
  release 2.0's, with a limit of 1 ps on every functional port arc, and its
  abstract with release 2.0's pin for pin (``make eco-dropin``): in release 2.1's release run every port arc moved
  by 0.1 ps at most at both corners (180 arcs a corner), and all 182 signal
  pins and both supply pins are equal.
* Spare cells: the change uses spare cells of groups 1, 6 and 7 for the
  revision byte; the other 20 groups stand as in release 2.0 (table in
  section Release 2.0). A used cell is no longer a spare, but the revision
  byte's ties can be moved again by a metal revision of release 2.1 (ARL
  specification, section Revision byte of the ID register). The spares used
  and those left, group by group:

  .. the groups that the change uses, read from the listing of release 2.1's
     final DEF by scripts/spare_cells.py (make eco-spares)

  =====  ====  ====  ==========================================================
  group  used  left  cells used
  =====  ====  ====  ==========================================================
  1      10    6     INVx1 (2), INVx2, NAND2x1 (2), NOR2x1 (2), AOI21x1,
                     AOI22x1, AO22x1; left: TIELOx1, BUFx2, BUFx4, OAI21x1,
                     OAI22x1, XOR2x1
  6      5     11    INVx1 (2), AOI21x1, AOI22x1, AO22x1
  7      3     13    INVx1, AOI21x1, AO22x1
  =====  ====  ====  ==========================================================

  18 of the 368 spare cells are used; 350 are left, and 20 of the 23 groups
  are whole. The TIELOx1 of groups 1, 6 and 7 stays a spare's tie and now
  also feeds the revision byte's ties (a 0), and ``eco2_high`` (a 1) is
  group 1's inverter on it.

* Views: at release 2.1's commit, ``make eco-handoff`` builds its views in
  ``build/eco2/handoff``, with the same file names as release 2.0's
  (section Views).

Release 2.0
===========

Release 2.0 (commit c18c23b) is release 1.1's RTL placed and routed anew for
the chip's next base-layer revision (ARL specification, section Floorplan and
clocking). Its behaviour, ports and registers are release 1.1's. Its first
layout (commit 9106ac9) had moved 115 pins of the bottom edge, its second
(commit fce74fb) drew the pins as release 1.1 but left spare groups split,
and its third (commit 89662ac) had a slow timing model 6.8 ps pessimistic at
``s_axi_arvalid``; none of them is for the chip. Against release 1.1, release 2.0 changes the
following.

* Outline, pins, pin order, supply pins, feed points and M7 straps:
  unchanged. Every signal pin is drawn from release 1.1's final DEF, and
  sign-off's frozen check of the outline, ports, pins and pin order against
  release 1.1's layout passes; the two abstracts are equal pin for pin (182
  signal pins, both supply pins with their 48 shapes).
* Clock latency: each tree is aimed at release 1.1's mean register arrival,
  which the chip balances its registers against. By sign-off the means are:

  ==========  =====================  =====================  ==========
  corner      ``clk`` 1.1 / 2.0      ``cfg_clk`` 1.1 / 2.0  limit
              (ps)                   (ps)
  ==========  =====================  =====================  ==========
  SS          261.4 / 263.2          271.8 / 274.7          within 5
  FF          159.2 / 159.8          154.3 / 151.1          within 5
  ==========  =====================  =====================  ==========

* Output drivers: ``s_axi_arready``, ``s_axi_bresp[1]``, ``s_axi_bvalid``
  and ``s_axi_rvalid`` are now each driven by a BUFx4 (LVT) at the pin that
  drives nothing else; in release 1.1, as in release 2.0's earlier layouts,
  the cell that drove each of these pins drove one or two gates inside as
  well, so the chip's load on those pins slowed the block's own paths. No output of release 2.0 shares its net with logic inside, and the
  block's timing no longer depends on the loads that the chip puts on its
  outputs.
* Timing models: 222 of the 616 figures of the functional ports moved by
  more than 5 ps against release 1.1's read-back (``make compare-port-timing``),
  96 of them in the direction that tightens the chip's timing: ten of the
  twelve grant outputs leave 63 to 138 ps later at SS (``gnt_member[6]``,
  477.0 to 614.6 ps), ``s_axi_bresp[1]`` and ``s_axi_rresp[1]`` up to 56 ps
  later, and the AXI write data and strobe inputs need up to 12 ps more hold
  at SS;
  other figures moved the other way, such as ``gnt_ready``'s setup need,
  67 ps less, and ``evt_valid``'s, 65 ps less. Release 2.0 aimed to keep
  every figure within 5 ps and missed (ARL design review R27): the chip must
  time release 2.0 with its own models, and check its hold at the ports
  again. Both models agree with the block's own port timing (read-back:
  worst difference +0.9 ps, setup needs +0.1 ps, clock tree arcs within
  0.1 ps), and the mean arrivals stay within 3.2 ps of release 1.1's.
* Scan: the chains keep their ports and clocks (chain 0 on ``cfg_clk`` with
  120 flops, chains 1 to 7 on ``clk``), but their order and lengths change:
  chains 1 to 7 now hold 1,075 or 1,076 flops each (1,071 to 1,097 in release
  1.1), ordered by clock leaf. The chip's test patterns must be generated
  again from ``build/pnr/reports/chains.txt`` or the final netlist.
* Spare cells: the same 23 groups of release 1.1's kinds (368 cells), now
  placed with the design, at the places below, each within 20 um
  (``make spares``). Each group has two INVx1, INVx2, BUFx2, BUFx4, two
  NAND2x1, two NOR2x1, AOI21x1, AOI22x1, OAI21x1, OAI22x1, XOR2x1 and
  AO22x1, with every input on the group's own TIELOx1, and no flop, named
  ``spare_GROUP_INDEX_KIND`` (``spare_GROUP_tie`` for the tie cell), with
  open outputs. Groups 15 and 16 stand side by side at the top of the
  channel between table banks 0 and 1.
* Clock gates: the netlist's clock gates of heap levels 1 and 3 to 5 (eight
  fetch, stage, count and record gates) are ICGx4 without its sub-tree's root buffer,
  where the RTL instantiates ICGx1 (ARL specification, section Clock tree);
  their behaviour is the same.

.. table generated by scripts/spare_cells.py from build/pnr/6_final.def of the release run of c18c23b

=====  =====  =====================================
group  cells  box (um)
=====  =====  =====================================
0      16     (24.35, 8.64) to (26.03, 9.45)
1      16     (56.48, 8.64) to (57.73, 9.72)
2      16     (104.33, 8.64) to (106.06, 9.45)
3      16     (136.24, 8.64) to (137.65, 9.45)
4      16     (183.92, 8.37) to (185.76, 9.72)
5      16     (8.32, 24.84) to (9.72, 25.65)
6      16     (40.18, 24.84) to (41.90, 25.65)
7      16     (87.70, 24.84) to (90.13, 25.65)
8      16     (117.07, 23.49) to (118.64, 26.73)
9      16     (104.49, 40.23) to (105.57, 41.58)
10     16     (23.00, 30.24) to (26.30, 32.13)
11     16     (117.99, 55.89) to (118.64, 58.59)
12     16     (169.07, 57.24) to (171.18, 58.32)
13     16     (197.48, 56.97) to (200.61, 58.59)
14     16     (98.93, 70.20) to (102.01, 73.71)
15     16     (21.06, 116.64) to (25.76, 116.91)
16     16     (22.63, 116.91) to (25.87, 117.45)
17     16     (104.49, 104.76) to (105.84, 105.57)
18     16     (39.96, 120.69) to (41.80, 121.50)
19     16     (88.07, 120.42) to (89.80, 121.50)
20     16     (8.37, 136.62) to (9.72, 137.43)
21     16     (56.05, 136.62) to (57.67, 137.70)
22     16     (87.97, 136.62) to (89.64, 137.43)
=====  =====  =====================================

368 spare cells in 23 groups: 23 AO22x1, 23 AOI21x1, 23 AOI22x1, 23 BUFx2, 23 BUFx4, 46 INVx1, 23 INVx2, 46 NAND2x1, 46 NOR2x1, 23 OAI21x1, 23 OAI22x1, 23 TIELOx1, 23 XOR2x1

* Views: ``make handoff`` builds release 2.0's views in ``build/handoff``,
  with the same files and names as before. The hold slack inside the block is
  at least 14.7 ps at FF and 16.0 ps at SS (release 1.1: 13.9 and 27.5 ps),
  which leaves room for the few ps that flat timing of a chip reads worse than
  the block alone.

Release 1.1
===========

Release 1.1 is release 1.0's routed layout changed by an engineering change
order (ARL specification, section Engineering change order of release 1.1).
For the chip it changes the following.

* Behaviour: the members' VTs are charged without bias, by a dither carry, so
  the LL member keeps to its share at every TICK_SHIFT (ARL specification,
  section Increment and charge). Release 1.0 gave LL up to one tick per
  packet too much, which at TICK_SHIFT 7 let it take nearly every departure
  of an aggregate whose packets cost about a tick. The ports, the registers
  and the aggregate's rate are as before.
* Outline, pins, pin order, supply pins and feed points: unchanged. The
  sign-off of release 1.1 holds them to release 1.0's layout (frozen check).
* Timing models: the read-backs of both releases' models differ by at most
  0.2 ps on every port arc but ``scan_in[1]``, the head of the chain that now
  starts with the new registers. Its setup moves from 138.3 to 125.2 ps and
  its hold from -47.7 to -36.8 ps at SS, and by 3.3 and 6.6 ps at FF
  (``scripts/compare_port_timing.py``).
* Views: ``make eco-handoff`` builds release 1.1's views in
  ``build/eco1/handoff``, with the same files and names as release 1.0's.
* Abstract: the obstructions now stand clear of the pins on the pins' own
  layers (section Outline and pins), for both releases. Release 1.0's
  abstract as first handed off had its pins under the obstructions, and a
  route from outside the L failed at 40 of the 41 notch pins (pin-access
  trial). ``make handoff`` now writes the cleared abstract for release 1.0's
  unchanged layout too, and a chip that uses release 1.0 should take it.
* Spare cells: 368 cells in 23 groups, for changes in metal only. Each group
  has two INVx1, INVx2, BUFx2, BUFx4, two NAND2x1, two NOR2x1, AOI21x1,
  AOI22x1, OAI21x1, OAI22x1, XOR2x1 and AO22x1, with every input on the
  group's own TIELOx1, and no flop. They are named ``spare_GROUP_INDEX_KIND``
  (``spare_GROUP_tie`` for the tie cell), and their outputs are open.

.. table generated by scripts/spare_cells.py from build/eco1/pnr/6_final.def

=====  =====  =====================================
group  cells  box (um)
=====  =====  =====================================
0      16     (7.88, 8.37) to (9.07, 9.72)
1      16     (39.96, 8.10) to (42.23, 9.99)
2      16     (72.20, 8.37) to (74.25, 9.72)
3      16     (120.10, 8.37) to (121.93, 9.99)
4      16     (151.52, 8.37) to (153.90, 9.72)
5      16     (200.34, 8.64) to (201.69, 9.45)
6      16     (7.83, 24.03) to (9.56, 26.19)
7      16     (55.84, 24.03) to (58.43, 25.92)
8      16     (88.24, 24.57) to (90.40, 25.65)
9      16     (119.93, 24.03) to (121.93, 26.19)
10     16     (104.33, 56.16) to (106.38, 57.78)
11     16     (136.08, 56.16) to (138.51, 57.78)
12     16     (182.79, 59.67) to (186.25, 60.75)
13     16     (216.65, 56.43) to (218.27, 57.51)
14     16     (135.65, 72.09) to (138.13, 72.63)
15     16     (167.45, 72.09) to (170.42, 72.63)
16     16     (198.83, 71.55) to (201.96, 72.63)
17     16     (104.49, 104.49) to (105.68, 105.57)
18     16     (24.30, 120.69) to (25.70, 121.50)
19     16     (72.09, 121.50) to (74.79, 123.93)
20     16     (104.00, 120.42) to (105.95, 121.77)
21     16     (40.28, 136.62) to (41.69, 137.43)
22     16     (71.44, 136.35) to (73.87, 137.97)
=====  =====  =====================================

368 spare cells in 23 groups: 23 AO22x1, 23 AOI21x1, 23 AOI22x1, 23 BUFx2, 23 BUFx4, 46 INVx1, 23 INVx2, 46 NAND2x1, 46 NOR2x1, 23 OAI21x1, 23 OAI22x1, 23 TIELOx1, 23 XOR2x1

Figures
=======

These are the delivered release's figures, from release 3.0's release run:
its sign-off (SS at 0.63 V and 100 C, FF at 0.77 V and 0 C, functional
mode), the project's own checks and the read-back of its views. Mean
arrivals are sign-off's, latest arrivals and skews those of the project's
clock tree check, and tree arcs and port figures those of the timing models,
with the clock ideal at the block's pin and no uncertainty (section Port
timing). Every other section refers to this table.

+--------------------------------------------------+------------------------+------------------------+
| figure                                           | SS                     | FF                     |
+==================================================+========================+========================+
| setup slack                                      | +72.1 ps               | +467.5 ps              |
+--------------------------------------------------+------------------------+------------------------+
| hold slack                                       | +29.6 ps               | +15.0 ps               |
+--------------------------------------------------+------------------------+------------------------+
| ``clk`` mean register arrival                    | 259.1 ps               | 157.5 ps               |
+--------------------------------------------------+------------------------+------------------------+
| ``cfg_clk`` mean register arrival                | 272.8 ps               | 151.1 ps               |
+--------------------------------------------------+------------------------+------------------------+
| ``clk`` latest register arrival                  | 281.6 ps               | 171.6 ps               |
+--------------------------------------------------+------------------------+------------------------+
| ``cfg_clk`` latest register arrival              | 281.1 ps               | 155.0 ps               |
+--------------------------------------------------+------------------------+------------------------+
| ``clk`` register skew                            | 36.4 ps                | 22.5 ps                |
+--------------------------------------------------+------------------------+------------------------+
| ``cfg_clk`` register skew                        | 5.9 ps                 | 2.8 ps                 |
+--------------------------------------------------+------------------------+------------------------+
| memory clock pins, arrival                       | 181.9 to 204.6 ps      | 114.6 to 124.4 ps      |
|                                                  |                        |                        |
+--------------------------------------------------+------------------------+------------------------+
| memory clock pins, skew                          | 22.7 ps                | 9.8 ps                 |
+--------------------------------------------------+------------------------+------------------------+
| ``clk`` tree arcs, earliest / latest             | 169.7 / 273.1 ps       | 107.6 / 168.0 ps       |
+--------------------------------------------------+------------------------+------------------------+
| ``cfg_clk`` tree arcs, earliest / latest         | 260.2 / 275.3 ps       | 144.9 / 152.1 ps       |
+--------------------------------------------------+------------------------+------------------------+
| ``evt_*`` inputs, setup / hold                   | -100..-44 / 142..179   | -76..-44 / 107..121    |
+--------------------------------------------------+------------------------+------------------------+
| ``gnt_ready``, setup / hold                      | 209.2 / 167.8 ps       | 90.1 / 114.0 ps        |
+--------------------------------------------------+------------------------+------------------------+
| ``evt_ready``, clock to output                   | 439.3 to 524.0 ps      | 242.4 to 280.5 ps      |
+--------------------------------------------------+------------------------+------------------------+
| ``gnt_valid``, ``gnt_member``, clock to output   | 399.0 to 554.0 ps      | 226.9 to 299.9 ps      |
+--------------------------------------------------+------------------------+------------------------+
| AXI inputs, setup / hold                         | -116..169 / 173..194   | -75..72 / 101..117     |
+--------------------------------------------------+------------------------+------------------------+
| AXI outputs, clock to output                     | 361.4 to 461.8 ps      | 196.5 to 248.5 ps      |
+--------------------------------------------------+------------------------+------------------------+
| ``scan_in[1:7]``, setup / hold                   | -97..-23 / 135..179    | -73..-32 / 85..115     |
+--------------------------------------------------+------------------------+------------------------+
| ``scan_out``, clock to output                    | 353.7 to 577.1 ps      | 203.1 to 319.9 ps      |
+--------------------------------------------------+------------------------+------------------------+
| ``rst_n``, ``cfg_rst_n``, edge before clock      | 181.6 to 195.4 ps      | 112.1 to 115.6 ps      |
+--------------------------------------------------+------------------------+------------------------+
| leakage, of it the memories                      | 1.51 / 1.16 mW         | 1.18 / 1.16 mW         |
+--------------------------------------------------+------------------------+------------------------+
| power on the workload at TT                      | 64.1 mW, 91.5 mA at 0.7 V                       |
+--------------------------------------------------+-------------------------------------------------+
| of it, memories (estimate) / standard cells      | 59.7 mW / 4.37 mW                               |
+--------------------------------------------------+-------------------------------------------------+
| static IR drop, VDD / VSS                        | 2.51% / 1.59%                                   |
+--------------------------------------------------+-------------------------------------------------+
| placed standard cells, spares included           | 33,781, 368 spares                              |
+--------------------------------------------------+-------------------------------------------------+
| hold buffers                                     | 1,115                                           |
+--------------------------------------------------+-------------------------------------------------+
| scan chains                                      | chain 0 on ``cfg_clk``, 120 flops;              |
|                                                  | chains 1 to 7 on ``clk``, 1,075 or 1,076        |
|                                                  | flops                                           |
+--------------------------------------------------+-------------------------------------------------+
| DRC windows drawn                                | the default draw and four more seeds, all       |
|                                                  | passing; windows of release 3.0 not mapped      |
+--------------------------------------------------+-------------------------------------------------+
| read-back: abstract                              | 182 signal pins, 2 supply pins with             |
|                                                  | 48 shapes, 289 obstruction shapes               |
+--------------------------------------------------+-------------------------------------------------+
| read-back: timing models                         | 180 port arcs a corner, within                  |
|                                                  | 5 ps of the block                               |
+--------------------------------------------------+-------------------------------------------------+
| read-back: netlist                               | 33,781 standard cells, 9 memories,              |
|                                                  | 236,811 taps and fillers                        |
+--------------------------------------------------+-------------------------------------------------+
| read-back: GDS                                   | 38 layers, 390,236 shapes                       |
+--------------------------------------------------+-------------------------------------------------+
| pin-access trial                                 | 182 signal pins and 132 supply                  |
|                                                  | landings reached                                |
+--------------------------------------------------+-------------------------------------------------+

Views
=====

``make handoff`` rebuilds every view from the repository and gathers them in
``build/handoff``.

=====================  ========================================================
file                   contents
=====================  ========================================================
``arl.gds``            routed layout with the kit's cells merged in; the nine
                       memories stay empty cells, which the chip's merge must
                       fill with the memories' layouts
``arl.def``            routed design, with the power grid
``arl.lef``            abstract: the signal pins, the M7 supply pins, and
                       obstructions over the L only, so the notch stays free
``arl_slow.lib``       timing model at SS, 0.63 V, 100 C
``arl_fast.lib``       timing model at FF, 0.77 V, 0 C
``arl.v``              final netlist, with the scan flops, the chains and the
                       physical cells (taps, end caps and fillers)
``arl.spef``           parasitics of the final layout, extracted by OpenROAD
                       with the kit's rules, as sign-off extracts them (one set
                       of RC rules for both corners)
``arl_func.sdc``,      constraints of the functional and scan shift modes,
``arl_shift.sdc``      written out by the timer on the final layout
``make_platform.py``   the script that derives the seven-layer stack from the
                       installed ASAP7 platform (technology LEF, RC settings,
                       routing layers, GDS layer map)
=====================  ========================================================

Each timing model is written in a session that loads only its own corner, so
the fast model carries the fast clock-to-output times. The models are written
without the ports' driving cells, which the chip's own timing adds, and with
``scan_en`` free, so they hold the shift paths to ``scan_out`` as well as the
functional ones. Their arcs carry no on-chip variation: the chip applies its
own derates to them, as it does to its cells, while the setup and hold
constraints at the inputs already hold the block's 5% derates inside. The
area of each model is the L's footprint, and its leakage is that corner's.
``s_axi_bresp[0]`` and ``s_axi_rresp[0]`` are constant 0 and have no arc.

Outline and pins
================

The die is an L: a box of 221.94 x 147.96 um (32,838.2 um2) with its
top-right quarter, from (110.97, 73.98) um to the box corner, left free for
the queue manager's descriptor memory. The L covers 24,628.7 um2. The
abstract's size is the whole box, and its obstructions cover the L on every
layer from M1 to M7 and nothing of the notch, so the neighbour's memory and
its wiring can use the notch on every layer. On the pins' own layers (M4, M5
and M7) the obstructions stand 0.072 um clear of every pin shape, which is
these layers' spacing to wide metal, so that the chip's router can enter a
signal pin from the edge and land on the supply straps. No wire of another
net fits in that gap.

The block must be placed with its origin on a multiple of 0.048 um in x and
y, as ``place_macro`` places it, so that its M4 and M5 pins fall on the kit's
tracks. The block's own tracks start 0.012 um from its origin, as the kit's
start from the chip's. Placed at exactly 40 um, off that step, the router
found no access point for any of the 182 signal pins.

``make pin-access`` tries the abstract of the hand-off folder as the chip
will use it. The block stands in a test top with 40.032 um of room on every
side, every signal pin is routed from the top's edge, and each net's M7
straps get a 0.544 um landing at every feed point. The trial fails on a pin
that the router can't reach and on a violation at a pin, and writes
``build/pinaccess/report.txt``. With the obstructions drawn over the pins,
the global router had no room in the gcells of 40 of the 41 notch pins, and
the trial failed at 4 of 11 placements from 40.032 to 40.56 um (one gcell).
With the clearance it passes at every one of them.

The queue manager's pins stand on the two notch edges in its order, from the
inner corner (110.97, 73.98) outward, ``evt_valid`` at x = 113.96 um to
``evt_after_grant`` at x = 163.88 um, and ``gnt_valid`` at y = 76.96 um to
``gnt_member[10]`` at y = 99.04 um. The flow's pin step takes each bus bit
twice in its list, so the bus pins stand at twice the 0.96 um pitch of the
settings. The other pins were placed on the bottom edge next to their logic.

==============================  =====  ====  ================================================
edge                            layer  pins  ports, in order
==============================  =====  ====  ================================================
notch, horizontal (y = 73.98)   M5     28    ``evt_valid``, ``evt_ready``,
                                             ``evt_member[0:10]``, ``evt_length[0:13]``,
                                             ``evt_after_grant``, 1.92 um apart
                                             along the buses
notch, vertical (x = 110.97)    M4     13    ``gnt_valid``, ``gnt_ready``,
                                             ``gnt_member[0:10]``, 1.92 um apart
bottom (y = 0)                  M5     141   clocks, resets, ``s_axi_*`` and ``scan_*``,
                                             from 3.0 to 218.8 um, at least 0.384 um
                                             apart (groups below)
==============================  =====  ====  ================================================

The bottom edge, from west to east, holds ``scan_in[0:4]`` (3.0 to 4.6 um),
``clk`` (24.92 um), ``s_axi_wdata`` (25.3 to 37.2 um), the AXI handshakes,
strobes, read data, addresses and ``cfg_rst_n`` and ``rst_n`` (42.2 to
73.3 um), ``cfg_clk`` (73.69 um), ``scan_out`` with the constant response
bits (93.7 to 97.1 um), the protection inputs and ``scan_en`` (97.5 to
107.9 um) and ``scan_in[5:7]`` (216.9 to 218.8 um). The exact place of every
pin is in ``arl.def`` and ``arl.lef``, which agree.

Supply
======

VDD and VSS come in only on M7. Each net's M7 strap is a bundle of four
0.544 um wires at a 1.28 um pitch, one bundle of each net every 40 um, side
by side: VDD on 10.08 to 13.92 um and VSS on 15.20 to 19.04 um, plus every
multiple of 40 um, six bundles of each net. The abstract gives each bundle
wire as a pin shape, 24 for each net. The chip's grid must land on every wire
of a bundle at the feed points, VDD at y = 10 um and VSS at y = 30 um plus
every multiple of 40 um, wherever the strap exists there (the feed list of
the sign-off configuration, ``signoff/arl.toml``).

The block draws its power (section Figures) from VDD, and the same current
returns on VSS. The memories' share is their stand-in views' own power plus
the figures that the specification's limits add for each memory (4 mW per
256x128, 2.5 mW per 128x64 and 1.5 mW per 64x64). It is an estimate, since
their views are stand-ins with a typical corner only. Their leakage is one
figure at both corners, since their views give one (an estimate as well).

Static IR drop must stay within 3% of the supply on each rail. Section
Figures gives the block's own drop from ideal feed points at sign-off. The
chip must therefore leave the block its 3% on each rail: the drop of the
chip's grid up to the feed points is added on top and must come out of the
chip's own budget, so that the block's share and the chip's together stay
within the chip's limit.

Clocks
======

``cfg_clk`` must be ``clk`` divided by two and rise with it at the block's
pins, within the chip's clock uncertainty. The block times the two as one
synchronous pair, with no false path between them, and both trees are
balanced so that the chip can clock both pins from one point of its tree.

The timing models carry each tree's latency as clock tree arcs (earliest and
latest arrival at a clock pin inside the block, from an ideal edge at the
block's pin), which equal the trees as built (section Figures).

The earliest ``clk`` arrival is at the memories' clock pins, which the tree
clocks ahead of the registers on purpose (ARL specification, section Clock
tree). The chip should balance its registers against the block's mean
register arrival (section Figures), so its tree must reach the block's clock
pins that much earlier than its own registers. The port budgets of the
block's constraints count from that mean arrival.

The block's hold slack (section Figures) leaves room for the few ps that
flat timing of a chip reads worse than the block alone.

Port timing
===========

Section Figures gives the ranges of the models' constraints, with the clock
ideal at the block's pin and no uncertainty. A negative setup means that data
may arrive after the clock edge at the pin, because the registers see the
clock later. The large hold figures are the mirror image of that. With the
chip's clock balanced to the mean register arrival, each figure moves by that
arrival.

``scan_in[0]`` and ``scan_out[0]`` belong to the ``cfg_clk`` chain.
``rst_n`` and ``cfg_rst_n`` need their edge a set time before the clock edge
(section Figures). They are asynchronous at the pins and enter
synchronizers, so they have no hold constraint. The constraints of both modes (``arl_func.sdc``,
``arl_shift.sdc``) budget the ports against the outside as the block was
signed off: 420 ps on the queue manager port, 1,100 ps on the AXI port.

Resets and initialization
=========================

Both resets are asynchronous at the pins and synchronized inside, ``rst_n``
to ``clk`` and ``cfg_rst_n`` to ``cfg_clk``, each through two flops. Each
can be asserted alone (ARL interface specification, section Resets). Each
domain leaves reset a fixed number of its own clock cycles after its pin
rises (five for the core, three for the configuration logic), so its clock
must run then. After a core reset the block runs an initialization of 8,232
cycles before it takes events. Software writes every AGG_CFG, or issues INIT,
before it enables the shaper.

Scan
====

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``: chain 0 on
``cfg_clk`` and chains 1 to 7 on ``clk``, of the lengths that section Figures
gives. The scan flops have only an inverted output, so the data invert at
every stage of a chain, and the layout writes the order of each chain to
``build/pnr/reports/chains.txt``. Shift runs both clocks at 100 MHz with
``scan_en`` at 1, and ``scan_out`` is 0 while ``scan_en`` is 0.
``arl_shift.sdc`` constrains shift. The project's scan shift check flushes a
pattern through every chain of the final netlist.

Typical-only memory views
=========================

The nine memories are stand-ins (``fakeram_256x128``, ``fakeregfile_128x64``
and ``fakeregfile_64x64``) with one typical timing view and no layout. The
following rest on them and are estimates: every path into or out of a memory
(derated by 10% in place of 5%), the memories' share of power and leakage, the
static drop, and the memories' area. The real memories must keep the
stand-ins' outline, pins and supply pins, or the block must be placed and
routed again.

Known limits
============

* Delivery bound (ARL specification, section Delivery bound). The heap is
  keyed by each aggregate's TAT, so due aggregates leave in TAT order. While
  the queue manager takes a grant every slot, an aggregate departs at most
  7 + 1,023 x 8 = 8,191 cycles after ``now`` reaches its key. The bound
  holds while the due aggregates ask for no more departures than the block
  gives. Busy aggregates whose rates add up to more re-enter at the floor,
  so an aggregate keyed at ``now`` can wait up to W ticks longer.
* Void grants (ARL interface specification, section Grants). When the queue
  manager reports a drop for a member (a head changed without a grant, or
  the member left empty), the first grant for that member that it takes in
  or after the first cycle in which it offers that event is void. It sends
  nothing on it, and after its handshake reports the member's current head
  again with ``evt_after_grant`` = 1. Every other grant stands for the head
  that it last reported for the member. It decides from its own ports alone,
  and each drop costs the aggregate at most one extra charge of one packet.
* A departure more than the lateness allowance W late restarts its
  aggregate's schedule from ``now`` - W, so the excess is lost to the
  aggregate's rate (ARL specification, section Lateness allowance).
* Hold inside the block is repaired to 15 ps and signs off at 10 ps or more
  (section Figures), and the chip's flat timing reads it a few ps worse.
* The DRC deck of sign-off samples windows (section Figures gives those
  drawn), and no draw reaches the windows over the memories.
* The router's own check marks the 41 queue manager pins against the outside
  of the L (82 markers); sign-off's routing and DRC checks pass there.
* The pin-access trial routes straight out from each pin of one block in an
  empty top. The chip's own wiring beside the L was not tried, and the
  landings stand in for the chip's vias onto the M7 straps, since the stack
  ends at M7.

Read-back of the views
======================

The release run reads every view back as the chip reads it (``make
readback``), and section Figures gives the counts that it reads. ``make
test-readback`` shows each read-back failing on a spoilt copy of its view.

==================  =============================================================
view                what is read and what it must show
==================  =============================================================
abstract            Size 221.94 x 147.96 um, the die's box. Every pin (signal,
                    VDD and VSS) has the DEF's layer and rectangle. The notch
                    edges hold 28 and 13 pins in the queue manager's order. VDD
                    and VSS pin shapes stand on M7 only, every one over a strap
                    of its own net. The obstructions cover the whole L on M1
                    to M7 and nothing of the notch.
timing models       Each model loads with one warning, on the two constant
                    response bits, which have no arc. In a wrapper with the
                    chip's 5% derates, every port's setup, hold and clock to
                    output lies within 5 ps of the routed block's own timing
                    with sign-off's parasitics at both corners, and the clock
                    tree arcs equal the trees' earliest and latest arrivals
                    within 0.1 ps. The area is the L's, and the
                    memories' share of the leakage is marked as an estimate.
netlist and SPEF    The netlist links with the kit's cells and the memories'
                    abstracts, none unresolved. Every net with a load has
                    parasitics at both corners. Nets with no load (driven nets
                    that nothing reads, and the 6 unused protection inputs)
                    and unconnected full-adder outputs have none, since they
                    have no wire. The SPEF is sign-off's extraction but for
                    its date line.
GDS                 Top cell ``arl``, no layer above M7 (no M8, M9, V7 or V8),
                    and the die outline of the DEF. The nine memories are
                    instances of empty cells (``fakeram_256x128`` 4,
                    ``fakeregfile_128x64`` 3, ``fakeregfile_64x64`` 2) at the
                    DEF's places, for the chip's merge to fill.
constraints         Both modes load on the final netlist with its SPEF. The
                    timer's ``check_setup`` names as unconstrained only the six
                    unused protection inputs, which drive nothing.
stack script        ``make_platform.py`` from the hand-off folder rebuilds the
                    flow's platform, the same but for the folder names in the
                    layer properties.
==================  =============================================================
