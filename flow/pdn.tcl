# Power grid and a first static drop estimate

source flow/util.tcl

read_physical
read_libraries slow
read_db $run(out)/2_1_scan.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
connect_supplies

proc options {settings} {
    set flat {}
    dict for {key value} $settings {
        lappend flat -$key $value
    }
    return $flat
}

# grid
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M7
add_pdn_stripe -grid core -layer M1 -width $pdn(rail_width) -followpins
add_pdn_stripe -grid core -layer M5 {*}[options $pdn(m5)]
# M6 straps of each net run through its feed points, the two nets
# interleaved, so that current from a feed point reaches M6 at once.
set feed_pitch [dict get $pdn(m7_feed_y) pitch]
set m6_pitch_um [expr {$feed_pitch / [dict get $pdn(m6) per_feed_pitch]}]
foreach net {VDD VSS} {
    set m6_offset_um($net) [expr {fmod([dict get [dict get $pdn(m7_feed_y) offset] $net] - $floorplan(margin), $m6_pitch_um)}]
    add_pdn_stripe -grid core -layer M6 -width [dict get $pdn(m6) width] -pitch $m6_pitch_um \
        -offset $m6_offset_um($net) -nets $net
}
set strap_width [dict get $pdn(m7) width]
set strap_gap [dict get $pdn(m7) gap]
set bundle_width [expr {[dict get $pdn(m7) count] * ($strap_width + $strap_gap) - $strap_gap}]
foreach net {VDD VSS} {
    set start [dict get [dict get $pdn(m7) offset] $net]
    for {set strap 0} {$strap < [dict get $pdn(m7) count]} {incr strap} {
        add_pdn_stripe -grid core -layer M7 -width $strap_width -pitch [dict get $pdn(m7) pitch] -nets $net \
            -offset [expr {$start + $strap * ($strap_width + $strap_gap)}]
    }
}
# Rail vias stay three cuts wide under the wide M5 straps, which keeps M2 to
# M4 free for signals.
add_pdn_connect -grid core -layers {M1 M5} -max_columns $pdn(rail_via_columns)
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own M6-M7 cut pitch breaks the deck's V6 spacing.
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $pdn(m67_cut_pitch)

# macro grids
# Denser M5 straps of their own cross the macros and join their M4 supply
# pins to the core's M6 straps.
set macro_cells [lsort -unique [lmap inst [concat [table_banks] [heap_levels]] { [$inst getMaster] getName }]]
define_pdn_grid -name macros -macro -cells $macro_cells -voltage_domains CORE -halo 0
add_pdn_stripe -grid macros -layer M5 {*}[options $pdn(macro_m5)]
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen -failed_via_report $run(reports)/2_2_pdn.failed_vias.rpt

# M6 over the table banks
# pdngen has no strap pattern that changes over a region, so the M6 straps
# are thinned afterwards: over each bank only one pair in three stays, which
# leaves M6 tracks for the shared buses, and the cut pieces lose their vias
# to M5 and M7. Pieces over the pin channels stay.
proc via_joins {box layer} {
    set via [$box getTechVia]
    if {$via eq "NULL"} {
        set via [$box getBlockVia]
    }
    if {$via eq "NULL"} {
        return 0
    }
    expr {[[$via getTopLayer] getName] eq $layer || [[$via getBottomLayer] getName] eq $layer}
}

