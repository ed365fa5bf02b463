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
set pins(evt_order) {evt_valid evt_ready evt_member evt_length}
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
# M7 straps stand on the chip's feed points, one net every 40 um, the two
# nets 20 um apart. M6 and M7 take no wire over 0.544 um (the LEF's width
# table), so each M7 strap is a bundle of eight, 5.0 um in all: with three
# (1.8 um) the drop estimate read 3.6% on VSS, with eight 2.5%. Track shares
# are held to 30% on M6 and M7.
set pdn(rail_width) 0.018
set pdn(m5) {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set pdn(m6) {width 0.544 spacing 0.096 pitch 5.4 offset 0.513}
set pdn(m6_table_keep) 3
set pdn(m7) {width 0.544 count 8 gap 0.096 pitch 40.0 offset 9.0}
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
