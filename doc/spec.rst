=================
ARL specification
=================

Function
========

The ARL is the downstream aggregate rate limiter of the OLT. It shapes 1,024
subscriber aggregates, and every aggregate has two members, a low-latency
member (LL, class 0) and a best-effort member (BE, class 1). A member is
numbered ``{aggregate[9:0], class}``, so there are 2,048 members. The queue
manager (QM) tells the ARL about the head packet of every member with an event,
and the ARL answers with grants, one member at a time, in the order that the
virtual-clock rule gives. A grant lets the QM send that member's head packet.

Every aggregate keeps a theoretical arrival time (TAT). The aggregate may
depart when its TAT is not ahead of ``now``, and every departure pushes the TAT
forward by the packet's length times the aggregate's increment. The aggregates
that have a backlogged member wait in a heap ordered by TAT. Each departure
takes one slot of eight core cycles, so the ARL grants at most
850 MHz / 8 = 106.25 million packets per second, against the 60 million that
four 10 Gb/s ports need at 64 bytes.

Inside a departing aggregate, the LL member goes first as long as its own
virtual time (VT) is not ahead of ``now``. Its VT is charged with the
increment scaled up by the LL weight shift, so LL may take the lead for
1/2^shift of the aggregate's rate. Beyond that share the BE member goes first,
and LL goes only when BE has nothing to send.

The ports and registers are specified in the ARL interface specification. This
document describes how the block does its job and how it is built. It is
revision 8, which describes release 3.0. Release 3.0 is release 2.1's function
with three mends (design review R37 to R39): a core reset of the least legal
width (section Resets and initialization), a rule for the QM on the packet
behind a grant (ARL interface specification, section Grants) and the scrubber
no longer held by events (section Scrubber). Its ID reads 0x41524C30 from the
RTL. It is laid out anew by the flow with release 2.1's outline, pins and pin
order, so every mask is made again. Release 2.1, which revision 7 described,
was release 2.0's routed layout with the ID register's revision byte added in
metal only (sections Revision byte of the ID register and Metal revision of
release 2.1). Release 2.0 was release 1.1's design laid out anew for the
chip's next base-layer revision, which revision 6 described. Release 1.1 was
the first engineering change order on release 1.0, and its RTL and bench are
release 2.0's (section Engineering change order of release 1.1). Release 1.0
implements revision 4, which differs from release 2.0 only in the charge of
the members' VTs (section Increment and charge).

Virtual-clock rule
==================

The rule follows the thesis on ATM switch interconnection and gated virtual
clock scheduling, Section 4.2. Equation 4.1 gives the expected delivery time of
packet k at a reference server of period T as d(k) = max(t(k), d(k-1)) + T,
where t(k) is the arrival time. Equation 4.2 orders arrival, head-of-line time,
departure and expected delivery, and equation 4.3 shows that the arrival time
may be replaced by the time h(k) at which the packet becomes the head of its
stream, so d(k) = max(h(k), d(k-1)) + T. The ARL sees only head packets, so it
uses equation 4.3, with the period T scaled by the packet length.

The aggregate's TAT holds d(k-1), the expected delivery time of its last
packet. When an event makes an idle aggregate backlogged, its TAT becomes
max(TAT, now), which is max(h(k), d(k-1)), and packet k departs once ``now``
reaches it. The departure adds the packet's charge, so the TAT becomes d(k).
For a member that stays backlogged, the next head appears when the previous
packet departs, which can be a little after that packet was due. The ARL does
not count that lateness, up to a limit W, so that a busy aggregate keeps its
configured rate (section Lateness allowance).

A grant consumes the member's head, so the QM reports the next head with a new
event even when the member's queue never emptied. The stream of the rule is the
aggregate, not the member, so what matters is whether the aggregate stayed
busy. The QM sets ``evt_after_grant`` on every event of an aggregate that has
held a packet in either member at any time since the handshake of its last
grant, and when such an event brings the aggregate back into the heap its TAT
becomes max(TAT, now - W), as a departure would charge it. Packet k then
arrived before d(k-1), and equation 4.1 gives d(k) = d(k-1) + T. Starting from
``now`` instead would lose the lateness of the previous departure at every
reinsertion. Only a packet that reaches an aggregate whose two members stayed
empty since its last grant's handshake comes with the flag clear and keeps
max(TAT, now), because that packet's arrival time is ``now``.

Take aggregate A with a deep BE queue at a 400-tick charge, an idle LL member,
and 800 ticks of lateness. BE departs, and A leaves the heap until the QM
reports BE's next head. If an LL packet arrives first, its event is the one
that brings A back. A still holds BE packets, so that event carries the flag,
and A keeps its place on the reference server's schedule. With a flag per
member, the LL event would have restarted A from ``now`` and lost about 400
ticks.

Time base
---------

``now`` is a 22-bit count of ticks. A tick is 2^TICK_SHIFT core cycles, where
TICK_SHIFT is a register field from 0 to 7. ``now`` advances while the shaper
is enabled, whether or not the QM takes its grants, so a QM that takes grants
more slowly than one per slot does not slow the shaped rates. It holds only
while the shaper is disabled, or while the head key lags ``now`` by 2^19 ticks
or more, that is when (now - head key) mod 2^22 lies from 2^19 to 2^21 - 1.
Such a lag needs a QM that has held back its grants for a long time, and the
hold keeps every key inside the wrap window however long that lasts (section
Wrap window). A 7-bit prescaler counts the running cycles and ``now`` steps by
one when its low TICK_SHIFT bits are all ones. Both reset to 0 with the core.
Initialization does not stop ``now``.

Times wrap, so they are compared by difference. A time a is not ahead of b when
(a - b) mod 2^22 is 0 or at least 2^21, and a is ahead of b otherwise. This
orders two times correctly as long as they lie less than 2^21 ticks apart.

Every slot samples ``now`` and the lateness allowance W during its phase 0, as
now_s and W_s. All compares and charges of the slot use these samples, and the
slot's floor is floor_s = (now_s - W_s) mod 2^22.

Increment and charge
--------------------

The increment is an unsigned 16-bit number with 10 fraction bits. It gives the
aggregate's cost in ticks per byte, times 1,024. A departure of L bytes charges

    charge = (L x increment) >> 10

ticks. The product of a 14-bit length and a 16-bit increment has 30 bits, so the
charge is at most (16,383 x 65,535) >> 10 = 1,048,496 ticks, below 2^20 - 1.

The TAT also keeps a fraction f of seven bits, in units of 1/128 tick, so that
what a short packet costs below one tick is not lost. The TAT is charged

    P = L x increment + 8 f,  charge = P >> 10,  new f = P[9:3]

where f is taken as 0 when the saturating rule below starts from the floor.
Each packet then loses less than 1/128 tick (the three low bits of P), and
nothing accumulates. The heap key is the integer TAT.

The member's VT is charged with ``increment << shift`` in place of the
increment. A register write whose scaled increment would not fit 16 bits is
refused, so the scaled increment is always exact and the member shares stay as
configured. The row has no room left for a VT fraction, so the VT's charge is
rounded at random instead, up with a probability equal to the fraction that it
drops:

    P = L x (increment << shift),  charge = (P + r) >> 10

where r is a 10-bit dither that changes every slot. The charge is P >> 10 plus
a carry c, which is 1 when P[9:0] + r >= 1,024. Over many packets the charge
is P / 1,024 on average, and the member's share is as configured.

The dither is the low ten bits of a 17-bit LFSR with the polynomial
x^17 + x^14 + 1. Each step shifts the LFSR left and enters bit 16 XOR bit 13
at bit 0. The core reset sets it to 1, and it takes ten steps at once at
phase 7 of every slot from slot 0, initialization included, so each slot
reads ten new bits of its sequence. A departure reads r during its own slot,
in C4.
Over the period of 131,071 slots every r from 1 to 1,023 appears 128 times and
r = 0 appears 127 times. A packet is therefore rounded up P[9:0] x 128 /
131,071 of the time, one part in 131,071 (7.6 ppm) more often than
P[9:0] / 1,024, which is the dither's only bias. The all-zero state, which only
scan can load, steps back to 1, so the LFSR cannot lock up. One LFSR serves
every aggregate. The period is prime, so departures at any fixed spacing of
slots still visit every state.

The carry is formed in C4 from the low product bits and r, and is added there
into both the VT's base and its offset (section Departure loop). Step 3 and
step 4 of the saturating rule below therefore both take q + c, and the limit
holds with the carry.

Revision 4, which release 1.0 implements, charged the VTs in whole ticks, up to
one tick too little for every packet.

On a departure, with x the old TAT (or VT) and q its charge, the new value is
computed by the saturating rule sat(x, q):

1. base = x if x is ahead of floor_s, else floor_s.
2. d = base - now_s, read as a signed 22-bit number.
3. e = d + q, limited to 2^20 - 1.
4. The result is (now_s + e) mod 2^22.

When the limit of step 3 acts, the TAT's fraction becomes 0.

The floor keeps lateness up to W (section Lateness allowance), and the limit
keeps every lead within a quarter window (section Wrap window).

As an example, take an aggregate limited to 1 Gb/s at TICK_SHIFT 0. A tick is
then one core cycle, and a byte takes 850 MHz / 125 MB/s = 6.8 ticks, so the
increment is 6.8 x 1,024 = 6,963. A 1,500-byte packet charges
(1,500 x 6,963) >> 10 = 10,199 ticks, which is 12.0 us.

Rate range and accuracy
-----------------------

The rate is 1,024 / increment bytes per tick, and a tick lasts
2^TICK_SHIFT / 850 MHz. The slowest rate has increment 65,535. The table shows
four settings, with the increment closest to 10 Gb/s and the step between two
neighbouring increments, which is about 1 / increment of the rate.

