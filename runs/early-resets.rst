Early constraints of the first placement
========================================

Commits ba58c13 (failing) and 718d0fe (passing). ``signoff run signoff/arl.toml
--early`` on the first placed DEF of the whole RTL, with ideal clocks and no
parasitics.

Cause and fix
-------------

The functional SDC gave both reset inputs their 420 ps input delay and cut
their hold check, since ``rst_n`` and ``cfg_rst_n`` are asynchronous at the
pins and only enter two-flop synchronizers. Sign-off counts an input with a
false path as asynchronous and then wants an upper bound on it, so the
``constrained`` check failed on both ports. We added
``set_max_delay -ignore_clock_latency`` of one period of each port's own clock
(1,176 ps and 2,352 ps) to the first synchronizer stage, next to the hold
cut, with the reason written above it.

.. list-table::
   :header-rows: 1

   * - check
     - before
     - after
   * - lock
     - pass
     - pass
   * - placement (taps)
     - pass
     - pass, 31,383 of 31,383 cells near a tap
   * - constrained
     - fail on ``rst_n``, ``cfg_rst_n``
     - pass, 19 of 19
   * - exceptions
     - pass
     - pass, 3 of 3
   * - sdc
     - pass
     - pass, 21 of 21

The reset paths then read 726 ps of slack to ``u_core_reset`` and 1,902 ps
to ``u_cfg_reset`` at the slow corner of the trial placement. Nothing else
of the early run was judged: slack, clocks and reference pins need a routed
layout.
