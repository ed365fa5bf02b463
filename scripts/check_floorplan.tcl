# Holds a layout (DEF) to the floorplan and scan targets of the flow's settings
# openroad -exit -no_init scripts/check_floorplan.tcl, with CHECK_DEF=file and,
# for the 48% start, CHECK_STAGE=floorplan

source flow/settings.tcl
source $run(platform)

set failures {}
proc check {condition message} {
    global failures
    if {![uplevel 1 [list expr $condition]]} {
        lappend failures $message
        puts "FAIL: $message"
    }
}

if {![info exists ::env(CHECK_DEF)] || ![file exists $::env(CHECK_DEF)]} {
    puts "FAIL: no layout to check (CHECK_DEF)"
    exit 1
}
set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "placed"}]

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
    read_lef $lef
}
read_def $::env(CHECK_DEF)

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set units [expr {double([$block getDbUnitsPerMicron])}]
proc um {value} {
    global units
    expr {$value / $units}
}
set tolerance 0.001

# outline
set die [$block getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set notch_x ""
set notch_y ""
# The polygon is read from the DEF's text, as odb hands its points to Tcl
# differently in each tool.
set def_file [open $::env(CHECK_DEF)]
set points {}
while {[gets $def_file line] >= 0} {
    if {[regexp {^DIEAREA (.*);} $line -> corners]} {
        set points [regexp -all -inline {\(\s*-?[0-9]+\s+-?[0-9]+\s*\)} $corners]
        break
    }
}
close $def_file
foreach point $points {
    lassign [string trim $point "() "] x y
    if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
        set notch_x [um $x]
        set notch_y [um $y]
    }
}
check {$notch_x ne ""} "the die is no L (no inner corner in [llength $points] points)"
if {$notch_x eq ""} {
    exit 1
}
check {abs($width / $height - $floorplan(aspect)) < 0.01} [format "bounding box %.2f x %.2f is not %.1f:1" $width $height $floorplan(aspect)]
check {abs($notch_x - $width * $floorplan(notch)) < 0.06 && abs($notch_y - $height * $floorplan(notch)) < 0.3} \
    [format "inner corner (%.2f %.2f) is not at the middle of the box" $notch_x $notch_y]
set margin $floorplan(margin)
set core_area [expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}]
proc in_notch {x1 y1 x2 y2} {
    global notch_x notch_y
    expr {$x2 > $notch_x + 1e-6 && $y2 > $notch_y + 1e-6}
}

# macros
proc macro_list {master_pattern name_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match $master_pattern [$master getName]]} continue
        if {[regexp $name_pattern [string map {\\ ""} [$inst getName]] -> index suffix]} {
            lappend found [list $index $suffix $inst]
        }
    }
    lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }
}
proc box_of {inst} {
    set box [$inst getBBox]
    list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}
# x of the edge that carries the signal pins, from the LEF and the orientation
proc pin_edge {inst} {
    set master [$inst getMaster]
    set sum 0.0
    set count 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach pin [$mterm getMPins] {
            foreach box [$pin getGeometry] {
                set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
                incr count
            }
        }
    }
    set local [expr {$sum / $count < [$master getWidth] / 2.0 ? "left" : "right"}]
    set flipped [expr {[$inst getOrient] in {MY R180}}]
    expr {($local eq "left") != $flipped ? "west" : "east"}
}

set banks [macro_list $macros(table_master) $macros(table_name)]
set levels [macro_list $macros(heap_master) $macros(heap_name)]
check {[llength $banks] == 4} "found [llength $banks] table banks, not 4"
check {[llength $levels] >= 5} "found [llength $levels] heap level macros, fewer than 5"
set all_macros [concat $banks $levels]

