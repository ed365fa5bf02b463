============================
ARL interface specification
============================

The ARL has three neighbours. The queue manager (QM) sends events and takes
grants on the core clock ``clk``. The control fabric reads and writes the
registers through an AXI4-Lite slave on the configuration clock ``cfg_clk``.
The tester drives the scan ports. This document gives everything that is seen
at the ports and registers, and is the reference for the testbench. How the
block works inside is described in the ARL specification. It describes
release 3.0. Releases 2.1, 2.0 and 1.1 differ from it at the ports and
registers in four ways:

* ID reads another value (section Registers).
* After a core reset that the synchronizer samples low at one or two
  ``clk`` edges, ``evt_ready`` can rise again before the core enters reset,
  and an event taken then is lost.
* After a core reset that the synchronizer samples low at one ``clk`` edge
  only, the AXI port can miss the reset and stay stuck with a transaction
  that the core dropped.
* The scrubber also waits on the row of the slot's event, so a stream of
  events for one aggregate can hold up the sweep (ARL specification,
  section Scrubber).

Release 1.0 also differs in the charge of the members' virtual times (ARL
specification, section Increment and charge). The rule of section Grants for
the packet behind a grant is a rule of the QM and applies to every release.
The rule that earlier versions of this document gave was unsafe for every
release.

Clocks
======

``clk`` runs at 850 MHz (1,176.47 ps). ``cfg_clk`` runs at 425 MHz
(2,352.94 ps). The chip divides it from ``clk``, so every ``cfg_clk`` rising
edge is also a ``clk`` rising edge. Core cycles are counted in slots of eight,
phase 0 to 7, from the first cycle after the core leaves reset. Phase numbers
below are those of the core.

Ports
=====

Every event, grant and AXI port is registered at the block boundary. The only
logic between a pin and its register is one gate, through which ``gnt_ready``,
``s_axi_rready`` and ``s_axi_bready`` reach the load enables of their
channel's output registers and ``evt_valid`` reaches the ``evt_ready`` flop.
No input reaches an output in the same cycle.

=====================  ===  =====  =======  ==============================================
port                   dir  width  clock    meaning
=====================  ===  =====  =======  ==============================================
``clk``                in   1               core clock, 850 MHz
``cfg_clk``            in   1               configuration clock, 425 MHz, rising with clk
``rst_n``              in   1      async    core reset, active low, synchronized to clk
``cfg_rst_n``          in   1      async    configuration reset, active low, synchronized
                                            to cfg_clk
``evt_valid``          in   1      clk      an event is offered
``evt_ready``          out  1      clk      the ARL takes an event in this cycle
``evt_member``         in   11     clk      member ``{aggregate, class}`` (class 0 LL, 1 BE)
``evt_length``         in   14     clk      new head length in bytes, 0 for no packet
``evt_after_grant``    in   1      clk      the aggregate held a packet since its last grant
``gnt_valid``          out  1      clk      a grant is offered
``gnt_ready``          in   1      clk      the QM takes the grant in this cycle
``gnt_member``         out  11     clk      member whose head packet may leave
``s_axi_awvalid``      in   1      cfg_clk  write address valid
``s_axi_awready``      out  1      cfg_clk  write address ready
``s_axi_awaddr``       in   16     cfg_clk  write byte address
``s_axi_awprot``       in   3      cfg_clk  protection type, ignored
``s_axi_wvalid``       in   1      cfg_clk  write data valid
``s_axi_wready``       out  1      cfg_clk  write data ready
``s_axi_wdata``        in   32     cfg_clk  write data
``s_axi_wstrb``        in   4      cfg_clk  byte strobes, must be 4'hF
``s_axi_bvalid``       out  1      cfg_clk  write response valid
``s_axi_bready``       in   1      cfg_clk  write response ready
``s_axi_bresp``        out  2      cfg_clk  OKAY (0) or SLVERR (2)
``s_axi_arvalid``      in   1      cfg_clk  read address valid
``s_axi_arready``      out  1      cfg_clk  read address ready
``s_axi_araddr``       in   16     cfg_clk  read byte address
``s_axi_arprot``       in   3      cfg_clk  protection type, ignored
``s_axi_rvalid``       out  1      cfg_clk  read data valid
``s_axi_rready``       in   1      cfg_clk  read data ready
``s_axi_rdata``        out  32     cfg_clk  read data
``s_axi_rresp``        out  2      cfg_clk  OKAY (0) or SLVERR (2)
``scan_en``            in   1               scan shift enable and clock gate test enable
``scan_in``            in   8               one scan chain per bit
``scan_out``           out  8               chain tails, ANDed with ``scan_en``
=====================  ===  =====  =======  ==============================================

