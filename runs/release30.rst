Release 3.0: three mends at the ports, laid out anew
=====================================================

Release 3.0 mends three faults that release 2.1's ports show (ARL design
review R37 to R39): a core reset of the least legal width, the packet behind
a grant after a head change that is discarded against a queued grant, and the
scrubber held on one row by events. Two mends are in the RTL and one is a
rule for the queue manager. The block is laid out once more by the flow,
with release 2.1's outline, pins, pin order and supply pins, and signed off
again. The runs below were made on the working tree of commits c062f0a to
8644992 in ``build/``, and the release run from a clean clone of 8644992
(section Release run). Figures name their run.

The faults and their tests
--------------------------

``tb/`` is locked, so the bench of release 3.0 is ``tb/`` with
``bench/tb.patch`` in a copy (``make bench-source``). Each new run fails
before its mend: ``make test-bench-before`` runs reset_width and scrub_hold
on release 2.1's RTL (``bench/rtl21.patch``, which ``make rtl21-patch``
writes from release 2.1's commit) and grant_charge under release 2.1's rule
for the queue manager (``+qm_rule=last_report``), and requires each to fail
with its own message. It refused a run that passes (reset_width under the
new RTL, given as a bad input).

**Reset of the least legal width (R37).** The event unit blocked the
``evt_ready`` flop with the early reset and with its copies three and four
cycles late, so a core reset sampled low at two edges left one cycle in
which the flop loaded a 1, and an event taken then was cleared by the logic
reset. The AXI slave sampled the core's early reset at ``cfg_clk`` edges
only, so a reset that the synchronizer sampled low at one ``clk`` edge
between two ``cfg_clk`` edges was never seen there, while the core's reset
dropped the request and ``waiting`` stayed high. Now the block covers every
cycle from the early reset to the logic reset, and the synchronizer gives
the AXI slave the early reset held one cycle longer (the early reset OR the
inverse of its first delay flop). The other direction was already safe: the
core reads the configuration reset, a ``cfg_clk`` signal of at least two
``clk`` cycles. Before and after::

    release 2.1's RTL:
    ERROR cycle 8628: evt_ready 1 in the cycle from edge a + 4 of a core reset sampled at edges a and a + 1
    (with +keep_going) ERROR cycle 90819: read of 1054, core reset at E + 1 for 1 edge: no answer in 256 cycles, arready 0
    release 3.0's RTL:
    reset_width: reset at edges a, a + 1 in phase 2, event offered from edge a + 3, taken at edge a + 8240
    reset_width: aggregate 77 reads BE length 700, backlogged 1 after the initialization
    reset_width: table read at edge E, core reset at E + 3 for 1 edge in phase 0: answered SLVERR
    BENCH PASS

**The grant after a discarded head change (R38).** The interface let a
grant stand for the head that the last event taken for the member reported.
When that event was discarded against the member's grant queued behind
another member's, which the queue manager cannot see, the grant stood for
the dropped packet, so the queue manager sent its new head on a grant
charged for another length. An RTL mend would need the queue manager to see
the queued grants, a new port, so the rule changed instead (ARL interface
specification, section Grants): the first grant for a member that the queue
manager takes in or after the first cycle in which it offers a drop for that
member is void. Each drop costs at most one extra charge of one packet. The
bench's queue manager now decides void grants from its own state, no longer
from the reference model's packet records::

    release 2.1's rule:
    ERROR cycle 8727: member 283 sent 9000 bytes on a grant charged for 64
    (with +keep_going, the random part) 95 packets sent on a grant charged for another length of 2,393
    the rule of release 3.0:
    grant_charge: aggregate 141 took 2 grants, 1 void, sent 9000 bytes on 9064 charged
    grant_charge: random drops among 12 aggregates, 2319 packets sent, 489 drops, 327 void grants
    grant_charge: 0 packets sent on a grant charged for another length

Under the new rule the other runs that drop heads take more void grants
(random 69 to 681, heap 14 to 232, member 32 to 162, stall 7 to 60), which
each of them allows; no expectation of an earlier run changed.

**The scrubber held by events (R39).** The scrubber waited a slot whenever
its row was the slot event's, with no limit, so a head change of one
aggregate in every slot held the index there, and idle rows fell behind the
floor. Now the event's row write raises the VTs, and the TAT of a row that
stays out of the heap, to the floor as the scrubber would, and the scrubber
steps past that row. It still waits on the row of a table window access,
and two such accesses are served at least two slots apart, so a sweep takes
at most 2,048 slots (ARL specification, section Wrap window)::

    release 2.1's RTL:
    MISMATCH cycle 25422 phase 1 slot 3175: read 24b0 returned 0800000d, expected 000007d7
    (with +keep_going) ERROR cycle 41853: aggregate 300 TAT 13 trails the floor 24995 by 24982 ticks, more than two sweeps
    release 3.0's RTL:
    scrub_hold: 5136 slots with an event of aggregate 100, TAT of 300 read up to 6629 ticks behind the floor
    scrub_hold: the next packet of aggregate 300 granted 23 cycles after its arrival

The whole run list passes in the simulator in 17 s; 53 more runs on other
seeds of random, heap, grant_charge, reset_width, scrub_hold, stall,
offsets, member, resets and wrap passed on the working tree.

