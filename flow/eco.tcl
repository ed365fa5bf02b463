# Incremental repair of the routed layout, then a new route and fill where cells changed

source flow/util.tcl

read_physical
read_libraries {slow fast}
read_db $run(out)/5_route.odb
set ::clock_tree_built 1
# release 1.1's port timing as targets, missed below the floors (util.tcl)
set ::port_target_margins [list $eco(setup_floor) $eco(hold_floor)]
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

# parasitics
# Sign-off's own files are read when they were extracted from this very
# layout, that is when they name exactly its signal nets; otherwise the
# routing stage's extraction, made as sign-off makes it, is read.
proc spef_nets {file} {
    set names [dict create]
    set channel [open $file]
    set map [dict create]
    while {[gets $channel line] >= 0} {
        if {[regexp {^\*(\d+)\s+(\S+)} $line -> index name]} {
            dict set map "*$index" $name
        } elseif {[regexp {^\*D_NET\s+(\S+)} $line -> name]} {
            if {[dict exists $map $name]} {
                set name [dict get $map $name]
            }
            dict set names [string map {\\ ""} $name] 1
        }
    }
    close $channel
    return $names
}

proc layout_nets {} {
    set names [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        dict set names [string map {\\ ""} [$net getName]] 1
    }
    return $names
}

set source "the routing stage's parasitics, extracted as sign-off extracts"
set found {}
foreach {corner name} $eco(spef_corners) {
    set file $eco(parasitics)/$name.spef
    if {$eco(parasitics) ne "" && [file exists $file]} {
        lappend found $corner $file
    }
}
if {[llength $found] == [llength $eco(spef_corners)]} {
    set wanted [layout_nets]
    set matches 1
    foreach {corner file} $found {
        set named [spef_nets $file]
        set missing 0
        dict for {name _} $wanted {
            if {![dict exists $named $name]} {
                incr missing
            }
        }
        if {$missing > 0} {
            puts "eco: $file lacks $missing nets of this layout, so it is not read"
            set matches 0
        }
    }
    if {$matches} {
        read_parasitics_and_constraints {*}[lmap {corner file} $found { list -corner $corner $file }]
        set source "sign-off's parasitics ([join [dict values $found] {, }])"
    }
}
if {[string match "the routing stage's*" $source]} {
    read_parasitics_and_constraints $run(out)/5_route.spef
}

# what fails
proc failures {} {
    global eco
    set found {}
    foreach {corner path_delay} {slow max slow min fast min} {
        set slack [worst_slack -[expr {$path_delay eq "max" ? "max" : "min"}] -scene $corner]
        set margin [expr {$path_delay eq "max" ? $eco(setup_floor) : $eco(hold_floor)}]
        if {$slack < $margin} {
            lappend found [format "%s %s %.1f ps" [expr {$path_delay eq "max" ? "setup" : "hold"}] $corner $slack]
        }
    }
    foreach {kind count} [list slew [sta::max_slew_violation_count] capacitance [sta::max_capacitance_violation_count] \
        fanout [sta::max_fanout_violation_count]] {
        if {$count > 0} {
            lappend found "$count $kind violations"
        }
    }
    return $found
}

# output ports
# An output whose net also feeds gates inside the block lets the chip's load on
# that pin slow the block's own paths through those gates. The block is timed
# with the functional load on its outputs (10 fF on the AXI slave's), while the
# timing model's input checks are written with each output at its own load
# limit, so the two disagree on the inputs whose paths meet such a net: on run
# V's layout the slow model asked 6.8 ps more setup at s_axi_arvalid than the
# block, whose path passes the gates that also read s_axi_arready's and
# s_axi_bvalid's nets. Each such output gets a buffer at its pin that drives
# the pin alone; its old driver keeps the gates inside, and the port's net
# keeps the port's name.
proc shared_outputs {} {
    set found {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[$bterm getIoType] ne "OUTPUT"} continue
        set net [$bterm getNet]
        if {$net eq "NULL"} continue
        set loads 0
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                incr loads
            }
        }
        if {$loads > 0} {
            lappend found $bterm
        }
    }
    return $found
}

proc isolate_outputs {bterms} {
    global eco
    set block [ord::get_db_block]
    set master [[ord::get_db] findMaster $eco(output_buffer)]
    if {$master eq "NULL"} {
        fail "no cell $eco(output_buffer) for the output buffers"
    }
    set index 0
    foreach bterm $bterms {
        set port_net [$bterm getNet]
        set inner_net [odb::dbNet_create $block "output_buffer_net$index"]
        foreach iterm [$port_net getITerms] {
            $iterm disconnect
            $iterm connect $inner_net
        }
        set buffer [odb::dbInst_create $block $master "output_buffer$index"]
        [$buffer findITerm A] connect $inner_net
        [$buffer findITerm Y] connect $port_net
        set box [$bterm getBBox]
        $buffer setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
        $buffer setPlacementStatus PLACED
        incr index
    }
}

