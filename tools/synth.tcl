# Synthesis of the ARL block with gatesyn
# words: platform.tcl constraints.sdc out_dir sdc_dir threads rtl_files..

lassign $argv platform sdc out sdc_dir threads
set rtl [lrange $argv 5 end]
source $platform
set_thread_count $threads

# libraries, slow corner
# The first library sets the units, so the LVT cells (ps, fF) come first and
# the memories, whose Liberty is in ns and pF, come last.
read_liberty $SLOW_LIB_FILES
read_lef [concat [list $TECH_LEF] $CELL_LEFS $MACRO_LEFS]
flow_source $SET_RC_TCL

# cell choice
# Registers and clock cells stay LVT, and only flops with a scan twin (SDFH)
# may be used, since the layout flow swaps every flop for its scan version.
set_dont_use $DONT_USE_CELLS
set_dont_use {DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL DHL* DLL*}

# registers
# Registers keep their names, count and polarity, so that sign-off's register
# checks and the equivalence checker pair them with the RTL one to one.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_macros
set_reset_inputs {rst_n cfg_rst_n}

read_rtl -top arl {*}$rtl
read_sdc -read_dir $sdc_dir $sdc

synthesize -stages $out/stages

report_results > $out/synth_results.txt
report_estimate > $out/synth_estimate.txt
report_checks -path_count 4 > $out/synth_paths.txt
report_cell_usage > $out/synth_cells.txt
write_register_record $out/arl.registers.tsv
write_netlist $out/arl.v

# cell counts
set total 0
set vt [dict create LVT 0 RVT 0 SLVT 0 other 0]
set flops 0
set macros 0
set area 0.0
foreach cell [get_cells *] {
    set name [get_property $cell ref_name]
    incr total
    set area [expr {$area + [get_property $cell area]}]
    if {[get_property $cell is_macro]} {
        incr macros
        continue
    }
    switch -regexp -- $name {
        {_ASAP7_75t_L$} { dict incr vt LVT }
        {_ASAP7_75t_R$} { dict incr vt RVT }
        {_ASAP7_75t_SL$} { dict incr vt SLVT }
        default { dict incr vt other }
    }
    if {[regexp {^(DFF|SDF)} $name]} { incr flops }
}
set logic [expr {$total - $macros}]
set slvt_pct [expr {$logic ? 100.0 * [dict get $vt SLVT] / $logic : 0.0}]

set report [open $out/arl.counts w]
puts $report "cells $total"
puts $report "macros $macros"
puts $report "flops $flops"
dict for {name count} $vt { puts $report [format "%s %d %.1f%%" $name $count [expr {$logic ? 100.0 * $count / $logic : 0}]] }
puts $report "area_um2 [format %.1f $area]"
# Ideal clocks and no buffers on the nets left to layout; the layout
# estimate's slack is in the FLOW-040 note of the log.
puts $report "unbuffered_setup_slack_ps [format %.1f [worst_slack -max]]"
close $report

# Sign-off bounds the share of SLVT cells, so a netlist over it is refused here.
if {$slvt_pct > $SLVT_MAX_PCT} {
    file delete $out/arl.v
    error [format "SLVT cells are %.1f%% of the logic, over %d%%" $slvt_pct $SLVT_MAX_PCT]
}
