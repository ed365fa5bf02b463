# Global and detailed routing, antennas and filler cells

source flow/util.tcl

read_physical
read_libraries {slow fast}
read_db $run(out)/4_cts.odb
set ::clock_tree_built 1
read_flow_constraints $run(func_sdc)
set_propagated_clock [all_clocks]
source $SET_RC_TCL
set_wire_rc -clock -layer $cts(wire_layer)
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
dict for {layers share} $route(adjustment) {
    set_global_routing_layer_adjustment $layers $share
}

set block [ord::get_db_block]

# supply vias beside flop pins
# A scan flop has its SE pin's V1 36 nm from its rail edge, and wherever
# that sits under the V1 array that joins the rail to an M5 strap the two
# cuts stand closer than the deck's 30 nm corner to corner. The rail keeps
# its other vias, 5.4 um apart, so those arrays are taken out.
proc cell_cuts {master layer} {
    set boxes {}
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach box [$master getObstructions] {
        if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

proc placed_box {inst box} {
    lassign $box x1 y1 x2 y2
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    switch [$inst getOrient] {
        MX { lassign [list $x1 [expr {$height - $y2}] $x2 [expr {$height - $y1}]] x1 y1 x2 y2 }
        MY { lassign [list [expr {$width - $x2}] $y1 [expr {$width - $x1}] $y2] x1 y1 x2 y2 }
        R180 { lassign [list [expr {$width - $x2}] [expr {$height - $y2}] [expr {$width - $x1}] [expr {$height - $y1}]] x1 y1 x2 y2 }
    }
    list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
}

set reach [dbu $route(v1_guard)]
set bucket [dbu 1.0]
set supply_cuts [dict create]
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia]} continue
            set via [$box getTechVia]
            if {$via eq "NULL"} {
                set via [$box getBlockVia]
            }
            if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
            dict lappend supply_cuts [expr {[$box xMin] / $bucket}] $box
        }
    }
}
set edge_cuts [dict create]
set removed_vias [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$master getName]
    if {![dict exists $edge_cuts $name]} {
        dict set edge_cuts $name [lmap box [cell_cuts $master V1] {
            expr {[lindex $box 1] < $reach * 2 || [lindex $box 3] > [$master getHeight] - $reach * 2 ? $box : [continue]}
        }]
    }
    foreach cut [dict get $edge_cuts $name] {
        lassign [placed_box $inst $cut] x1 y1 x2 y2
        foreach key [list [expr {$x1 / $bucket - 1}] [expr {$x1 / $bucket}] [expr {$x1 / $bucket + 1}]] {
            if {![dict exists $supply_cuts $key]} continue
            foreach box [dict get $supply_cuts $key] {
                set dx [expr {max(0, [$box xMin] - $x2, $x1 - [$box xMax])}]
                set dy [expr {max(0, [$box yMin] - $y2, $y1 - [$box yMax])}]
                if {$dx * $dx + $dy * $dy < $reach * $reach} {
                    dict lappend removed_vias $box $inst
                }
            }
        }
    }
}
# Each rail piece keeps at least one array; the short ones between macros
# have only one.
set rails [dict create]
set m1 [[ord::get_db_tech] findLayer M1]
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m1} {
                dict lappend rails [expr {([$box yMin] + [$box yMax]) / 2}] $box
            }
        }
    }
}
proc rail_of {rails via} {
    set x [expr {([$via xMin] + [$via xMax]) / 2}]
    set y [expr {([$via yMin] + [$via yMax]) / 2}]
    if {![dict exists $rails $y]} {
        return ""
    }
    foreach rail [dict get $rails $y] {
        if {$x >= [$rail xMin] && $x <= [$rail xMax]} {
            return $rail
        }
    }
    return ""
}
set arrays_on [dict create]
dict for {key boxes} $supply_cuts {
    foreach box $boxes {
        dict incr arrays_on [rail_of $rails $box]
    }
}
set kept_conflicts 0
set mirrored_flops 0
set gone [dict create]
proc conflicts_at {inst} {
    global edge_cuts supply_cuts bucket reach gone
    foreach cut [dict get $edge_cuts [[$inst getMaster] getName]] {
        lassign [placed_box $inst $cut] x1 y1 x2 y2
        foreach key [list [expr {$x1 / $bucket - 1}] [expr {$x1 / $bucket}] [expr {$x1 / $bucket + 1}]] {
            if {![dict exists $supply_cuts $key]} continue
            foreach box [dict get $supply_cuts $key] {
                if {[dict exists $gone $box]} continue
                set dx [expr {max(0, [$box xMin] - $x2, $x1 - [$box xMax])}]
                set dy [expr {max(0, [$box yMin] - $y2, $y1 - [$box yMax])}]
                if {$dx * $dx + $dy * $dy < $reach * $reach} {
                    return 1
                }
            }
        }
    }
    return 0
}
foreach box [dict keys $removed_vias] {
    set rail [rail_of $rails $box]
    if {$rail ne "" && [dict get $arrays_on $rail] >= 2} {
        dict incr arrays_on $rail -1
        dict set gone $box 1
        odb::dbSBox_destroy $box
        continue
    }
    # The last array of a short rail stays; its flops are mirrored instead,
    # which moves their edge cuts along the row without moving the cell.
    foreach inst [lsort -unique [dict get $removed_vias $box]] {
        set orient [$inst getOrient]
        $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
        if {[conflicts_at $inst]} {
            $inst setOrient $orient
            incr kept_conflicts
        } else {
            incr mirrored_flops
        }
    }
    dict unset removed_vias $box
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $run(reports)/5_route.$net.grid.rpt} result]} {
        fail "supply net $net is no longer fully connected after taking out V1 arrays: $result"
    }
}
puts "route: [dict size $removed_vias] supply V1 arrays taken out beside flop pins, $mirrored_flops flops mirrored beside the last array of a rail, $kept_conflicts left"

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
repair_timing -hold -hold_margin $route(hold_margin) {*}[tool_options repair_hold]
global_route -start_incremental
detailed_placement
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
extract_parasitics -ext_model_file $KIT_DIR/rcx_patterns.rules
write_spef $run(out)/5_route.spef
read_spef $run(out)/5_route.spef
set report [open $run(reports)/5_route.rpt w]
puts $report "# routed design"
puts $report "supply V1 arrays taken out beside flop pins: [dict size $removed_vias]; flops mirrored beside the last array of a rail: $mirrored_flops; conflicts left: $kept_conflicts"
puts $report "global route: overflow $overflow"
puts $report "on global routes, before repair:"
foreach line $global_before {
    puts $report "  $line"
}
puts $report "on global routes, after repair:"
foreach line $global_lines {
    puts $report "  $line"
}
puts $report "extracted:"
foreach corner {slow fast} {
    foreach line [concat [timing_summary max $corner] [timing_summary min $corner]] {
        puts $report "  $line"
    }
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
puts "route: [join [timing_summary max slow] {; }]"

if {$violations > 0} {
    fail "$violations router violations remain (see $run(reports)/5_route.drc.rpt)"
}
