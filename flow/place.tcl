# Placement, repair at the slow corner, and a global route for congestion

source flow/util.tcl

read_physical
read_libraries {slow fast}
read_db $run(out)/2_2_pdn.odb
read_constraints $run(func_sdc)
source $SET_RC_TCL
source flow/layer_rc.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
check_constrained 3_place

# placement groups
set grouped 0
foreach {name patterns box} $place(groups) {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    odb::dbBox_create $region {*}[lmap value $box { dbu $value }]
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set inst_name [string map {\\ ""} [$inst getName]]
        foreach pattern $patterns {
            if {[string match $pattern $inst_name]} {
                $group addInst $inst
                incr grouped
                break
            }
        }
    }
}

# port registers held
# Each register on a functional port's path stands where release 1.1 had it,
# fixed while this stage places and legalizes the rest around it; only a
# register that repair resized is legalized with the rest. Later stages may
# move them only to make room for their own cells.
proc release_resized {held} {
    foreach {inst master} $held {
        if {[[$inst getMaster] getName] ne $master} {
            $inst setPlacementStatus PLACED
        }
    }
}
set held {}
set held_missing 0
foreach record [expr {$place(held) eq "" ? {} : [read_places $place(held) cell]}] {
    lassign $record name master x y orient
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        incr held_missing
        continue
    }
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    lappend held $inst [[$inst getMaster] getName]
}
if {$held_missing} {
    fail "$held_missing registers of the table of kept places are not in this netlist"
}

# The strip along the table banks' lower edge takes the wires between the
# banks' logic and the event registers, and its cells' pins crowd M2 there;
# a partial blockage keeps its cells thinner.
# Off where macros(bank_strip) is empty.
if {[llength $macros(bank_strip)] == 2} {
    lassign $macros(bank_strip) strip_depth strip_density
    set strip_x1 ""
    set strip_x2 ""
    set strip_y ""
    foreach bank [table_banks] {
        set box [$bank getBBox]
        set strip_x1 [expr {$strip_x1 eq "" ? [um [$box xMin]] : min($strip_x1, [um [$box xMin]])}]
        set strip_x2 [expr {$strip_x2 eq "" ? [um [$box xMax]] : max($strip_x2, [um [$box xMax]])}]
        set strip_y [expr {$strip_y eq "" ? [um [$box yMin]] : min($strip_y, [um [$box yMin]])}]
    }
    # The strip is cut at the taps and the held registers, which the placement
    # check would otherwise count as fixed cells under a blockage.
    set strip_y1 [expr {$strip_y - $macros(halo) - $strip_depth}]
    set strip_y2 [expr {$strip_y - $macros(halo)}]
    set cuts {}
    foreach inst [$block getInsts] {
        if {![$inst isFixed] || [[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        if {[um [$box yMax]] <= $strip_y1 || [um [$box yMin]] >= $strip_y2} continue
        if {[um [$box xMax]] <= $strip_x1 || [um [$box xMin]] >= $strip_x2} continue
        lappend cuts [list [um [$box xMin]] [um [$box xMax]]]
    }
    set x $strip_x1
    foreach cut [lsort -real -index 0 $cuts] {
        lassign $cut cut_x1 cut_x2
        if {$cut_x1 > $x} {
            create_blockage -region [list $x $strip_y1 $cut_x1 $strip_y2] -max_density $strip_density
        }
        set x [expr {max($x, $cut_x2)}]
    }
    if {$strip_x2 > $x} {
        create_blockage -region [list $x $strip_y1 $strip_x2 $strip_y2] -max_density $strip_density
    }
}

# placement
global_placement -timing_driven -routability_driven -density $place(density)

# spare groups
# Lattice points of the L that stand clear of every memory are taken in
# equal steps along the rows; each group starts at its point, and the
# legalizer makes room for it.
set db [ord::get_db]
set core [$block getCoreArea]
set pitch [dbu $spares(pitch)]
set clearance [dbu $spares(clearance)]
lassign [lmap value [notch_corner] { dbu $value }] notch_x notch_y
set points {}
for {set y [expr {[$core yMin] + $pitch / 2}]} {$y < [$core yMax]} {incr y $pitch} {
    for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
        if {$x > $notch_x - $clearance && $y > $notch_y - $clearance} continue
        set clear 1
        foreach inst [concat [table_banks] [heap_levels]] {
            set macro [$inst getBBox]
            if {$x > [$macro xMin] - $clearance && $x < [$macro xMax] + $clearance &&
                $y > [$macro yMin] - $clearance && $y < [$macro yMax] + $clearance} {
                set clear 0
                break
            }
        }
        if {$clear} {
            lappend points [list $x $y]
        }
    }
}
if {[llength $points] < $spares(groups)} {
    fail "only [llength $points] lattice points for $spares(groups) spare groups"
}
set spare_cells {}
for {set group 0} {$group < $spares(groups)} {incr group} {
    lassign [lindex $points [expr {int(($group + 0.5) * [llength $points] / $spares(groups))}]] x y
    set tie [odb::dbInst_create $block [$db findMaster $spares(tie)] "spare_${group}_tie"]
    set low [odb::dbNet_create $block "spare_${group}_low"]
    [$tie findITerm L] connect $low
    lappend spare_cells $tie
    set index 0
    foreach kind $spares(kinds) {
        set inst [odb::dbInst_create $block [$db findMaster $kind] "spare_${group}_[incr index]_[lindex [split $kind _] 0]"]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $low
            }
        }
        lappend spare_cells $inst
    }
    foreach inst [lrange $spare_cells end-[llength $spares(kinds)] end] {
        $inst setLocation $x $y
        $inst setOrient R0
        $inst setPlacementStatus PLACED
    }
}
foreach inst $spare_cells {
    set_dont_touch [get_cells [$inst getName]]
}
for {set group 0} {$group < $spares(groups)} {incr group} {
    set_dont_touch [get_nets "spare_${group}_low"]
}

