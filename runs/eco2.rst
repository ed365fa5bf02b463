Release 2.1: the revision in metal only
=======================================

Release 2.1 is release 2.0's first metal revision: the ID register's low byte
becomes the release number (0x41524C21), built from release 2.0's spare cells
on its routed layout, so that no base-layer mask and no mask above M3 is made
again (ARL specification, sections Revision byte of the ID register and Metal
revision of release 2.1). The runs below were made on the working tree of
commits 97d2348 to 2008590 in ``build/eco2``, on release 2.0's final layout
as main's flow builds it, and the release run from a clean checkout of
2008590 (section Release run). Figures name their run.

The patch
---------

``eco/rtl.patch`` sets ``IDENTITY`` to 32'h41524C21 in ``arl_csr``;
``eco/tb.patch`` changes the ID that the reference model and the axi and
resets tests expect, and nothing else. The patched bench fails on release
2.0's RTL (``make eco-id-test``)::

    ERROR cycle 8617: read of 0000 gave 41524c01, expected 41524c21
    MISMATCH cycle 8618 phase 5 slot 1074: read 0000 returned 41524c01, expected 41524c21
    BENCH FAIL: 1 model mismatches, 2 testbench errors

The netlist patch is mapped by hand (``eco/revision.tcl``) onto release
2.0's read path, whose cones were read gate by gate from the final netlist.
The old ID is folded into each read-data bit's logic, and each bit's D cone
ends in a gate of the form global select AND global data OR window select
AND window data. Four nets of that path feed the select:

=================  ==========================================================
net                function (release 2.0's netlist)
=================  ==========================================================
``_09275_``        not ``req_addr[2]`` (inverter after the address mux)
``_09249_``        ``req_addr[3]`` (the address mux, an OAI22)
``_09277_``        not (``req_addr[4]`` or ``req_addr[5]``)
``_21586_``        the global-data select of every read-data bit: an answered,
                   accepted global read, false for a window read, a refused
                   read and a write
=================  ==========================================================

Select (group 1): ``eco2_word_x`` = NAND2(``_09275_``, ``_09277_``),
``eco2_word0`` = NOR2(``eco2_word_x``, ``_09249_``), ``eco2_id_n`` =
NAND2(``eco2_word0``, ``_21586_``), ``eco2_id`` = INV(``eco2_id_n``). The
tie for a one, ``eco2_high``, is a spare inverter of group 1 on
``spare_1_low``.

Each bit's gate stands on a net that carries the bit's whole old value
whenever the select is true (found by simulating the netlist's cones with
the select forced, then proved by equivalence), and that runs on M1 to M3
alone, so that routing it again changes no other mask:

===  =====  ==============================================  ==========================================
bit  group  gates                                           stands on
===  =====  ==============================================  ==========================================
0    1      AO22x1: select AND tie OR not select AND old    ``_21537_``, input B of the AND3 of the
                                                            bit's global data (its other inputs are
                                                            1 under the select)
1    1      AOI21x1 and INVx2                               ``_21573_``, the D net of ``rsp_rdata[1]``
2    7      AOI21x1 and INVx1                               ``_21583_``, the D net of ``rsp_rdata[2]``,
                                                            cut before the register
3    6      AO22x1                                          ``_21591_``, the global-data input of the
                                                            bit's last gate
4    6      AOI21x1 and INVx1                               ``_21599_``, both global-data inputs of the
                                                            bit's last gate
5    1      AOI22x1 and NOR2x1 as inverter                  ``_21606_``, one input of the OR3 of the
                                                            bit's global data (the others are 0
                                                            under the select)
6    7      AO22x1                                          ``_21616_``, both global-data inputs of the
                                                            bit's last gate, cut before that gate
7    6      AOI22x1 and INVx1                               ``_21626_``, the global-data input of the
                                                            bit's last gate
===  =====  ==============================================  ==========================================

In release 2.1, bits 0 and 5 tie to ``eco2_high`` and the other six to their
group's TIELOx1 net. Bits 2 and 6 have no net that carries their old value
under the select on M1 to M3 alone: their D net, ``_21580_``, ``_21579_`` and
``_21616_`` all run on M4. Their nets are cut instead (``eco/cuts.tsv``): the
last M1 to M3 pieces before the moved pins are taken off, and the old wire,
with its M4 part, stays on its driver as a dead end.