set m6 [$tech findLayer M6]
set m6_pitch [dbu $m6_pitch_um]
set core_bottom [dbu $floorplan(margin)]
set removed 0
foreach bank [table_banks] {
    set bank_box [$bank getBBox]
    set bank_x1 [$bank_box xMin]
    set bank_x2 [$bank_box xMax]
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            set cut_spans {}
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m6} continue
                # Straps across a bank's top or bottom edge stay whole.
                if {[$box yMin] < [$bank_box yMin] || [$box yMax] > [$bank_box yMax]} continue
                if {[$box xMax] <= $bank_x1 || [$box xMin] >= $bank_x2} continue
                set middle [expr {([$box yMin] + [$box yMax]) / 2}]
                set strap [expr {round(double($middle - $core_bottom - [dbu $m6_offset_um($net)]) / $m6_pitch)}]
                if {$strap % $pdn(m6_table_keep) == 0} continue
                set x1 [$box xMin]
                set x2 [$box xMax]
                set y1 [$box yMin]
                set y2 [$box yMax]
                set type [$box getWireShapeType]
                odb::dbSBox_destroy $box
                if {$x1 < $bank_x1} {
                    odb::dbSBox_create $wire $m6 $x1 $y1 $bank_x1 $y2 $type
                }
                if {$x2 > $bank_x2} {
                    odb::dbSBox_create $wire $m6 $bank_x2 $y1 $x2 $y2 $type
                }
                lappend cut_spans [list [expr {max($x1, $bank_x1)}] $y1 [expr {min($x2, $bank_x2)}] $y2]
                incr removed
            }
            foreach box [$wire getWires] {
                if {![$box isVia] || ![via_joins $box M6]} continue
                lassign [$box getViaXY] via_x via_y
                foreach span $cut_spans {
                    lassign $span x1 y1 x2 y2
                    if {$via_x >= $x1 && $via_x <= $x2 && $via_y >= $y1 && $via_y <= $y2} {
                        odb::dbSBox_destroy $box
                        break
                    }
                }
            }
        }
    }
}
puts "pdn: $removed M6 strap pieces taken off the table banks"

# grid checks
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -error_file $run(reports)/2_2_pdn.$net.grid.rpt} result]} {
        fail "supply net $net is not fully connected: $result"
    }
}
foreach inst [concat [table_banks] [heap_levels]] {
    foreach pin {VDD VSS} {
        set iterm [$inst findITerm $pin]
        set reached 0
        foreach wire [[$iterm getNet] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [[$box getTechLayer] getName] ne "M5"} continue
                set instance_box [$inst getBBox]
                if {[$box xMin] < [$instance_box xMax] && [$box xMax] > [$instance_box xMin] &&
                    [$box yMin] < [$instance_box yMax] && [$box yMax] > [$instance_box yMin]} {
                    set reached 1
                }
            }
        }
        if {!$reached} {
            fail "no M5 strap crosses [$inst getName] for its $pin pins"
        }
    }
}

# track shares
# Each strap takes its width plus one spacing on either side out of the
# layer's tracks; the shares over the core must stay within the limit.
set report [open $run(reports)/2_2_pdn.rpt w]
set core_area [core_l_area]
foreach layer_name {M6 M7} {
    set layer [$tech findLayer $layer_name]
    set pitch [um [$layer getPitch]]
    set spacing [um [$layer getSpacing]]
    set blocked 0.0
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                set along [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box getDX] : [$box getDY]}]
                set across [expr {[$layer getDirection] eq "HORIZONTAL" ? [$box getDY] : [$box getDX]}]
                set tracks [expr {ceil(([um $across] + 2 * $spacing) / $pitch)}]
                set blocked [expr {$blocked + $tracks * $pitch * [um $along]}]
            }
        }
    }
    set share [expr {100.0 * $blocked / $core_area}]
    puts $report [format "%s straps take %.1f%% of the tracks over the core" $layer_name $share]
    puts [format "pdn: %s straps take %.1f%% of the tracks" $layer_name $share]
    if {$share > $pdn(track_share_max)} {
        fail [format "%s straps take %.1f%% of the tracks, over %.0f%%" $layer_name $share $pdn(track_share_max)]
    }
}

# drop estimate
# Cells are not placed yet, so their power (slow corner, flat activity) is
# spread over the taps, which stand evenly in every row; end caps are left
# out, as they crowd at the macros. Macros get the specification's figures.
# The grid is fed only at the feed points on the M7 straps.
set_power_activity -global -activity $pdn(activity)
set_power_activity -input -activity $pdn(activity)
read_constraints $run(func_sdc)
set tap_insts {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    if {[string match $taps(prefix)* [$inst getName]]} {
        lappend tap_insts $inst
    }
}
tee -quiet -variable power_text {report_power -format json}
foreach group {Total Macro} {
    if {![regexp "\"$group\"\\s*:\\s*\\{\[^\\}\]*\"total\"\\s*:\\s*(\[0-9.eE+-\]+)" $power_text -> group_power($group)]} {
        fail "no $group power in the power report"
    }
}
set cell_power [expr {$group_power(Total) - $group_power(Macro)}]
set macro_power 0.0
foreach inst [concat [table_banks] [heap_levels]] {
    set name [[$inst getMaster] getName]
    if {![dict exists $pdn(macro_mw) $name]} {
        fail "no power figure for macro $name"
    }
    set power [expr {[dict get $pdn(macro_mw) $name] / 1000.0}]
    set macro_power [expr {$macro_power + $power}]
    set_pdnsim_inst_power -inst [$inst getName] -power $power
}
set tap_power [expr {$cell_power / [llength $tap_insts]}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    set_pdnsim_inst_power -inst [$inst getName] -power [expr {[string match $taps(prefix)* [$inst getName]] ? $tap_power : 0.0}]
}