The resets are asynchronous at the pins and are synchronized inside. ``rst_n``
must stay low for at least two rising edges of ``clk``, and ``cfg_rst_n`` for
at least two rising edges of ``cfg_clk``. The scan ports are timed on ``clk``
in functional mode, where ``scan_en`` must be 0 and ``scan_out`` then reads 0.
Before the chains are stitched, ``scan_out`` is 0 in every mode.

Events
======

The QM sends one event per head packet. It sends an event when a member gets a
head packet, either after being empty or after taking a grant, and when a head
changes without a grant (a drop). ``evt_length`` is the new head's length, or 0
when the drop leaves the member empty. ``evt_after_grant`` is set per
aggregate: it is 1 on every event of an aggregate that has held a packet in
either member at any time since the handshake of the aggregate's last grant
(since reset, for an aggregate that never had a grant), and 0 otherwise. It is
therefore 0 only for a packet that reaches an aggregate whose two members
stayed empty since that handshake. An event is taken in
a cycle in which ``evt_valid`` and ``evt_ready`` are both high. Once the QM
offers an event, it keeps ``evt_valid`` high and the event's fields unchanged
until that cycle.

``evt_ready`` comes from a flop whose next value takes ``evt_valid`` through
one gate, so that it counts the handshake of the current cycle. It is high in a
cycle exactly when the ARL holds fewer than two waiting events in that cycle,
the core is out of reset and no initialization is in progress. For example,
with one event waiting, a handshake in cycle c drops ``evt_ready`` in cycle c+1
unless the waiting event leaves at the end of cycle c. The ARL handles one
event per slot, the oldest waiting one, taken at phase 0. An event is therefore
handled in the first slot whose phase 0 follows its handshake, or one slot
later when an older event is waiting. It takes effect in that slot, and its
member can be granted from the next slot on.

An event for member m is discarded if, in any cycle from the first cycle in
which it is offered up to phase 0 of its slot, a grant for m was held in the
grant FIFO (the grant on ``gnt_member`` included) or entered the FIFO at the
end of that cycle. A discarded event has no effect beyond the DISCARDS counter.
The QM reports the member again once it takes the grant, so it must first
offer the answer to a grant in a cycle after the grant's handshake.

For example, let BE member m hold packets P1 (64 bytes) and P2 (9,000 bytes)
while m's grant, charged for P1, waits in the grant FIFO behind a grant for
another member, where the QM cannot see it. The QM drops P1 and offers the
event (m, 9,000). The event is taken and discarded, because m's grant was
held in the cycle in which the event was first offered. Later m's grant
reaches ``gnt_member`` and the QM takes it. It is the first grant for m that
the QM takes since it first offered the drop, so it is void and nothing is
sent (section Grants). After the handshake the QM offers (m, 9,000) again
with ``evt_after_grant`` = 1, and P2 is granted and charged for 9,000 bytes.
The aggregate stays charged for the 64 bytes of P1. Had no grant for m been
queued, the event would have set m's length to 9,000 and m's next grant
would have been charged for P2. The QM cannot tell the two cases apart, so
that grant is void too, and P2 is charged again when the QM reports it.

An event that brings an aggregate back into the heap sets its TAT to the later
of TAT and ``now`` - W when ``evt_after_grant`` is 1, and to the later of TAT
and ``now`` when it is 0 (the ARL specification, section Virtual-clock rule).
The same holds for an event that keeps the aggregate in the heap in the slot in
which it would have left it (the ARL specification, section Merges).
``evt_after_grant`` has no other effect.

Grants
======

A grant names the member whose head packet may leave. The ARL grants a member
only while it is backlogged, and the grant clears the backlog, so the member
gets no further grant until an event reports its next head.

When the QM reports a drop for member m (an event that changes m's head
without a grant, including one that leaves m empty), the first grant for m
that it takes in or after the first cycle in which that event is offered is
void. Nothing is sent on it, and after that grant's handshake the QM reports
m's current head again (length 0 if m is empty) with ``evt_after_grant`` = 1.
Every other grant stands for the head that the QM last reported for m. The QM
decides this from what it sees at its ports alone.

A void grant costs the aggregate at most one extra charge of one packet for
each drop, since the ARL cannot take back a charge. When the drop's event was
discarded, the void grant was charged for the dropped packet. When it was
not, the void grant was charged for the new head, which is charged again
when the QM reports it. Either way the cost is at most the largest length,
16,383 bytes, times the increment.