Spares used (``make eco-spares``): 18 spare cells, 10 of group 1
(``spare_1_1_INVx1``, ``_2_INVx1``, ``_3_INVx2``, ``_6_NAND2x1``,
``_7_NAND2x1``, ``_8_NOR2x1``, ``_9_NOR2x1``, ``_10_AOI21x1``,
``_11_AOI22x1``, ``_15_AO22x1``), 5 of group 6 (``_1_INVx1``, ``_2_INVx1``,
``_10_AOI21x1``, ``_11_AOI22x1``, ``_15_AO22x1``) and 3 of group 7
(``_1_INVx1``, ``_10_AOI21x1``, ``_15_AO22x1``); the other 20 groups are
untouched. The TIELOx1 cells of groups
1, 6 and 7 keep their places and nets, which now also feed the change's tie
pins. The groups were chosen where the window map of release 2.0's draws
shows that a draw reaches them (section DRC windows of the change): group 1
stands beside the read-data register, groups 6 and 7 are the nearest whole
groups above it.

Routing in metal only
---------------------

``eco/route.tcl`` reads release 2.0's final DEF with the cuts made
(``eco/cut.py``), connects the spares, makes every other net's wire special
wiring of the same shapes (what stays of a cut net's wire on a special net of
its own), raises the flow's V1 guards around the supply vias and the M5
guards over the macros' pin columns, and routes the 33 changed nets alone on
M2 and M3. ``eco/splice.py`` takes their entries from that session into the
start's DEF, every other line as it was, and ``eco/final.tcl`` checks the
spliced layout again with every net whole and writes the database and
netlist. On the working tree (``make eco-layout``, about 80 s)::

    eco: revision 0x21, 33 nets changed: _09249_ _09275_ _09277_ _21537_ _21573_ _21583_ _21586_ ...
    eco: 35166 nets held as special wiring, 735975 shapes
    eco: detailed route of the changed nets, 0 violations (4 markers between a cut net's kept and new wiring set apart, 82 on the notch's edge)
    splice: 15 nets of the start replaced and 18 added
    final: the router's check: 0 violations; apart: 18 dead ends of the cut nets' kept wire, 82 markers on the notch's edge
    final: the wiring check: 0 faults; apart: 18 dead ends of the cut nets' kept wire

The 82 markers on the notch's edge are the flow's own (its routing stage
reports the same 82). The four markers set apart are where a cut net's kept
wire and its new wiring meet at the net's driver, which the session holds as
two nets; the check of the spliced layout, with one net, finds none of them.
The 18 dead ends are the ends of the two kept wires.

Sign-off's frozen check of ``arl_eco2`` against release 2.0's final layout
(``--only frozen``, 93 s): 14 of 14 items, ports, pins, pin order, outline,
base layers, clock tree and layers V3, M4, V4, M5, V5, M6, V6 and M7 with 0
changes; cells added, removed, resized and moved 0; nets rerouted 33.

The two GDS files compared layer by layer, each layer merged over the whole
die (``make eco-compare-gds``, 68 s)::

    layer M2 (20/0): differs, 298 XOR polygons, area 7.16771 um2, bbox (40.351,2.691;90.239,25.929)
    layer V1 (21/0): differs, 148 XOR polygons, area 0.047952 um2, bbox (40.356,7.47;90.162,25.812)
    layer V2 (25/0): differs, 509 XOR polygons, area 0.164916 um2, bbox (40.356,2.574;90.234,25.929)
    layer M3 (30/0): differs, 242 XOR polygons, area 4.34309 um2, bbox (40.356,2.569;90.234,25.934)
    compare_gds_layers: 4 layers differ: M2 (drawing) V1 (drawing) V2 (drawing) M3 (drawing)

