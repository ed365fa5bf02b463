# Layout settings, by stage

# run
proc from_environment {name default} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
set run(threads) [from_environment THREADS 4]
set run(platform) build/platform/platform.tcl
set run(netlist) [from_environment LAYOUT_NETLIST build/synth/arl.v]
set run(top) arl
set run(func_sdc) [from_environment LAYOUT_SDC constraints/func.sdc]
set run(out) [from_environment LAYOUT_OUT build/pnr]
set run(reports) $run(out)/reports

# floorplan
# The die is the L itself: a 3:2 box with the top-right quarter cut away. The
# core is the die less a margin on every edge, notch edges included, and is
# sized so that cells and macros fill 48% of it.
set floorplan(utilization) 48.0
# The outline was fixed at RTL freeze by that synthesis at 48%, and later
# netlists are placed in the same die (147.96 um high, 3:2).
set floorplan(frozen_height) 147.96
set floorplan(aspect) 1.5
set floorplan(notch) 0.5
set floorplan(margin) 1.08
set floorplan(site) asap7sc7p5t
# Macro origins step on 2.16 um in y, which is both a row boundary and an M4
# track for the macros' pins, and on 0.432 um in x (sites and M5 tracks).
set floorplan(macro_step) {0.432 2.16}

# macros
set macros(table_master) fakeram_256x128
set macros(table_name) {u_table[./]u_bank([0-9]+)[./]}
set macros(heap_master) {fakeregfile_*}
set macros(heap_name) {u_heap[./]u_level([0-9]+)([a-z]?)[./]}
set macros(halo) 2.16
set macros(channel) 12.096
set macros(pair_gap) 4.32
set macros(table_corner_gap) 20.0
set macros(table_west_strip) 10.0
set macros(heap_lead) 12.0
set macros(channel_density) 40
set macros(heap_gap_density) 70

# pins
set pins(horizontal_edge_layer) M5
set pins(vertical_edge_layer) M4
set pins(depth) 0.24
set pins(pitch) 0.96
set pins(bottom_pitch) 0.384
set pins(corner_offset) 3.0
set pins(evt_order) {evt_valid evt_ready evt_member evt_length evt_after_grant}
set pins(gnt_order) {gnt_valid gnt_ready gnt_member}
set pins(bottom_left) {s_axi_*}
set pins(bottom) {clk cfg_clk rst_n cfg_rst_n scan_*}

# taps
set taps(distance) 25
set taps(prefix) TAP_
set taps(endcap_prefix) ENDCAP_

# scan
set scan(flop) {^DFF([HL])QNx([0-9])_ASAP7_75t_([A-Z]+)$}
set scan(twin) {SDF\1x\2_ASAP7_75t_\3}
set scan(enable) scan_en
set scan(clock_gate) {^ICG.*_ASAP7_75t_}
set scan(clock_gate_test_pin) SE

# pdn
# M7 straps stand on the chip's feed points, every 40 um. M6 and M7 take no
# wire over 0.544 um (the LEF's width table), so each net's strap is a
# bundle, of which the spacing rules keep four wires at a 1.28 um pitch, and
# a feed point lands on every wire of its bundle. The VSS bundle stands
# beside the VDD bundle, so that both nets reach within 15 um of the die's
# east and west edges; 20 um apart, VSS left the heap arm's last 30 um to
# M6 alone. Track shares are held to 30% on M6 and M7.
set pdn(rail_width) 0.018
# Sign-off counts each macro at its Liberty power plus the specification's
# figure, about 60 mW for the nine, most of it in the heap's arm. The drop
# is held by wide M5 straps, M5 straps over every macro down to its M4
# supply pins, and M6 straps of each net through its feed points, nine in
# every 40 um; over the table banks one M6 strap in three stays.
set pdn(m5) {width 0.408 spacing 0.072 pitch 5.4 offset 0.3}
set pdn(m6) {width 0.544 per_feed_pitch 9}
set pdn(m6_table_keep) 3
set pdn(macro_m5) {width 0.408 spacing 0.2 pitch 1.216 offset 0.5}
set pdn(rail_via_columns) 3
set pdn(m7) {width 0.544 count 8 gap 0.096 pitch 40.0 offset {VDD 9.0 VSS 14.12}}
set pdn(m7_feed_y) {pitch 40.0 offset {VDD 10.0 VSS 30.0}}
set pdn(m67_cut_pitch) 0.078
set pdn(track_share_max) 30.0
# The specification gives no figure for fakeregfile_32x46 (five flop levels
# only); 1 mW is our own guess.
set pdn(macro_mw) {fakeram_256x128 4.0 fakeregfile_128x64 2.5 fakeregfile_64x64 1.5 fakeregfile_32x46 1.0}
set pdn(activity) 0.1
set pdn(supply) 0.7
set pdn(ir_limit_pct) 3.0

# place
set place(density) 0.55
set place(setup_margin) 0
set place(report_paths) 20
# Level 7's registers are held beside its memory's pins, west of the macro.
# Left free, its count registers went to the north end of the table banks,
# 150 um from their memory. The placer keeps every other cell out of a
# region, so the box is only as large as the level needs at about a quarter
# of its area; a ? stands for each bracket of a name. Boxes in um.
set place(groups) {
    level7 {u_heap.stage?7?.* u_heap.u_level7.*} {119.0 12.0 131.0 64.0}
}