============  =========  ============  =============  ==========
TICK_SHIFT    tick       slowest rate  10 Gb/s incr.  rate step
============  =========  ============  =============  ==========
0             1.18 ns    106 Mb/s      696            0.14%
2             4.71 ns    26.6 Mb/s     174            0.57%
4             18.8 ns    6.64 Mb/s     44             2.3%
7             151 ns     830 kb/s      5              20%
============  =========  ============  =============  ==========

A small TICK_SHIFT gives fine steps at high rates, and a large one reaches slow
rates. At TICK_SHIFT 0 every rate from 106 Mb/s to 10 Gb/s can be set with a
step of at most 0.15%, and slower tiers need a larger setting.

The TAT's charge drops the three low bits of P, so every packet is charged
less than 1/128 tick too little and an aggregate never runs slower than
configured because of it. A packet whose length is a multiple of 8 bytes is
charged exactly. The fraction matters most at a large TICK_SHIFT, which slow
tiers force on every aggregate. At TICK_SHIFT 7 a 5 Gb/s aggregate has
increment 11, and a 64-byte packet costs 704 / 1,024 = 0.6875 ticks. A whole-tick
charge would be 0, and the aggregate would run at the speed of its port. With
the fraction it departs 14,545 times in 10,000 ticks, its configured rate. At
TICK_SHIFT 4 and increment 87 a whole-tick charge would run 9% fast.

The VT's charge is right on average but not for each packet, so the LL
member's share holds over many packets. Revision 4's whole-tick VT charge
raised the LL member's share above 1/2^shift of the aggregate's rate wherever
L x (increment << shift) is small against 1,024. At TICK_SHIFT 7, increment 11
and LL shift 1, a 64-byte LL packet costs 1.375 ticks and was charged 1, so LL
took nearly every departure instead of half (section Verification, run
member_share). The aggregate's rate, which the TAT bounds, was right in both
revisions.

Lateness allowance
------------------

A departure can come later than its TAT for two reasons. The loop looks at the
head only at the start of each slot, which costs up to 7 cycles, and up to
1,023 other due aggregates can stand ahead of it in the heap, which costs up
to 1,023 slots. While the due aggregates ask for no more departures than the
block gives (section Delivery bound), the worst departure is therefore
7 + 1,023 x 8 = 8,191 cycles late, which is at most 8,192 ticks at any
TICK_SHIFT.

Without the floor, a late departure would restart the charge from ``now`` and
the lost time would lower the aggregate's rate (the ARL design review, finding
R4). With base = max(x, now - W), a departure that is at most W late keeps its
place on the reference server's schedule, and lateness beyond W is forgiven.
The default W is 8,192 ticks, which covers the worst case above. The register
accepts values up to 65,536.

When the QM takes grants more slowly than one per slot, the grant FIFO sets the
pace and a departure can be later. At the QM's 60 million grants per second
(14.17 cycles a grant), 1,024 aggregates that come due together are served in
14,507 cycles. With the default W the later half of such a burst loses part of
its lateness in the first round, which spreads the keys. In later rounds the
tail of each round still departs about W late, a few ticks beyond W at most,
and loses those ticks, so every aggregate keeps its rate to within them. A W
of 16,384 covers the whole burst at TICK_SHIFT 0.

Delivery bound
--------------

The heap is keyed by TAT, which is the time at which the aggregate's head may
start on its reference server, d(k) - T. Due aggregates therefore leave in
order of that start time (lower aggregate first on equal keys), not in order
of d(k). This is the gated release of the thesis's Theorem 4.5 (Section 4.3)
with a shaper's service on top: a packet is not released before d(k) - T, and
once released it waits only behind other released packets.

While the QM takes a grant in every slot, so that the grant FIFO never fills,
an aggregate whose key K is due departs at most 7 + 1,023 x 8 = 8,191 cycles
after ``now`` reaches K. At most 1,023 other due aggregates stand ahead of it,
each takes one slot, and the loop looks at the head only at phase 0. The bound
holds while the due aggregates ask for no more departures than the block
gives. Busy aggregates whose rates add up to more re-enter the heap at the
floor, ahead of a key set at ``now``, and can depart many times before it
until the floor passes it, so an aggregate keyed at ``now`` can wait up to W
ticks longer.

Theorem 4.4 (Section 4.2) promises delivery by d(k) itself, on a server that
serves in order of d(k) and whose rate covers the sum of the streams' rates.
One heap keyed by arrival time cannot order by d(k), so the ARL gives the bound
above in its place. A packet meets its d(k) when its charge T is at least the
bound, and is at most 8,191 cycles - T late otherwise. For example, with
``now`` held at K, let aggregates 0 to 63 have 1,500-byte heads at increment
65,535 (charge 95,998 ticks) and aggregate 64 a 64-byte head at increment 696
(charge 43). All are keyed K, and aggregate 64 leaves in the 65th slot, about
470 cycles after its d(k) = K + 43 at TICK_SHIFT 0. Behind 1,023 such
aggregates it would leave about 8,140 cycles after d(k). The lateness
allowance W is at least the bound, so such a late departure does not push the
aggregate's later packets back, and its rate over many packets holds
(Theorem 4.3).

Wrap window
-----------

Heap keys are compared with each other, so every live TAT and VT must stay
within a quarter window (2^20 ticks) of ``now`` on each side. Two such times
then differ by less than 2^21 and the wrap compare orders them correctly.

Leads are bounded by the saturating rule, which never sets a value more than
2^20 - 1 ticks ahead of now_s. An insertion sets the key to max(TAT, now) or max(TAT, floor_s), which is
never ahead of ``now`` by more than the TAT already was.

Lags are bounded by the floor and by the hold of ``now``. A departure never
sets a key behind floor_s, and an insertion never sets one behind floor_s
either, so a key lags ``now`` by at most W when it is set. While the QM takes a
grant every slot, a key that lags by more than W is served within one pass
over a full heap, 1,024 slots or 8,192 cycles, so it lags by at most
65,536 + 8,192 = 73,728 ticks. A QM that holds back its grants can make the
lags grow further, but ``now`` stops once the head, the key that lags most,
lags by 2^19 ticks. No key in the heap then lags by more than 2^19, and two
keys differ by less than 2^19 + 2^20 < 2^21 ticks. The hold limit lies above
the 73,728 ticks of normal operation, so it never acts while the QM keeps
pace, and below 2^20, so the wrap compare stays right however long the QM
stalls.

Idle members and idle aggregates are not in the heap, but their VT and TAT are
read again later. The scrubber (section Scrubber) raises each VT, and the TAT
of an aggregate out of the heap, to floor_s when it is behind it. In every
active slot it steps past the head aggregate's row, because the loop's
write-back floors that row's VTs, and while the shaper is disabled the head's
row is scrubbed like any other. It also steps past the row that the slot
event writes, which the event floors the same way. It waits only on the row
of the slot's table window access, at most one slot a row, so one sweep takes
at most 2,048 slots (16,384 cycles). Every idle row is therefore floored at
least once in every 2,048 slots, and its lags stay below W plus 16,384
cycles' worth of ticks, at most 65,536 + 16,384 = 81,920 ticks, far below
2^20.

Aggregate table
===============

Row
---

The table holds one 128-bit row per aggregate in four ``fakeram_256x128``
banks. The bank is ``aggregate[1:0]`` and the row is ``aggregate[9:2]``. The
macro has no write mask, so every write is a whole-row write.

=========  ======================================================
bits       field
=========  ======================================================
[21:0]     TAT
[37:22]    increment (ticks per byte times 1,024)
[41:38]    LL weight shift
[45:42]    BE weight shift
[67:46]    LL VT
[81:68]    LL head length
[82]       LL backlogged
[104:83]   BE VT
[118:105]  BE head length
[119]      BE backlogged
[120]      in-heap
[127:121]  TAT fraction (1/128 tick)
=========  ======================================================

Access calendar
---------------

The four banks share one address and write bus and one read bus, and every
cycle of the slot belongs to one agent. An access "at phase p" is captured by
the macro at the end of phase p, and its read data comes out during phase p+1.
The agent presents its request during phase p-1 and the table registers it, so
the macro pins are driven from registers.

=====  ==================================================
phase  access
=====  ==================================================
0      loop read of the head aggregate's row
1      event read
2      scrubber read (the sweep may read too)
3      event write
4      AXI read (table window)
5      scrubber or initialization-sweep write
6      loop write-back
7      AXI write (table window)
=====  ==================================================

An agent that has nothing to do in a slot leaves its cycle idle. Every agent
reads and writes a row inside one slot, so two agents can only meet on a row
within one slot. The loop owns its row from phase 0 to phase 6. An event or an
AXI configuration write for that row is merged into the loop's write-back
(section Merges). The scrubber makes no access to a row that the loop, the
slot event's write or the slot's AXI access uses in its slot. It steps past
the first two, which floor the row themselves, and waits a slot on the third.
The event's read and write (phases 1 and 3) come before the AXI read and write
(phases 4 and 7), so an event and an AXI access on one row simply take effect
in that order. During an initialization the loop, the events and the scrubber
stop, and only the sweep and AXI accesses use the table.

Departure loop
==============

The loop is active in a slot when the head register holds an entry, the shaper
is enabled and no initialization is in progress. It takes eight cycles, one
slot, and it cannot be pipelined further because the next slot needs the head
that it leaves behind.

=====  ==================================================================
cycle  step
=====  ==================================================================
C0     now_s and W_s sampled, head key compared with now_s, row read
C1     table macro read (240 ps derated) and read bus
C2     member choice, both scaled increments formed, then a select
C3     first stage of the two 14x16 multiplies, floor compares
C4     second multiply stage, floor compares completed, VT round-up
       carry added into the VT's base and offset
