# Floorplan: the L outline, macros, taps and pins

source flow/util.tcl

read_physical
read_libraries slow
read_verilog $run(netlist)
link_design $run(top)
read_constraints $run(func_sdc)
check_constrained 1_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# outline
# The core L is the die box less the margin on every side, less the notch,
# which keeps its full size W (1 - n) x H (1 - n); solved for the height H.
set margin $floorplan(margin)
set aspect $floorplan(aspect)
set notch $floorplan(notch)
set core_needed [expr {($cell_area + $macro_area) / ($floorplan(utilization) / 100.0)}]
set quadratic_a [expr {$aspect * (1.0 - (1.0 - $notch) * (1.0 - $notch))}]
set quadratic_b [expr {-2.0 * $margin * ($aspect + 1.0)}]
set quadratic_c [expr {4.0 * $margin * $margin - $core_needed}]
set height [expr {(-$quadratic_b + sqrt($quadratic_b * $quadratic_b - 4.0 * $quadratic_a * $quadratic_c)) / (2.0 * $quadratic_a)}]

set site ""
foreach library [[ord::get_db] getLibs] {
    set found [$library findSite $floorplan(site)]
    if {$found ni {"" NULL}} {
        set site $found
        break
    }
}
if {$site eq ""} {
    fail "no site $floorplan(site)"
}
set row_height [um [$site getHeight]]
set site_width [um [$site getWidth]]

# The notch corner lands on a row boundary and a site edge, so height and
# width step on two rows and two sites.
set height [expr {ceil($height / (2 * $row_height)) * 2 * $row_height}]
puts [format "floorplan: %.1f%% of this netlist needs a die %.3f um high, the frozen outline is %.3f um" \
    $floorplan(utilization) $height $floorplan(frozen_height)]
set height $floorplan(frozen_height)
set width [expr {ceil($aspect * $height / (2 * $site_width)) * 2 * $site_width}]
set notch_x [expr {$width * $notch}]
set notch_y [expr {$height * $notch}]
set die [list 0 0 $width 0 $width $notch_y $notch_x $notch_y $notch_x $height 0 $height]
set core_right [expr {$width - $margin}]
set core_top [expr {$height - $margin}]
set core_notch_x [expr {$notch_x - $margin}]
set core_notch_y [expr {$notch_y - $margin}]
set core [list $margin $margin $core_right $margin $core_right $core_notch_y \
    $core_notch_x $core_notch_y $core_notch_x $core_top $margin $core_top]
initialize_floorplan -die_area $die -core_area $core -site $floorplan(site)
set core_l_area [expr {($core_right - $margin) * ($core_top - $margin) \
    - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]
puts [format "floorplan: die %.3f x %.3f um, notch corner (%.3f %.3f), core L %.1f um2, utilization %.2f%%" \
    $width $height $notch_x $notch_y $core_l_area [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]

# tracks
# The kit's track file also names M8, M9 and Pad, which this stack lacks.
set tracks [open $KIT_DIR/openRoad/make_tracks.tcl]
foreach line [split [read $tracks] \n] {
    if {[regexp {^make_tracks (\S+)} $line -> layer] && [$tech findLayer $layer] ni {"" NULL}} {
        eval $line
    }
}
close $tracks

# macro placement
proc snap {value step} {
    expr {round($value / $step) * $step}
}
lassign $floorplan(macro_step) step_x step_y

proc place {inst x y orientation} {
    global step_x step_y
    set x [snap $x $step_x]
    set y [snap $y $step_y]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "macro %-40s %-20s at (%.3f %.3f) %s" [$inst getName] [[$inst getMaster] getName] $x $y $orientation]
}

# table banks
# Two facing pairs stand in the left half and straddle the corner's height.
# The west bank of each pair is mirrored (MY) so that its pins face the
# pair's channel; the backs of the pairs meet across a gap without rows.
set banks [table_banks]
if {[llength $banks] != 4} {
    fail "expected four $macros(table_master) table banks, found [llength $banks]"
}
set bank_width [um [[[lindex $banks 0] getMaster] getWidth]]
set bank_height [um [[[lindex $banks 0] getMaster] getHeight]]
set pair_width [expr {2 * $bank_width + $macros(channel)}]
set block_width [expr {2 * $pair_width + $macros(pair_gap)}]
set west [expr {$core_notch_x - $macros(table_corner_gap) - $block_width}]
if {$west - $margin < $macros(table_west_strip)} {
    set west $margin
}
if {$west + $block_width > $core_notch_x} {
    fail "the table banks need [format %.1f $block_width] um, the left half has [format %.1f [expr {$core_notch_x - $margin}]]"
}
set bank_y [expr {$notch_y - $bank_height / 2.0}]
set x $west
foreach {west_bank east_bank} $banks {
    place $west_bank $x $bank_y MY
    place $east_bank [expr {$x + $bank_width + $macros(channel)}] $bank_y R0
    set x [expr {$x + $pair_width + $macros(pair_gap)}]
}

# heap chain
# Levels run in order from the corner eastward, pins (west edge, R0) toward
# the corner; each stage's logic sits in the slot west of its macro, and the
# last macro stands flush with the east edge of the core.
set levels [heap_levels]
if {[llength $levels] < 5} {
    fail "expected at least five heap level macros, found [llength $levels]"
}
set chain_start [expr {$core_notch_x + $macros(heap_lead)}]
set slot [expr {($core_right - $chain_start) / [llength $levels]}]
set arm_middle [expr {($margin + $core_notch_y) / 2.0}]
set slot_end $chain_start
foreach level $levels {
    set slot_end [expr {$slot_end + $slot}]
    set level_width [um [[$level getMaster] getWidth]]
    set level_height [um [[$level getMaster] getHeight]]
    set x [expr {floor(($slot_end - $level_width) / $step_x) * $step_x}]
    place $level $x [expr {$arm_middle - $level_height / 2.0}] R0
}

# legal macros
set placed_macros [concat $banks $levels]
foreach inst $placed_macros {
    set box [$inst getBBox]
    if {[um [$box xMin]] < $margin - 1e-6 || [um [$box yMin]] < $margin - 1e-6 ||
        [um [$box xMax]] > $core_right + 1e-6 || [um [$box yMax]] > $core_top + 1e-6} {
        fail "macro [$inst getName] lies outside the core"
    }
    if {[um [$box xMax]] > $core_notch_x + 1e-6 && [um [$box yMax]] > $core_notch_y + 1e-6} {
        fail "macro [$inst getName] reaches into the notch"
    }
    foreach other $placed_macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fail "macros [$inst getName] and [$other getName] overlap"
        }
    }
}