# spares
# Groups of common gates with their inputs on a tie-low cell, on a lattice
# over the L clear of the memories, about 1% of the cells, placed with the
# design after global placement. The kit has no two-input multiplexer, so
# AO22 with an inverter stands in for one. These are release 1.1's kinds.
set spares(kinds) {
    INVx1_ASAP7_75t_L INVx1_ASAP7_75t_L INVx2_ASAP7_75t_L BUFx2_ASAP7_75t_L BUFx4_ASAP7_75t_L
    NAND2x1_ASAP7_75t_L NAND2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L NOR2x1_ASAP7_75t_L
    AOI21x1_ASAP7_75t_L AOI22x1_ASAP7_75t_L OAI21x1_ASAP7_75t_L OAI22x1_ASAP7_75t_L
    XOR2x1_ASAP7_75t_L AO22x1_ASAP7_75t_L
}
set spares(tie) TIELOx1_ASAP7_75t_L
set spares(groups) 23
set spares(pitch) 16.0
set spares(clearance) 4.0

# chains
# Eight chains, shared out by the clocks' flop counts. A synchronizer's first
# stage is always followed by its second stage.
set chains(count) 8
# The cfg_clk chain keeps scan port 0, as in releases 1.0 and 1.1, so that
# the chip's test set-up holds.
set chains(clock_ports) {cfg_clk 0}
set chains(flop) {^SDFH}
set chains(gate) AND2x2_ASAP7_75t_L
set chains(curve_order) 10
set chains(synchronizers) {{u_core_reset.synchronizer[0] u_core_reset.synchronizer[1]} {u_cfg_reset.synchronizer[0] u_cfg_reset.synchronizer[1]}}
set chains(enable_fanout) {32 12 12}
set chains(enable_buffers) {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set chains(port_buffer) BUFx2_ASAP7_75t_L

# cts
# BUFx12 clock cells, with clock wires priced by the clock line of the
# fitted layer RC; the tree's skew is held to cts(max_skew) so that the port
# registers stay near the mean arrival.
set cts(buffers) {BUFx12_ASAP7_75t_L}
set cts(root_buffer) BUFx16f_ASAP7_75t_L
set cts(cluster_size) 32
set cts(cluster_diameter) 40
set cts(max_skew) 30
# The macros' clock arrives this far ahead of the mean register at the slow
# corner, which covers most of their 50 ps input hold (design review R13).
# Each macro's buffer tries the tree nets within reach whose arrivals come
# nearest; the end banks and level 10b have only late leaves within 60 um.
set cts(macro_buffer) BUFx12_ASAP7_75t_L
set cts(macro_lead) 60
set cts(macro_reach) 120
set cts(macro_trials) 8
set cts(port_window) 25
set cts(port_skip) scan_*
set cts(port_rounds) 4
set cts(delay_buffer) BUFx2_ASAP7_75t_L
# The chip balances its registers against the block's mean register
# arrivals, so both trees are aimed at release 1.1's by sign-off (cts(aim),
# ps), and cfg_clk, timed with clk as one synchronous pair, stays within
# the clock tree check's 25 ps of clk. Each tree gets whole delay buffers at
# its root until it is as close to its aim as they allow at both corners.
# The stage's estimates read the trees later than extraction of the routed
# layout does, by cts(aim_estimate), measured on this layout.
set cts(aim) {clk {slow 261.3 fast 159.1} cfg_clk {slow 271.8 fast 154.3}}
set cts(aim_estimate) {clk {slow 7 fast 4} cfg_clk {slow 1 fast 1}}
set cts(aim_limit) 25
set cts(balance_buffers) {
    BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L
    BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R
}
set cts(root_buffers) {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set cts(aim_rounds) 2
set cts(balance_max_buffers) 16
# Setup is repaired to the release's 30 ps plus 5 ps for what the stage's
# estimates may still miss against sign-off (design review R28).
set cts(setup_margin) 35
# Sign-off must read at least 10 ps of hold at FF, and the chip's flat
# timing reads a block's hold a few ps worse, so the repair keeps 15 ps.
set cts(hold_margin) 15

# scan order
# Leaves whose mean arrivals at FF fall in one step are taken along the
# curve; a hop between them may go up to one step later, well inside the
# 27 ps that a hop within a leaf has.
set scan_order(step) 5.0
set scan_order(curve_order) 10

# route
# Global-route capacity kept back for detailed routing, by layer; M2 keeps
# less, as one gcell beside the bank pairs' gap was one track short.
# Detailed routing starts only when setup misses by less than
# route(setup_miss_limit) on global routes.
set route(adjustment) {M2 0.10 M3-M7 0.15}
set route(congestion_iterations) 100
set route(pin_column_out) 0.024
set route(pin_column_in) 0.096
set route(v1_guard) 0.030
set route(rail_array_gap) 16.3
# The routed stages time as sign-off does, so their repair keeps the
# release's margins plus the correlation allowance (design review R28).
set route(setup_margin) 35
set route(hold_margin) 15
set route(setup_miss_limit) 30
set route(fillers) {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# eco
# Sign-off's parasitics are read only when their folder is named and they
# were extracted from the routed layout itself; repair starts below the floors. The hold floor is sign-off's
# 10 ps, so a layout that reads less there is mended here.
set eco(parasitics) [from_environment ECO_PARASITICS ""]
set eco(spef_corners) {slow SS fast FF}
# The ECO repairs a layout that reads under the release's margins plus the
# correlation allowance (design review R28).
set eco(setup_floor) 35
set eco(hold_floor) 12
set eco(setup_margin) 40
set eco(hold_margin) 15
