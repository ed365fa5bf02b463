=================
ARL design review
=================

The plan was reviewed against the requirements before design work began, by
working concrete cases through it and recomputing its budgets. Each finding
has a failing case, and the ARL specification describes the plan as fixed. A
second review of the plan, after the block was built, worked four more cases
(R14 to R17). Each held for the plan. Their tests were run on the design as
it then stood, where R16 passed and the other three failed, and the design was
fixed at the cause. A third review read revision 3 of the specification and
worked four more cases (R18 to R21) without running anything. Their tests
failed on the design for R18 and R20, which were fixed in the RTL, and passed
for R19 and R21, whose rules were settled in the specification. The first
change after release 1.0, an unbiased VT charge by a dither carry done as an
ECO on the routed layout, was reviewed as a plan in the same way, and five
cases (R22 to R26) were worked by hand. Each is met in release 1.1, and each
has its run on the ECO layout or its patched bench. The plan for release 2.0,
release 1.1's design laid out anew as a drop-in replacement, was reviewed in
the same way, and five cases (R27 to R31) were worked by hand, four of them
in the plan's own section. Each has its run on release 2.0's layout (commit
c18c23b, run Y of the run record Release 2.0: the layout done again, which
is run V's layout with four output buffers added in the ECO stage). R28 to
R31 are met there, and R27 only in part: the mean clock arrivals stay within
5 ps of release 1.1's, but the port timing does not, after four attempts.
The plan for release 2.1, release 2.0's routed layout with the ID register's
revision byte made in metal only from its spare cells, was reviewed in the
same way, and five cases (R32 to R36) were worked by hand. Each has its run
on release 2.1's layout (commit 2008590, run record Release 2.1: the
revision in metal only), and the last column gives its result. Release 3.0
mends three more cases (R37 to R39), two in the RTL and one in the
interface's rule for the queue manager, and is laid out anew. Each names its
run in release 3.0's bench, and the last column gives its result on release
3.0's RTL and bench and the failure that the same run shows before the mend.

