Hand-off read-back
==================

The views that ``make handoff`` gathers were read back once, as the chip reads
them, by ``make readback`` on the final layout of the closure (the same final
DEF as the clean checkout of d6ef209, rebuilt in the working tree at commit
dfa4b06 and later). ``make test-readback`` feeds each read-back a spoilt copy
of its view, and each one refused it.

The first read of the timing models failed. Written from the router's own
extraction, the models missed the block's own port timing with sign-off's
parasitics by up to 12.9 ps at SS (``gnt_member[1]`` clock to output, the model
later) and 5.3 ps at FF (``gnt_ready`` setup). The router's extraction on the
final layout read 41.9 pF of wire capacitance, while OpenROAD's, with the same
rules from the DEF, read 36.5 pF, exactly sign-off's. Setting the kit's via
resistances on the cut layers changed nothing in the router's figure. The views
now read parasitics that OpenROAD extracts from the final DEF
(``flow/extract.tcl``), which equal sign-off's file but for the date line, and
the hand-off SPEF is that file. The layout stages still repair on the router's
extraction.

A second point showed only in a wrapper: the models' arcs carry no on-chip
variation, while the setup and hold constraints at the inputs hold the
block's derates inside. Without the chip's 5% derates on the model, clock to
output read about 5% early and late against the block. With them, as a chip
times its own cells, the model agrees.

.. list-table::
   :header-rows: 1

   * - figure, model minus block
     - router's extraction
     - OpenROAD's extraction
   * - worst setup at an input, SS / FF
     - +12.4 / +5.3 ps
     - +4.3 / +0.8 ps
   * - worst hold at an input, SS / FF
     - -5.6 / under 5 ps
     - +0.1 / +0.1 ps
   * - worst clock to output, latest, SS / FF
     - +12.9 / under 5 ps
     - +0.7 / +0.5 ps
   * - worst clock to output, earliest, SS / FF
     - +11.1 / under 5 ps
     - -1.3 / -0.8 ps
   * - clock tree arcs against the trees
     - not compared
     - within 0.1 ps

The comparison with the router's extraction failed on 27 port arcs (26 at SS,
one at FF), all of them over 5 ps. Lines of the final read-back
(``build/readback/timing.txt``)::

    readback_timing: slow setup        worst model minus block +4.3 ps at s_axi_rready
    readback_timing: slow clk max clock tree path model 273.2 block 273.2 ps (-0.0)
    readback_timing: fast setup        worst model minus block +0.8 ps at s_axi_rready
    readback_timing: PASS, every timed port within 5.0 ps at both corners

The read-back of the other views passed at the first reading. Its figures are
in the integration notes, section Read-back of the views. Two findings needed
a decision:

* The timer's ``check_setup`` lists the six AXI protection inputs as
  unconstrained endpoints in both modes. They drive nothing (the AXI slave
  ignores them), so no path ends there. OpenROAD's ``check_setup`` on the
  same netlist and constraints lists none, and reads setup +55.4 ps, as
  sign-off does. The read-back names such ports apart and fails on any other
  unconstrained endpoint.
* 24 drivers have no parasitics: 13 nets that nothing reads, the 6 unused
  protection inputs and 5 unconnected full-adder outputs. None has a wire. The
  read-back fails only on a net with a load and no parasitics.

Also seen and left alone: the QM bus pins stand 1.92 um apart, twice the
settings' pitch, because the pin step takes each bus bit twice; the
abstract's pin shapes lie under its own obstructions, as the abstract writer
draws them, and no chip route to them was tried; the comment in
``flow/stream_gds.py`` says that black boxes keep their LEF pins, while the
memory cells of the GDS are empty. Only the constraints of the functional
mode were read at FF.

Bad inputs (``make test-readback``)::

    readback_timing: slow: evt_valid setup model 7.7 block -12.3 ps
    readback_abstract: FAIL pin evt_valid: abstract M5 (114, 73.74, 114.024, 73.98), DEF M5 (113.952, 73.74, 113.976, 73.98)
    readback_gds: FAIL 1 shapes on M8.drawing (80/0), above M7
    readback_netlist: slow: FAIL 1 nets with loads lack parasitics: cfg_clk (cfg_clk)
    readback_netlist: slow: FAIL link of arl from build/readback/bad/unknown_cell.v: 1 unresolved cells: _53192_ (BUFx2_ASAP7_75t_NONE)