# feed points
# The chip lands on every wire of a bundle at each feed point. Our own
# estimate takes one source of the bundle's width there, and sign-off gets
# one source a wire (the feed list).
set feeds [open $run(reports)/2_2_pdn.feeds.csv w]
set die [$block getDieArea]
set strap_pitch [dict get $pdn(m7) pitch]
set y_pitch [dict get $pdn(m7_feed_y) pitch]
foreach net {VDD VSS} {
    set straps {}
    foreach wire [[$block findNet $net] getSWires] {
        foreach box [$wire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M7"} {
                lappend straps [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
            }
        }
    }
    set out [open $run(out)/2_2_pdn.$net.vsrc w]
    set x0 [expr {$floorplan(margin) + [dict get [dict get $pdn(m7) offset] $net] + ($bundle_width - $strap_width) / 2.0}]
    set y0 [dict get [dict get $pdn(m7_feed_y) offset] $net]
    set feed_count($net) 0
    for {set x $x0} {$x < [um [$die xMax]]} {set x [expr {$x + $strap_pitch}]} {
        for {set y $y0} {$y < [um [$die yMax]]} {set y [expr {$y + $y_pitch}]} {
            set wires {}
            foreach strap $straps {
                lassign $strap x1 y1 x2 y2
                set middle [expr {($x1 + $x2) / 2.0}]
                if {$y >= $y1 && $y <= $y2 && abs($middle - $x) <= $bundle_width / 2.0} {
                    lappend wires $middle
                }
            }
            if {![llength $wires]} continue
            set wires [lsort -real -unique $wires]
            set feed_x [expr {([lindex $wires 0] + [lindex $wires end]) / 2.0}]
            puts $out [format "%.3f,%.3f,%.3f,%.3f" $feed_x $y $bundle_width [expr {$net eq "VDD" ? $pdn(supply) : 0.0}]]
            foreach wire $wires {
                puts $feeds [format "%s,M7,%.3f,%.3f" $net $wire $y]
            }
            incr feed_count($net)
        }
    }
    close $out
    if {$feed_count($net) == 0} {
        fail "no feed point of $net falls on an M7 strap"
    }
}
close $feeds

source $SET_RC_TCL
set_pdnsim_net_voltage -net VDD -voltage $pdn(supply)
set_pdnsim_net_voltage -net VSS -voltage 0.0
foreach net {VDD VSS} {
    tee -quiet -variable ir_text [list analyze_power_grid -net $net -vsrc $run(out)/2_2_pdn.$net.vsrc \
        -voltage_file $run(reports)/2_2_pdn.$net.voltage.csv]
    puts $ir_text
    if {![regexp {Worstcase IR drop\s*:\s*([0-9.eE+-]+)} $ir_text -> worst]} {
        fail "no worst drop in the analysis of $net"
    }
    set average 0.0
    regexp {Average IR drop\s*:\s*([0-9.eE+-]+)} $ir_text -> average
    set percent [expr {100.0 * $worst / $pdn(supply)}]
    puts $report [format "%s: %d feed points, worst drop %.2f mV (%.2f%%), average %.2f mV" $net $feed_count($net) \
        [expr {$worst * 1000}] $percent [expr {$average * 1000}]]
    set drop($net) $percent
}
puts $report [format "power: cells %.2f mW spread over %d taps (activity %.2f), macros %.2f mW" \
    [expr {$cell_power * 1000}] [llength $tap_insts] $pdn(activity) [expr {$macro_power * 1000}]]
close $report

foreach net {VDD VSS} {
    if {$drop($net) > $pdn(ir_limit_pct)} {
        fail [format "the estimated drop on %s, %.2f%%, is over %.1f%%" $net $drop($net) $pdn(ir_limit_pct)]
    }
}

write_stage 2_2_pdn