C5     saturate, select and add for TAT and VT
C6     write-back, new key against tree root and pending insertion,
       grant pushed into the FIFO
C7     head register updated, first tree operation issued
=====  ==================================================================

In C0 the head is due when its key is not ahead of now_s, and there is space
when the grant FIFO holds fewer than four grants. The member c is chosen from
the row R in this order:

1. LL, if LL is backlogged and the LL VT is not ahead of now_s.
2. BE, if BE is backlogged.
3. LL, if LL is backlogged.

The aggregate departs when it is due, there is space and a member was chosen.
It is then charged with R's length of c, R's increment and R's shift of c. TAT
and the VT of c take their new values by the saturating rule, c's backlogged
bit is cleared, and its length is kept. The grant ``{aggregate, c}`` enters the
FIFO at the end of C6. The BE VT is charged like the LL VT and can be read
through the registers, but only the LL VT takes part in the member choice.

Merges
------

The loop's row can also be the target of the slot's event or of an AXI
configuration write. Both are merged into the loop's write-back instead of
writing the row themselves:

* The event sets its member's length and backlogged bit, unless the loop
  departs that same member. In that case the grant wins and the event is
  discarded, since the QM reports the member again once it has taken the grant.
* The AXI write replaces the increment and both shifts. The loop still charges
  this departure with the configuration it read.

Whether the aggregate stays in the heap is decided on the merged row. If no
member is backlogged it leaves the heap (in-heap written 0), with a grant only
if it departed. Otherwise it stays, with the new key TAT' after a departure and
with its old key when it did not depart. When it stays only because of the
merged event, the event brings it back as an insertion would. Its key, and the
row's TAT, become max(K, now_s), or max(K, floor_s) when ``evt_after_grant`` is
set, where K is TAT' after a departure and the old TAT otherwise (with
fraction 0 when ``now_s`` or floor_s is the later; a TAT equal to the base
keeps its fraction). A head that
rejoins this way after ``now`` ran far ahead of it then gets no credit that an
insertion would not give. The loop always writes the merged row
back in C6 when it is active, and in that write-back it raises every VT that is
behind floor_s to floor_s, as the scrubber would. The VT it has just charged
keeps its charge. A head can stay the head for many slots, and this keeps its
idle member's VT inside the wrap window without help from the scrubber.
Deciding on the merged row keeps an event that lands in the aggregate's removal
slot from stranding it (the ARL design review, finding R1).

A head with no backlogged member (after the QM dropped its last packet) leaves
the heap in its own slot without a grant. A head that is not due, or a full
FIFO, gives no departure, and the head logic still takes the slot's pending
insertion.

Heap
====

Order and head logic
--------------------

The heap holds an entry ``{key[21:0], aggregate[9:0]}`` for every aggregate
with a backlogged member, at most 1,024. The key always equals the TAT in the
aggregate's row. Entries are totally ordered. An entry e1 comes before e2 when
the keys differ and key1 is not ahead of key2, or when the keys are equal and
aggregate1 is the smaller number. Because the order is total, the departure
order does not depend on the shape of the tree, and a reference model may keep
the heap as a set and take its minimum.

The head register holds the minimum entry and sits in the departure loop. In
every slot, from the values of C6, the head logic looks at up to three
entries: the loop's result ``cur`` (the new entry after a departure, the old
head if it stayed without departing, none if it left or there was no head),
the slot's pending insertion P from the event unit, and the tree root T. It
keeps the minimum in the head register and sends the others into the tree.

========  ==============  ==============================================
new head  others present  tree operations
========  ==============  ==============================================
T         cur and P       replace-root with the smaller, insert the larger
T         cur or P        replace-root with the one present
T         neither         delete-root
cur       P               insert P
P         cur             insert cur
========  ==============  ==============================================

There are at most two tree operations per slot. The first is issued in C7 and
the second four cycles later, in C3 of the next slot.

Tree
----

The tree (``arl_heap``) has ten levels below the head register with 1,023
nodes, so head and tree hold exactly 1,024 entries. Level l has 2^(l-1) nodes.
The upper levels are flops, and every deeper level keeps its nodes as sibling
pairs in 1R1W macros, one 64-bit word per pair (left child in the low half), so
one read returns both children.

=====  =====  ====================================================
level  nodes  storage (FLOP_LEVELS = 6)
=====  =====  ====================================================
1-6    1-32   flops
7      64     ``fakeregfile_64x64``, 32 of its words used
8      128    ``fakeregfile_64x64``
9      256    ``fakeregfile_128x64``
10     512    two ``fakeregfile_128x64``, pair index bit 7 selects
=====  =====  ====================================================

At FLOP_LEVELS = 5, level 6 moves into two ``fakeregfile_32x46``, one holding
the left and one the right siblings at the pair index, and the timing below
holds with level 6 read from them. Both ports of every 1R1W macro take
``clk``.

Every node keeps a free count F(n) in flops, the number of free places in its
subtree (11 - l bits at level l, a valid bit at level 10), about 2,040 bits in
all. A node is empty when F(n) equals its subtree size, and an empty node
always has an empty subtree. The tree runs three operations top-down, one level
per stage:

insert(e)
    At an empty node, e is placed. Otherwise the node keeps the smaller of e
    and its own entry and carries the other on, to the left child if that has a
    free place and to the right child otherwise. F decrements along the path.

replace-root(e)
    The node takes its smaller non-empty child's entry and carries e down to
    that child, if the child comes before e. Otherwise the node takes e and the
    operation ends.

delete-root
    A hole starts at the root. The hole takes its smaller non-empty child's
    entry and moves down to that child, until it reaches a node with no
    children, which becomes empty. F increments along the path.

``clear`` empties the tree in one cycle and is used only when no operation is
in flight.

Stage timing
------------

An operation issued in cycle t decides level l in cycle t + 3l - 2, so the
levels are three cycles apart. The pair word of level l+1 that this decision
needs is read two cycles before it, once the level l-1 decision has given its
address. A write is captured in the cycle after the decision.

=====  ========  ========================  ========================
level  decision  child pair word read      write captured
=====  ========  ========================  ========================
1      t + 1     fixed word (flops)        t + 2
2      t + 4     t + 2 (flops)             t + 5
5      t + 13    t + 11 (flops)            t + 14
6      t + 16    t + 14 (level 7 macro)    t + 17
7      t + 19    t + 17 (level 8 macro)    t + 20 (level 7 macro)
8      t + 22    t + 20 (level 9 macro)    t + 23 (level 8 macro)
9      t + 25    t + 23 (level 10 macros)  t + 26 (level 9 macro)
10     t + 28    none                      t + 29 (level 10)
=====  ========  ========================  ========================

Operations are issued at least four cycles apart, so an operation decides at
level l one cycle after the operation ahead of it decided at level l+1. The
word read two cycles earlier may be stale, and it is corrected in the decision
cycle by the value that the operation ahead wrote into the same word and half
in the previous cycle. Reads of a level macro then always fall two cycles off
its writes, and each macro is read once and written once per operation, which
is 25% of its cycles at two operations per slot.

The root and its valid bit reflect every operation issued in cycle t or earlier
from cycle t + 3 on. The second operation of a slot, issued in C3 of the next
slot, is therefore visible to that slot's head logic in C6. An operation is
fully written 29 cycles after its issue, less than four slots.

Events and grants
=================

The event unit has a two-entry buffer. ``evt_ready`` comes from a flop, which
sees ``evt_valid`` through one gate, and is high exactly when the buffer holds
fewer than two events, the core is out of reset and no initialization is in
progress. The slot event of a slot is the oldest buffered event in its phase 0,
and it leaves the buffer at the end of phase 0, so the unit handles one event
per slot.

An event for a member whose grant is still in the grant FIFO is discarded,
because the QM reports that member's head again once it takes the grant. The
QM forms an event when it first offers it, so the test runs from that cycle,
and an event that waits at the port while ``evt_ready`` is low is judged
against the grants of those cycles too. The unit keeps a stale bit per
buffered event. The bit is set at acceptance when a FIFO entry or the grant
being pushed in that cycle matches the member, or when one matched in a cycle
in which the event was offered and not taken, and it is set while the event
waits when a push matches it. The exact rule is in the ARL interface
specification, section Events.

A slot event that is not discarded and whose aggregate is not the loop's reads
the row in phase 1 and writes it in phase 3 with the member's length and
backlogged bit (length not zero). The same write raises each VT that is
behind floor_s to floor_s, as the scrubber would. If the row was out of the
heap and now has a backlogged member, it sets in-heap, sets TAT to max(TAT,
floor_s) when ``evt_after_grant`` is set and to max(TAT, now_s) when it is
not (with fraction 0 when the floor or ``now_s`` is the later; a TAT equal
to the base keeps its fraction), and hands
the entry ``{TAT, aggregate}`` to the head logic of the same slot as the
pending insertion P. If the row stays out of the heap, a TAT behind floor_s
becomes floor_s with fraction 0. The event unit never requests an insertion
for the loop's row, and ``evt_after_grant`` has no other effect.

The grant FIFO has four entries including the output register. A push comes at
the end of C6 of a departing slot, and a grant pushed into an empty FIFO shows
on ``gnt_member`` from C7. The loop does not depart while the FIFO is full.

Scrubber
========

The scrubber keeps idle times within the wrap window. Its index s starts at 0
after a core reset and is kept across initialization. In each slot it reads row
s in phase 2 and writes it in phase 5, setting each VT that is behind floor_s,
and the TAT of an aggregate out of the heap that is behind floor_s, to floor_s
(the TAT with fraction 0).
Then s steps to the next aggregate, modulo 1,024.