estimate_parasitics -placement
repair_design
release_resized $held
detailed_placement
estimate_parasitics -placement
repair_timing -setup -setup_margin $place(setup_margin)
release_resized $held
detailed_placement
foreach {inst master} $held {
    $inst setPlacementStatus PLACED
}

if {[catch {check_placement -verbose -report_file_name $run(reports)/3_place.legality.rpt} message]} {
    fail "the placement is not legal: $message (see $run(reports)/3_place.legality.rpt)"
}
connect_supplies

# global route
tee -variable routing [list global_route -guide_file $run(out)/3_place.guide \
    -congestion_report_file $run(reports)/3_place.congestion.rpt -allow_congestion -verbose]
estimate_parasitics -global_routing

write_stage 3_place

# congestion geometry
# Gcells, layers, supply straps and macros, for the congestion map drawn
# from the guides.
set geometry [open $run(reports)/3_place.congestion.geometry w]
set grid_x [[$block getGCellGrid] getGridX]
puts $geometry "gcell [expr {[lindex $grid_x 1] - [lindex $grid_x 0]}]"
set die [$block getDieArea]
puts $geometry "die [$die xMax] [$die yMax]"
set notch [list [$die xMax] [$die yMax]]
foreach point [[$block getDieAreaPolygon] getPoints] {
    lassign $point x y
    if {$x > 0 && $x < [$die xMax] && $y > 0 && $y < [$die yMax]} {
        set notch [list $x $y]
    }
}
puts $geometry "notch $notch"
foreach layer [[ord::get_db_tech] getLayers] {
    if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] < 2} continue
    puts $geometry "layer [$layer getName] [$layer getDirection] [$layer getPitch]"
}
foreach net {VDD VSS} {
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            puts $geometry "strap [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
        }
    }
}
foreach inst [concat [table_banks] [heap_levels]] {
    set box [$inst getBBox]
    puts $geometry "macro [$inst getName] [[$inst getMaster] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
}
close $geometry

