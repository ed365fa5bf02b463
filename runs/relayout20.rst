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
before it was routed in detail. The first layout's release run (commit
9106ac9) took run I, whose flow is commit af4772d; it signed off but was not
a drop-in replacement, as its pins had moved. The second layout, run R
(section The second layout), whose flow is commit fce74fb, draws every pin
exactly as release 1.1 has it and signed off from a clean checkout, but left
the own clock tree check 0.01 ps over its limit, heap level 1 in two parts
and two spare groups split. The third layout, run V (section The third
layout), whose flow is commit 89662ac, mended those three at their causes
and signed off from a clean checkout, but its slow timing model asked 6.8 ps
more setup at ``s_axi_arvalid`` than the block's own timing. The release's
layout is run Y (section The fourth layout), whose flow is commit c18c23b:
run V's layout, with the ECO stage giving each output that shared its net
with gates inside a buffer of its own.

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

Three attempts at the standard-cell power on run I's placement (J, K and N)
each broke another target, so the first layout stayed 0.2% over release
1.1's. The second layout (run R) meets it without those changes: its tree
has 561 buffers against run I's 596, and sign-off's clock power is 1.445 mW
against 1.599 and release 1.1's 1.511 (section Results).

The second layout: release 1.1's pins and port timing
------------------------------------------------------

The first layout's release run (commit 9106ac9) failed the drop-in checks, so
the layout was done again from the floorplan on (commits 235316e and
fce74fb). A table of kept places, ``flow/release11_places.tsv``, is generated
by ``flow/release11_places.tcl`` (``make release11-places``) from release
1.1's final DEF as ``make release-1.1`` rebuilds it: every signal pin's layer,
shape, place and status, and every register on a functional port's path with
its place and its clock latency at SS by release 1.1's sign-off parasitics.
The floorplan stage draws each pin from it exactly; ``place_pins`` no longer
runs. A second table, ``flow/release11_ports.tsv``, is generated by
``scripts/release11_ports.py`` (``make release11-ports``) from release 1.1's
read-back: each functional port's setup and hold need or latest and earliest
clock-to-output at SS and FF. Three ways to bring the port arcs back to
release 1.1's were then each laid out to the end and read back
(``make readback-timing`` with the hand-off extraction, against release
1.1's models), with the pins drawn from the table in every run:

==========  ==================================================  ===========================================
run         change                                              result
==========  ==================================================  ===========================================
P           the 191 port registers fixed at release 1.1's       first try: global route overflow of 2 (M2,
            places during global and detailed placement, and    one gcell under the table banks' lower
            release 1.1's port figures as repair targets from   edge, where release 1.1's event and grant
            the trees on: a second budget a port, against the   registers stand); second: 1 (same strip);
            clock at the block's pin, that the repair meets     third, with a 50% partial blockage over
            with its margins exactly when the figure is no      the 6 um strip (cut at taps and held
            worse than release 1.1's plus 2 ps (the corner      registers): routed clean. The targets held
            with the most room for each budget, since one       the chip-tightening side (worst 52 ps
            delay serves both corners)                          against 140), but 546 of the 616 figures
                                                                moved by more than 5 ps: the inputs' hold
                                                                repair at FF added whole buffers on pins
                                                                that now sit next to their registers, and
                                                                their setup needs rose by 20 to 45 ps at
                                                                SS; 1,465 hold buffers (432 on port paths)
                                                                broke the bound of 1,385; rejected
Q           the held registers without the targets              283 figures over 5 ps (103 tighter for the
                                                                chip, up to 164 ps on ``gnt_member[0]``);
                                                                1,322 hold buffers; routed setup +45.2 ps;
                                                                one supply cut pair left beside a flop;
                                                                the models' read-back differed from the
                                                                block by 7.9 ps on ``s_axi_arvalid``;
                                                                rejected
R           pins from the table alone, the strip's blockage     289 figures over 5 ps (126 tighter, up to
            kept, every other setting as run I                  87 ps on ``gnt_member[2]``); 1,156 hold
                                                                buffers; routed setup +71.6 ps, FF hold
                                                                +14.9 ps after the ECO stage; read-back
                                                                passes; frozen check and abstracts pass;
                                                                the release's layout
