# Worst paths of the final layout for the run record, one corner at a time
# (setup at the slow corner, hold at the fast one), with sign-off's parasitics
# where a whole sign-off left them and the flow's extraction otherwise.

source flow/util.tcl

set corner [from_environment PATHS_CORNER slow]
set spef [from_environment PATHS_SPEF $run(out)/6_final.spef]
set sdc [from_environment PATHS_SDC $run(func_sdc)]
set report_file [from_environment PATHS_REPORT $run(reports)/worst_paths_$corner.txt]

read_physical
read_libraries $corner
read_db $run(out)/6_final.odb
set ::clock_tree_built 1
read_constraints $sdc
set_propagated_clock [all_clocks]
read_spef $spef

set qm_inputs [get_ports {evt_valid evt_member* evt_length* evt_after_grant gnt_ready}]
set qm_outputs [get_ports {evt_ready gnt_valid gnt_member*}]
set axi_inputs [get_ports {s_axi_*valid s_axi_*ready s_axi_*addr* s_axi_*prot* s_axi_wdata* s_axi_wstrb*}]
set axi_outputs [get_ports {s_axi_awready s_axi_wready s_axi_arready s_axi_bvalid s_axi_bresp* s_axi_rvalid s_axi_rdata* s_axi_rresp*}]
set options {-format full_clock_expanded -fields {fanout cap slew} -digits 1}

set channel [open $report_file w]
puts $channel "# worst paths, $corner corner, parasitics from $spef"
close $channel

proc section {title args} {
    global report_file options
    set channel [open $report_file a]
    puts $channel "\n## $title\n"
    close $channel
    with_output_to_variable text [concat $args $options]
    set channel [open $report_file a]
    puts $channel $text
    close $channel
}

if {$corner eq "slow"} {
    section "five worst setup paths of clk" report_checks -path_delay max -path_group clk -group_path_count 5 -endpoint_path_count 1
    foreach {launch capture} {clk cfg_clk cfg_clk clk} {
        section "worst setup path from a $launch register to a $capture register" report_checks -path_delay max \
            -from [all_registers -clock $launch -clock_pins] -to [all_registers -clock $capture -data_pins]
    }
    section "worst setup path from a QM input" report_checks -path_delay max -from $qm_inputs
    section "worst setup path to a QM output" report_checks -path_delay max -to $qm_outputs
    section "worst setup path from an AXI input" report_checks -path_delay max -from $axi_inputs
    section "worst setup path to an AXI output" report_checks -path_delay max -to $axi_outputs
} else {
    section "five worst hold paths" report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1
}
puts "worst_paths: $report_file"
