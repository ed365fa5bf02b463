=====================
ARL integration notes
=====================

The ARL is handed to the chip as one routed block on the seven-layer ASAP7
stack (M1 to M7). ``make handoff`` rebuilds every view from the repository
and gathers them in ``build/handoff``. The ports and their behaviour are
given in the ARL interface specification, and the floorplan and clocking in
the ARL specification, section Floorplan and clocking.

Views
=====

=====================  ========================================================
file                   contents
=====================  ========================================================
``arl.gds``            routed layout with the kit's cells merged in; the nine
                       memories stay black boxes, since the kit has no layout
                       for them, and the chip's merge must supply them
``arl.def``            routed design, with the power grid
``arl.lef``            abstract: signal pins, the M7 supply pins and
                       obstructions over the L only, so the notch stays free
``arl_slow.lib``       timing model at SS, 0.63 V, 100 C, functional mode
``arl_fast.lib``       timing model at FF, 0.77 V, 0 C, functional mode
``arl.v``              final netlist, with the scan flops and chains
``arl.spef``           parasitics of the final layout, extracted with the
                       kit's rules (one set of RC rules for both corners)
``arl_func.sdc``,      constraints of the functional and scan shift modes,
``arl_shift.sdc``      written out by the timer on the final layout
``make_platform.py``   the script that derives the seven-layer stack from the
                       installed ASAP7 platform (technology LEF, RC settings,
                       routing layers, GDS layer map)
=====================  ========================================================

Each timing model is written in a session that loads only its own corner, so
the fast model carries the fast clock-to-output times. The models leave out
the ports' driving cells, which the chip's own timing adds. Paths through the
memories rest on their typical-only timing views and are estimates.

Outline and pins
================

The die is an L: a box of 221.94 x 147.96 um with its top-right quarter, from
(110.97, 73.98) um to the box corner, left free for the queue manager's
descriptor memory. The abstract obstructs the L alone, on every layer.

=============================  ======  ======================================
edge                           layer   pins, in order from the inner corner
=============================  ======  ======================================
notch, horizontal (y = 73.98)  M5      ``evt_valid``, ``evt_ready``,
                                       ``evt_member``, ``evt_length``,
                                       ``evt_after_grant``, at a 0.96 um pitch
notch, vertical (x = 110.97)   M4      ``gnt_valid``, ``gnt_ready``,
                                       ``gnt_member``, at a 0.96 um pitch
bottom (y = 0)                 M5      clocks, resets, ``s_axi_*`` and
                                       ``scan_*``, at a 0.384 um pitch
=============================  ======  ======================================

Supply
======

VDD and VSS come in only on M7. Each net's M7 strap is a bundle of four
0.544 um wires at a 1.28 um pitch, one bundle of each net every 40 um, side
by side: VDD on 10.08 to 13.92 um and VSS on 15.20 to 19.04 um, plus every
multiple of 40 um. The chip's grid must land on every wire of a bundle at the
feed points, VDD at y = 10 um and VSS at y = 30 um plus every multiple of
40 um, wherever the strap exists there. Sign-off judged the static drop with
ideal supplies at exactly these points: 2.34% on VDD and 1.81% on VSS at
64.1 mW (the closure sign-off). The chip's own drop up to the feed points comes on top of that.

Clocks, resets and scan
=======================

``cfg_clk`` must be ``clk`` divided by two and rise with it at the pins. The
block times the two as one synchronous pair, with no false path between
them. The two trees are balanced: at SS the ``clk`` registers see their clock
268 ps after the pin on average and the ``cfg_clk`` registers 281 ps, and at
FF 162 ps and 158 ps (the ARL specification, section Clock tree). The block's
hold slack is at least 10 ps at FF and SS, which leaves room for the few ps
that flat timing of several blocks reads worse.

Both resets are asynchronous at the pins and synchronized inside. After a
core reset the block runs an initialization of 8,232 cycles before it takes
events. Software writes every AGG_CFG, or issues INIT, before it enables the
shaper.

Eight scan chains run from ``scan_in[i]`` to ``scan_out[i]``, seven on
``clk`` (1,071 or 1,072 flops) and one on ``cfg_clk`` (120 flops). Shift
runs both clocks at 100 MHz with ``scan_en`` at 1, and ``scan_out`` is 0
while ``scan_en`` is 0. The layout writes the order of each chain to
``build/pnr/reports/chains.txt``.
