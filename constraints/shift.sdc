# ARL scan shift mode (ps, fF)

# clocks
# Both clocks shift at the tester's rate and rise together, so they stay one
# synchronous pair as in functional mode.
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name cfg_clk -period 10000 [get_ports cfg_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have only a typical view, so their own delays get 10% either
# way in place of the 5% above.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_*}]

# mode
# Shift holds scan_en high, which selects the scan inputs of every scan flop
# and opens every clock gate, so only chain paths are timed.
set_case_analysis 1 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [get_ports {evt_ready gnt_valid gnt_member* scan_out*}]
set_load 10 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]

# queue manager event port
set event_inputs [get_ports {evt_valid evt_member* evt_length* evt_after_grant}]
set_input_delay {*}$core -max 3000 $event_inputs
set_input_delay {*}$core -min 0 $event_inputs
set_output_delay {*}$core -max 3000 [get_ports evt_ready]
set_output_delay {*}$core -min 0 [get_ports evt_ready]

# grant port
set_input_delay {*}$core -max 3000 [get_ports gnt_ready]
set_input_delay {*}$core -min 0 [get_ports gnt_ready]
set grant_outputs [get_ports {gnt_valid gnt_member*}]
set_output_delay {*}$core -max 3000 $grant_outputs
set_output_delay {*}$core -min 0 $grant_outputs

# AXI4-Lite slave
set axi_inputs [get_ports {s_axi_awvalid s_axi_awaddr* s_axi_awprot* s_axi_wvalid s_axi_wdata* s_axi_wstrb*
    s_axi_bready s_axi_arvalid s_axi_araddr* s_axi_arprot* s_axi_rready}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid
    s_axi_rdata* s_axi_rresp*}]
set_input_delay {*}$config -max 3000 $axi_inputs
set_input_delay {*}$config -min 0 $axi_inputs
set_output_delay {*}$config -max 3000 $axi_outputs
set_output_delay {*}$config -min 0 $axi_outputs

# resets
set_input_delay {*}$core -max 3000 [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$config -max 3000 [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]
# Both resets stay asynchronous at the pins in shift, as in functional mode,
# and keep a bound of one shift period and no hold check. With scan_en high
# every synchronizer's first stage takes its scan input, so the reset pin's
# value at its D pin is never captured in this mode.
set_max_delay -ignore_clock_latency 10000 -from [get_ports rst_n]
set_max_delay -ignore_clock_latency 10000 -from [get_ports cfg_rst_n]
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]

# scan
set scan_inputs [get_ports {scan_en scan_in*}]
set_input_delay {*}$core -max 3000 $scan_inputs
set_input_delay {*}$core -min 0 $scan_inputs
set_output_delay {*}$core -max 3000 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