set report [open $run(reports)/6_eco.rpt w]
puts $report "# ECO on the routed layout, timed with $source"
if {$port_targets(file) ne ""} {
    puts $report "# before: the functional constraints with release 1.1's port targets; after: the functional constraints alone"
} else {
    puts $report "# before and after: the functional constraints (the port targets are off)"
}
puts $report "before:"
foreach corner {slow fast} {
    foreach line [concat [timing_summary max $corner] [timing_summary min $corner]] {
        puts $report "  $line"
    }
}
set before_failures [failures]
puts $report "failing: [expr {[llength $before_failures] ? [join $before_failures {; }] : {nothing}}]"
set shared [shared_outputs]
puts $report "outputs that also feed gates inside: [expr {[llength $shared] ? [join [lmap bterm $shared { $bterm getName }] {, }] : {none}}]"

if {![llength $before_failures] && ![llength $shared]} {
    puts $report "nothing to repair; the layout is written unchanged"
    close $report
    puts "eco: nothing to repair ($source)"
    write_stage 6_eco
    exit 0
}

# repair
# Cells that stand keep their places: only new and resized cells are
# legalized, and the nets on them lose their wires for the new route.
set places [dict create]
foreach inst [$block getInsts] {
    dict set places [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}
remove_fillers
global_route -start_incremental
isolate_outputs $shared
repair_design
repair_timing -setup -setup_margin $eco(setup_margin)
repair_timing -hold -hold_margin $eco(hold_margin) {*}[tool_options repair_hold]

set kept {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [lindex [dict get $places $name] 1] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend kept $inst
    }
}
detailed_placement
foreach inst $kept {
    $inst setPlacementStatus PLACED
}
source flow/supply_cuts.tcl
lassign [clear_supply_cuts 6_eco] removed_arrays mirrored kept_conflicts
puts "eco: $removed_arrays supply V1 arrays taken out beside flop pins, [llength $mirrored] flops mirrored, $kept_conflicts left"

set touched [dict create]
set changed_cells 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]
        && $inst ni $mirrored} continue
    incr changed_cells
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
set guards [raise_route_guards]
global_route -end_incremental -guide_file $run(out)/6_eco.guide

detailed_route -output_drc $run(reports)/6_eco.drc.rpt -verbose 1 {*}[tool_options detailed_route]
lassign [count_markers $run(reports)/6_eco.drc.rpt] violations notch_markers
set antenna_nets [check_antennas -report_file $run(reports)/6_eco.antenna.rpt]
if {$antenna_nets > 0} {
    repair_antennas -jumper_only
    detailed_route -output_drc $run(reports)/6_eco.drc.rpt -verbose 1 {*}[tool_options detailed_route]
    lassign [count_markers $run(reports)/6_eco.drc.rpt] violations notch_markers
    set antenna_nets [check_antennas -report_file $run(reports)/6_eco.antenna.rpt]
}
lower_route_guards $guards
filler_placement $route(fillers)
if {[catch {check_placement -verbose -report_file_name $run(reports)/6_eco.legality.rpt} message]} {
    fail "the placement is not legal: $message (see $run(reports)/6_eco.legality.rpt)"
}
connect_supplies
write_stage 6_eco

# after
# timed as sign-off times it, without the port targets, which the read-back
# of the hand-off views compares
set ::port_target_margins {}
read_signoff_parasitics 6_eco
puts $report "changed: $changed_cells cells, [dict size $touched] nets routed again"
puts $report "after (extracted as sign-off extracts):"
foreach corner {slow fast} {
    foreach line [concat [timing_summary max $corner] [timing_summary min $corner]] {
        puts $report "  $line"
    }
}
set after_failures [failures]
puts $report "failing: [expr {[llength $after_failures] ? [join $after_failures {; }] : {nothing}}]"
puts $report "router violations: $violations, and $notch_markers markers of notch pins against the outside of the L"
puts $report "antenna nets: $antenna_nets"
puts $report "outputs given a buffer of their own: [llength $shared]; left sharing their net: [expr {[llength [shared_outputs]] ? [join [lmap bterm [shared_outputs] { $bterm getName }] {, }] : {none}}]"
puts $report "cells: [cell_count]"
close $report
puts "eco: $changed_cells cells changed; before [join $before_failures {, }]; after [expr {[llength $after_failures] ? [join $after_failures {, }] : {nothing fails}}]"
if {$violations > 0} {
    fail "$violations router violations remain after the ECO (see $run(reports)/6_eco.drc.rpt)"
}
