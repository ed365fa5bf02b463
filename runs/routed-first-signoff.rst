First sign-off of the routed layout
===================================

Commit d8665f2, ``make gds THREADS=8`` and then
``signoff run signoff/arl.toml --out build/signoff/arl -j 8``. This was the
first layout through every stage after placement: eight scan chains stitched
by location, clock trees with the macro clocks hung on the register tree,
repair at SS and FF, routing on M2 to M7 with fill, the ECO and the GDS. The
excerpt of the report is in ``runs/signoff/first-routed.txt``.

Stages
------

The chains came out as one ``cfg_clk`` chain of 120 flops and seven ``clk``
chains of 1,066 or 1,067, with each synchronizer's first stage followed by
its second. The tree put the macros 35 to 85 ps ahead of the mean register at
SS, and hold repair then needed 1,783 buffers, only 4 of them at macro pins
(design review R13 had feared some 4,800). Extracted after routing, setup met
by 73.6 ps at SS, and one endpoint missed hold at FF by 4.0 ps, which the ECO
repaired.

::

    cts: hold buffers 1783, 4 at macro pins
    route: overflow 0, router violations 0 (notch pin markers 80), antenna nets 0
    eco: 1071 cells changed; before hold fast -4.0 ps; after nothing fails

What sign-off found
-------------------

::

    ERROR structure    0 of 1 items passed, 11 s
            error run: yosys exited with 1: ... Cannot add cell `\scan_out_gate_0' because a signal with the same name was already created
    FAIL  electrical   12 of 13 items passed, 135 s
            fail port_buffers: 8 ports meet logic with no buffer or pad between: cfg_rst_n, evt_valid, gnt_ready, rst_n, s_axi_arvalid and 3 more
    FAIL  slack        33 of 36 items passed, 136 s
            fail hold/shift/SS: -0.037173 ns (at least 0), rst_n to u_core_reset.synchronizer[0]$_DFF_P_/D
    FAIL  drc          3 of 4 items passed, 497 s
            fail rule/V1.S.3: 72 of 'Min. corner-to-corner spacing between two V1 instances ... : 30nm'

The scan_out gates and their output nets had the same names, so the netlist
could not be read and seven checks could not run (structure, equivalence,
crossings, the RTL comparison, gate simulation, power and IR drop). Eight
inputs met gates directly. The shift constraints timed the reset pins as
synchronous, so their hold check into the synchronizers failed, although
``scan_en`` keeps those D pins out of use in shift. The deck found V1 cuts
27 nm apart where the router had put signal vias, and the scan flops their
own SE cuts, beside the three-cut arrays that join the M1 rails to the M5
straps. The router's LEF only knows 18 nm. The record check failed because
``runs/signoff.csv`` did not exist yet.

Passed: routing (no marker, so the notch pins' markers are the router's own),
clocks, LVS, macros, placement, grid, constrained, exceptions, sdc, bench,
coverage and mutants. Setup read +87.7 ps at SS, 14 ps better than our own
extraction.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - trial placement
     - this run
   * - setup WNS clk at SS (ps)
     - 77.6, global routes
     - 87.7, sign-off
   * - hold WNS (ps)
     - -10.9, ideal clocks
     - -37.2, shift reset pins
   * - placed cells
     - 31,885
     - 35,782
   * - hold buffers, at macro pins
     - 326, 67 (trial repair)
     - 2,789, 4
   * - checks failed or not run
     - not run
     - 12 of 29

The fixes are in the record of the sign-off after them.
