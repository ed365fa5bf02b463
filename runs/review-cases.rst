Cases of the second review
==========================

A second review of the plan gave four cases (design review R14 to R17). Each
got a directed bench run, and the four runs were first made on the design as
it stood: the RTL of commit f9ee25a with the bench of commit 71b50b1, whose
reference model still held the earlier rules. The model agreed with that RTL
in every run, so each failure below comes from the runs' own checks of the
specification's rates, delivery times and discards.

Before the fixes
----------------

.. list-table::
   :header-rows: 1

   * - case
     - run
     - result on f9ee25a
   * - R14, ``now`` held while the grant FIFO is full
     - backpressure
     - fails: rounds of 32,742 cycles against 29,013, 88.6% of the configured
       rate, 764 of 1,024 aggregates below 8 grants in eight rounds
   * - R15, reinsertion at max(TAT, ``now``)
     - lateness
     - fails: 166 of 200 departures outside the bound, 8,416 cycles behind
       the rate after 200 departures (about 380 ticks lost a burst)
   * - R16, idle LL VT of a long-standing head
     - idle_member
     - passes: the LL VT stays 8,190 to 8,214 ticks behind ``now``, and LL
       departs first 2,300,065 ticks after its first VT
   * - R17, drop event taken while the grant is queued
     - stale_event
     - passes: discarded, DISCARDS 0 to 1, TAT unchanged
   * - R17, drop event offered before the grant's handshake, taken after
     - stale_event
     - fails: the member is granted again, its row reads BE backlogged with
       9,000 bytes, and TAT moves by 281,250 ticks (9,000 bytes)

::

    backpressure: mean spacing 32742 cycles (largest 32743) against 29013, 88.6% of the configured rate
    ERROR cycle 331673: 764 aggregates below 8 grants and 0 above 9
    lateness: last departure 88416 cycles after the first, 8416 behind the rate
    stale_event variant: member 123 granted 1 more times, row BE backlogged 1 length 9000 in-heap 1

The measured loss in R14 is smaller than the review's estimate of 82%,
because ``now`` also runs in the cycles between a grant's handshake and the
next push, but the rate is still short by more than a tenth.

Fixes
-----

The RTL of commit 9bea4eb fixes the three failing cases at their cause, and
the specification and interface describe the new rules.

* ``now`` runs whether or not the QM takes its grants, and holds only while
  the head key lags ``now`` by 2^19 ticks or more. The hold keeps every key
  inside the wrap window through a stall of any length.
* A new event input, ``evt_after_grant``, marks the head that follows a
  grant that the QM took. When such an event brings the aggregate back into
  the heap, its TAT starts from max(TAT, ``now`` - W), as a departure's does.
* An event is stale when its member's grant is held in the FIFO in any cycle
  from its first offer, since the QM formed it then. The event unit keeps a
  flop that remembers a match while the event waits at the port.

R16 needed no change: the loop's write-back already floors both VTs of the
head row in every active slot.

After the fixes
---------------

With the reference model at the new rules (commit 34785f0), all twelve entries
of the run list end in BENCH PASS in 13.5 s in the simulator.

=============  ==========================================================
run            result
=============  ==========================================================
backpressure   every aggregate takes 8 or 9 grants in eight rounds,
               100.0% of the configured rate, ``now`` 240,368 ticks in
               240,360 cycles
lateness       every departure within 800 cycles early and 0 late of the
               first plus k x 400 (bound 840), nothing lost
idle_member    as before, LL first
stale_event    all three stale events discarded, DISCARDS 0 to 3, no
               backlog, no charge
stall          ``now`` runs 2,056 ticks in 2,056 cycles of the stall, then
               holds exactly 2^19 ticks past the head key, and departures
               resume
=============  ==========================================================

The checks of the new runs were each seen to fail on a bad copy of the RTL:
the loop's write-back without the VT floor (idle_member), the stale test
without the handshake cycle (stale_event), ``now`` without its hold (stall),
and a QM model that changes an event while it waits (the port check).

Left as they are
----------------

* The backpressure run expects 8 or 9 grants per aggregate in eight rounds.
  That assumes no aggregate runs more than W late after the first round. It
  held in every seed tried, but the specification allows the tail of a burst
  to run up to about 14,500 cycles late with the default W.
* The lateness bound is taken from the aggregate's first departure, which is
  itself about 800 cycles late.
* The idle_member run relies on a fresh power-on and a 460,000-tick charge,
  so that the fifth departure lands about 200,000 ticks past 2^21.
* The stall run still keeps ``gnt_ready`` low for more than 2^21 cycles,
  although the hold starts after about 519,000, so that a hold that released
  itself would be seen.
* The bench's check that an offered event stays unchanged on the port until
  its handshake skips the events that the bench's own QM withdraws when it
  reports its members again after a reset or an INIT.