# timing
proc slack_summary {path_delay} {
    set lines {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set ends [find_timing_paths -path_group $name -path_delay $path_delay -group_path_count 100000 \
            -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach end $ends {
            set tns [expr {$tns + [get_property $end slack]}]
        }
        set worst [find_timing_paths -path_group $name -path_delay $path_delay -group_path_count 1]
        set wns [expr {[llength $worst] ? [get_property [lindex $worst 0] slack] : "none"}]
        lappend lines [format "%-8s %-4s WNS %8s ps  TNS %10.1f ps  failing endpoints %d" $name $path_delay \
            [expr {$wns eq "none" ? $wns : [format %.1f $wns]}] $tns [llength $ends]]
    }
    return $lines
}

set report [open $run(reports)/3_place.rpt w]
puts $report "# placed design, global routes, slow corner for setup"
foreach line [slack_summary max] {
    puts $report $line
}
foreach line [slack_summary min] {
    puts $report $line
}
report_checks -path_delay max -group_path_count $place(report_paths) -fields {slew cap fanout} \
    -format full_clock_expanded > $run(reports)/3_place.paths.rpt

# utilization of the L
set cell_area 0.0
set macro_area 0.0
set vt_count [dict create LVT 0 RVT 0 SLVT 0 other 0]
set cells 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    switch -regexp -matchvar vt -- [$master getName] {
        {_ASAP7_75t_SL$} { dict incr vt_count SLVT }
        {_ASAP7_75t_L$} { dict incr vt_count LVT }
        {_ASAP7_75t_R$} { dict incr vt_count RVT }
        default { dict incr vt_count other }
    }
}
set core_area [core_l_area]
puts $report "placement groups: $grouped cells in [expr {[llength $place(groups)] / 3}] regions"
set moved 0
set moved_most 0.0
foreach record [expr {$place(held) eq "" ? {} : [read_places $place(held) cell]}] {
    lassign $record name master x y orient
    lassign [[$block findInst $name] getLocation] now_x now_y
    set distance [expr {[um [expr {abs($now_x - $x) + abs($now_y - $y)}]]}]
    if {$distance > 0} {
        incr moved
        set moved_most [expr {max($moved_most, $distance)}]
    }
}
if {$place(held) eq ""} {
    puts $report "port registers held at release 1.1's places: none (place(held) is off)"
} else {
    puts $report [format "port registers held at release 1.1's places: %d, %d of them resized and moved by legalization (at most %.2f um)" \
        [expr {[llength $held] / 2}] $moved $moved_most]
}
puts $report "spare cells: [llength $spare_cells] in $spares(groups) groups"
puts $report [format "utilization of the L: %.2f%% (cells %.1f um2 with taps, macros %.1f um2, core %.1f um2)" \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]
puts $report "cells by threshold voltage (taps left out), $cells in all:"
dict for {vt count} $vt_count {
    puts $report [format "  %-5s %6d  %5.1f%%" $vt $count [expr {100.0 * $count / max($cells, 1)}]]
}

# routing congestion
puts $report "global route:"
puts $report $routing
close $report

# hold at the macros
# Macro inputs need 50 ps of hold (their Liberty) at every corner. With
# ideal clocks the count shows what the tree must plan for; the buffers are
# counted by a trial hold repair after the stage's files are written.
set macro_inputs {}
foreach inst [concat [table_banks] [heap_levels]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend macro_inputs [get_pins [$iterm getName]]
        }
    }
}
set hold_report [open $run(reports)/3_place.hold.rpt w]
foreach corner {slow fast} {
    set ends [find_timing_paths -to $macro_inputs -path_delay min -scene $corner -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 0]
    set worst 0.0
    foreach end $ends {
        set worst [expr {min($worst, [get_property $end slack])}]
    }
    puts $hold_report [format "%s corner: %d of %d macro inputs miss hold, worst %.1f ps" $corner [llength $ends] \
        [llength $macro_inputs] $worst]
}

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_timing -hold -hold_margin 0 -skip_cell_moves
set added {}
foreach inst [$block getInsts] {
    if {![dict exists $before [$inst getName]]} {
        lappend added $inst
    }
}
set at_macros 0
foreach inst $added {
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach sink [[$iterm getNet] getITerms] {
            if {[[[$sink getInst] getMaster] isBlock]} {
                incr at_macros
                break
            }
        }
    }
}
puts $hold_report "trial hold repair with ideal clocks: [llength $added] buffers, $at_macros of them drive macro pins directly"
close $hold_report