# taps
# Rows are cut a halo away from every macro. The kit's tap cell also serves
# as end cap, so every row piece beside a macro ends in a tap.
set tap_master TAPCELL_ASAP7_75t_[regsub {VT$} [lindex $VT_ORDER 0] ""]
tapcell -distance $taps(distance) -tapcell_master $tap_master -endcap_master $tap_master \
    -tap_prefix $taps(prefix) -endcap_prefix $taps(endcap_prefix) \
    -halo_width_x $macros(halo) -halo_width_y $macros(halo)

# channel blockages
# Partial blockages keep the table pin channels and the gaps between heap
# macros thin, so that the buffers and muxes at the pins have room to route.
# They stop short of the end caps at the row ends, which the placement check
# would otherwise count as fixed cells under a blockage.
set end_cap_width [um [[[ord::get_db] findMaster $tap_master] getWidth]]
proc channel_blockage {left right density} {
    global end_cap_width
    set left_box [$left getBBox]
    set right_box [$right getBBox]
    set y1 [expr {max([$left_box yMin], [$right_box yMin])}]
    set y2 [expr {min([$left_box yMax], [$right_box yMax])}]
    set x1 ""
    set x2 ""
    foreach row [[ord::get_db_block] getRows] {
        set box [$row getBBox]
        if {[$box xMin] < [$left_box xMax] || [$box xMax] > [$right_box xMin]} continue
        if {[$box yMin] < $y1 || [$box yMax] > $y2} continue
        set x1 [expr {$x1 eq "" ? [$box xMin] : min($x1, [$box xMin])}]
        set x2 [expr {$x2 eq "" ? [$box xMax] : max($x2, [$box xMax])}]
    }
    if {$x1 eq ""} return
    set x1 [expr {[um $x1] + $end_cap_width}]
    set x2 [expr {[um $x2] - $end_cap_width}]
    if {$x2 > $x1} {
        create_blockage -region [list $x1 [um $y1] $x2 [um $y2]] -max_density $density
    }
}
foreach {west_bank east_bank} $banks {
    channel_blockage $west_bank $east_bank $macros(channel_density)
}
foreach left [lrange $levels 0 end-1] right [lrange $levels 1 end] {
    channel_blockage $left $right $macros(heap_gap_density)
}

# pins
# evt_ runs along the notch's horizontal edge and gnt_ up its vertical edge,
# each from the inner corner outward in the queue manager's order; the pin
# shapes lie inside the die and end on the edge.
proc ports_in_order {names} {
    set ordered {}
    foreach name $names {
        set bits {}
        foreach port [get_ports -quiet "$name $name\[*\]"] {
            set port_name [get_full_name $port]
            set index [expr {[regexp {\[([0-9]+)\]$} $port_name -> bit] ? $bit : -1}]
            lappend bits [list $index $port_name]
        }
        if {![llength $bits]} {
            fail "no port $name"
        }
        foreach bit [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $bit 1]
        }
    }
    return $ordered
}