M1 does not differ: the new VIA12 pads lie on M1 that stands in both
layouts (the cells' pins), so M1's merged shapes and its mask are release
2.0's. With one box added on M4 to release 2.1's GDS, the comparison fails
naming M4 (``make test-eco-compare-gds``).

What failed on the way
----------------------

* A first mapping left bits 2 and 6 out, since no net of their cones that
  carries the old value under the select runs on M1 to M3 alone.
* Routing their nets again whole, with the kept wire left as the net's own
  routing for the router to go on from, lost the M4 part: the router routed
  ``_21616_`` and the cut D net of bit 2 anew on M2 and M3 from end to end,
  over about 35 um each, and the M4 shapes were gone. The kept wire is held
  on a special net of its own since.
* With the V2 of ``_21616_`` beside pin A2 of its gate kept, the router found
  no way into A2 (DRT-0073 in its log); that V2 is cut too.
* Cutting down to the via pads left an M3 pad and an M2 pad below the
  layer's minimum area (0.000666 um2); the M3 piece of ``_21616_`` and the
  M2 piece of the D net of bit 2 before them are kept.
* The select reaches bits that tie to 0 only through a gate whose other input
  is the tie, so the timer treats those paths as cut by the constant: the
  read-back lists the select pins of those six gates among the ends of no
  constrained path. A revision that ties such a bit to 1 brings its path
  into timing: bits 0 and 5, tied to 1, are timed in release 2.1, and the
  trial, which ties bit 1 to 1, passed sign-off's slack check (section The
  trial of revision 0x22).

Timing on the way: with the kit's extraction in the router's session, the
worst setup path of ``clk`` became ``rsp_rdata[2]``'s, at 60.3 ps against
release 2.0's worst path, 66.5 ps (the same extraction); its path now runs
to group 7 and back, about 35 um each way on M2 and M3. In sign-off, that
pin's setup slack at SS is 248.0 ps in release 2.0 and 107.6 ps in release
2.1, and the block's worst path stays at +78.1 ps (section Before and
after).

The trial of revision 0x22
--------------------------

``make eco-trial`` runs the same scripts from release 2.1's final DEF with
revision 0x22 and no cut: the tie of bit 0 moves from ``eco2_high`` to
``spare_1_low``, and that of bit 1 from ``spare_1_low`` to ``eco2_high``.
The RTL is the patched RTL with ``eco/trial.patch`` (32'h41524C22)::

    eco: revision 0x22, 2 nets changed: eco2_high spare_1_low
    final: the router's check: 0 violations; apart: 18 dead ends of the cut nets' kept wire, 82 markers on the notch's edge

Sign-off of ``arl_eco2`` with ``-D eco=build/eco2/trial -D
start=build/eco2/pnr/6_final.def``, ``--only frozen,equiv,rtl`` and its own
folder, in the release run (section Release run; the trial's step took 15
minutes with its layout)::

    PASS  equiv        6 of 6 items passed, 118 s
    PASS  frozen       14 of 14 items passed, 147 s
    PASS  rtl          7 of 7 items passed, 730 s
            note: not a full proof: 60 of 24280 compare points rest on 20000 random cycles (u_departure.tat_high[10], u_departure.tat_high[11], u_departure.tat_high[12] and 57 more)

The frozen check holds every item of release 2.1 (ports, pins, pin order,
outline, base layers, clock tree, V3 to M7) with 0 changes. The trial's
layout was then timed on its own (``signoff run signoff/arl_eco2.toml
--only slack -D eco=build/eco2/trial -D start=build/eco2/pnr/6_final.def
--out build/signoff/arl_eco2_trial_slack -j 4``, 7 minutes)::

    PASS  slack        36 of 36 items passed, 404 s

Its worst paths are release 2.1's (setup +78.1 ps at SS, hold +14.7 ps at
FF). At SS, ``rsp_rdata[1]``'s D pin has 277.6 ps of setup slack, as in
release 2.1 (277.5 ps), and ``rsp_rdata[0]``'s 274.8 ps (235.6 ps in
release 2.1, where bit 0 takes the tie through ``eco2_high``). The report
gives each endpoint's worst path, so the select's own path to bit 1 was not
read apart. The trial is not a release.

DRC windows of the change
-------------------------

The deck draws 69 of the die's 345 windows of 9.65 x 9.86 um a run, chosen
by seed. ``scripts/change_windows.py`` compares release 2.0's final DEF with
release 2.1's, puts each new or removed shape of the changed nets in its
window, and names the draws whose reports show that window drawn
(``make eco-windows``, in the release run)::

    window 5,0 (48.25, 0.00) to (57.90, 9.86): new and removed shapes; drawn by build/signoff/arl_eco2/drc, build/signoff/arl_eco2_drc24/drc
    window 6,0 (57.90, 0.00) to (67.55, 9.86): new and removed shapes; drawn by build/signoff/arl_eco2_drc15/drc
    window 7,0 (67.55, 0.00) to (77.20, 9.86): new and removed shapes; drawn by build/signoff/arl_eco2_drc15/drc, build/signoff/arl_eco2_drc24/drc
    window 4,1 (38.60, 9.86) to (48.25, 19.73): new shapes; drawn by build/signoff/arl_eco2_drc15/drc
    ...
    window 7,2 (67.55, 19.73) to (77.20, 29.59): new shapes; drawn by build/signoff/arl_eco2_drc24/drc
    ...
    change_windows: 15 windows hold a new or removed shape of the change; 15 drawn by the 3 draws given