The layout
----------

The flow ran from synthesis on the new RTL (``make handoff THREADS=8``).
Synthesis gives 29,943 cells, 7,647 of them registers (release 2.0: 30,062
and 7,648), and the floorplan starts at 47.88%. The first layout routed with
no overflow and setup +72.1 ps at SS, but sign-off read 3.09% of VSS drop,
over the limit of 3%, at the left end of a rail at y = 57.78 um that starts
at x = 98.82 um beside the table banks. The supply-cut pass had taken out the
rail's first two V1 arrays, leaving the end 16 um from the nearest one: where
a flop mirrored beside one array met another, the pass took the array out
whatever the gap to the next. It now shifts the flops beside such an array
along their rows clear of every array first, and takes the array out only
where one of them finds no place (``flow/supply_cuts.tcl``):

========================================  ============  ============
route stage                               first layout  mended
========================================  ============  ============
arrays taken out beside flop pins         407           396
taken out though a mirrored flop met one  16            3
flops shifted along their rows            0             11
IR drop VDD / VSS (sign-off)              2.51 / 3.09%  2.51 / 1.59%
setup at SS after routing (flow)          +72.1 ps      +71.7 ps
========================================  ============  ============

The VDD figure comes from a short rail piece at x = 183.3 to 190.5 um,
y = 54.27 um, fed by one array and carrying a memory clock buffer; it stays
under the limit and was left as it is. Release 2.1 read 1.88 and 1.69%.

Release run
-----------

From a clean clone of 8644992 beside the locked limits, with an empty
``build/`` and HOME, on 8 threads: ``make signoff`` (33 minutes) ended with
SIGNOFF PASS (29 checks, the lock check among them) and all eight own checks
passing, and ``signoff run signoff/arl.toml --release`` (30 minutes) ended
with SIGNOFF PASS (29 checks). ``make release-2.1-views`` built and read back
release 2.1's views at 2008590. Then ``make test-own-checks``, ``readback``,
``pin-access``, ``test-pin-access``, ``test-compare-abstracts``,
``test-compare-port-timing``, ``spares``, ``test-spares``,
``picture-units``, ``picture-final``, ``test-bench-before`` and
``worst-paths`` ended with status 0, and ``make dropin`` with status 2 on the
port timing alone::

    SIGNOFF PASS arl: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    PASS  frozen       4 of 4 items passed, 49 s
    compare_abstracts: PASS ... signal pins equal 182 of 182, supply pins equal 2 of 2, 230 shapes compared
    slow: 180 port arcs, 307 figures moved by more than 1.0 ps, largest 127.3 ps
    fast: 180 port arcs, 237 figures moved by more than 1.0 ps, largest 56.4 ps
    pin_access: PASS 182 signal pins and 132 supply landings reached, no violation at a pin

Four further DRC draws (``--only drc --seed`` 4, 15, 24 and 28) passed with
no judged marker (77,436 to 87,028 markers in the 13 rules that stock
blocks break too); their windows were not mapped with
``scripts/drc_windows.py`` in this run. The working tree's dry run of the
same content gave the same figures.

Before and after
----------------

==================================  =================  =================
figure                              release 2.1        release 3.0
==================================  =================  =================
setup at SS / TT / FF (ps)          +78.1 / +393.5 /   +72.1 / +387.2 /
                                    +487.1             +467.5
hold at FF / TT / SS (ps)           +14.7 / +18.7 /    +15.0 / +22.7 /
                                    +16.0              +29.6
mean arrival clk, SS / FF (ps)      263.2 / 159.8      259.1 / 157.5
mean arrival cfg_clk, SS / FF (ps)  274.7 / 151.1      272.8 / 151.1
IR drop VDD / VSS                   1.88 / 1.69%       2.51 / 1.59%
power on the workload (mW)          64.064             64.062
standard cells (mW)                 4.377              4.374
placed cells                        34,178             33,781
hold buffers                        1,346              1,115
==================================  =================  =================

Left open and unchecked
-----------------------

* Port timing against release 2.1: 196 of the 616 figures moved by more than 5 ps (141 at SS, 55 at FF), the largest ``gnt_member[6]``'s clock to output at SS, 614.6 to 487.3 ps. The new layout moves every port
  path, and the chip times release 3.0 with its own models. The item is the
  project's row ``dropin:port_timing`` in ``tb/pending``.
* The bound of one wait a row for table window accesses rests on the timing
  of the configuration port (two window accesses at least two slots apart);
  no run drives back-to-back window accesses at the scrubber's row, and
  scrub_hold reads the idle row every 8,192 cycles rather than measuring
  the sweep.
* The bench's queue manager takes a grant that comes after it decided a drop
  but before it offered it as standing for the head it last reported, and
  sends that packet (30 such grants in grant_charge); voiding it would also
  be safe, and the interface's rule reads as the bench does. Its drop flags
  survive a core reset and an INIT, so the first grant after one can be void.
* reset_width requires the event's handshake at exactly edge a+8,240, the
  interface's timing; a later change of the initialization's length fails it.
* The locked bench of release 2.0 fails on release 3.0's RTL (the ID, and
  the model's scrubber and event write), so every run of the bench uses the
  patched copy.