S           run R with the port targets                         498 figures over 5 ps (218 tighter, up to
                                                                36 ps on ``evt_length[4]``): the hold
                                                                repair of the AXI inputs overshot by one
                                                                buffer (about 21 ps at SS), so their setup
                                                                needs rose by up to 25 ps; 1,301 hold
                                                                buffers; rejected
T1          run R's ECO stage takes each clock leaf buffer      the latest register arrival rose from
            with a register later than 291 ps at SS (timed as   295.1 to 300.9 ps by the stage's timer:
            built) one size up, BUFx12 to BUFx16f               the larger leaves load their parents, and
                                                                every leaf under them comes later;
                                                                rejected
T2          run R's ECO stage raises each clock gate with a     295.1 to 302.9 ps: the four gates moved
            register later than 291 ps one tree level, from     onto one branch net (``clknet_3_0__f_clk``),
            its leaf net to the leaf buffer's input net         whose longer wire made all of that
                                                                branch's 13 gates and their leaves later;
                                                                rejected
U           run R without the strip's blockage                  the spare groups stay whole, but the own
                                                                clock tree check reads 297.1 ps (limit
                                                                294.1, extraction of the working tree),
                                                                1,348 hold buffers and one supply cut pair
                                                                left beside a flop; rejected
==========  ==================================================  ===========================================

Of the 616 timed figures of the 163 functional ports (two a port at each
corner where a path is timed), the first layout (run I, read back with sign-off's
parasitics) moved 250 by more than 5 ps and run R 289. None of the three
attempts came within 5 ps, so the port timing target stays missed. What
limits it: a figure follows the capture or launch register's clock arrival
and the port path's delay, and release 1.1's port paths carry the 281 hold
buffers that its own layout placed. A new layout reproduces neither: the
repair adds delay in whole buffers of about 11 ps at FF and 21 ps at SS, so
one knob a port cannot hold both figures of both corners within 5 ps, and
the registers' clock arrivals in run P, held at release 1.1's places, still
differed by up to 20 ps. The held registers and the port targets stay in
the flow as settings, off (``place(held)`` and ``port_targets(file)``
empty), with these runs as their reasons.