The default draw of the whole sign-off reaches 11 of the 15 windows; seeds
15 and 24 (``make eco-drc-seeds``) reach the other four, 6,0, 7,0, 4,1 and
7,2. The seeds were chosen from release 2.0's draws with the same seeds,
whose windows they repeat (run record Release 2.0 sign-off). All three draws
pass with no judged marker; the markers in the 13 rules that stock blocks
break too, which the deck does not judge, number 83,467 in the default draw,
as in release 2.0's default draw, and 81,928 and 77,721 in seeds 15 and 24.
With the default draw alone the map fails (``make test-eco-windows``)::

    change_windows: FAIL not drawn: 6,0 7,0 4,1 7,2

Groups 1, 6 and 7 stand in windows 5,0, 4,2 and 9,2, which the default draw
reaches. The windows over the memories, which no draw of any release has
reached, hold no shape of the change.

Release run
-----------

Commit 2008590 was run from a clean clone, with an empty ``build/`` (a
folder of its own) and an empty HOME, on 15 cores, in these steps:

#. ``make signoff THREADS=8`` (2 h 0 min): synthesis, release 2.0's layout,
   views, the whole sign-off of ``arl`` and the own checks; then release
   2.1's start check, change, layout, synthesis of the patched RTL as the
   reference, the whole sign-off of ``arl_eco2`` and the own checks on its
   layout.
#. ``signoff run signoff/arl_eco2.toml --release --out
   build/signoff/release-eco2 -j 8`` on that build (52 minutes), beside
   ``make eco-drc-seeds THREADS=3`` and then ``make eco-trial THREADS=3``.
#. ``make readback``, ``make eco-readback``, ``make eco-dropin``, ``make
   test-readback`` (on release 2.0's views), ``make eco-pin-access`` and
   ``make test-pin-access`` with release 2.1's abstract, ``make
   eco-compare-gds`` and ``make test-eco-compare-gds``, ``make
   test-eco-start``, ``make test-eco-clock-net``, ``make eco-windows`` and
   ``make test-eco-windows``, ``make eco-spares``, ``make spares`` and
   ``make test-spares``, ``make eco-id-test``, ``make eco-xcheck``, ``make
   test-own-checks`` on release 2.1's layout, ``make eco-picture``, and
   ``scripts/cell_power.py`` and ``scripts/cell_kinds.py`` on both releases.
#. The trial's slack on its own folder (section The trial of revision 0x22).

Every step ended with status 0 but ``scripts/cell_power.py`` (below).
``make signoff``::

    SIGNOFF PASS arl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    eco start: build/pnr/6_final.def is release 2.0's final DEF (sha256 be94eddaf6dad4b71dbabdb849aeb2fa12857270d748d5e73f05fc3c609af4b8)
    eco: revision 0x21, 33 nets changed: _09249_ _09275_ _09277_ _21537_ _21573_ _21583_ _21586_ ...
    eco: detailed route of the changed nets, 0 violations (4 markers between a cut net's kept and new wiring set apart, 82 on the notch's edge)
    SIGNOFF PASS arl_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults

The start's DEF, rebuilt from the release's files on this machine, has the
checksum of release 2.0's release run. All eight own checks passed on both
layouts (``runs/signoff/release21-own-checks.txt`` for release 2.1). The
release run of ``arl_eco2`` passed the release bars with the same 30 checks
(``SIGNOFF PASS arl_eco2: 30 passed``), and the record check held against
``runs/signoff.csv``, recorded on main's build of the same commit. Excerpts:
``runs/signoff/release21.txt`` (``arl_eco2``) and
``runs/signoff/release21-arl.txt`` (``arl`` in the same run).

The drop-in comparison with release 2.0 (``make eco-dropin``)::

    compare_abstracts: PASS build/eco2/handoff/arl.lef replaces build/handoff/arl.lef: signal pins equal 182 of 182, supply pins equal 2 of 2, 230 shapes compared
    slow: 180 port arcs, 0 figures moved by more than 1.0 ps, largest 0.1 ps
    fast: 180 port arcs, 0 figures moved by more than 1.0 ps, largest 0.1 ps
    compare_port_timing: PASS every functional port arc within 1.0 ps at both corners

The read-back of release 2.1's views (``make eco-readback``) passed: port
timing of each model within 5 ps of the block's at both corners, the
abstract, the GDS, the stack set-up script, and the netlist with its
parasitics at SS in both modes and at FF in the functional mode. That
netlist read-back, the layout tool's timing of release 2.1's final layout
with its hand-off parasitics, gives a worst setup slack of +78.1 ps at SS
and a worst hold slack of +15.0 ps at FF, against sign-off's +78.1 and
+14.7 ps, so release 2.0's target for the flow against sign-off (within
5 ps and 2 ps) holds on release 2.1. The final stage's own report (+60.3 ps
at SS) uses the router's extraction, as release 2.0's final stage (+66.5
ps) does. The
pin-access trial reached all 182 signal pins and 132 supply landings with
no violation at a pin, and refused the abstract with ``evt_valid`` buried.
The spare listing of release 2.1 names the 18 spares used in groups 1, 6
and 7 and 20 groups untouched; ``make spares`` lists release 2.0's 23 whole
groups, and ``make test-spares`` refuses a DEF without spares.

