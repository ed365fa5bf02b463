# Global and detailed routing, antennas and filler cells

source flow/util.tcl

read_physical
read_libraries {slow fast}
read_db $run(out)/4_cts.odb
set ::clock_tree_built 1
# release 1.1's port timing as targets, with this stage's margins (util.tcl)
set ::port_target_margins [list $route(setup_margin) $route(hold_margin)]
read_flow_constraints $run(func_sdc)
set_propagated_clock [all_clocks]
source $SET_RC_TCL
source flow/layer_rc.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
dict for {layers share} $route(adjustment) {
    set_global_routing_layer_adjustment $layers $share
}

set block [ord::get_db_block]

# supply vias beside flop pins
source flow/supply_cuts.tcl
lassign [clear_supply_cuts 5_route] removed_arrays mirrored kept_conflicts
set mirrored_flops [llength $mirrored]

# guards for rules the router's LEF lacks (util.tcl)
set guards [raise_route_guards]

# global route
# Any overflow stops the stage: detailed routing starts only from a clean
# global route.
tee -variable global_log [list global_route -guide_file $run(out)/5_route.guide \
    -congestion_iterations $route(congestion_iterations) -congestion_report_file $run(reports)/5_route.congestion.rpt -verbose]
if {![regexp {Total\s+\d+\s+\d+\s+[0-9.]+%\s+\d+\s*/\s*\d+\s*/\s*(\d+)} $global_log -> overflow]} {
    fail "no overflow total in the global route's report"
}
if {$overflow > 0} {
    fail "global route ends with $overflow overflow (see $run(reports)/5_route.congestion.rpt)"
}

# repair on global routes
estimate_parasitics -global_routing
set global_before [timing_summary max slow]
repair_design
repair_timing -setup -setup_margin $route(setup_margin)
set after_setup [dict create]
foreach inst [$block getInsts] {
    dict set after_setup [$inst getName] 1
}
repair_timing -hold -hold_margin $route(hold_margin) {*}[tool_options repair_hold]
set hold_buffers 0
set at_macros 0
foreach inst [$block getInsts] {
    if {[dict exists $after_setup [$inst getName]]} continue
    incr hold_buffers
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    foreach sink [[$output getNet] getITerms] {
        if {[[[$sink getInst] getMaster] isBlock]} {
            incr at_macros
            break
        }
    }
}
global_route -start_incremental
detailed_placement
# The repair moved cells, which can bring flops beside supply arrays again.
lassign [clear_supply_cuts 5_route] removed_late mirrored kept_conflicts
incr removed_arrays $removed_late
incr mirrored_flops [llength $mirrored]
puts "route: $removed_arrays supply V1 arrays taken out beside flop pins, $mirrored_flops flops mirrored beside the last array of a rail, $kept_conflicts left"
global_route -end_incremental -guide_file $run(out)/5_route.guide
estimate_parasitics -global_routing

set global_lines [concat [timing_summary max slow] [timing_summary min slow] [timing_summary min fast]]
set worst_setup [worst_slack -max -scene slow]
if {$worst_setup < -$route(setup_miss_limit)} {
    foreach line $global_lines {
        puts $line
    }
    report_checks -path_delay max -group_path_count 10 -scene slow > $run(reports)/5_route.global_paths.rpt
    fail [format "setup misses by %.1f ps on global routes, more than %.0f ps; detailed routing would not mend it (see %s)" \
        [expr {-$worst_setup}] $route(setup_miss_limit) $run(reports)/5_route.global_paths.rpt]
}

# detailed route
detailed_route -output_drc $run(reports)/5_route.drc.rpt -verbose 1 {*}[tool_options detailed_route]
lassign [count_markers $run(reports)/5_route.drc.rpt] violations notch_markers

# antennas
set antenna_nets [check_antennas -report_file $run(reports)/5_route.antenna.rpt]
if {$antenna_nets > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $run(reports)/5_route.drc.rpt -verbose 1 {*}[tool_options detailed_route]
    lassign [count_markers $run(reports)/5_route.drc.rpt] violations notch_markers
    set antenna_nets [check_antennas -report_file $run(reports)/5_route.antenna.rpt]
}

lower_route_guards $guards

# filler cells
filler_placement $route(fillers)
if {[catch {check_placement -verbose -report_file_name $run(reports)/5_route.legality.rpt} message]} {
    fail "the placement is not legal: $message (see $run(reports)/5_route.legality.rpt)"
}
connect_supplies

# The database is written before extraction, which drops the router's patches.
write_stage 5_route

# report
read_signoff_parasitics 5_route
set report [open $run(reports)/5_route.rpt w]
puts $report "# routed design"
puts $report "supply V1 arrays taken out beside flop pins: $removed_arrays; flops mirrored beside the last array of a rail: $mirrored_flops; conflicts left: $kept_conflicts"
puts $report "global route: overflow $overflow"
puts $report "hold buffers on global routes: $hold_buffers, $at_macros of them drive macro pins"
puts $report "on global routes, before repair:"
foreach line $global_before {
    puts $report "  $line"
}
puts $report "on global routes, after repair:"
foreach line $global_lines {
    puts $report "  $line"
}
puts $report "extracted as sign-off extracts:"
foreach corner {slow fast} {
    foreach line [concat [timing_summary max $corner] [timing_summary min $corner]] {
        puts $report "  $line"
    }
}
foreach clock [all_clocks] {
    set name [get_name $clock]
    puts $report [format "  %-8s mean register arrival %.1f ps at SS, %.1f ps at FF" $name \
        [mean_clock_arrival $name slow] [mean_clock_arrival $name fast]]
}
puts $report "router violations: $violations, and $notch_markers markers of notch pins against the outside of the L"
puts $report "antenna nets: $antenna_nets"
puts $report "cells: [cell_count]"
tee -quiet -variable wire_text {report_wire_length -summary}
puts $report [string trim $wire_text]
close $report
report_checks -path_delay max -group_path_count 20 -scene slow -fields {slew cap fanout} \
    -format full_clock_expanded > $run(reports)/5_route.paths.rpt
puts "route: overflow $overflow, router violations $violations (notch pin markers $notch_markers), antenna nets $antenna_nets"
puts "route: hold buffers $hold_buffers, $at_macros at macro pins"
puts "route: [join [timing_summary max slow] {; }]"

if {$violations > 0} {
    fail "$violations router violations remain (see $run(reports)/5_route.drc.rpt)"
}
