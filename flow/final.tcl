# Final database, DEF and netlist, with the figures of the routed layout

source flow/util.tcl

read_physical
read_libraries {slow fast}
read_db $run(out)/6_eco.odb
set ::clock_tree_built 1
read_flow_constraints $run(func_sdc)
set_propagated_clock [all_clocks]
source $SET_RC_TCL

set block [ord::get_db_block]
check_supply_pins
if {[catch {check_placement -verbose -report_file_name $run(reports)/6_final.legality.rpt} message]} {
    fail "the placement is not legal: $message (see $run(reports)/6_final.legality.rpt)"
}
write_stage 6_final

# figures
extract_parasitics -ext_model_file $KIT_DIR/rcx_patterns.rules
write_spef $run(out)/6_final.spef
read_spef $run(out)/6_final.spef

set cell_area 0.0
set macro_area 0.0
set hold_cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[$master getType] ne "CORE_SPACER" && ![string match FILLER* [$master getName]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set report [open $run(reports)/6_final.rpt w]
puts $report "# final layout, extracted with the kit's rules"
foreach corner {slow fast} {
    foreach line [concat [timing_summary max $corner] [timing_summary min $corner]] {
        puts $report $line
    }
}
puts $report "slew, capacitance, fanout violations: [sta::max_slew_violation_count], [sta::max_capacitance_violation_count], [sta::max_fanout_violation_count]"
puts $report "cells: [cell_count]"
puts $report [format "cell area %.1f um2 with taps, macros %.1f um2, utilization of the L %.2f%%" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / [core_l_area]}]]
close $report
puts "final: [join [timing_summary max slow] {; }]"
