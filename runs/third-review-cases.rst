Cases of the third review
=========================

A third review read revision 3 of the specification and gave four cases
(design review R18 to R21). Each got a directed bench run, and the runs were
first made on the design as it stood, the RTL of commit c2e77a4, with the
bench of commit 1c45206. That bench's model holds the new rules, so on the
old RTL the model's comparison fails where the rules changed; the figures
below come from the runs' own checks, with ``+keep_going`` so that each run
went to its end.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - case
     - run
     - RTL of c2e77a4
     - RTL of b114d8a
   * - R18, TICK_SHIFT 7, increment 11, 64-byte packets
     - tick_fraction
     - fails: 53,333 grants in 10,000 ticks, the port's pace
     - passes: 14,545 grants (rate 14,545.5, tolerance 73.7)
   * - R18, TICK_SHIFT 4, increment 87
     - tick_fraction
     - fails: 2,000 grants
     - passes: 1,839 (rate 1,839.1)
   * - R19, P1 (64 B) dropped under its queued grant, P2 (9,000 B) behind it
     - void_grant, stale_event
     - passes: the grant is void, P2 leaves on a 9,000-byte charge, 64 bytes
       (2,000 ticks) overcharged
     - passes, the same
   * - R20, flag-0 event in the head's removal slot after a 20,000-tick
       stall, no departure
     - merge_key
     - fails: key 495, expected 20,239 (``now_s``)
     - passes
   * - R20, the same with the flag set
     - merge_key
     - fails: key 20,791, expected 32,303 (floor_s)
     - passes
   * - R20, flag-0 event in a departing slot (flag forced, since the QM rule
       never clears it there)
     - merge_key
     - fails: key 52,959, expected 60,751
     - passes
   * - R20, LL arrival before each BE answer
     - lateness_ll
     - passes: no tick lost with the per-aggregate flag
     - passes, the same
   * - R21, 64 slow aggregates and one fast, keyed together
     - delivery_bound
     - passes: the fast one in the 65th slot, 513 cycles after ``now``
       reached its key
     - passes, the same
   * - R21, 1,023 slow aggregates and one fast
     - delivery_bound
     - passes: the fast one in the last slot, 8,185 cycles after its key
       (bound 8,191), grant FIFO at most 1
     - passes, the same

The lateness_ll run passes on the old RTL because the QM already sets the flag
per aggregate there: the fix of R20 for that case is the QM's rule. With the
flag forced to the old per-member rule, its exact check of the TAT fails with
427 ticks lost, while the older check of the departure times (within 840
cycles of the rate) still passes, so the exact check was added.

Fixes
-----

The RTL of commit b114d8a, merged at a778374, fixes R18 and R20 at their
cause.

* The TAT keeps a 7-bit fraction in the row's spare bits. The old fraction
  joins the C4 product, ``L x increment + 8 f``, whose bits above 10 are the
  charge and bits 9 to 3 the new fraction. A first version added a carry into
  the C5 adds instead. Synthesis mapped that to a ripple of 22 full adders and
  estimated 1.5 ps of setup slack, where the product form estimated 2 ps with
  the worst path back in the C3 multiply.
* The removal-slot merge re-keys the head to max(K, ``now_s``), or max(K,
  floor_s) with the flag. Its two compares reuse the C3 stage registers
  (``tat_offset`` and the floor compare) plus one equality, so no new compare
  loads the row register. A first version with two new wrap compares on the
  row's TAT gave 31.9 ps of setup slack at placement; the final one gave
  68.0 ps (57.3 ps before the change).
* The interface states the void-grant rule (R19) and the per-aggregate flag
  (R20), and the specification states the delivery bound (R21).

The bench's QM now numbers every packet, checks every packet it sends against
the length charged for its grant, and withdraws a queued report when a newer
one of the same member is posted. The last fixes an ordering hazard of the
bench itself, in which seed 22 of the random run stranded nine packets.

Not covered
-----------

* The LL and BE VTs stay in whole ticks, since the row has no bits left, so
  LL's share can run above 1/2^shift at a large TICK_SHIFT. No run measures
  that share at TICK_SHIFT 7.
* The arm that clears the fraction when the saturation limit acts cannot be
  reached, because a departing TAT is due. Coverage excludes it with that
  reason (343 of 344 branches otherwise).
* The QM model decides whether a grant is void from the packet numbers that
  the reference model records at each push; a real QM keeps its own.
* The run list grew by the 1.28 million cycles of tick_fraction (about 17 s)
  and the new runs, and the QM's bookkeeping of every packet. The bench's
  time in sign-off is given in the run record of the closure sign-off.