The scrubber waits a slot (no access, s unchanged) when s is the aggregate of
the slot's AXI table access, since the window uses the row later in the same
slot. The slave takes a new request only after the previous response is
taken, and the core serves a window access in the first slot whose phase 0
begins at or after edge E+1 (ARL interface specification, section
Configuration port), so two window accesses are served at least two slots
apart. The scrubber therefore waits at most one slot on a row, and one sweep
takes at most 2,048 slots (16,384 cycles). When s is the loop's aggregate, or
the aggregate whose row the slot event writes, it makes no access but steps
on to the next row, because the loop's write-back or the event's write
floors that row itself. A discarded event makes no access, so the scrubber
scrubs its row normally, and a merged event is on the loop's row. A head that
stays the head for a long time, or a stream of events for one aggregate,
therefore never holds up the sweep. The scrubber does not run during
initialization. Scrubbing never changes the outcome of a departure while the
keys stay within the quarter window, because a time at the floor and a time
behind it are treated alike by the saturating rule.

Registers
=========

The register map, field layout, reset values and access rules are given in the
ARL interface specification, section Registers. Two of its rules come from
the design. The weight shift write rule keeps the scaled increment exact (the
ARL design review, finding R6), and LATENESS is limited to 65,536 ticks so that
the lag bound of section Wrap window holds.

Revision byte of the ID register
--------------------------------

The ID register reads 0x41524C in bits 31:8 and the release in bits 7:0,
the major number in bits 7:4 and the minor in bits 3:0. Releases 1.0, 1.1
and 2.0 all read 0x41524C01, although release 1.1 changed how the members
are charged, so software cannot tell them apart. Release 2.1 reads
0x41524C21 and release 3.0 reads 0x41524C30.

The RTL holds the ID as one constant, ``IDENTITY`` in ``arl_csr``. In
release 3.0 it is 32'h41524C30, and synthesis makes bits 7:0 from it as it
makes bits 31:8, so release 3.0's layout has no revision byte of spare
cells. A metal revision of release 3.0 would have to build such a byte from
its spare cells again, as release 2.1 did.

Release 2.1's RTL holds 32'h41524C21 (section Metal revision of release
2.1), but its layout is release 2.0's, whose read path still forms the old
value. There bits 7:0 are built from spare cells on top of that read path,
so that a metal revision can set the byte:

* A select is true for an answered global read of address 0x0000 and for
  nothing else. It takes the read path's own select of an answered global
  read and decodes word address bits 5:2 as 0, with three gates and an
  inverter of spare group 1. A table window read never raises it, although
  AGG_CFG of aggregate 16, at 0x1040, has the same low address bits, nor
  does a refused read (an unmapped or unaligned address) or a write. Synthesis folded the old ID
  into each read-data bit's logic, and no net of release 2.0 selects the ID
  word alone (design review R33).
* Bits 7:1 each take the old value OR (select AND tie), from one spare gate
  or a gate and an inverter. Each bit's gate stands on a net of the read-data
  register's cone that carries the bit's whole old value whenever the select
  is true.
* Bit 0 takes select ? tie : old value, from an AO22x1 fed with the select
  and its inverse (the kit has no two-input multiplexer). Bit 0 reads 1 in
  the old logic, so an OR could set it but never clear it, and no even
  revision byte could be read. Bits 7:1 read 0 in the old logic, so the OR
  sets any value on them.
* Each tie is a net: for a 0, the TIELOx1 net of the gate's own spare group;
  for a 1, ``eco2_high``, the output of a spare inverter of group 1 whose
  input is group 1's TIELOx1 net. In release 2.1, bits 0 and 5 take
  ``eco2_high`` and the other six bits their groups' TIELOx1 nets.

A metal revision of release 2.1 could set any value of the byte by moving tie
pins between those nets, with new wiring on M1 to M3 and vias V1 and V2 only.
The select, the gates and the nets that release 2.1 cut stay as they are, so
no cell moves and no base-layer mask or mask above M3 is made again. A trial
on release 2.1's layout set 0x22 that way, which clears bit 0 and sets bit 1;
it is not a release (two nets routed again, sign-off's frozen check against
release 2.1 and its equivalence checks against an RTL of 0x22 passed). Bits
31:8 have no such gates, so a metal revision of release 2.1 changes bits 7:0
only.

Resets and initialization
=========================

Each clock domain has its own reset synchronizer, ``arl_reset_sync``. Its two
plain flops give the early reset, and further flops give the reset of the
logic, four ``clk`` flops in the core and two ``cfg_clk`` flops in the
configuration domain. Every flop inside uses a synchronous reset, because the
ASAP7 scan flops have no asynchronous one. If ``rst_n`` is sampled high at clk
edge e0 by the first synchronizer flop for the first time, the cycle that
begins at edge e0 + 5 is phase 0 of slot 0.

The ready flops watch the early resets, so each ready drops at least one
``cfg_clk`` period before the logic behind it enters reset and rises only after
it leaves. This holds for a core reset of the least legal width, which the
synchronizer may sample low at one ``clk`` edge only, so that the early reset
lasts one cycle:

* The event unit blocks its ``evt_ready`` flop in every cycle from the early
  reset to the logic reset (the early reset, its copies one, two and three
  cycles late, and the logic reset), whatever the reset's width.
* The AXI slave takes the core's early reset held one ``clk`` cycle longer,
  the early reset OR the inverse of the first delay flop, an output of the
  synchronizer. A one-cycle early reset then spans a ``cfg_clk`` edge, and
  the slave refuses requests and answers a stranded transaction with SLVERR
  as for any core reset.

Such a reset resets the block completely, with the same effects at the
ports. The core reads the configuration reset without such a hold, since a
``cfg_clk`` signal lasts at least two ``clk`` cycles.

A core reset empties the heap, the grant FIFO and the event buffer, idles the
loop and returns the registers and counters to their reset values. The
port-level effects of each reset are given in the ARL interface specification,
section Resets.

After every core reset, and on every INIT command, the table and heap are
brought back in step by an initialization. Let S0 be the first slot whose
phase 0 lies at or after the start (slot 0 after a core reset).

1. From the start ``evt_ready`` is low and the buffered events are dropped. A
   slot that began before the start completes normally, with its departure,
   its slot event and its tree operations. Table window accesses wait until
   the end, so that no AXI write can undo the sweep.
2. Slots S0 to S0+4 are idle, so that tree operations in flight drain (an
   operation takes less than four slots).
3. In phase 0 of slot S0+5 the head becomes invalid, the tree is cleared and
   ``now`` is sampled as init_now.
4. In slot S0+5+i the sweep writes the row of aggregate i in phase 5, for i
   from 0 to 1,023. TAT and both VTs become init_now, lengths, backlogged and
   in-heap bits become 0. The increment and shifts are read in phase 2 and
   written back after a core reset, and cleared by an INIT command.
5. From phase 0 of slot S0+1029 the initialization is done, ``evt_ready``
   follows the buffer again and a waiting table window access is served.

After a core reset the initialization takes 1,029 slots, 8,232 cycles or
9.7 us. The QM then reports every backlogged member again, since all grants and
events in flight were void.

Clock gating and scan
=====================

Clock gates are the kit's ICG cell behind ``arl_clock_gate``, with ``scan_en``
on its test enable. They sit on register groups that share one load enable
(heap flop levels and free counts, buffers, registers). A gated group's enable
includes its reset, so the synchronous reset still acts.

The design uses full scan with eight chains, one for each bit of ``scan_in``
and ``scan_out``, seven on ``clk`` and one on ``cfg_clk``. The layout flow
swaps every flop for its scan version and stitches the chains by location
after placement. Once the clock trees are built, it orders them again by
clock leaf (section Clock tree). Every chain holds flops of one clock domain
only, and the chains of a domain differ in length by one flop at most. No
chain ends on the first flop of a reset synchronizer, so that flop drives only
the second one and no port. Every chain's tail is ANDed with ``scan_en``
before ``scan_out``, so the outputs are constant in functional mode. In the
RTL, before stitching, ``scan_out`` is tied to 0.

The order and lengths of the chains belong to a layout. Release 1.1 added 25
registers at the head of release 1.0's chain 1, which then held 1,097 flops,
and release 2.0 has new chains of 1,075 or 1,076 flops on ``clk`` and one of
120 on ``cfg_clk``, so the chip's test patterns are generated again for each
release.
Release 2.1 keeps release 2.0's chains in order and length, but an ID read
now captures a 1 in bit 5 of the read-data register, so release 2.0's
patterns fail on release 2.1's parts and the chip's patterns are generated
again from release 2.1's final netlist (design review R34).
Release 3.0 is laid out anew, so its chains are its own, and the chip's
patterns are generated again from its final netlist.

Floorplan and clocking
======================

Size
----

The RTL was frozen at commit 7225888, and the outline below was derived from
the synthesis of that RTL. Since then the outline is a setting of the flow,
and every later netlist is placed in the same die. A later RTL change needs a
reason from a report, a review or a failing test.

The RTL changed twice after the freeze. For three cases of the second review
(design review R14, R15 and R17, commit 9bea4eb) the event unit gained
``evt_after_grant``, a stale flop for events waiting at the port and the
choice of insertion base, and the hold of ``now`` moved from the grant FIFO to
the head key. For two cases of the third review (R18 and R20, commit b114d8a)
the TAT gained its fraction and the removal-slot merge its new key. Synthesis
of that RTL, release 1.0's, gives 29,873 standard cells, 7,623 of them
registers, which start at 47.76% in the frozen outline (4,454.9 um2 at the
floorplan). Later, release 1.1 added the VT dither (section Engineering change
order of release 1.1), and for release 3.0 (R37 and R39) the reset
synchronizer gained the held early reset, the event unit its longer ready
block and the floor in its row write, the scrubber lost its wait on the
event's row, and ID took release 3.0's value.

