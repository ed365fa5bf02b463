Worst paths of the closure layout
=================================

``make worst-paths`` times the final layout of the closure sign-off (commit
2bdc276) one corner at a time with sign-off's own parasitics, the setup paths
at SS in ``func`` and the hold paths at FF. Its worst setup slack reads
53.8 ps against sign-off's 55.4 ps, because sign-off times with a copy of the
sequential library of its own; the order of the paths is the same. The full
paths are in ``build/pnr/reports/worst_paths_slow.txt`` and ``_fast.txt``.

Setup at SS
-----------

.. list-table::
   :header-rows: 1

   * - path
     - slack (ps)
     - what dominates
   * - ``u_departure.floor_sample[1]`` to ``be_vt_behind`` (C3 floor compare)
     - 53.8
     - the wrap compare of the floor with the BE VT, a ripple of 13 carry
       cells (MAJ and AO32, about 560 ps), behind ``floor_sample`` driving 14
       loads at a 126 ps slew; a hold buffer at the D pin adds 26 ps
   * - ``u_table.read_bank[0]`` to ``bank_write_data[124]``, ``[122]`` and
       ``[127]`` (the event unit's write of the TAT fraction)
     - 61.6, 61.6, 64.9
     - the bank select fans out through five buffers (about 200 ps) to the
       read mux, then the wrap compare of the row's TAT with the insertion
       base, which clears the fraction bits of the row written in phase 3
   * - ``u_departure.row[32]`` to ``tat_high[21]`` (C3 multiply)
     - 67.2
     - the upper 14 x 8 partial product
   * - ``u_axi.req_write`` to ``u_table.bank_enable[2]`` (worst ``cfg_clk`` to
       ``clk``)
     - 222.3
     - the request's kind read one ``clk`` period after the AXI slave set it
   * - ``u_csr.rsp_pulse`` to ``u_axi.s_axi_bvalid`` (worst ``clk`` to
       ``cfg_clk``)
     - 659.9
     - one ``clk`` period for a path of a few gates
   * - ``gnt_ready`` to ``u_grant.queue_member[1][10]`` (worst QM input)
     - 217.5
     - 420 ps outside, then the pop logic of the grant FIFO, whose select
       drives 25 loads (440 ps inside)
   * - ``u_grant.gnt_member[1]`` to ``gnt_member[1]`` (worst QM output)
     - 402.9
     - the wire from the FIFO's output register to the notch pin
   * - ``s_axi_wvalid`` to the read response clock gate (worst AXI input)
     - 714.6
     - the write handshake logic within the 1,218 ps inside budget
   * - ``u_axi.s_axi_bvalid`` to ``s_axi_bvalid`` (worst AXI output)
     - 1,040.9
     - a register straight to the pin

Hold at FF
----------

The five worst hold ends are ports and scan hops: ``evt_member[3]`` and
``evt_member[4]`` to their port registers (12.3 ps), ``scan_in[2]`` to the
first flop of its chain (12.8 ps), ``evt_member[5]`` (13.2 ps) and
``u_axi.write_data[29]`` to ``write_data[30]``, a scan hop in the
``cfg_clk`` chain (13.3 ps). A port input has no minimum outside delay, so
its hold is the wire and buffer from the pin to a register that sees its
clock a little after the mean. Every one is above the 10 ps that this
closure asks for, and the repair's 15 ps margin is what is left after
extraction.

If the clock had to go faster
-----------------------------

The wrap compares come first. The floor and VT compares of C3 and the event
unit's insertion compare are 22-bit compares that synthesis builds as ripple
chains, and a carry-lookahead form would shorten both worst groups. The
sample registers ``floor_sample`` and ``now_sample`` drive the compares of
both VTs and the TAT at once, so a copy of each for the VT side would cut
the slew at the start, and a hold buffer placed at such an end is worth
moving to the short side of the path. The table's read mux could take its
bank select from a register of its own, so that it no longer goes through
five buffers. After those, the C3 multiply (67 ps) is next, and a third
multiply stage would need the saturate and add to move into C6.