``gnt_valid`` and ``gnt_member`` come from the output register of a
four-entry grant FIFO. A grant stays on the port, unchanged, until a cycle in
which ``gnt_ready`` is high. A grant that enters an empty FIFO at the end of
phase 6 shows from phase 7 of the same slot. While the FIFO holds four grants
the ARL does not depart. ``now`` keeps running until the head key lags it by
2^19 ticks and then holds, so ``gnt_ready`` may stay low for any time without
harm to the order of the keys. ``gnt_valid`` is 0 while the core is in reset.

Configuration port
==================

The slave serves one transaction at a time. A write is complete when both its
AW and W handshakes are done, in either order or together, and a read is
complete at its AR handshake. When a complete write and a read are waiting at
once, the write is served first. Every response is OKAY (0) or SLVERR (2).
Responses come from ``cfg_clk`` flops, and a transaction's data and response
are held until ``s_axi_bready`` or ``s_axi_rready`` takes them.

Let E be the ``cfg_clk`` edge that ends the completing handshake, and E+n the
n-th ``clk`` edge after it. The core takes the request at edge E+1, which is
the middle of the next ``cfg_clk`` cycle, and answers as the table below
gives. A transaction that waits behind another takes as E the first
``cfg_clk`` edge after the one at which the other's response is taken.
``s_axi_bvalid`` or ``s_axi_rvalid`` rises at the next ``cfg_clk`` edge that
sees the answer, which is edge E+4 for a global register access or a refusal.

===================================  =========================================
transaction                          the core answers from
===================================  =========================================
global register access, or refused   ``clk`` edge E+2
table window read                    the end of phase 5 of its slot
table window write                   the end of phase 7 of its slot
===================================  =========================================

A table window access is served in the first slot whose phase 0 begins at edge
E+1 or later and finds no initialization in progress.

A transaction is answered with SLVERR, and has no other effect, when:

* its address is unaligned or is not one of those in the register map
* it writes a read-only register
* it is a write whose ``s_axi_wstrb`` is not 4'hF (a read ignores the strobes)
* it writes a LATENESS word above 65,536, bits 31:17 included
* it writes AGG_CFG with an increment that would overflow 16 bits when shifted
  left by the LL shift or by the BE shift
* it writes INIT while an initialization is in progress, whatever the value

A read answered with SLVERR returns ``s_axi_rdata`` = 0. A transaction that a
core reset strands is also answered with SLVERR (section Resets).

Registers
=========

All registers are 32 bits wide at byte addresses. Bits that are not listed
read 0 and are ignored on writes (AGG_CFG bits 31:24 included), except on
LATENESS, whose whole word is checked (0x00020064 is refused). Aggregate a (0
to 1,023) has its own words in the table window, at the base address plus 4a.

=============  ============  ===  =============================================  ============
address        name          acc  fields                                         reset
=============  ============  ===  =============================================  ============
0x0000         ID            RO   [31:0] 0x41524C30 in release 3.0:              0x41524C30
                                  [31:8] 0x41524C, [7:4] major and [3:0]
                                  minor number of the release
0x0004         CTRL          RW   [0] enable, [10:8] tick_shift                  0
0x0008         LATENESS      RW   [16:0] W in ticks, 0 to 65,536                 8,192
0x000C         INIT          RW   write [0] = 1 starts an initialization,        0x00000001
                                  read [0] = init_busy
0x0010         STATUS        RO   [0] init_busy, [1] init_done,                  0x00000001
                                  [6:4] grant FIFO count
0x0014         NOW           RO   [21:0] now                                     0
0x0018         GRANTS        RO   grants pushed, wrapping                        0
0x001C         EVENTS        RO   events taken, wrapping                         0
0x0020         DISCARDS      RO   events discarded, wrapping                     0
0x1000 + 4a    AGG_CFG       RW   [15:0] increment, [19:16] LL shift,            see below
                                  [23:20] BE shift
0x2000 + 4a    AGG_TAT       RO   [21:0] TAT, [28:22] TAT fraction,              see below
                                  [31] in-heap
0x3000 + 4a    AGG_VT_LL     RO   [21:0] LL VT                                   see below
0x4000 + 4a    AGG_VT_BE     RO   [21:0] BE VT                                   see below
0x5000 + 4a    AGG_STATE     RO   [13:0] LL length, [14] LL backlogged,          see below
                                  [29:16] BE length, [30] BE backlogged,
                                  [31] in-heap
=============  ============  ===  =============================================  ============

The reset column gives the value read after a core reset. The initialization
that follows every core reset starts at once, so INIT and STATUS read init_busy
= 1 until it ends. The counters count every event handshake (EVENTS), every
discarded event (DISCARDS) and every grant entering the FIFO (GRANTS), and wrap
at 2^32. Writing 0 to INIT bit 0 does nothing while no initialization is in
progress. An INIT command leaves the global registers and counters as they are.

