Sign-off of the routed layout after its fixes
=============================================

Commit dc003f8 (constraints aa7b6ff, configuration 41543db), ``make gds
THREADS=8`` and then ``signoff run signoff/arl.toml --out build/signoff/arl
-j 8 --record``, which wrote ``runs/signoff.csv``. Between layouts we ran
only the checks concerned, each into its own folder. The excerpt of the
report is in ``runs/signoff/fixed.txt``.

Verdict: 27 checks pass, and only the static IR drop fails, on both rails.
Both items are listed in ``signoff/pending``.

Fixes
-----

- The scan_out gates keep their names and drive nets called
  ``scan_out_value_N``, so the netlist reads again.
- Every input that met a gate or a flop directly gets a buffer at its pin
  (108 of them), which the electrical check wants.
- In the shift constraints both resets are asynchronous, as in functional
  mode: one shift period as a bound and no hold check. With ``scan_en`` high
  every flop takes its scan input, so the value at a synchronizer's D pin is
  never captured. Shift then needs no crossing entry of its own, since the
  reset pins reach no register there.
- The flow leaves ``scan_en`` free so that hold repair covers the chains,
  and now cuts its own paths too, which sign-off never times. They had set
  the flow's worst setup path at 22 ps.
- Routing: an M5 blockage over each macro's pin column keeps the router from
  joining pins of one net with an M5 wire whose via pads hit the register
  files' M4 supply stripes (700 markers on levels 9 and 10a). V1 blockages
  30 nm around the rail arrays keep signal vias away from them, 346 rail
  arrays beside scan flops' SE cuts were taken out, and 5 flops beside the
  last array of a short rail were mirrored instead. The blockages come down
  after routing, so no DEF carries them.
- Power grid: M5 straps 0.408 um wide, M6 straps every 3.6 um at 29.4% of
  the tracks (one pair in four over the table banks), and M5 straps of their
  own over every macro, joined to M6.

Check runs between layouts
--------------------------

.. list-table::
   :header-rows: 1

   * - run
     - fixes in
     - result
   * - slack, electrical, clocks, parasitics, structure, crossings, equiv, drc
     - names, input buffers, shift resets, ``scan_en`` cut
     - crossings failed on the shift entry; V1.S.3 35 markers; the rest passed
   * - drc, crossings, grid, ir, routing, lvs
     - V1 guards and rail arrays taken out
     - V1.S.3 1 marker; IR drop VDD 4.62%, VSS 7.55%
   * - twelve checks
     - grid, mirrored flops
     - only IR drop fails: VDD 3.72%, VSS 4.45%

The power check shows where the drop comes from: 59.7 of the 64.1 mW are
macros, because sign-off adds the specification's figure to each macro's
Liberty power, and each register file's two clock pins draw 4.6 mW on their
own. The grid was planned for 26.5 mW of macros. A model of the grid with
sign-off's instance powers ranked the grid variants before the check run;
denser M6 is capped by the 30% share, and M5 over 0.408 um made the global
route overflow under its wider rail vias.

::

    FAIL  ir           0 of 2 items passed, 563 s
            fail drop/VDD: 3.724 % (at most 3), 26.1 mV at hold4460 (190.107, 53.73)
            fail drop/VSS: 4.4454 % (at most 3), 31.1 mV at u_table.u_bank0.u_macro (9.656, 74.304)
    PASS  slack        36 of 36 items passed, 114 s
    PASS  clocks       16 of 16 items passed, 290 s
    PASS  drc          3 of 3 items passed, 1138 s
    figures: ... cell_area_um2=5453.6 wire_length_um=2.4972e+05 power_mw=64.089 period_ns=1.1765 setup_slack_ns=0.071111 hold_slack_ns=0.005962

Clocks and scan
---------------

The clocks check passes with 16.0 ps of port skew (registers on port paths
within 17.8 ps of the mean in the flow), 41.8 ps of clock skew, 228 ps of
latency and 24.9 ps of clock slew. The macros' clocks arrive 40 to 75 ps
ahead of the mean register at SS, and hold repair needed 1,985 buffers, 2 of
them at macro pins. The project's scan shift check passes on the final
netlist and the chain list: every pattern came back unchanged after 120 or
1,066 to 1,067 cycles. The ECO, run again on sign-off's own parasitics of
this layout, read setup at 70.9 ps and hold at 6.0 ps, against sign-off's
71.1 and 6.0, and found nothing to repair.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - first sign-off
     - this run
   * - setup WNS at SS (ps)
     - 87.7
     - 71.1
   * - hold WNS (ps)
     - -37.2
     - +6.0
   * - DRC markers (69 of 345 windows)
     - 72
     - 0
   * - IR drop VDD, VSS
     - not run
     - 3.72%, 4.45%
   * - cell area (um2)
     - 5,554.5
     - 5,453.6
   * - checks failed or not run
     - 12
     - 1

Not checked, and found after
----------------------------

The deck ran on 69 of the 345 windows of 10 um, as sign-off draws them; a
second draw (``--seed 2``) passed too. Power and drop rest on the macros'
Liberty figures and the specification's, and timing into and out of the
macros on their typical view. The router marks the 40 notch pins against the
outside of the L (80 markers that sign-off's routing check does not see);
they end on the notch edges to meet the queue manager's wires.

The project's own strap check, run after this, counts M6 at 30.9% of the
tracks with the spacing that wide straps demand, over its 30%, and its layer
check found the placement blockages streamed to a layer 26/0. Both are mended
in the next run.