foreach inst $all_macros {
    lassign [box_of $inst] x1 y1 x2 y2
    check {$x1 >= $margin - $tolerance && $y1 >= $margin - $tolerance && $x2 <= $width - $margin + $tolerance && $y2 <= $height - $margin + $tolerance} \
        "[$inst getName] lies outside the core"
    check {![in_notch $x1 $y1 $x2 $y2]} "[$inst getName] reaches into the notch"
    check {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "[$inst getName] is not fixed"
}

# table banks: two facing pairs in the left half, straddling the corner's height
set pairs {}
foreach {west east} $banks {
    if {$east eq ""} break
    lassign [box_of $west] wx1 wy1 wx2 wy2
    lassign [box_of $east] ex1 ey1 ex2 ey2
    check {[pin_edge $west] eq "east" && [pin_edge $east] eq "west"} \
        "[$west getName] ([$west getOrient]) and [$east getName] ([$east getOrient]) do not face each other"
    check {$ex1 - $wx2 >= 10.0 - $tolerance} [format "pin channel of %s and %s is %.2f um, under 10" [$west getName] [$east getName] [expr {$ex1 - $wx2}]]
    check {abs($wy1 - $ey1) < $tolerance} "[$west getName] and [$east getName] are not level"
    check {$ex2 <= $notch_x + $tolerance} "[$east getName] is not in the left half"
    check {$wy1 < $notch_y && $wy2 > $notch_y} "[$west getName] does not straddle the inner corner's height"
    lappend pairs [list $wx1 $ex2]
}
foreach left [lrange $pairs 0 end-1] right [lrange $pairs 1 end] {
    check {[lindex $left 1] <= [lindex $right 0] + $tolerance} "table bank pairs overlap or interleave"
}

# heap chain: lower-right arm, level order eastward, pins toward the corner
set previous ""
foreach inst $levels {
    lassign [box_of $inst] x1 y1 x2 y2
    check {$x1 >= $notch_x - $tolerance && $y2 <= $notch_y + $tolerance} "[$inst getName] is not in the lower-right arm"
    check {[pin_edge $inst] eq "west"} "[$inst getName] ([$inst getOrient]) does not face the inner corner"
    if {$previous ne ""} {
        check {$x1 > [lindex [box_of $previous] 2]} "[$inst getName] does not stand east of [$previous getName]"
    }
    set previous $inst
}

# keep-outs
# No cell within a macro's halo or in the notch, and no row there either.
set halo $macros(halo)
set cell_area 0.0
set macro_area 0.0
set in_halo 0
set in_notch_count 0
set scan_flops 0
set plain_flops {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    lassign [box_of $inst] x1 y1 x2 y2
    if {[in_notch $x1 $y1 $x2 $y2]} {
        incr in_notch_count
    }
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[$master getType] ne "CORE_WELLTAP"} {
        set cell_area [expr {$cell_area + $area}]
    }
    foreach macro $all_macros {
        lassign [box_of $macro] mx1 my1 mx2 my2
        if {$x1 < $mx2 + $halo - $tolerance && $x2 > $mx1 - $halo + $tolerance &&
            $y1 < $my2 + $halo - $tolerance && $y2 > $my1 - $halo + $tolerance} {
            incr in_halo
            break
        }
    }
    set name [$master getName]
    if {[regexp {^SDF} $name]} {
        incr scan_flops
    } elseif {[$master isSequential] && ![regexp $scan(clock_gate) $name]} {
        lappend plain_flops [$inst getName]
    }
}
check {$in_halo == 0} "$in_halo cells lie within $halo um of a macro"
check {$in_notch_count == 0} "$in_notch_count instances reach into the notch"
foreach row [$block getRows] {
    set box [$row getBBox]
    check {![in_notch [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} "row [$row getName] runs into the notch"
}

# partial blockages in the table pin channels
foreach {west east} $banks {
    if {$east eq ""} break
    set covered 0
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        if {[$blockage getMaxDensity] > 0 && [um [$box xMin]] >= [lindex [box_of $west] 2] && [um [$box xMax]] <= [lindex [box_of $east] 0]} {
            set covered 1
        }
    }
    check {$covered} "no partial blockage in the channel of [$west getName] and [$east getName]"
}

# utilization of the L
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization of the L: %.2f%% (cells %.1f um2, macros %.1f um2, core %.1f um2)" $utilization $cell_area $macro_area $core_area]
if {$stage eq "floorplan"} {
    check {abs($utilization - $floorplan(utilization)) <= 0.5} [format "utilization %.2f%% is not %.1f%%" $utilization $floorplan(utilization)]
} else {
    check {$utilization >= $floorplan(utilization) - 0.5} [format "utilization %.2f%% fell below the start" $utilization]
}

# pins
proc pin_shape {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    if {$bterm eq "NULL"} {
        return {}
    }
    foreach pin [$bterm getBPins] {
        foreach box [$pin getBoxes] {
            return [list [[$box getTechLayer] getName] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
        }
    }
    return {}
}
proc ports_in_order {names} {
    set ordered {}
    foreach name $names {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set port [$bterm getName]
            if {$port eq $name} {
                lappend bits [list -1 $port]
            } elseif {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\[0-9\]+)\\\]$" $port -> bit]} {
                lappend bits [list $bit $port]
            }
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $bit 1]
        }
    }
    return $ordered
}