The plan started from an estimate of 49,000 standard cells (6,400 um2) at
FLOP_LEVELS = 6, which gave a core L of 27,770 um2. Synthesis of the frozen
RTL at FLOP_LEVELS = 6 replaced it with the measured figures below, and the
outline is derived from them at 48% utilization (standard cells and macros
over the L's core area).

==================================  ==========  =============
item                                count       area (um2)
==================================  ==========  =============
standard cells after synthesis      29,791      4,427.4
``fakeram_256x128`` 16.72 x 84 um   4           5,617.9
``fakeregfile_64x64`` 8.36 x 28 um  2           468.2
``fakeregfile_128x64`` 8.36 x 33.6  3           842.7
total                                           11,356.2
L core area needed at 48%                       23,658.8
core L as built (47.65%)                        23,834.4
die box 221.94 x 147.96 um                      32,838.2
==================================  ==========  =============

Synthesis at the freeze gave 29,800 cells, 7,583 of them registers. Nine of the
cells are the macros, so sign-off counted 29,791 standard cells. The heap alone took 21,276
cells at FLOP_LEVELS = 6 and 20,424 at FLOP_LEVELS = 5, so 6 comes nearest the
planned 49,000 and is kept. At FLOP_LEVELS = 5 the two ``fakeregfile_32x46``
(6.08 x 16.8 um, 204 um2 in all) would join the macros and the 1,024 entry
bits of level 6 would leave the flops.

The layout adds scan flops, buffers, the clock trees and hold buffers. The
standard cells of each stage, taps and fillers left out, are given below for
release 1.0 (its release run) and release 2.0. Release 2.0's netlist holds
release 1.1's dither logic, and its placement adds 368 spare cells.

==========================================  ===========  ===========
stage                                       release 1.0  release 2.0
==========================================  ===========  ===========
synthesis                                   29,873       30,053
placed, with scan flops and repair          31,935       32,172
clock trees, balance and hold repair        36,379       33,898
routed, hold repair and ECO stage           36,677       34,178
==========================================  ===========  ===========

Release 1.1 added 672 cells to release 1.0's layout (37,349). Release 2.0's
hold buffers are under a third of release 1.1's (section Clock tree), so it ends
with 3,175 cells fewer than release 1.1 with the same logic and spares. The
architecture's tally of 42,000 to 47,000 cells before hold buffers counted
more logic per heap level and per register than synthesis needs, and nothing
was padded or cut to reach these figures.

The die is a 3:2 box with its top-right quarter cut away, and the core L is the
die less a 1.08 um margin on every edge, notch edges included. A box of W x H
then has a core L of (W - 2.16)(H - 2.16) - WH/4. Solving this for
23,658.8 um2 gives H = 147.423 um. H is rounded up to a multiple of two rows
and W = 1.5 H up to a multiple of two sites, so that the notch corner lands on
a row boundary and a site edge. Since 147.423 um is just over 273 pairs of
rows (147.42 um), the rounding adds a whole pair and gives the die box of
221.94 x 147.96 um with the notch corner at (110.97, 73.98). The core L then
holds 23,834.4 um2 and starts at 47.65%. It has a full-height left half
108.8 um wide and a lower-right arm 111.0 um wide and 71.8 um tall.

Macro placement
---------------

The table macros are 84 um tall, more than the arm's 71.8 um, so they stand in
the left half, which has the full height. They form two facing pairs, pin
edges toward each other, and each pair shares one pin channel of at least
10 um. With the narrowest channel a pair is 2 x 16.72 + 10 = 43.4 um wide, so
both pairs need at least 87 um of the left half's 108.8 um. The shared buses
join the pairs across the banks on M6, where fewer straps leave room for them
(finding R12).

The heap macros are 28 and 33.6 um tall and fit in the arm under the notch.
They stand in level order from the inner corner eastward (7, 8, 9, 10a, 10b),
pin edges toward the corner, with each stage's logic between them. Their five
widths add up to 42 um of the arm's 111.0 um. The inner corner holds the head
register, the departure loop, the flop levels, the event unit and the grant
FIFO, close to the QM pins and to both macro groups. The AXI slave and the
registers sit in the left half near the bottom edge. Macros get halos, and the
channels between them get partial blockages.

Level 7's registers are held in a placement region of 12 x 52 um west of its
memory, on its pin edge. Left free, as in releases 1.0 and 1.1, its 256 count
registers went to the north end of the table banks, about 150 um from their
memory, because their other loads pulled them there. The placer keeps every
other cell out of a region, so the region is only as large as the level
needs at about a quarter of its area. The other levels have no region. In
release 2.0's layout each kept to its memory or its flop level. In release
3.0's, level 8's count registers did what level 7's had done: 404 of the
level's 593 registers, its 384 count registers among them, stand above
table banks 0 and 1, about 150 um from their memory, and the rest beside
it. The gap between the memories of levels 7 and 8 (7.2 um inside the halos,
under the channel's partial blockage) cannot hold them, so no region was
tried, and the paths meet their margins. Level 1, whose registers the
departure loop at the bottom and level 2 above the banks both read, stands
at the foot of the left half, with 34 of its 207 registers above the banks
beside level 2 in release 3.0 (40 up the column beside the notch in release
2.0). Held in a region of its own, it moved the rest of the heap apart, so
it is left free.

.. figure:: images/arl_routed.png
   :width: 100%

   The routed layout of release 2.0 (``make picture-final`` in its release
   run): table banks as two facing pairs on the left, the heap's memories in
   the lower arm under the notch, and the paired VDD and VSS M7 bundles every
   40 um.

Pins
----

The pins sit where their neighbours are. The QM pins are on the two notch edges
in the QM's order from the inner corner outward (valid, ready, member, then
length). Pins on horizontal edges use M5 and those on vertical edges use M4.

=====================  ============  =====  ====================  ============
edge                   length (um)   pins   ports                 layer
=====================  ============  =====  ====================  ============
notch, horizontal      111.0         28     ``evt_*``             M5
notch, vertical        74.0          13     ``gnt_*``             M4
bottom                 221.9         141    clocks, resets,       M5
                                            ``s_axi_*`` (120),
                                            ``scan_*`` (17)
=====================  ============  =====  ====================  ============

In releases 1.0 and 1.1 the pin placer put the 141 bottom pins near their
logic, the AXI pins in the left half near the AXI slave and the clock, reset
and scan pins along the whole edge (``scan_in[5:7]`` at its east end). In the
left half alone they would still have 0.79 um each, about 16 M5 tracks. On
the notch edges the flow takes each bus bit twice, so the QM pins stand
1.92 um apart, twice the set pitch, and use about half of each notch edge.

Release 2.0 replaces release 1.1 in the chip, so it draws every signal pin
exactly as release 1.1's final DEF has it: layer, shape, place and status are
read from a table of kept places (``flow/release11_places.tsv``, generated by
``flow/release11_places.tcl`` with ``make release11-places`` from release
1.1's rebuild), and the pin rules above no longer run. The flow can keep a
strip under the table banks' lower edge clear of cells
(``macros(bank_strip)``), but the legalizer takes the strip's sites away
whatever density it is given, so release 2.0 leaves it off.

Clocks and timing budgets
-------------------------

``clk`` runs at 850 MHz and ``cfg_clk`` at 425 MHz. The chip divides
``cfg_clk`` from ``clk`` and both rise together, so paths between them are
timed as one synchronous pair with no exception, and a path from one to the
other gets one core period. Both enter on the bottom edge. The port delays
count from the mean clock arrival at the registers, so the tree's insertion
delay does not eat into the port budgets.

=================================  ================================
item                               budget
=================================  ================================
core period                        1,176.47 ps
setup uncertainty                  35 ps (hold 8 ps)
register to register               1,141 ps
QM port, outside                   420 ps
QM port, inside                    1,176.47 - 420 - 35 = 721 ps
AXI port, outside                  1,100 ps of 2,352.94 ps
AXI port, inside                   2,352.94 - 1,100 - 35 = 1,218 ps
table macro read                   218 ps typical, 240 ps derated
C1 after the macro read            1,141 - 240 = 901 ps
scan shift                         10 ns, 3 ns outside each way
=================================  ================================

Setup is checked at SS, 0.63 V and 100 C with 5% OCV. The macros have only a
typical view, so their own delays are derated by 10%, and every figure that
rests on them is an estimate. Every macro input has a 50 ps hold requirement, and the 1,268
data and control inputs of the nine macros (the plan counted 957) would take thousands of hold buffers, so the clock arrival at the
macros is planned with the clock tree instead of left to hold repair (finding
R13). The slack at placement and at sign-off is given in the run records of
the trial synthesis and placement and of the sign-off from a clean checkout.

Port logic
----------

A data input (``evt_member``, ``evt_length``, ``evt_after_grant``, the AXI
address, data, strobe and protection inputs, and ``scan_in``) goes to the D pin
of its port register through buffers and inverters only. A handshake input
(``evt_valid``, ``gnt_ready`` and the AXI valid and ready inputs) may steer the
handshake logic of its own channel in the cycle in which it arrives: the ready
flop, the FIFO pointers and the load enables of that channel's registers. That
logic and the wire across the block must fit the inside budget of its port,
721 ps on the QM port and 1,218 ps on the AXI port at SS, which sign-off's port
timing checks. Every output comes from a register through buffers only, except
``scan_out``, which is ANDed with ``scan_en`` and timed in shift. The resets go
to their synchronizers.

The plan allowed logic only behind ``gnt_ready``, ``s_axi_rready`` and
``s_axi_bready`` (finding R11). The handshake inputs drive more than that,
because ``evt_ready`` counts the handshake of the current cycle and the AXI
channels accept a transfer in the cycle it is offered, and the budget covers
it. The table gives the most logic cells (buffers and inverters not counted)
between each handshake input and a register in the final netlist of the
release run of release 1.0.

===================  ===========  ================================================
handshake input      logic cells  what it steers
===================  ===========  ================================================
``evt_valid``        3            ``evt_ready`` flop and the event buffer
``gnt_ready``        3            grant FIFO pop and its output register
``s_axi_awvalid``    7            write address and data acceptance, request start
``s_axi_wvalid``     7            the same
``s_axi_arvalid``    6            read acceptance, request start
``s_axi_bready``     1            ``s_axi_bvalid``
``s_axi_rready``     1            ``s_axi_rvalid`` and the read data's clock gate
===================  ===========  ================================================

The project's port logic check (``make check-port-logic``) counts these on the
final netlist and fails when a data input or an output other than
``scan_out`` has a logic cell before its register. Every data input and output
of the release run's netlist has none.

Clock tree
----------

Each clock has its own tree from its pin, built of BUFx12 buffers, and the
tree builder aims at 30 ps of skew. The macros are not left to the tree. Each
one gets a clock buffer of its own beside its clock pins, fed from a ``clk``
tree net whose arrival puts the macro 60 ps ahead of the mean register at SS.
Data from the registers then reach a macro input well after its clock, which
covers most of the 50 ps hold, and the read data leave earlier. The flow tries
the eight tree nets within 120 um whose arrivals come nearest to that aim and
keeps the one that the macro's pins see closest to it. With only the nearest
net, the end table banks and level 10b found nothing but late leaves within
reach, and level 10b's clock came 125 ps late.

The chip balances its own registers against the block's mean register
arrival, so a new tree must not move it (design review R27). Each tree is
therefore built early and aimed at release 1.1's mean arrivals, 261.3 ps at
SS and 159.1 ps at FF for ``clk``, 271.8 and 154.3 ps for ``cfg_clk``. Delay
buffers are added between the pin and the root buffer, one at a time, each of
the size (BUFx2 to BUFx12, LVT or RVT) that brings the mean closer to its aim
at the worse of SS and FF. Then each of them, and the root buffer itself,
tries the other sizes. A buffer's delay at SS is about 1.7 times its delay at
FF, and the trees' own ratio is about 1.62, so whole buffers leave each clock
a few ps from its aim at both corners. The stage's estimates read ``clk``
about 7 ps later at SS and 4 ps later at FF than extraction of the routed
layout, and ``cfg_clk`` about 1 ps later, so the aims are set that much
later. The two clocks are promised in phase at the pins and timed as one
synchronous pair, so their paths do not lean on skew, and the timing models
give the chip one latency for both pins.

The tree builder gives the registers behind each clock gate a sub-tree of
their own, led by a BUFx16f or BUFx12 that the gate drives. The RTL
instantiates every gate as ICGx1, which drives that buffer slowly, and in
release 2.0's second layout the registers behind the gates of heap levels 2
to 4 came up to 30 ps after the mean. So once the macro clock buffers and the
moved port registers hang on the tree, and before the trees are aimed, each
gate whose registers come more than 15 ps after its clock's mean at SS tries
ICGx1 to ICGx5, each with and without its sub-tree's root buffer (without
it, the gate drives the root buffer's loads itself), and keeps whichever
brings its own registers earliest while no other register under its parent
net comes more than 0.5 ps later (``cts(gate_sizes)``,
``cts(gate_window)``, ``cts(gate_passes)``). In release 2.0 eight gates of
heap levels 1 and 3 to 5 became ICGx4 without their sub-trees' root buffers, with their
latest registers 8 to 11 ps earlier. The final netlist's gates therefore
differ in size from the RTL's, which sign-off's equivalence and structure
checks accept.

Once the trees stand, the scan chains are ordered again by clock leaf
(design review R29). A hop's hold slack at FF is the launch flop's clock
arrival plus SDFH's clock-to-QN (29 to 37 ps), less the capture flop's
arrival and its scan input hold (-3 to -8 ps), so a hop within one leaf has
about 27 ps and needs no buffer, while a hop to a later capture clock needs
buffers. The flow takes each clock's flops leaf by leaf, from the latest mean
arrival at FF to the earliest, so that a hop across leaves goes to an earlier
or equal clock. Leaves whose arrivals fall in one step of 5 ps are taken
along a Hilbert curve over the die, turning back at every step, which keeps
the hops short and puts leaves under one parent buffer next to each other.
Such a hop may go at most 5 ps later. The flops of a leaf follow each other
by distance, a synchronizer's first stage is always followed by its second,
and each chain then takes the scan ports of its clock that give the shortest
way in and out.

Hold is repaired to 15 ps at the tree and routing stages, and the ECO stage
mends any end that reads less than 12 ps. The chip times four of these blocks
flat, where hold inside a block reads a few ps worse than in the block alone.
Counted by name in each stage's layout, release 2.0 takes 1,070 hold buffers
up to the trees (26 of them in the placement stage), 197 on global routes
and 79 in the ECO stage, 1,346 in all, where releases 1.0 and 1.1 took
3,972, 254 and 44, 4,270 in all. The stages' own reports count fewer after
the trees and on global routes (1,044 and 169, against 3,936 and 221).
Section Layout stages and margins gives them by class.

The project's clock tree check holds the skew of each group of clock pins to
5% of the core period (58.8 ps), the latest arrival to 25% (294 ps), so that
the 5% derates on the unshared part of a tree cost a path less than the 35 ps
setup uncertainty, and the two clocks' mean register arrivals to 25 ps of each
other. On the final layouts of release 1.0 (its release run) and release
2.0 it reads:

==========================  ==============  ==============  ==============
figure                      ``clk``         ``cfg_clk``     macro clock
                            registers       registers       pins (``clk``)
==========================  ==============  ==============  ==============
clock pins                  7,503 / 7,528   120 / 120       14 / 14
arrival at SS (ps), 1.0     252.0 to 281.5  277.9 to 282.4  188.2 to 202.4
arrival at SS (ps), 2.0     252.8 to 288.3  279.7 to 283.9  186.4 to 217.3
mean at SS (ps), 1.0 / 2.0  268.3 / 270.6   280.5 / 281.4   194.2 / 200.0
mean at FF (ps), 1.0 / 2.0  162.0 / 163.2   158.1 / 154.1   118.4 / 123.3
skew at SS and FF (ps),     29.6 and 23.7   4.5 and 2.7     14.2 and 7.7
1.0
skew at SS and FF (ps),     35.6 and 26.5   4.2 and 2.3     31.0 and 15.5
2.0
==========================  ==============  ==============  ==============

The check takes each pin's late arrival, so its means stand about 7 ps above
sign-off's, which takes the midpoint of the early and late arrivals (263.2
and 274.7 ps at SS, 159.8 and 151.1 ps at FF on release 2.0). In release 2.0
the macro clock pins lead the mean ``clk`` register by 53 to 84 ps at SS.
Its ``clk`` tree spreads wider than release 1.0's, 35.6 ps against 29.6 ps
at SS, although the tree builder was held to the same 30 ps; its latest
arrival, 288.3 ps, is 5.8 ps under the check's limit of 294.1 ps. Release
2.0's second layout read 294.13 ps there, 0.01 ps over, behind the clock
gates of heap levels 2 and 4, which the gated branches' step now mends.

Layout stages and margins
-------------------------

The flow runs in these stages, each from the database that the one before
it wrote: floorplan, scan flops, power grid, placement (with the level 7
region and the spare groups), scan chains by location, clock trees (with the
macro clocks, the aim of each tree, the chains ordered by leaf and repair),
routing (global route, repair, detailed route) and an ECO stage that repairs
what the routed layout still misses.

No output of the block shares its net with a gate inside it, so that the
chip's load on a pin reaches no path of the block's own: the block is timed
with the functional loads on its outputs (5 fF on the queue manager's, 10 fF
on the AXI slave's), and its timing models write the input checks as if
each output carried about its driver's load limit. Synthesis leaves four
such outputs (``s_axi_arready``, ``s_axi_bresp[1]``, ``s_axi_bvalid`` and
``s_axi_rvalid``, each an INVx1 that also drives one or two gates), and
the ECO stage gives each a BUFx4 at its pin that drives the pin alone
(release 2.0's fourth layout; before it, the slow model asked 6.8 ps more
setup at ``s_axi_arvalid`` than the block's own timing).

The routed stages time the layout as sign-off does (design review R30). The
routing and ECO stages extract their parasitics with OpenROAD and the kit's
rules, as sign-off and the hand-off views do, in a session of their own, and
read the constraints again once those parasitics stand, since the port
budgets count from the register nearest the mean clock arrival. The router's
own extraction, which the stages of releases 1.0 and 1.1 used, reads about
15% more wire capacitance, and their routed stages read setup at +36.0 ps
where sign-off read +53.4 ps. The stages before routing estimate wires from
layer RC that a script fits to OpenROAD's extraction of release 1.1's final
layout (``flow/layer_rc.tcl``, written by ``scripts/fit_layer_rc.py``). Over
its 38,364 nets the fitted values give 37.35 pF of wire capacitance against
36.88 pF extracted, where the platform's values give 44.18 pF. The placement
and tree stages still read their own estimates, which miss detours and the
final routes, so the aims of the clock trees carry a measured offset (section
Clock tree).

Once the stages read what sign-off reads, their pessimism no longer guards
the release's margins (design review R28), so each stage repairs to the
margin plus an allowance for what is still to come. The trees and routing
repair setup to +35 ps and hold to 15 ps, and the ECO stage repairs a layout
that reads less than +35 ps of setup or 12 ps of hold, to +40 ps and 15 ps.
On release 2.0's final layout the ECO stage reads setup at SS and hold at FF
equal to sign-off's, and hold at SS too, to the tenth of a ps:

==========================  ============  ============  ============
figure (ps)                 flow's ECO    sign-off      difference
                            stage
==========================  ============  ============  ============
setup at SS                 +78.1         +78.1         0.0
hold at SS                  +16.0         +16.0         0.0
hold at FF                  +14.7         +14.7         0.0
==========================  ============  ============  ============

The hold buffers fall into these classes, counted on the final layouts of
release 1.1 and release 2.0 by ``make check-hold-buffers``, which also holds
the total to 1,385, a third of release 1.1's 4,157 as its stages counted them
(design review R31):

===========================  ===========  ===========
class                        release 1.1  release 2.0
===========================  ===========  ===========
scan hop within a leaf       52           308
scan hop across leaves       3,149        290
port path                    281          282
macro pin                    9            24
functional                   779          442
total                        4,270        1,346
===========================  ===========  ===========

Spare cells
-----------

23 groups of 16 spare cells stand on a lattice over the L, placed with the
design after global placement, for later changes in metal only. Lattice
points 16 um apart that stand 4 um clear of every memory are taken in equal
steps along the rows, each group starts at its point, and the legalizer makes
room for it. Each group has release 1.1's kinds: two INVx1, INVx2, BUFx2,
BUFx4, two NAND2x1, two NOR2x1, AOI21x1, AOI22x1, OAI21x1, OAI22x1, XOR2x1 and
AO22x1 (the kit has no two-input multiplexer), all inputs on the group's own
TIELOx1, named ``spare_GROUP_INDEX_KIND``, with no flop. The 368 cells are
about 1% of the cells. The integration notes list the groups' places; in
release 2.0 every group stands within 20 um, as the project's spare listing
(``make spares``) demands. Release 2.1 uses cells of groups 1, 6 and 7 for
its revision byte, and leaves the other 20 groups as they are (section Metal
revision of release 2.1).

Power grid
----------

The chip feeds the block only on M7, at feed points every 40 um. The grid
carries the current from there through M6 and M5 to the M1 rails and to the
macros' M4 supply pins. The technology LEF allows no M6 or M7 wire wider than
0.544 um, so a wide strap on those layers is a bundle of 0.544 um wires, and
the chip's feed lands on every wire of a bundle. Straps may take at most 30%
of the M6 tracks and of the M7 tracks over the core.

=====  ==========================================================  ======
layer  straps                                                      tracks
=====  ==========================================================  ======
M7     a bundle of four 0.544 um wires at a 1.28 um pitch for       15.4%
       each net every 40 um, the VSS bundle beside the VDD
       bundle, so both nets reach within 15 um of the die's
       east and west edges
M6     0.544 um, nine for each net in every 40 um, each net's       27.1%
       straps through its own feed points, the two nets
       interleaved; over the table banks a third of them stay
M5     0.408 um at a 5.4 um pitch over the core, and straps of
       their own at a 1.216 um pitch over every macro, down to
       its M4 supply pins and joined to M6
M1     rails, joined to M5 by via arrays three cuts wide
=====  ==========================================================  ======

The track shares are those of the project's strap check, which counts each
strap with the spacing that wide metal demands on either side. The grid
stage counts only the minimum spacing and reads M6 at 24.4% and M7 at 14.1%.
Thinning M6 over the banks leaves tracks for the shared buses (finding R12),
but a strap that crosses a bank's top or bottom edge stays whole, because cut
pieces left non-rectangular metal against the macro grid's vias. A scan
flop's SE pin has its V1 cut 36 nm from the rail edge, and under a rail's via
array the two cuts would stand closer than the deck's 30 nm corner spacing.
The routing stage takes such arrays out where the rail keeps an array within
8.15 um of every point (arrays at most 16.3 um apart, three strap pitches),
and mirrors the flops beside any other array instead (releases 1.0 and 1.1
kept only one array on every rail piece). It does so before global routing
and again after every repair that moves cells, and the ECO stage does the
same.

Static IR drop must stay within 3% on each rail. The ARL is one flat level,
so that share is all its own. The grid was planned for the macro powers given
here, 4 mW per ``fakeram_256x128``, 2.5 mW per ``fakeregfile_128x64`` and
1.5 mW per ``fakeregfile_64x64``, 26.5 mW for the nine macros. Sign-off adds
these figures to each macro's Liberty power and counts 59.7 mW for the nine,
33 mW of it in the heap arm, and the grid meets 3% with that larger figure
too. The release run of release 1.0 reads:

====  ================  ==================================  ===============
rail  sign-off drop     worst at                            grid estimate
====  ================  ==================================  ===============
VDD   2.34% (16.4 mV)   heap arm, top row (190.1, 53.2) um  1.66%
VSS   1.81% (12.7 mV)   heap arm, top row (209.7, 53.5) um  1.69%
====  ================  ==================================  ===============

Release 2.0's layout reads 1.88% on VDD, at level 8's memory in the heap arm
(157.1, 37.7) um, and 1.69% on VSS, at (150.6, 51.8) um in the heap arm. A first layout of
release 2.0 read 4.02% on VSS beside a clock buffer at the end of a rail from
which the supply-cut pass had taken both arrays, so the pass now takes an
array out only where no stretch of the rail is then more than 8.15 um from
an array. It mirrors the flop instead. Where the mirrored flop would meet
another array, the flops beside the array move along their rows to the
nearest free place clear of every array, at most 40 sites away
(``route(v1_shift_sites)``), and the array goes after all only where one of
them finds no such place. A flop that would meet the rail's last array
either way round moves the same way. Release 2.0's pass took 8 arrays out
where a mirrored flop met another, whatever the gap. On release 3.0's first
layout that took 16 and left a VSS rail's end 16 um from its nearest array,
3.09% of drop; with the move first, 3 go that way and 11 flops move, and
release 3.0 reads 2.51% on VDD, on a rail piece of 7.2 um beside the heap
arm's memory clock buffers with one array, and 1.59% on VSS.

With the VSS bundle 20 um after the VDD bundle, VSS left the heap arm's last
30 um, with level 10b, to M6 alone, and read 4.43% at sign-off. One source
on a single wire of each bundle gave 3.09% on VDD. The grid estimate in the
table is the grid stage's own static estimate, with 26.5 mW as the macros'
whole power and the cell power spread evenly, and it does not stand in for
sign-off.

Stack
-----

The product drops M8, M9 and the vias to them. A script derives the
seven-layer technology LEF, RC settings, routing layers and GDS layer map from
the installed ASAP7 platform, and the kit's DRC and LVS decks apply unchanged.
Signals and the power grid share M1 to M7.

Engineering change order of release 1.1
=======================================

This section is the history of release 1.1. Release 2.0 carries the same
change in ``rtl/`` and ``tb/``, where the patches below were applied exactly,
and lays the design out anew (section Floorplan and clocking).

Release 1.1 changes release 1.0's routed layout in place, as a chip team
changes a block whose layout is closed. The start is release 1.0's final
database as make rebuilds it, so release 1.0's RTL, bench and scripts stay as
they are. The RTL and bench changes are patches in ``eco/`` of release 1.1's
commit (59ed052) that its make applies to a copy (``make eco-source``), and
the patched RTL is synthesized only to serve as the reference for
equivalence. ``make release-1.1`` rebuilds release 1.1 from that commit. The ECO script works on the database
in these steps.

1. The added logic (the dither LFSR, the eight low bits of the VT product that
   release 1.0 dropped, the carry and the two increments) is synthesized on
   its own into 279 cells, 25 of them registers. It takes its inputs from the
   QN pins of the loop's registers, each through a buffer of its own so that
   the loop's paths see one small load more, and from the D nets of
   ``vt_base`` and ``vt_delta``, whose D pins then take its outputs. The
   registers take the names that the patched RTL's synthesis gives them.
2. Each new cell starts at the mean of the start cells on its nets and is
   legalized into free sites with every start cell locked. The 304 cells land
   beside the C4 registers in the lower left of the L.
3. Each new register takes the clock leaf and the scan enable net of the
   nearest loop register on the plain ``clk`` tree, at most three registers to
   a leaf, so the tree keeps its buffers and ten leaves gain one to three
   sinks. The registers join the head of scan chain 1.
4. 23 groups of 16 spare cells stand on a 16 um lattice over the L, at points
   with free sites for a group, for later changes in metal only. Each group
   has two INVx1, INVx2, BUFx2, BUFx4, two NAND2x1, two NOR2x1, AOI21x1,
   AOI22x1, OAI21x1, OAI22x1, XOR2x1 and AO22x1 (the kit has no two-input
   multiplexer), all inputs on the group's own TIELOx1. They hold no flop.
5. The supply-cut pass of section Power grid runs on the placed cells. Then
   the 433 nets of the new cells and of the changed pins lose their wires and
   are routed again, and the rest keep theirs.
6. A repair step times the layout and would size and buffer, with every cell
   of the start in its place, where setup at SS is under +30 ps or hold under
   10 ps. On this layout it found nothing to do.

The C5 stage is unchanged, since the carry reaches it inside the C4
registers. The ECO adds 672 cells (36,677 to 37,349) and moves, removes or
resizes none, and the outline, pins, grid and clock buffers are release 1.0's.

Metal revision of release 2.1
=============================

Release 2.1 is release 2.0's first metal revision: the revision byte of
section Revision byte of the ID register, made on release 2.0's routed
layout with its spare cells alone, so that no base-layer mask is made
again. At release 2.1's commit (2008590) ``rtl/`` and ``tb/`` are release
2.0's, and two patches in ``eco/`` make release 2.1's RTL and bench in a
copy, ``build/eco2/src``:
``eco/rtl.patch`` sets ``IDENTITY`` to 32'h41524C21, and ``eco/tb.patch``
changes the ID that the reference model and the tests expect, and nothing
else. The patched RTL is synthesized only to serve as the reference for
equivalence. The change's scripts stay in ``eco/`` and run at that commit.
The change works in these steps (``eco/eco.mk``).

1. The start is release 2.0's final DEF as the flow builds it from the
   release's files. Its SHA-256 checksum must equal the one recorded from
   release 2.0's release run (commit c18c23b), or the change refuses to
   start, so that it cannot drift from the base that the chip's masks are
   made from (design review R36).
2. The spare cells are connected as section Revision byte of the ID register
   gives (``eco/revision.tcl``): the select and the tie-high inverter in
   group 1, the bits' gates in groups 1, 6 and 7 (18 spare cells: 10 of group 1, 5 of group 6 and 3 of group 7; the other 20 groups untouched). The spares are
   taken where the DRC window map shows that a draw of sign-off's deck
   reaches them (R35). No cell is added, removed, moved or resized, and the
   other 20 groups stay as they are.
3. Two nets run on M4 in release 2.0 where the change must meet them: the D
   net of read-data bit 2 and the global-data net of bit 6. Every net that
   carries their old value under the select runs on M4 as well, and routing
   one again would change the M4 mask, so they are cut on M1 to M3 only
   (``eco/cuts.tsv``). Their last M1 to M3 pieces before the moved pins are
   taken away; the old wire keeps its M4 part and stays on its driver as a
   dead end. The router's check counts 18 dead-end points on them, which are
   listed and left on purpose, and every later layout keeps them.
4. The 33 changed nets, none of them a clock net, are routed alone in a
   session that starts from release 2.0's DEF with every other net held as
   it stands, keeping the flow's V1 spacing guards (R32). Their new wiring lies
   on M2 and M3, with the pins on M1 and vias V1 and V2. It is spliced into
   the start's DEF, and the final database, netlist and GDS are written from
   the spliced DEF.

The masks made again are V1, M2, V2 and M3: the new via pads on M1 lie
where M1 already stands, so that M1's shapes, merged, are release 2.0's. The
base layers, V3, M4 to
M7 with their vias, the power straps and every clock net's wiring are
release 2.0's: sign-off's frozen check of the configuration ``arl_eco2``
compares them, with the ports, pins, pin order and outline, against release
2.0's final layout, and a comparison of the two GDS files layer by layer
allows differences on those four layers only (V1, M2, V2 and M3 differ and no other layer; M1's merged shapes are the same (refused with one box added on M4)).

Sign-off of ``arl_eco2`` holds release 2.1 to release 2.0's goals on timing,
size and mean register arrivals, bounds the nets routed again to the
change's 33 and allows no cell added, removed, moved or resized. Its timing
models are compared with release 2.0's, every functional port arc within
1 ps, and its abstract with release 2.0's pin for pin; in release 2.1's
release run every port arc moved by 0.1 ps at most, and every pin is equal. The
scan chains keep release 2.0's order and lengths, and the chip generates
its test patterns again from release 2.1's final netlist (section Clock
gating and scan).

Verification
============

A slot-accurate reference model comes first. Because the entry order is total,
it predicts every grant from the events and register writes. The
self-checking testbench is written from this specification and the ARL
interface specification, independently of the RTL, and compares the ports with
the model. Each run is selected by name and seed (``+test=heap +seed=1``), and
every run ends by reading the status registers and counters.

==============  ====================================================================
run             coverage
==============  ====================================================================
heap            every aggregate entered with one key (the lowest number departs
                first), a full heap, every pair of tree operations in consecutive
                slots, then mixed traffic with drops, grant stalls and the shaper
                switched off and on
member          all four cases of the member choice, the LL share at the largest
                legal shifts, refused shift writes, and LL alone at shift 15 up to a
                saturated VT followed by BE traffic
offsets         an event at every cycle of its aggregate's departure slot, a drop
                while the member's grant is queued, a drop taken in the grant's own
                handshake cycle or in any phase of the grant's slot, and a grant
                that finds its member empty
axi             the register map, read-only, unmapped and unaligned addresses,
                strobes, field limits, INIT while busy, a write and a read waiting
                together, configuration writes that meet the head aggregate under
                random ``s_axi_bready`` and ``s_axi_rready``, and ``now`` at every
                tick shift
resets          each reset alone in mid-traffic with transfers offered at its edge,
                both resets together, a core reset during an INIT initialization and
                a configuration reset during the next one, then an INIT in
                mid-traffic followed by a full heap
empty           packets that find their members empty, one event and one slot per
                packet, at most 8.0 cycles per departure
delivery        one aggregate alone, two contending, one at tick shift 2 and one
                with idle gaps, each departure held to the expected delivery time of
                equation 4.3
wrap            saturated charges, a heap running late by most of W = 65,536, large
                charges behind a late root, and keys wrapping past 2^22
stall           random ``gnt_ready`` patterns, then ``gnt_ready`` low for longer
                than 2^21 ticks with the FIFO full, in which ``now`` runs until the
                head lags by 2^19 ticks and then holds
workload        all 1,024 aggregates backlogged, which prints the cycles per
                departure (at most 8.0) and gives the activity for power
random          a random mix of traffic, drops, register accesses and ready
                patterns, with an INIT and a core reset on the way
backpressure    all 1,024 aggregates due together at 30 M packets/s behind a QM that
                takes 60 M grants/s, every aggregate held to its configured rate
                over eight rounds (design review R14)
lateness        one aggregate with a deep queue at a 400-tick charge, made several
                hundred ticks late by bursts of 100 others, its departures held to
                its configured rate across every reinsertion (R15)
idle_member     one aggregate with BE traffic at about 460,000 ticks a packet and LL
                idle for more than 2^21 ticks, its LL VT read against the floor,
                then an LL packet that must depart first (R16)
stale_event     a drop event taken while the member's grant is queued, one offered
                while ``evt_ready`` is low and taken after the grant's handshake,
                and one whose first offer meets the grant's handshake, each
                discarded with no backlog, and the void grant that follows (R17,
                R19)
tick_fraction   one aggregate of 64-byte packets at TICK_SHIFT 7 and increment 11,
                then at TICK_SHIFT 4 and increment 87, its grants in 10,000 ticks
                held to the configured rate within 0.5% and one packet (R18)
void_grant      the interface's example of a dropped P1 (64 bytes) with the grant
                queued and P2 (9,000 bytes) behind it, then a drop to empty, with
                every packet sent checked against the length charged (R19)
merge_key       events that keep a leaving head in the heap after a 20,000-tick
                stall, with the flag clear and set and in a departing slot, each new
                key read back (R20)
lateness_ll     the lateness run with an LL packet arriving before each BE answer,
                no tick of lateness lost (R20)
delivery_bound  with ``now`` held, 64 and then 1,023 slow aggregates keyed with one
                fast one, every departure within 8,191 cycles of its key (R21)
member_share    one aggregate with deep LL and BE queues and a QM that answers at
                once, each setting from its own reset and its LL VT lag printed as
                its 10,000-tick window opens: 64-byte packets at TICK_SHIFT 7 and
                increment 11 (LL within 2% of 7,272.7 departures, the aggregate
                within 1% of 14,545.5), at TICK_SHIFT 4 and increment 87 (919.5
                and 1,839.1), then LL lengths from 64 to 1,518 bytes against BE
                1,500 at TICK_SHIFT 7 (LL within 2% of half the bytes), all at
                LL and BE shift 1 (R25)
charge_carry    an LL VT 79 and 78 ticks ahead of ``now_s`` charged 16,383 bytes at
                increment 65,535, in slots whose dither sets the carry and one
                whose dither does not, the new VT read back against the limit
                now_s + 2^20 - 1 (R26)
reset_width     core resets sampled low at two edges and at one edge, against an
                event offered from the third edge, which must wait for the
                initialization and be kept, and against a table read stranded in
                every position between two ``cfg_clk`` edges, which must be
                answered with SLVERR (R37)
grant_charge    a drop discarded against the member's grant queued behind another
                member's, whose grant must be void, then random drops among 12
                aggregates under ``gnt_ready`` patterns, every packet sent checked
                against the length charged (R38)
scrub_hold      a head change of one aggregate in every slot from the time the
                scrubber reaches its row, while an idle row's TAT must be floored
                within two sweeps, then its next packet granted at once (R39)
==============  ====================================================================

Runs share entries of the run list (``+test=backpressure,lateness,
idle_member,stale_event``, ``+test=member,tick_fraction,member_share`` and so
on), each from its own reset and seed, and each can be run alone by name. The
whole list takes 105 to 154 s in sign-off's simulator. Release 1.0's bench
holds member_share too, outside its run list, since it fails there. The
model's dither and charge_carry came with release 1.1's patch, and since
release 2.0 they stand in ``tb/``, which is locked as release 1.1 left it.
Release 3.0's bench is ``tb/`` with ``bench/tb.patch``: the ID value, the
model's event write and scrubber of section Scrubber, its ready through the
whole reset window, the QM's rule for the first grant after a drop, and the
runs reset_width, grant_charge and scrub_hold. Each of these runs fails
before its mend, on release 2.1's RTL or under release 2.1's rule for the QM
(``make test-bench-before``).
