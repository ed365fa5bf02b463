# Supply V1 arrays beside scan flop pins, for the routing and ECO stages
#
# A scan flop has its SE pin's V1 36 nm from its rail edge, and wherever
# that sits under the V1 array that joins the rail to an M5 strap the two
# cuts stand closer than the deck's 30 nm corner to corner. The rail keeps
# its other vias, 5.4 um apart, so those arrays are taken out. Any step that
# moves or resizes cells can make a new pair, so each such step calls
# clear_supply_cuts again.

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

# Moves a cell along its row, a site at a time up to route(v1_shift_sites)
# either way, to the nearest place that overlaps no other cell and is clear
# of every supply array; returns 0, with the cell where it was, if none is.
proc shift_clear {inst} {
    global route
    set block [ord::get_db_block]
    lassign [$inst getLocation] x y
    set box [$inst getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set row_box ""
    foreach row [$block getRows] {
        set bounds [$row getBBox]
        if {[$bounds yMin] <= [$box yMin] && [$bounds yMax] >= [$box yMax] &&
            [$bounds xMin] <= [$box xMin] && [$bounds xMax] >= [$box xMax]} {
            set row_box $bounds
            set site_width [[$row getSite] getWidth]
            break
        }
    }
    if {$row_box eq ""} {
        return 0
    }
    set reach [expr {$route(v1_shift_sites) * $site_width}]
    set spans {}
    foreach other [$block getInsts] {
        if {$other eq $inst || ![$other isPlaced]} continue
        set bounds [$other getBBox]
        if {[$bounds yMax] <= [$box yMin] || [$bounds yMin] >= [$box yMax]} continue
        if {[$bounds xMax] <= $x - $reach || [$bounds xMin] >= $x + $width + $reach} continue
        lappend spans [list [$bounds xMin] [$bounds xMax]]
    }
    for {set step 1} {$step <= $route(v1_shift_sites)} {incr step} {
        foreach sign {1 -1} {
            set new_x [expr {$x + $sign * $step * $site_width}]
            if {$new_x < [$row_box xMin] || $new_x + $width > [$row_box xMax]} continue
            set free 1
            foreach span $spans {
                if {[lindex $span 0] < $new_x + $width && [lindex $span 1] > $new_x} {
                    set free 0
                    break
                }
            }
            if {!$free} continue
            $inst setLocation $new_x $y
            if {![conflicts_at $inst]} {
                return 1
            }
            $inst setLocation $x $y
        }
    }
    return 0
}

# Returns the number of arrays taken out, the flops mirrored and the number
# of pairs left.
proc clear_supply_cuts {stage} {
    global run route edge_cuts supply_cuts bucket reach gone
    set block [ord::get_db_block]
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
    # An array may go only where no stretch of its rail is then left further
    # than half of route(rail_array_gap) from an array: the arrays that stay on
    # either side of it stand at most that gap apart, and the rail's end at
    # most half of it from the nearest one. Taking both arrays at a rail's
    # end left a clock buffer 15 um from the nearest one, and VSS read 4.0% of
    # drop there.
    set on_rail [dict create]
    dict for {key boxes} $supply_cuts {
        foreach box $boxes {
            dict lappend on_rail [rail_of $rails $box] [list [expr {([$box xMin] + [$box xMax]) / 2}] $box]
        }
    }
    set gap [dbu $route(rail_array_gap)]
    set kept_conflicts 0
    set shifted_flops 0
    set removed_beyond 0
    set mirrored_flops {}
    set gone [dict create]
    set candidates [lsort -integer -index 0 [lmap box [dict keys $removed_vias] {
        list [expr {([$box xMin] + [$box xMax]) / 2}] $box
    }]]
    foreach candidate $candidates {
        lassign $candidate x box
        set rail [rail_of $rails $box]
        set left ""
        set right ""
        if {$rail ne ""} {
            foreach entry [dict get $on_rail $rail] {
                lassign $entry other_x other
                if {$other eq $box || [dict exists $gone $other]} continue
                if {$other_x < $x && ($left eq "" || $other_x > $left)} {
                    set left $other_x
                }
                if {$other_x > $x && ($right eq "" || $other_x < $right)} {
                    set right $other_x
                }
            }
        }
        if {$rail ne "" && ($left eq "" ? $right ne "" && $right - [$rail xMin] <= $gap / 2 :
            $right eq "" ? [$rail xMax] - $left <= $gap / 2 : $right - $left <= $gap)} {
            dict set gone $box 1
            odb::dbSBox_destroy $box
            continue
        }
        # An array that must stay keeps its flops mirrored instead, which
        # moves their edge cuts along the row. A new orientation keeps the
        # origin and would shift the cell by its width, so the location is
        # set again.
        # Where a mirrored flop meets another array, its flops are shifted
        # along their rows clear of every array first, so that the rail keeps
        # its arrays within the gap. Only where one of them finds no place
        # does this array go after all, if its rail keeps another; only a
        # rail's last array stays beside a flop's cut. Taking such arrays out
        # whatever the gap left a VSS rail 16 um from its nearest array and
        # 3.1% of drop there.
        set turned {}
        set blocked 0
        foreach inst [lsort -unique [dict get $removed_vias $box]] {
            set orient [$inst getOrient]
            lassign [$inst getLocation] x y
            $inst setOrient [dict get {R0 MY MY R0 MX R180 R180 MX} $orient]
            $inst setLocation $x $y
            lappend turned [list $inst $orient $x $y]
            if {[conflicts_at $inst]} {
                set blocked 1
            }
        }
        if {$blocked && ($left ne "" || $right ne "")} {
            set moved {}
            foreach entry $turned {
                lassign $entry inst orient x y
                $inst setOrient $orient
                $inst setLocation $x $y
            }
            foreach entry $turned {
                if {![shift_clear [lindex $entry 0]]} break
                lappend moved $entry
            }
            if {[llength $moved] == [llength $turned]} {
                incr shifted_flops [llength $moved]
                dict unset removed_vias $box
                continue
            }
            foreach entry $moved {
                lassign $entry inst orient x y
                $inst setLocation $x $y
            }
            dict set gone $box 1
            odb::dbSBox_destroy $box
            incr removed_beyond
            continue
        }
        # A flop that meets its rail's last array either way round is
        # shifted along its row to the nearest free place clear of every
        # array instead; only one with no such place within reach stays.
        foreach entry $turned {
            lassign $entry inst orient x y
            if {$blocked} {
                $inst setOrient $orient
                $inst setLocation $x $y
                if {[shift_clear $inst]} {
                    incr shifted_flops
                } else {
                    incr kept_conflicts
                }
            } else {
                lappend mirrored_flops $inst
            }
        }
        dict unset removed_vias $box
    }
    foreach net {VDD VSS} {
        if {[catch {check_power_grid -net $net -error_file $run(reports)/$stage.$net.grid.rpt} result]} {
            fail "supply net $net is no longer fully connected after taking out V1 arrays: $result"
        }
    }
    puts "$stage: $removed_beyond V1 arrays taken out where mirrored flops met other arrays, $shifted_flops flops shifted along their rows clear of a rail's last array"
    return [list [dict size $removed_vias] $mirrored_flops $kept_conflicts]
}