set last ""
foreach port [ports_in_order $pins(evt_order)] {
    lassign [pin_shape $port] layer x1 y1 x2 y2
    check {$layer eq $pins(horizontal_edge_layer)} "$port is on $layer, not $pins(horizontal_edge_layer)"
    check {abs($y2 - $notch_y) < $tolerance && $x1 >= $notch_x} "$port is not on the notch's horizontal edge"
    if {$last ne ""} {
        check {$x1 > $last} "$port is out of order along the notch's horizontal edge"
    }
    set last $x1
}
set last ""
foreach port [ports_in_order $pins(gnt_order)] {
    lassign [pin_shape $port] layer x1 y1 x2 y2
    check {$layer eq $pins(vertical_edge_layer)} "$port is on $layer, not $pins(vertical_edge_layer)"
    check {abs($x2 - $notch_x) < $tolerance && $y1 >= $notch_y} "$port is not on the notch's vertical edge"
    if {$last ne ""} {
        check {$y1 > $last} "$port is out of order along the notch's vertical edge"
    }
    set last $y1
}
foreach bterm [$block getBTerms] {
    set port [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[regexp {^(evt|gnt)_} $port]} continue
    lassign [pin_shape $port] layer x1 y1 x2 y2
    check {$layer eq $pins(horizontal_edge_layer) && $y1 < $tolerance} "$port is not on the bottom edge on $pins(horizontal_edge_layer)"
    if {[string match $pins(bottom_left) $port]} {
        check {$x2 <= $notch_x} "$port is not in the left half of the bottom edge"
    }
}

# layers
foreach layer [$tech getLayers] {
    check {[$layer getName] ni {M8 M9 V7 V8 Pad}} "the technology has [$layer getName]"
}
set top [[$tech findLayer M7] getRoutingLevel]
foreach net [$block getNets] {
    foreach wire [$net getSWires] {
        foreach box [$wire getWires] {
            if {[$box isVia]} continue
            check {[[$box getTechLayer] getRoutingLevel] <= $top} "[$net getName] has a wire on [[$box getTechLayer] getName]"
        }
    }
}
foreach grid [$block getTrackGrids] {
    check {[[$grid getTechLayer] getRoutingLevel] <= $top} "tracks on [[$grid getTechLayer] getName]"
}

# scan, which the flow inserts after the floorplan
if {$stage ne "floorplan"} {
    check {$scan_flops > 0} "no scan flops"
    check {[llength $plain_flops] == 0} "[llength $plain_flops] flops have no scan, such as [lrange $plain_flops 0 2]"
    set enable [[$block findBTerm $scan(enable)] getNet]
    set not_enabled {}
    foreach inst [$block getInsts] {
        if {![regexp $scan(clock_gate) [[$inst getMaster] getName]]} continue
        set net [[$inst findITerm $scan(clock_gate_test_pin)] getNet]
        # back through the buffers and inverter pairs that repair put on the enable
        set inversions 0
        for {set depth 0} {$net ne "NULL" && $net ne $enable && $depth < 64} {incr depth} {
            set driver ""
            foreach iterm [$net getITerms] {
                if {[$iterm isOutputSignal]} {
                    set driver [$iterm getInst]
                }
            }
            if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName] -> kind]} break
            if {$kind eq "INV"} {
                incr inversions
            }
            set net [[$driver findITerm A] getNet]
        }
        if {$net ne $enable || $inversions % 2} {
            lappend not_enabled [$inst getName]
        }
    }
    check {[llength $not_enabled] == 0} "[llength $not_enabled] clock gates have no test enable from $scan(enable), such as [lrange $not_enabled 0 2]"
}

if {[llength $failures]} {
    puts "check_floorplan: [llength $failures] failures in $::env(CHECK_DEF)"
    exit 1
}
puts "check_floorplan: $::env(CHECK_DEF) meets the floorplan and scan targets"
exit 0