ID names the block and its release. Bits 31:8 read 0x41524C, and bits 7:0
read the release, its major number in bits 7:4 and its minor number in bits
3:0, from release 2.1 on. Releases 1.0, 1.1 and 2.0 read 0x01 in bits 7:0,
so software cannot tell them apart by ID:

=======  ==========  ==========
release  bits 7:0    ID
=======  ==========  ==========
1.0      0x01        0x41524C01
1.1      0x01        0x41524C01
2.0      0x01        0x41524C01
2.1      0x21        0x41524C21
3.0      0x30        0x41524C30
=======  ==========  ==========

A later metal revision of the block may change bits 7:0 only, and bits 31:8
stay 0x41524C. The ARL specification, section Revision byte of the ID
register, describes how each release builds the byte.

The table window shows the aggregate's row. After an initialization, TAT and
both VTs equal ``now`` as sampled when the sweep began, lengths, backlogged
and in-heap bits are 0, and the increment and shifts are kept after a core
reset and cleared by an INIT command. The table macros power up with unknown
contents, so software writes every AGG_CFG, or issues INIT, before it sets
CTRL.enable for the first time. Departures, events and the background
scrubber also change the window's values, as the ARL specification, sections
Departure loop, Events and grants and Scrubber, describes.

While CTRL.enable is 0, events are still taken and aggregates still enter the
heap, but nothing departs and ``now`` holds.

The increment has 10 fraction bits and gives ticks per byte times 1,024, and a
tick is 2^tick_shift core cycles. The ARL specification, section
Virtual-clock rule, derives the rates from them.

Effect latencies
================

E and E+n are as in section Configuration port.

=============================  =====================================================
access                         effect
=============================  =====================================================
global register write          the new value holds in core cycles from edge E+2
CTRL.enable                    ``now`` uses it in every cycle, the departure loop
                               at phase 0 of each slot
CTRL.tick_shift                ``now`` uses it in every cycle, and the prescaler
                               keeps counting across the change
LATENESS                       sampled at phase 0 of each slot
INIT write                     the initialization starts in the cycle from edge E+2
global register read           NOW and the counters return their value in the
                               cycle from edge E+1. EVENTS includes a handshake
                               from the second cycle after it, GRANTS a grant
                               from phase 7 of its slot, and DISCARDS a
                               discarded event from phase 4 of its slot.
table window read              returns the row as it stands in phase 4 of the slot
AGG_CFG write                  written in phase 7 of the slot, used by departures
                               from the next slot
=============================  =====================================================

``now`` advances by one tick in every cycle in which CTRL.enable is 1, the
head key does not lag ``now`` by 2^19 ticks or more, and the low tick_shift
bits of the 7-bit prescaler are all ones. The head key lags ``now`` by 2^19 or
more when the head register is valid and (now - head key) mod 2^22 lies from
2^19 to 2^21 - 1. The head register takes its new entry at the end of phase 7
of each slot and is emptied at the end of phase 0 of slot S0+5 of an
initialization (section Initialization). The prescaler counts the same cycles
as ``now``. Both are
0 after a core reset, and an initialization does not stop them.

Meeting requests
================

The table below gives the outcome wherever two requests can meet on one row or
resource. The departure loop uses the head aggregate's row from phase 0 to
phase 6 of every slot in which the head is valid, the shaper is enabled and no
initialization runs. The slot's event and the slot's AXI table access are the
other two users, and the scrubber runs in the background.

=============================================  ==================================================
meeting                                        outcome
=============================================  ==================================================
event and loop on the head row                 The event is merged into the loop's write-back and
                                               holds from the next slot. If the loop grants the
                                               event's member in that slot, the grant wins and
                                               the event is discarded and counted. An event that
                                               leaves a member backlogged keeps the aggregate in
                                               the heap.
AXI write and loop on one row                  Merged. The slot's departure is charged with the
                                               old configuration, later ones with the new.
event, AXI write and loop on one row           Both are merged, each into its own fields.
AXI read and loop on one row                   Returns the row as of phase 4, before the slot's
                                               departure is written back.
event and AXI access on one row, one slot      The event first. The read returns the row with the
                                               event's update, and the write keeps it. On the
                                               head row, where the event is merged into the
                                               loop's write-back, a read in that slot returns
                                               the row without it.
loop and scrubber on one row                   The scrubber moves on to the next row,
                                               and the loop's write-back does its work
                                               on that row.
event and scrubber                             The scrubber moves on to the next row, and the
                                               event's write floors the row itself. A discarded
                                               event leaves the row to the scrubber.