.. csv-table::
   :header: "id", "failing case", "severity", "fix", "covered by, result"
   :widths: 5, 34, 9, 28, 24

   "R1","An event in its aggregate's removal slot is merged into the
   write-back, but the event unit sees in-heap set and inserts nothing, so the
   row stays backlogged out of the heap.","serious","The loop decides at C6, on
   the merged row, whether the aggregate stays, and the event unit never
   inserts the loop's row.","offsets run"
   "R2","Packets that find their members empty cost two events and two slots
   each, which caps the block at 53 Mpps against 60 Mpps.","serious","A grant
   consumes the head, and an aggregate left without a backlogged member leaves
   the heap in its own departure.","empty run (cycles per departure,
   ``evt_ready``)"
   "R3","A saturated charge of 2^21 - 1 behind a late root puts two keys over
   half the window apart. The order inverts and nothing departs for 2.5
   ms.","serious","TAT and VT saturate at ``now`` + 2^20 - 1, ``now`` holds
   while the loop cannot depart (since R14, only once the head lags by 2^19
   ticks), and the floor keeps every lag below 2^20.","wrap and stall runs"
   "R4","Charging from the departure cycle loses lateness. An aggregate set to
   one 64-byte packet per 43 cycles departs every 48, at 89.6% of its
   rate.","serious","TAT and VT charge from max(time, ``now`` - W), with a
   bounded lateness allowance W.","delivery run, and wrap run for lateness
   near W"
   "R5","With BE idle, an LL VT at a large shift builds a lead past half the
   window and reads as behind ``now``, so LL goes first far over its
   share.","moderate","The stored lead saturates at ``now`` + 2^20 - 1, as for
   R3.","member run"
   "R6","Saturating the scaled increment at 16 bits (0x2000 with LL shift 4)
   gives LL one departure in 8 instead of one in 16.","moderate","A write whose
   scaled increment would overflow 16 bits is refused with SLVERR.","member
   run"
   "R7","After a core reset rows still read in-heap with an empty heap, and an
   initialization during traffic can put an aggregate in the heap twice and
   overflow it.","serious","After a core reset and on INIT, events stop while a
   sweep resets every row, the heap is cleared with the loop idle, and the QM
   reports its members again.","resets and random runs"
   "R8","A ready is still high while its logic resets, a core reset strands an
   AXI write without a response, and after a configuration reset the core
   returns an old response.","serious","Each ready drops a ``cfg_clk`` period
   before its logic resets, a stranded transaction gets SLVERR, and the core
   discards traffic during a configuration reset.","resets run"
   "R9","A drop event while the member's grant is still queued clears its
   waiting state, and the member is granted twice.","moderate","An event for a
   member with a queued grant is discarded, and the loop's grant wins over a
   merged event.","offsets run"
   "R10","The C5 step (wrap compare, select and add) arrives at 1,148 ps
   against 1,132 ps required at the slow corner, before
   wires.","moderate","``now`` is sampled at C0, the floor compares move to C3
   and C4, and C5 only saturates, selects and adds (748 ps).","setup at the slow
   corner met by 77.6 ps at placement (the run record of the trial synthesis
   and placement) and by 58.0 ps at sign-off (the run record of the sign-off
   of the revised RTL and grid)"
   "R11","Output registers that cannot see ``gnt_ready`` in the same cycle
   either repeat or drop a grant.","moderate","``gnt_ready``, ``s_axi_rready``
   and ``s_axi_bready`` reach their output load enables in the cycle they
   arrive, within the 721 ps (QM) and 1,218 ps (AXI) inside budgets. The
   specification's section Port logic gives the rule for every port.","heap,
   stall, axi and random runs; the port logic check"
   "R12","Per-bank buses from banks facing each other's backs put about 800
   nets on M6 over the last bank, 116% of its usable tracks.","moderate","The
   banks share one address and write bus and one read bus, stand as two facing
   pairs with shared pin channels, and fewer M6 straps cross
   them.","global-route congestion of the trial placement: M6 over the banks
   at 10.7% on average and 49.2% in the worst tile, no tile over 100% (the run
   record of the trial synthesis and placement), and no overflow after
   routing"
   "R13","The 957 macro inputs (1,268 as built) need 50 ps of hold each, about five buffers
   each, some 4,800 cells.","note","The clock arrival at the macros is planned
   with the clock tree.","hold repair after the clock trees: none of the
   3,936 hold buffers, repaired to 15 ps, at macro pins (the run record of the
   closure sign-off)"
   "R14","With all 1,024 aggregates due together at 30 M packets/s and a QM
   that takes 60 M grants/s, ``now`` held while the grant FIFO was full
   advances only while a slot can depart, so each round stretches and every
   subscriber falls below its configured rate at half the QM's
   capacity.","serious","``now`` runs while grants back up and holds only
   once the head key lags by 2^19 ticks, which still keeps every key inside
   the wrap window.","backpressure run: 88.6% of the rate before the fix,
   100.0% after; stall run for the hold (the run record of the second review's
   cases)"
   "R15","An aggregate with one busy member leaves the heap at every grant, and
   the QM's next-head event reinserts it at max(TAT, ``now``). A departure
   800 ticks late at a 400-tick charge then loses about 400 ticks a burst, so
   the aggregate runs below its rate although the lateness is within
   W.","serious","The event input ``evt_after_grant`` marks the head that
   follows a grant, and its insertion starts from max(TAT, ``now`` -
   W).","lateness run: 8,416 cycles behind the rate after 200 departures
   before the fix, none after"
   "R16","A head that stays the head for milliseconds is skipped by the
   scrubber, so its idle LL VT could fall 2^21 behind ``now``, read as ahead
   and cost LL its priority.","moderate","None needed: the loop's write-back
   already raises both VTs to the floor in every active slot.","idle_member
   run: the LL VT stays 8,190 to 8,214 ticks behind ``now`` over 2.2 million
   ticks, and LL departs first"
   "R17","A drop event offered while its member's grant is queued and taken
   only after the grant's handshake (``evt_ready`` low) escapes the discard,
   leaves a false backlog and charges a packet that was never
   sent.","serious","An event is stale when its member's grant is held in
   any cycle from its first offer, not only from its handshake. A drop event
   taken while the grant was still queued was already discarded.","stale_event
   run: false grant and a 9,000-byte charge before the fix, three events
   discarded after"
   "R18","The charge (L x increment) >> 10 truncates to whole ticks, and
   TICK_SHIFT is global, so slow tiers force a large one on every aggregate.
   At TICK_SHIFT 7 a 5 Gb/s aggregate (increment 11) is charged 0 ticks for a
   64-byte packet against 0.6875, and runs at the speed of its port.","high","The TAT keeps a
   7-bit fraction in the row's spare bits, added into the product, so each
   packet loses less than 1/128 tick. The VTs stay in whole ticks for lack of
   row bits, which can only raise the LL share.","tick_fraction run: 53,333
   grants in 10,000 ticks before the fix, 14,545 after (rate 14,545.5); 2,000
   against 1,839 at TICK_SHIFT 4 and increment 87"
   "R19","A grant whose packet was dropped: the interface's Events example let
   the QM send P2 (9,000 bytes) on a grant charged for P1 (64 bytes), while
   its Grants section called such a grant void and left P2
   stranded.","medium","One rule in the interface: a grant stands only for the
   charged packet, a void grant sends nothing, and the QM reports the current
   head with ``evt_after_grant`` = 1 after its handshake. The void grant's
   charge stays. No RTL change.","void_grant and stale_event runs, with the
   bench's QM checking every packet sent against the length charged: P2 leaves
   on a 9,000-byte charge, 64 bytes (2,000 ticks) overcharged, on the design
   before and after"
   "R20","The insertion base followed whichever event reinserted the aggregate,
   so an LL arrival that came before BE's answer restarted a busy aggregate
   from ``now``. A flag-0 event merged into the head's removal slot kept the
   old key, which after a stall gives credit an insertion would
   not.","medium","The QM sets ``evt_after_grant`` per aggregate (held a packet
   since its last grant's handshake), and the removal-slot merge re-keys the
   head to max(K, ``now_s``), or max(K, floor_s) with the flag.","merge_key
   run: three wrong keys before the fix (495 for 20,239, 20,791 for 32,303,
   52,959 for 60,751), right after; lateness_ll run: no ticks lost with the
   per-aggregate flag, 427 lost with a per-member flag"
   "R21","Due aggregates leave in TAT order, not by expected delivery time, so
   the bound of the thesis's Theorem 4.4 is not what the design gives. With
   ``now`` held, a fast aggregate keyed with 64 slow ones leaves about 470
   cycles after its delivery time, and about 8,140 behind 1,023.","medium","The
   specification states the bound of the TAT-keyed heap (departure within
   7 + 1,023 x 8 cycles of ``now`` reaching the key while the QM keeps pace)
   and how it relates to Theorems 4.4 and 4.5 (section Delivery bound). No RTL
   change.","delivery_bound run: aggregate 64 in the 65th slot, 513 cycles
   after its key; aggregate 1,023 in the 1,024th, 8,185 cycles after (bound
   8,191), on the design before and after"
   "R22","A compare of the low product bits and the dither in series before
   both C5 adds (about ten carry stages, some 430 ps) misses the clock, with
   C5 already near the worst path and no cell of the placement free to
   move.","high","The carry is formed in C4 from the eight low product bits,
   now kept in new registers, the low bits of ``vt_low`` and ``vt_high`` and
   the dither, and is added there into the VT's base and offset, so C5 is
   unchanged.","ECO timing (``make eco-paths``, sign-off's parasitics): C4
   ends with the carry +409 ps, C5 +95 ps, new registers +253 ps at SS; the
   block +53.4 ps setup at SS by sign-off (release 1.0: +55.4)"
   "R23","The LFSR, the new registers and any spare flop outside the chains
   fail the scan checks: a spare flop with a tied clock is an unclocked
   register, a plain flop breaks full scan.","high","The 25 new registers
   are scan flops at the head of ``clk`` chain 1, and the ECO writes the
   chains record anew. The spare groups hold no flop.","scan shift check on
   the ECO netlist: 8 chains, chain 1 of 1,097 flops, every pattern back;
   sign-off's constrained check passes"
   "R24","New scan flops beside the rail V1 arrays break the deck's 30 nm
   corner spacing, as in release 1.0, where 346 arrays came
   out.","medium","The ECO runs the flow's supply-cut pass after placing and
   before routing.","the pass took out 0 arrays (the new flops landed clear
   of them); DRC draws over the departure unit and the spare groups
   (run record First ECO: the LL member's share); IR 2.34% VDD and 1.81%
   VSS"
   "R25","A share run after another setting measures the VT credit of an idle
   LL member held at the floor, about 8,192 ticks behind ``now``: about 1,667
   LL departures against 920, with the fix or without.","medium","Each
   setting of the run starts from its own reset, and the window opens only
   with the LL VT within one charge of ``now``.","member_share prints the LL
   VT lag as each window opens (-1, -2 and -9 ticks on release 1.1); it
   fails on release 1.0 (LL 10,000 of 14,545 departures) and passes on 1.1
   (7,279, 920, 50.08% of the bytes)"
   "R26","A carry into only the new-VT add and not the limit test gives, at L
   16,383, increment 65,535, shift 0, P[9:0] = 1, r = 1,023 and a lead of 79
   ticks, a VT of now_s + 2^20, past the limit, where the RTL
   clamps.","medium","The carry sits in both the base and the offset
   registers, so both C5 adds take it.","charge_carry: leads of 79 and 78
   ticks with the carry set, 78 with it clear, each VT read back; it fails on
   a copy of the RTL with the carry in the base alone or in the offset alone;
   equiv and rtl checks of the ECO netlist pass"
   "R27","A new clock tree moves the latency that the chip balances
   against: the mean ``clk`` arrival at FF moved by 18 ps between two layouts
   of one netlist, which would take the chip's hold at FF on
   ``evt_member[3]`` from +12.3 ps to -5.7 ps.","high","Each tree is built
   early and padded at its root with buffers chosen by size until its mean
   register arrival is as close to release 1.1's as whole buffers allow at
   both corners, and every functional port arc of the timing models is
   compared with release 1.1's.","sign-off's mean arrivals of ``clk`` 263.2 and 159.8 ps, of ``cfg_clk`` 274.7 and 151.1 ps at SS and FF, 0.6 to 3.2 ps from release 1.1's
   (goals within 5 ps); the port timing comparison of the two read-backs
   found 222 of 616 port figures moved by more than 5 ps, 96 of them tighter for the chip, up to 137.6 ps (``gnt_member[6]``'s clock to output at SS), with every pin as release 1.1's: missed after four attempts (port registers held at release 1.1's places, release 1.1's figures as repair targets, both, and the targets' setup side alone), since the repair moves a path in whole buffers or sizes and release 1.1's port paths carry its own hold buffers; open"
   "R28","With stages that read what sign-off reads, repair to +20 ps at the
   trees, +10 ps at routing and a floor of 0 at the ECO would leave sign-off
   near +20 ps, under the release's +30 ps.","high","The trees and routing
   repair setup to +35 ps, the ECO stage repairs a layout under +35 ps of
   setup or 12 ps of hold, and hold is repaired to 15 ps.","sign-off setup
   +78.1 ps at SS (goal at least +30 ps); the ECO stage, given a floor
   above the layout's slack, repaired it (``make eco-floor-trial`` with a floor of +100 ps on the first layout's routed database took its setup from +86.4 to +103.9 ps and changed 94 cells)"
   "R29","Scan hops ordered from the earlier to the later clock arrival miss
   the 15 ps hold margin, so ordering by leaf the other way round would take
   230 to 700 buffers for about 235 crossings.","high","After the trees,
   each chain runs from the latest leaf to the earliest, leaves within 5 ps
   along the curve, and hold is repaired after that.","hold buffers 1,070 after the trees and 197 on global routes by name, against 3,972 and 254 in release 1.1; 290 of release 2.0's 1,346 sit on hops across leaves, against 3,149;
   sign-off hold +14.7 ps at FF and +16.0 ps at SS in both modes"
   "R30","Layer RC cannot close the routed stages' gap to sign-off: the route
   and ECO stages time with the router's own extraction (41.9 pF against
   OpenROAD's 36.5 pF with the same rules), which does not read the layer
   RC.","high","The routed stages extract with OpenROAD in a session of their
   own and read the constraints again after the parasitics, as sign-off
   does; layer RC fitted to that extraction serves only the stages before
   routing.","on 2.0's final layout the ECO stage reads setup at SS
   and hold at FF equal to sign-off's (targets 5 and 2 ps)"
   "R31","The plan's bound of a third of 4,378 hold buffers counted the 221
   buffers of global routing twice; the base is 4,157.","medium","At most
   1,385 hold buffers, held by the own check.","1,346 hold buffers by
   name in the final layout (own check)"
   "R32","Routed as an ordinary ECO, the router tears up whole nets and moves
   their neighbours to make room, so wiring of nets that the change does not
   touch moves, and masks that must be held (V3 to M7) change.","high","The
   changed nets are routed alone, in a session that starts from release 2.0's
   DEF with every other net held as it stands and the flow's V1 spacing
   guards kept, and their wiring is spliced into the start's DEF. Sign-off
   bounds the nets routed again to the change's nets, none of them a clock
   net.","sign-off's frozen check and goals of ``arl_eco2`` against release
   2.0's final layout, and the layer-by-layer comparison of the two GDS files
   (run record Release 2.1: the revision in metal only): met: 33 nets routed again, the change's own, none a clock net (the routing session refuses one, seen on a bad mapping); 14 of 14 frozen items with 0 changes (base layers, clock tree, V3 to M7); only V1, M2, V2 and M3 differ in the GDS"
   "R33","One spare gate a bit, ORing a tie into the old value, cannot clear
   bit 0, which reads 1 in the old logic, so no even revision byte could be
   set; synthesis folded the old ID into each read-data bit's logic, so no net
   of release 2.0 selects the ID word alone, and a select from the word
   address alone also fires on table window reads (AGG_CFG of aggregate 16,
   at 0x1040, has the same low address bits).","high","A select built
   from spare cells, true only for an answered global read of 0x0000 (never a
   table window read, a refused read or a write); bits 7:1 take the old value
   OR (select AND tie), and bit 0 is a multiplexer, select ? tie : old
   value.","release 2.1's bench (axi and resets runs), sign-off's equivalence
   checks against the patched RTL, and the trial of 0x22 on release 2.1's
   layout, which clears bit 0 (run record Release 2.1: the revision in metal
   only): met: the axi and resets runs pass on release 2.1's bench and the patched bench fails on release 2.0's RTL; equiv 6 of 6 and rtl 7 of 7 against the patched RTL; the trial set 0x22 with 2 nets routed again and passed frozen against release 2.1, equiv and rtl against its RTL"
   "R34","In scan mode release 2.0's patterns fail on release 2.1's parts: the
   chains are the same, but an ID read now captures a 1 in bit 5 of the
   read-data register, where the patterns expect 0.","high","The integration
   notes state that the chains keep their order and lengths and that the
   chip's patterns are generated again from release 2.1's final
   netlist.","the integration notes, section Release 2.1 (run record Release
   2.1: the revision in metal only): met: the notes say so; the chains keep 120 and 1,075 or 1,076 flops, and the own scan shift check passes on release 2.1's netlist"
   "R35","Sign-off's DRC deck draws its windows by seed, so the new and removed
   shapes of the change can stand in windows that no draw reaches, and a
   clean DRC would say nothing of them.","medium","The spares are taken where
   the window map shows a draw reaches them, and every window that holds a
   new or removed shape is drawn by the default draw or a further
   seed.","the windows of the change against the draws (``make
   eco-windows``) with sign-off's default draw and further seeds (run record
   Release 2.1: the revision in metal only): met: 15 windows hold a new or removed shape, 11 drawn by the default draw and the other 4 by seeds 15 and 24, with no judged marker in any draw"
   "R36","The change starts from release 2.0's final DEF as the flow rebuilds
   it, so any drift of a tool, a setting or a script would put the revision
   on a base that is not the one taped out.","medium","The start's DEF is
   held to that of release 2.0's release run by a recorded checksum, and the
   change refuses to start otherwise.","the start's checksum (``make
   eco-start``) and its failing case (``make test-eco-start``) (run record
   Release 2.1: the revision in metal only): met: the start's DEF has the release run's checksum in the release run of 2.1; a DEF one character off is refused"
   "R37","A core reset of the least legal width, two ``clk`` edges of which
   the first or the last falls in the synchronizer's setup and hold window, is
   sampled low at one edge only, so the early reset lasts one cycle. The event
   unit's block of ``evt_ready`` then leaves a gap before the logic reset, in
   which ``evt_ready`` rises and an event taken is lost (with two edges
   sampled, a gap of one cycle). The AXI slave misses a one-cycle early reset
   that lies between two ``cfg_clk`` edges, so a transaction that the core
   drops is never answered and the port stays stuck.","high","The
   ``evt_ready`` flop is blocked in every cycle from the early reset to the
   logic reset (the early reset, its copies one, two and three cycles late,
   and the logic reset). The AXI slave takes the early reset held one ``clk``
   cycle longer (the early reset OR the first delay flop's inverse, from the
   synchronizer), so the reset spans a ``cfg_clk`` edge, resets the block
   completely and answers a stranded transaction with SLVERR. The minimum
   widths stay.","reset_width run: met; after a reset sampled at two edges the event offered from edge a+3 is taken at a+8,240 and read back (BE length 700), and every table read cut by a one- or two-edge reset is answered with SLVERR. On release 2.1's RTL it fails: ``evt_ready`` is 1 in the cycle from edge a+4 (``make test-bench-before``)"
   "R38","An event that reports a drop for member m is discarded when m's
   grant is queued behind a grant for another member, which the QM cannot
   see. The rule that a grant stands for the head that the last event taken
   for m reported then lets the QM send a 9,000-byte packet on a grant
   charged for 64 bytes.","high","A rule for the QM (ARL interface
   specification, section Grants): the first grant for m that it takes in or
   after the first cycle in which it offers a drop for m is void, and after
   that grant's handshake it reports m's current head again with
   ``evt_after_grant`` = 1. Every other grant stands for the head that it
   last reported for m. Each drop costs at most one extra charge of one
   packet. No RTL change.","grant_charge run, with the bench's QM checking
   every packet sent against the length charged: met; the grant behind the discarded drop is void and P2 leaves on a grant charged 9,000 bytes, and 2,319 packets with 489 drops among 12 aggregates leave on their own charges. Under release 2.1's rule it fails: a 9,000-byte packet on a grant charged for 64 (``make test-bench-before``)"
   "R39","The scrubber waits a slot on the row of the slot event, even one
   that is discarded or merged, so a stream of events for the scrubber's row
   holds up the sweep for as long as it lasts, and the idle rows' times fall
   behind the floor without bound.","medium","The slot event's row write
   raises each VT behind floor_s, and a TAT behind floor_s when the row stays
   out of the heap, to floor_s, so the scrubber steps past that row. It waits
   only on the row of the slot's table window access, and two window accesses
   are served at least two slots apart, so a sweep takes at most 2,048
   slots.","scrub_hold run: met; through 5,136 slots of events on the scrubber's row an idle row reads at most 6,629 ticks behind the floor (bound 16,896), and its next packet is granted 23 cycles after arrival. On release 2.1's RTL it fails: the idle row's TAT stays 13 (``make test-bench-before``)"

A figure of the change's plan was wrong: a maximal-length LFSR never gives 0,
so its dither is not exactly uniform. The specification states the bias (one
part in 131,071, section Increment and charge), and the LFSR's 17 bits, of
which the dither reads ten, keep it that small.

Also checked and found sound: heap capacity, the tree stage and its bypass
(about 200 ps of margin), the calendar, 48.0% utilization at 49,000 cells, pin
counts, inside port budgets, the two-stage multiply, the C6 minimum (260 ps of
slack), static IR drop (1.6% on average and 2.2% at the table row, with 2 um M7
straps every 40 um and M6 at about 10% of its tracks) and a count of 42,000 to
47,000 cells before hold buffers. The trial synthesis and placement later
replaced the cell count, the outline and the grid with measured figures, which
the ARL specification gives in section Floorplan and clocking. The static IR
drop estimate did not hold at the first sign-offs, which count far more macro
power than it did. The drop was met later with paired VDD and VSS bundles and
the feed on every wire of a bundle (the ARL specification, section Power
grid).