proc track_position {layer_name position} {
    set grid [[ord::get_db_block] findTrackGrid [[ord::get_db_tech] findLayer $layer_name]]
    set direction [[[ord::get_db_tech] findLayer $layer_name] getDirection]
    set origins [expr {$direction eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
    set target [dbu $position]
    set best [lindex $origins 0]
    foreach origin $origins {
        if {abs($origin - $target) < abs($best - $target)} {
            set best $origin
        }
    }
    um $best
}

if {$pins(places) eq ""} {
    set horizontal_layer $pins(horizontal_edge_layer)
    set vertical_layer $pins(vertical_edge_layer)
    set horizontal_width [um [[$tech findLayer $horizontal_layer] getWidth]]
    set vertical_width [um [[$tech findLayer $vertical_layer] getWidth]]
    set depth $pins(depth)

    set position [expr {$notch_x + $pins(corner_offset)}]
    foreach port [ports_in_order $pins(evt_order)] {
        set x [track_position $horizontal_layer $position]
        place_pin -pin_name $port -layer $horizontal_layer -location [list $x [expr {$notch_y - $depth / 2.0}]] \
            -pin_size [list $horizontal_width $depth]
        set position [expr {$position + $pins(pitch)}]
    }
    if {$position > $width - $pins(corner_offset)} {
        fail "evt_ pins overrun the notch's horizontal edge"
    }

    set position [expr {$notch_y + $pins(corner_offset)}]
    foreach port [ports_in_order $pins(gnt_order)] {
        set y [track_position $vertical_layer $position]
        place_pin -pin_name $port -layer $vertical_layer -location [list [expr {$notch_x - $depth / 2.0}] $y] \
            -pin_size [list $depth $vertical_width]
        set position [expr {$position + $pins(pitch)}]
    }
    if {$position > $height - $pins(corner_offset)} {
        fail "gnt_ pins overrun the notch's vertical edge"
    }

    set bottom_left [get_ports $pins(bottom_left)]
    set bottom [get_ports $pins(bottom)]
    set_io_pin_constraint -pin_names $bottom_left -region [format "bottom:%.3f-%.3f" $pins(corner_offset) [expr {$notch_x - $pins(corner_offset)}]]
    set_io_pin_constraint -pin_names $bottom -region [format "bottom:%.3f-%.3f" $pins(corner_offset) [expr {$width - $pins(corner_offset)}]]
    exclude_io_pin_region -region left:*
    exclude_io_pin_region -region right:*
    exclude_io_pin_region -region top:*
    place_pins -hor_layers $vertical_layer -ver_layers $horizontal_layer -corner_avoidance $pins(corner_offset) \
        -min_distance $pins(bottom_pitch)
} else {
    # Every signal pin is drawn as the table of kept places gives it: layer,
    # shape, place and status exactly as in the earlier release's final DEF.
    if {[$block getDbUnitsPerMicron] != 1000} {
        fail "the table of kept places is in 1000 units per um, the database has [$block getDbUnitsPerMicron]"
    }
    set drawn 0
    foreach record [read_places $pins(places) pin] {
        lassign $record name layer_name x1 y1 x2 y2 status
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL"} {
            fail "the table of kept places names a pin $name that this netlist lacks"
        }
        set layer [$tech findLayer $layer_name]
        if {$layer eq "NULL"} {
            fail "pin $name: no layer $layer_name"
        }
        foreach old [$bterm getBPins] {
            odb::dbBPin_destroy $old
        }
        set bpin [odb::dbBPin_create $bterm]
        odb::dbBox_create $bpin $layer $x1 $y1 $x2 $y2
        $bpin setPlacementStatus $status
        incr drawn
    }
    puts "floorplan: $drawn pins drawn from $pins(places)"
}

foreach port [get_ports *] {
    set bterm [$block findBTerm [get_full_name $port]]
    if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
        fail "port [get_full_name $port] has no pin"
    }
}

connect_supplies

# floorplan report
set report [open $run(reports)/1_floorplan.rpt w]
puts $report "# floorplan of $run(top)"
puts $report [format "die %.3f x %.3f um, notch corner (%.3f %.3f)" $width $height $notch_x $notch_y]
puts $report [format "core L %.1f um2 (margin %.2f um)" $core_l_area $margin]
puts $report [format "cells %.1f um2, macros %.1f um2, utilization %.2f%%" $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_l_area}]]
foreach inst $placed_macros {
    set box [$inst getBBox]
    puts $report [format "macro %s %s %s (%.3f %.3f) (%.3f %.3f)" [$inst getName] [[$inst getMaster] getName] \
        [$inst getOrient] [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
close $report

write_stage 1_floorplan