The strip's blockage is set as a partial one of 50%, but the legalizer takes
its sites away whatever the density: run R has 54 cells in the strip where
run I had 1,830. Heap level 1, which had stood there in run I, went partly
up the column beside the notch, so the picture by unit shows it in two
parts. Two spare groups stood on lattice points there, and the legalizer
moved their cells far: group 10's 15 cells to the top of the channel
between table banks 0 and 1, 98 um away, leaving its BUFx2 below, and one
NOR2x1 of group 5 by 95 um (``make spares`` refuses a group more than 20 um
across). Without the blockage (run U) the groups stayed whole, but the
clock tree came out later (own check 297.1 ps against run R's 294.1 ps,
both on the working tree's extraction), so run R stays the release's layout
with these listed; the blockage is the first thing the next layout should
drop, with the tree's late gated branches mended in the tree stage. The
channel blockages between the table banks and between the heap memories,
which every release has had, are set the same way: run R's two table
channels hold no cell at all. The heap gaps were not counted.

Run R's clock tree meets release 1.1's mean arrivals by sign-off (``clk``
260.9 and 159.1 ps, ``cfg_clk`` 273.8 and 151.5 ps at SS and FF) and has
less skew than run I (38.8 against 45.1 ps by the own check), but the own
clock tree check reads its latest register arrival at SS, timed as built,
at 294.13 ps against its limit of 25% of the period, 294.12 ps, so that
check fails by 0.01 ps. The 201 registers later than 291 ps sit behind the
stage gate of heap level 2 and the count and fetch gates of level 4, whose
sub-trees add a buffer level to the tree's far branch. The tree has no
padding at its root, and its root buffer is the one of the three sizes
that measured earliest, so the whole tree cannot come earlier there, nor
should it: its mean stands 0.5 ps under release 1.1's by sign-off. Two
attempts in the ECO stage (T1, T2) made it later, since each loaded a
branch that many other leaves share; they were not kept. The next attempt
belongs in the tree stage, where the gated sub-trees can be balanced before
routing, and it needs a release run of its own.

The third layout: the gated branches and the strip
---------------------------------------------------

Run R's three layout items were read from its databases before anything was
changed (commit 89662ac):

* The clock tree. The 201 registers later than 291 ps at SS stand behind
  clock gates of heap levels 2 to 4 (stage, fetch, count and record gates).
  The tree builder gives each gate's registers a sub-tree of their own, led
  by a BUFx16f or BUFx12 that the gate, the ICGx1 that the RTL
  instantiates, drives slowly; on run R's post-tree database those
  registers came up to 30 ps after the mean by the stage's estimate. Trying each late
  gate's other sizes on that database, with and without its sub-tree's root
  buffer (the gate then drives the root buffer's loads itself), brought the
  gated registers 6 to 14 ps earlier and the latest register of the tree
  from 300.0 to 290.2 ps by the estimate; the ICGx1 without the root buffer
  was always slower.
* Heap level 1 and the two spare groups. The legalizer takes the sites of
  the banks' strip blockage away whatever its density (section The second
  layout), and the held registers that it was added for are off.

The tree stage now has a step for the gated branches (``flow/cts.tcl``,
settings ``cts(gate_sizes)``, ``cts(gate_window)`` and
``cts(gate_passes)``): once the macro clock buffers and the moved port
registers hang on the tree, each clock gate whose registers come more than
15 ps after its clock's mean at SS tries ICGx1 to ICGx5, each with and
without its sub-tree's root buffer, and keeps whichever brings its own registers
earliest while the other registers under its parent net come no later by
more than 0.5 ps; the trees are then aimed and padded as before. The first
trial ran the step right after the tree builder, where no gate was late:
the macro clock buffers and moved port registers that hang on the tree
afterwards load the branches that feed the heap's gates, so the step runs
after them. The strip's blockage is off (``macros(bank_strip)`` empty). A
flop whose SE cut meets its rail's last supply array either way round now
moves along its row to the nearest free place clear of every array
(``route(v1_shift_sites)``, 40 sites at most): run V's first route left two
such flops, whose cuts the deck would have found, and with the shift none
is left.

==========  ==================================================  ===========================================
run         change                                              result
==========  ==================================================  ===========================================
V           run R without the strip's blockage, with the        eight gates of heap levels 1 and 3 to 5
            gated branches' step and the supply-cut shift       became ICGx4 without their sub-trees'
                                                                root buffers, their latest registers 8
                                                                to 11 ps earlier;
                                                                own clock tree check: latest arrival
                                                                288.3 ps (limit 294.1), skew 35.6 ps;
                                                                1,346 hold buffers; every spare group
                                                                whole; level 1 one part in the picture by
                                                                unit; setup +78.1 ps and FF hold +14.7 ps
                                                                by sign-off; 262,977 um of wire (run R
                                                                283,012); the third layout, and run Y's
                                                                start
W           run V with a 20 x 14 um region for level 1's 207    the placement turned round: levels 6 and 8
            registers below table banks 2 and 3                 each in two parts, setup +13.1 ps after
                                                                the trees (a level 7 to level 6 path
                                                                captured 40 ps early), 194 hold buffers at
                                                                macro pins, one flop left beside a rail's
                                                                last supply array; rejected
X           run V with release 1.1's port figures as targets    376 figures over 5 ps (179 tighter for the
            on their setup side only (an input's setup need,    chip, up to 84 ps on ``gnt_member[1]``'s
            an output's latest clock to output), since the      earliest clock to output): the repair sped
            hold side had overshot in runs P and S; read from   the port paths far past their targets
            run V's worst figure, ``gnt_member[6]``'s output,   (``gnt_member[1]``'s latest 558.0 to
            which an INVx1 and two INVx1 of the repair drive    460.0 ps at SS, ``s_axi_wvalid``'s setup
            over a 10 fF wire (slews 109 to 139 ps at SS)       need 212.5 to 94.0 ps), as each upsized or
            where release 1.1 has an INVx3                      new cell moves a path in steps of tens of
                                                                ps; by the stages' reports 1,037, 215 and
                                                                78 hold buffers, setup +53.0 ps after the
                                                                trees; rejected
==========  ==================================================  ===========================================

Run X was the fourth attempt at the port timing. Against release 1.1's
read-back, run V moves 223 of the 616 figures by more than 5 ps, 100 of them
in the direction that tightens the chip's timing; the worst is
``gnt_member[6]``'s latest clock to output at SS, 477.0 to 614.6 ps, and the
grant outputs make up the 18 largest moves at SS. Their paths are slack by
hundreds of ps against the port budgets, so no repair sizes them, and the
inverters that synthesis and the repair left on them drive the wire to the
notch edge slowly. A target on the setup side only speeds them up, but past
release 1.1's figures rather than to them, and the earliest figures move
with the latest, so run X moved more figures than run V. The setting that
run X used (a choice of sides in ``apply_port_targets``) was not kept in the
flow; the port targets stay off.

Sign-off's equivalence checks (equiv and rtl) and the structure check pass
with the resized gates, which the RTL instantiates as ICGx1, as the release
run shows.

Run V's picture by unit numbers level 1 once, but 40 of its 207 registers
still stand up the column between bank 3 and the notch (run R: 52), below
the picture's threshold for a part of its own (half the densest spot's
count); the departure loop, which reads the heap's root, and level 2, above
the banks, pull the level both ways. Held in a region of its own (run W),
the level moved the rest of the heap apart, so it stays free.

The read-back of run V's views found one figure over its tolerance: the slow
model's setup need at ``s_axi_arvalid`` is 149.9 ps where the block's own
timing reads 143.1 ps (+6.8 ps against 5 ps). The model is pessimistic
there, on the side that only costs the chip margin. The AXI handshake
inputs, which steer the slave's clock gates, read 3 to 7 ps over the block
in the slow model (run R: up to 3.7 ps), every other arc within 0.1 ps.
The model writer gives 149.9 ps whatever the input delays are, and with the
paths to the two worst endpoints (``u_axi.s_axi_bvalid`` and the read
response gate's enable) cut by false paths; the block's worst path reads
143.05 ps with either extraction, and no path from the port reads more.
Later probes on the release run's layout, each writing a model in a session
of its own, found more: the model writer warns that it leaves out path
exceptions with ``-to`` or ``-through``, which is why the false paths did
not move it; with the derates off, the model reads 121.0 ps for a rising
and 112.1 ps for a falling input against the block's 118.0 and 106.2 ps
(3.0 and 5.9 ps over); and with the enable checks of the AXI slave's four
clock gates disabled, the rising figure reads 118.6 ps against the block's
111.0 ps at ``u_axi.s_axi_bvalid``, so the gap is not the gates'. With the
derates off, ``s_axi_awvalid`` and ``s_axi_wvalid`` agree within 0.1 ps for
a rising input but read 3.6 ps over for a falling one, ``evt_valid`` agrees
both ways at every input slew tried (0 to 40 ps), and holding ``scan_en`` at
0 while the model is written changes nothing. Which
term the writer counted differently was not found in run V's release run
(commit 89662ac), whose read-back stayed failed on this figure; section The
fourth layout gives the cause and the fix.

The fourth layout: outputs that feed gates inside
-------------------------------------------------

The gap was traced on run V's release build, each model written in a
session of its own and each block figure read in the same constraints:

* A model written from the clocks, the output loads and the derates alone
  reads the same 149.92 ps for a rising and 143.41 ps for a falling input,
  so no other line of the constraints is the cause. The block reads 143.05
  and 138.26 ps.
* The block's worst path from ``s_axi_arvalid`` runs through an AND2 whose
  other input is ``s_axi_arready``'s net, and further on through an AO32
  whose other input is ``s_axi_bvalid``'s net, to the register of
  ``s_axi_bvalid``. Four outputs share their net with gates inside the
  block: ``s_axi_arready``, ``s_axi_bresp[1]``, ``s_axi_bvalid`` and
  ``s_axi_rvalid``, each driven by an INVx1 that drives the pin and one or
  two gates.
* With the load on the AXI outputs raised in the block's timing, the figure
  follows the load: 143.05 / 138.26 ps at 10 fF (the functional load),
  145.11 / 139.84 at 20 fF, 150.32 / 143.69 at 46 fF and 159.14 / 150.86
  at 92 fF. The model's two figures both fall at about 44 fF. A model
  written with the outputs' load set to 0 or 92 fF reads the same 149.92
  and 143.41 ps: the model writer does not take the constraints' load on
  the outputs when it writes the input checks. The 44 fF on the pin, with
  the net's own wire, come near the INVx1's load limit of 46.08 fF, which
  the writer may take; that was not confirmed.
* Checked and ruled out: the input slew of every other input (0 to 320 ps)
  moves nothing; taking the read address gate's enable off the AND2's net
  leaves the same gap at the next endpoint.
* OpenSTA's own model writer (``sta`` 3.1.0), tried as a stand-in on the
  same netlist and parasitics, writes scalar checks without the input-slew
  axis and leaves the derates out (117.98 ps at ``s_axi_arvalid``, the
  block's figure with no derates), so it would serve the chip worse; the
  flow keeps the router's writer.

The model is right to be pessimistic there: the chip's load on those four
pins reaches the block's own paths, and the block is signed off with 10 fF
on them. The fix is at the cause: the ECO stage gives each output whose net
also feeds gates inside a buffer at its pin that drives the pin alone
(``flow/eco.tcl``, setting ``eco(output_buffer)``, a BUFx4 in LVT), and the
old driver keeps the gates; the port's net keeps the port's name. The
stages before the ECO are unchanged, so the release build rebuilt run V's
routed database exactly.

==========  ==================================================  ===========================================
run         change                                              result
==========  ==================================================  ===========================================
Y           run V's routed database through the ECO stage with  4 buffers added, 88 cells changed and 175
            the output buffers                                  nets routed again (run V: 84 and 167),
                                                                0 router violations; setup +78.1 ps at SS
                                                                and hold +14.7 ps at FF by the stage, as
                                                                run V; read-back of the timing models
                                                                passes, worst differences +0.9 ps (a
                                                                latest clock to output) and +0.1 ps
                                                                (setup needs); the release's layout
==========  ==================================================  ===========================================

Results
-------

Release 1.1's figures come from its release run (commit 59ed052) and its
rebuild (``make release-1.1``), those of release 2.0's first layout from run
I and its release run (commit 9106ac9), those of its second layout from run
R and its release run (commit fce74fb), those of its third layout from run
V and its release run (commit 89662ac), whose tree stage resized the same
eight gates to the same sizes and whose sign-off recorded the same wire
length, slack and power as run V's record (``runs/signoff.csv``), and
release 2.0's from its release run from a clean checkout of commit c18c23b,
whose layout is run Y's: the stages up to routing rebuilt run V's routed
database exactly, and the ECO stage changed the same 88 cells. Hold buffers by class and cells by kind are the own
scripts' counts on the final DEFs, the standard-cell power is
``scripts/cell_power.py`` on sign-off's instance table, and the port figures
are ``scripts/compare_port_timing.py`` against release 1.1's read-back.

====================================  ===============  ===============  ===============  ===============  ===============
figure                                release 1.1      2.0, first       2.0, second      2.0, third       release 2.0
                                                       layout (run I)   layout (run R)   layout (run V)   (run Y)
====================================  ===============  ===============  ===============  ===============  ===============
hold buffers, scan hop within a leaf  52               265              234              308              308
hold buffers, scan hop across leaves  3,149            328              302              290              290
hold buffers, port path               281              269              258              282              282
hold buffers, macro pin               9                8                21               24               24
hold buffers, functional              779              377              341              442              442
hold buffers in all (bound 1,385)     4,270            1,247            1,156            1,346            1,346
hold buffers up to the trees, on      3,972, 254, 44   920, 264, 63     977, 120, 59     1,070, 197, 79   1,070, 197, 79
global routes, in the ECO (by name)
standard cells placed                 37,349           34,103           33,910           34,174           34,178
flops, clock gates                    7,648, 110       7,648, 110       7,648, 110       7,648, 110       7,648, 110
clock tree buffers                    606              596              561              564              564
other buffers and inverters           8,590            8,483            8,509            8,590            8,594
logic cells                           15,484           15,404           15,333           15,329           15,329
spare cells                           368              368              368              368              368
standard-cell power at TT (mW):       2.660, 1.723,    2.682, 1.713,    2.561, 1.766,    2.633, 1.702,    2.633, 1.702,
internal, switching, leakage, total   0.041, 4.424     0.040, 4.435     0.041, 4.367     0.042, 4.376     0.042, 4.377
setup at SS, sign-off / flow (ps)     +53.4 / +36.0    +86.9 / +86.4    +71.8 / +71.6    +78.1 / +78.1    +78.1 / +78.1
hold at FF, sign-off / flow (ps)      +13.9 / +12.3    +14.0 / +15.0    +14.9 / +14.9    +14.7 / +14.7    +14.7 / +14.7
hold at SS, sign-off (ps)             +27.5            +15.3            +20.0            +15.9            +16.0
mean register arrival ``clk``,        261.4 / 159.2    264.2 / 161.3    260.9 / 159.1    263.2 / 159.8    263.2 / 159.8
SS / FF (ps)
mean register arrival ``cfg_clk``,    271.8 / 154.3    274.4 / 151.7    273.8 / 151.5    274.8 / 151.1    274.7 / 151.1
SS / FF (ps)
clock skew, port skew (ps)            30.4, 15.1       43.8, 24.4       39.8, 26.1       32.9, 15.4       32.9, 15.4
own check: skew, latest arrival (ps)  29.6, 282.4      45.1, 290.6      38.8, 294.13     35.6, 288.3      35.6, 288.3
(limit 58.8, 294.1)
static IR drop VDD, VSS               2.34%, 1.81%     2.45%, 2.26%     2.35%, 2.45%     1.88%, 1.69%     1.88%, 1.69%
read-back of the timing models:       4.3 ps           within 5 ps      within 5 ps      6.8 ps at        0.9 ps
largest model minus block                                                                ``arvalid``
pins against release 1.1              (itself)         115 moved        all equal        all equal        all equal
port figures over 5 ps from 1.1's     (itself)         250 of 616       289 of 616       223 of 616       222 of 616
(tighter for the chip; worst)                          (106; 139.7 ps)  (126; 87.1 ps)   (100; 137.6 ps)  (96; 137.6 ps)
heap levels in the picture by unit    (7 apart from    one part each    level 1 in two   one part each    one part each
                                      its memory)                       parts
spare groups more than 20 um across   (ECO places)     0                2                0                0
scan chains (flops)                   120, 1,097,      120, 1,075 or    120, 1,075 or    120, 1,075 or    120, 1,075 or
                                      1,072 (x 4),     1,076 (x 7)      1,076 (x 7)      1,076 (x 7)      1,076 (x 7)
                                      1,071, 1,072
wire length (um)                      256,164          261,546          283,012          262,977          262,980
====================================  ===============  ===============  ===============  ===============  ===============

Release 1.1's flow read setup on its routed stages with the router's own
extraction, and its FF hold is the flow's timer on sign-off's parasitics.
Release 2.0's flow figures are its ECO stage's, on OpenROAD's extraction;
its ECO stage reads setup at SS and hold at FF equal to sign-off's (R30).

The standard-cell power is sign-off's instance table on the workload at TT,
memories apart (``scripts/cell_power.py``). Release 2.0 draws 0.047 mW
(1.1%) less than release 1.1 (the four output buffers add 0.001 mW to run
V's figure): internal power falls by 0.027 mW, with 564
tree buffers against 606 and a third of the hold buffers, and switching by
0.021 mW with 3% more wire; which nets switch less was not traced.

The worst setup path at SS runs from the departure loop's VT charge to a
table bank's write data (``u_departure.vt_charge[0]`` to
``u_table.bank_write_data[67]``, +78.1 ps by sign-off). The worst hold path
at SS ends at the AXI slave's read data register (``u_csr.rsp_rdata[28]``
to ``u_axi.s_axi_rdata[28]``, +16.0 ps), and at FF at an event input's
register (``evt_length[1]`` to ``u_event.arrival_length[1]``, +14.7 ps).
``make worst-paths`` in the release run gives them in full.

Run V's wire is 7% shorter than run R's, and within 1% of the first
layout's, with release 1.1's pins; the strip's blockage is the one change
to the placement between runs R and V. Which nets had grown in run R was not
traced.

The picture by unit that the release run drew (``make picture-units``)
shows every heap level in one part, with level 7 beside its memory; 40 of
level 1's 207 registers stand up the column beside the notch. The spare
groups are listed in the integration notes, each within 20 um.

Apart from the port timing, release 2.0's layout met every target, and its
views' read-back passes: the worst difference between a model and the
block's own timing that it reports is +0.9 ps, and the clock tree arcs
agree within 0.1 ps. Of the
four buffered outputs, three leave 15.2 to 16.4 ps earlier at SS than in
run V (latest clock to output: ``s_axi_bresp[1]`` 468.0 to 452.1 ps,
``s_axi_rvalid`` 460.2 to 443.8 ps, ``s_axi_bvalid`` 461.0 to 445.8 ps) and
``s_axi_arready`` 1.1 ps later (435.7 to 436.8 ps); 222 of the 616 port
figures lie more than 5 ps from release 1.1's (run V: 223), 96 of them
tighter for the chip.