``scripts/cell_power.py`` on sign-off's power tables, the memories apart::

    mW on the workload            internal switching   leakage     total
    release 2.1: cells               2.633     1.703     0.042     4.377
    release 2.0: cells               2.633     1.702     0.042     4.377
    cell_power: FAIL standard cells draw 4.377 mW, 0.0% over release 2.0's 4.377 mW

The script fails any rise over its reference. Release 2.1's standard cells
draw 4.3774 mW against release 2.0's 4.3765 mW, 0.0008 mW more, from the 18
spares that now switch with each read. Release 2.0's target, no higher than
release 1.1's 4.424 mW (run record Release 2.0 sign-off, section Standard-cell power),
holds: 1.1% under. Release 1.1's table was not rebuilt in this run; its
figure is taken from that record. The whole block draws 64.064 mW in both
releases.

``scripts/cell_kinds.py`` counts the same cells of each kind in both final
DEFs (34,178 standard cells, 368 spares among them, 1,346 hold buffers);
only the file names in the header differ.

Before and after
----------------

Release 2.0's figures are those of ``arl`` and release 2.1's those of
``arl_eco2``, both in the release run of 2008590 (SS: 0.63 V, 100 C; TT;
FF; functional mode unless named):

==============================================  =================  =================
figure                                          release 2.0        release 2.1
==============================================  =================  =================
placed standard cells                           34,178             34,178 (0 added,
                                                                   removed, moved or
                                                                   resized)
spare cells used                                0 of 368           18 of 368
nets routed again                               --                 33
wire length                                     262,980 um         263,550 um
masks                                           --                 V1, M2, V2, M3
setup WNS at SS / TT / FF                       +78.1 / +393.5 /   +78.1 / +393.5 /
                                                +487.1 ps          +487.1 ps
hold WNS at SS / TT / FF                        +16.0 / +18.7 /    +16.0 / +18.7 /
                                                +14.7 ps           +14.7 ps
output setup at SS / TT / FF                    +385.0 / +500.0 /  +385.0 / +501.0 /
                                                +566.5 ps          +566.5 ps
``rsp_rdata[2]`` D setup slack at SS            248.0 ps           107.6 ps
mean register arrivals, ``clk`` at SS / FF      263.2 / 159.8 ps   263.2 / 159.8 ps
port arcs of the timing models, largest move    --                 0.1 ps (180 a
against release 2.0                                                corner)
power on the workload at TT                     64.064 mW          64.064 mW
standard cells of it                            4.3765 mW          4.3774 mW
static IR drop, VDD / VSS                       1.88 / 1.69%       1.88 / 1.69%
hold buffers                                    1,346              1,346
DRC: default draw, judged markers               0 (69 windows)     0 (69 windows,
                                                                   11 of the 15 of
                                                                   the change)
DRC: further draws over the change              --                 seeds 15 and 24,
                                                                   0 judged markers
shapes in the GDS                               394,316            394,751
==============================================  =================  =================

The shift mode's figures are the same in both releases but for the output
setup at TT (+6,728.2 and +6,729.2 ps).