AXI access and scrubber                        The scrubber waits that slot.
event for a member with a queued grant         Discarded (section Events).
event and grant handshakes for one member      Discarded, because the grant is still held in
in one cycle                                   that cycle.
event offered before a grant's handshake and   Discarded, because the grant was held while the
taken after it, for one member                 event was offered.
two events for one member                      Served in order, one per slot. The later length
                                               holds.
complete write and read waiting together       The write is served first.
register write and a slot in progress          The slot keeps the enable and W of its phase 0.
two aggregates with equal keys                 The lower aggregate number departs first.
INIT write during an initialization            SLVERR, no effect.
INIT during traffic                            See section Initialization.
AXI table access during an initialization      Waits until the initialization ends.
reset during a transfer                        See section Resets.
=============================================  ==================================================

The order of departures is fully defined by the keys and aggregate numbers. The
internal shape of the heap is free and cannot be seen at the ports.

Initialization
==============

An initialization runs after every core reset and after every INIT command. It
starts in slot 0 after a core reset, and in the cycle from edge E+2 after an
INIT write. Let S0 be the first slot whose phase 0 lies at or after the start.

* From the start, ``evt_ready`` is low, init_busy reads 1 and init_done 0, and
  the events already waiting are dropped without being counted.
* A slot whose phase 0 came before the start completes normally, with its
  departure, its grant and its event. No event and no departure happen in any
  later slot until the initialization ends.
* The grant FIFO is not flushed by an INIT command. Its grants stay on the port
  until the QM takes them, and count as normal grants.
* Every row is swept in slots S0+5 to S0+1028, aggregate i in slot S0+5+i.
* From phase 0 of slot S0+1029, init_busy reads 0, init_done reads 1 and
  ``evt_ready`` follows the event buffer again.

The heap is empty afterwards, so the QM must report every backlogged member
again once init_done reads 1. An initialization after a core reset takes 1,029
slots (8,232 cycles).

Global registers work normally during an initialization. A table window read or
write that has not been served when it starts waits until it ends and is served
in slot S0+1029, so that no write can undo the sweep. After a core reset or an
INIT command, a table access can therefore take up to 1,029 slots (about 9.7
us) to be answered.

Resets
======

Each domain leaves reset a fixed number of its own cycles after its pin rises.
If ``rst_n`` is first sampled high at ``clk`` edge e0, the cycle from edge
e0+5 is phase 0 of slot 0. Likewise, if ``cfg_rst_n`` is first sampled high at
``cfg_clk`` edge c0, the configuration logic leaves reset in the ``cfg_clk``
cycle from edge c0+3. No port accepts a transfer while the logic behind
it is in reset. Each ready drops at least one ``cfg_clk`` period before that
logic enters reset and rises only after it leaves, so a transfer offered at a
reset edge is never taken into logic in reset.

If ``rst_n`` is first sampled low at ``clk`` edge a, ``evt_ready`` is 0 from
edge a+2, every ``s_axi_*ready`` from the first ``cfg_clk`` edge from a+2 on,
and the core is in reset from edge a+5, where ``gnt_valid`` drops. A grant
taken before edge a+5 stands. This holds for a core reset of any legal width,
one that the synchronizer samples low at one ``clk`` edge only included, and
such a reset has every effect that the table below gives.

=========================  ============================================================
reset                      effect at the ports
=========================  ============================================================
core reset (``rst_n``)     ``evt_ready`` and ``gnt_valid`` are 0, and every
                           ``s_axi_*ready`` is 0. Waiting events and queued grants are
                           void. Registers, counters and ``now`` return to reset. An
                           initialization follows. An AXI transaction that was sent to
                           the core and not yet answered, or was sent during the
                           reset, is answered with SLVERR once the reset is seen.
                           Whether its table write happened is free, but a row is never
                           partly written. For an event still offered when the reset
                           ends, the stale test starts again then.
configuration reset        Every ``s_axi_*ready`` is 0 and the transaction in flight
(``cfg_rst_n``)            is dropped with no response. The core discards a request
                           that it has not started and any response while the
                           configuration domain is in reset, so the first access
                           after the reset gets its own answer. Whether a write that
                           was being served takes effect is free, but a row is never
                           partly written. The QM ports and the core go on.
=========================  ============================================================

Every ``s_axi_*ready`` stays low while either domain is in reset. After a core
reset the first AXI access is served as soon as the readies rise, with the
initialization already running. When the two resets overlap, the configuration
reset wins: a transaction in flight is dropped with no response, even where the
core reset alone would have answered it with SLVERR.
