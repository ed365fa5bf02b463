# Shared steps of the layout stages

source flow/settings.tcl
source $run(platform)
set_thread_count $run(threads)
file mkdir $run(out) $run(reports)

# Options that only the router in use knows come from its hook file
# (LAYOUT_HOOKS), which redefines tool_options; without one, steps run plain.
proc tool_options {step} {
    return {}
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
    source $::env(LAYOUT_HOOKS)
}

proc fail {message} {
    puts "FLOW-ERROR: $message"
    exit 1
}

proc um {dbu} {
    expr {$dbu / double([[ord::get_db_block] getDbUnitsPerMicron])}
}

proc dbu {microns} {
    expr {round($microns * [[ord::get_db_tech] getDbUnitsPerMicron])}
}

proc read_libraries {corners} {
    global SLOW_LIB_FILES FAST_LIB_FILES
    if {[llength $corners] > 1} {
        define_corners {*}$corners
    }
    foreach corner $corners {
        set files [expr {$corner eq "slow" ? $SLOW_LIB_FILES : $FAST_LIB_FILES}]
        foreach file $files {
            if {[llength $corners] > 1} {
                read_liberty -corner $corner $file
            } else {
                read_liberty $file
            }
        }
    }
}

proc read_physical {} {
    global TECH_LEF CELL_LEFS MACRO_LEFS
    read_lef $TECH_LEF
    foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
        read_lef $lef
    }
}

# Every SDC command must find its objects: a pattern that matches nothing is
# only a warning in the timer, so the warnings are caught and turned into a stop.
proc read_constraints {sdc} {
    tee -quiet -variable messages [list read_sdc $sdc]
    puts -nonewline $messages
    set missing [regexp -all -inline -line {^\[WARNING STA-[0-9]+\] .* not found\.?$} $messages]
    if {[llength $missing]} {
        fail "[llength $missing] names in $sdc match nothing: [join $missing {; }]"
    }
}

# The layout times the scan shift paths along with the functional ones:
# scan_en is left free here, so that hold repair covers the chains too.
# Sign-off holds it by case analysis in each mode, so its own paths are never
# timed there and are cut here as well.
proc read_flow_constraints {sdc} {
    global scan
    read_constraints $sdc
    unset_case_analysis [get_ports $scan(enable)]
    set_false_path -from [get_ports $scan(enable)]
    if {[info exists ::port_target_margins] && [llength $::port_target_margins] == 2} {
        apply_port_targets {*}$::port_target_margins
    }
}

# Release 1.1's port timing as targets, once the trees stand: each functional
# port gets a second budget, against the clock at the block's pin as the
# read-back times it, that the stage's repair meets with its own margins
# exactly when the port's figure is no worse than release 1.1's plus the
# tolerance: an output's latest clock-to-output no later, its earliest no
# earlier; an input's setup need and hold need no larger. A budget holds at
# every corner at once, so each takes the corner whose figure leaves the
# most room (for most ports, SS for the latest and for the needs, FF for the
# earliest); the other corner follows it. The figures that may move the other
# way only loosen the chip's timing, and no repair can hold them. A stage
# sets ::port_target_margins to {setup_margin hold_margin} to take them.
proc apply_port_targets {setup_margin hold_margin} {
    global port_targets
    if {$port_targets(file) eq ""} {
        return 0
    }
    set source [open $port_targets(file)]
    set count 0
    while {[gets $source line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {[llength $fields] != 7} {
            fail "$port_targets(file): unreadable line '$line'"
        }
        lassign $fields name direction clock slow_first slow_second fast_first fast_second
        if {$name in $port_targets(skip)} continue
        set port [get_ports $name]
        if {$port eq ""} {
            fail "$port_targets(file) names a port $name that this netlist lacks"
        }
        set period [get_property [get_clocks $clock] period]
        set tolerance $port_targets(tolerance)
        set setup_budget [expr {$period - $port_targets(setup_uncertainty) - $setup_margin}]
        set hold_budget [expr {$port_targets(hold_uncertainty) + $hold_margin}]
        set first [lsearch -all -inline -not [list $slow_first $fast_first] -]
        set second [lsearch -all -inline -not [list $slow_second $fast_second] -]
        if {$direction eq "input"} {
            if {[llength $first]} {
                set need [tcl::mathfunc::max {*}$first]
                set_input_delay -add_delay -clock $clock -max [expr {$setup_budget - ($need + $tolerance)}] $port
            }
            if {[llength $second]} {
                set need [tcl::mathfunc::max {*}$second]
                set_input_delay -add_delay -clock $clock -min [expr {$hold_budget + $need + $tolerance}] $port
            }
        } else {
            if {[llength $first]} {
                set latest [tcl::mathfunc::max {*}$first]
                set_output_delay -add_delay -clock $clock -max [expr {$setup_budget - ($latest + $tolerance)}] $port
            }
            if {[llength $second]} {
                set earliest [tcl::mathfunc::min {*}$second]
                set_output_delay -add_delay -clock $clock -min [expr {$hold_budget - ($earliest - $tolerance)}] $port
            }
        }
        incr count
    }
    close $source
    return $count
}

proc check_constrained {where} {
    global run
    tee -quiet -variable setup {check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay -loops}
    set report $run(reports)/$where.check_setup.rpt
    set out [open $report w]
    puts $out $setup
    close $out
    set findings [regexp -all -inline -line {^Warning: There (?:is|are) [0-9]+ .*$} $setup]
    if {[llength $findings]} {
        puts [join $findings \n]
        fail "check_setup: [join $findings {; }] (see $report)"
    }
}

proc check_supply_pins {} {
    set open {}
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            set type [[$iterm getMTerm] getSigType]
            if {$type ni {POWER GROUND}} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || ![$net isSpecial]} {
                lappend open "[$inst getName]/[[$iterm getMTerm] getName]"
            }
        }
    }
    if {[llength $open]} {
        fail "[llength $open] supply pins are not on a supply net, such as [lrange $open 0 4]"
    }
}

proc connect_supplies {} {
    add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
    add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
    global_connect
    check_supply_pins
}

# Macros are found by master and by the RTL hierarchy in their names, so the
# netlist may be flat (dotted names) or kept (slashes).
proc find_macros {master_pattern name_pattern} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] || ![string match $master_pattern [$master getName]]} continue
        set name [string map {\\ ""} [$inst getName]]
        if {[regexp $name_pattern $name -> index suffix]} {
            lappend found [list $index $suffix $inst]
        }
    }
    lmap entry [lsort -integer -index 0 [lsort -index 1 $found]] { lindex $entry 2 }
}

proc table_banks {} {
    global macros
    find_macros $macros(table_master) $macros(table_name)
}

proc heap_levels {} {
    global macros
    find_macros $macros(heap_master) $macros(heap_name)
}

proc write_stage {name} {
    global run
    write_db $run(out)/$name.odb
    write_def $run(out)/$name.def
    write_verilog $run(out)/$name.v
}

# The core is the die's L less the margin on every edge; the notch keeps
# its size, since its two edges move inward along with the outer ones.
proc core_l_area {} {
    global floorplan
    set block [ord::get_db_block]
    set die [$block getDieArea]
    set width [um [$die getDX]]
    set height [um [$die getDY]]
    set notch_x $width
    set notch_y $height
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        set x [um $x]
        set y [um $y]
        if {$x > 0 && $x < $width && $y > 0 && $y < $height} {
            set notch_x $x
            set notch_y $y
        }
    }
    set margin $floorplan(margin)
    expr {($width - 2 * $margin) * ($height - 2 * $margin) - ($width - $notch_x) * ($height - $notch_y)}
}

proc output_of {inst} {
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# Placed cells, taps and fill left out
proc cell_count {} {
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
        if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} continue
        incr cells
    }
    return $cells
}

# WNS, TNS and failing endpoints of each clock at one corner
proc timing_summary {path_delay corner} {
    set lines {}
    foreach clock [all_clocks] {
        set name [get_name $clock]
        set ends [find_timing_paths -path_group $name -path_delay $path_delay -scene $corner \
            -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
        set tns 0.0
        foreach end $ends {
            set tns [expr {$tns + [get_property $end slack]}]
        }
        set worst [find_timing_paths -path_group $name -path_delay $path_delay -scene $corner -group_path_count 1]
        set wns [expr {[llength $worst] ? [format %.1f [get_property [lindex $worst 0] slack]] : "none"}]
        lappend lines [format "%-8s %-4s %-5s WNS %8s ps  TNS %10.1f ps  failing endpoints %d" $name \
            [expr {$path_delay eq "max" ? "setup" : "hold"}] $corner $wns $tns [llength $ends]]
    }
    return $lines
}

# Router markers in a report, {real notch}
# The router counts the area outside the L as an obstruction, so the pins on
# the notch's edges, which end on the edge to meet the queue manager's wires,
# each get a marker against it that no wire can mend. Markers against an
# obstruction on the notch's edge lines are counted apart.
# Records of one kind ("pin" or "cell") from a table of kept places, as
# lists of their fields after the kind; comment lines start with #.
proc read_places {file kind} {
    if {![file exists $file]} {
        fail "no table of kept places at $file"
    }
    set source [open $file]
    set records {}
    while {[gets $source line] >= 0} {
        if {$line eq "" || [string index $line 0] eq "#"} continue
        set fields [split $line \t]
        if {[lindex $fields 0] ni {pin cell}} {
            fail "$file: unreadable line '$line'"
        }
        if {[lindex $fields 0] eq $kind} {
            lappend records [lrange $fields 1 end]
        }
    }
    close $source
    return $records
}

proc notch_corner {} {
    set block [ord::get_db_block]
    set die [$block getDieArea]
    foreach point [[$block getDieAreaPolygon] getPoints] {
        lassign $point x y
        if {$x > [$die xMin] && $x < [$die xMax] && $y > [$die yMin] && $y < [$die yMax]} {
            return [list [um $x] [um $y]]
        }
    }
    return ""
}

proc count_markers {file} {
    lassign [notch_corner] notch_x notch_y
    set text [read [set channel [open $file]]]
    close $channel
    set real 0
    set notch 0
    foreach marker [split [regsub -all {violation type: } $text \x01] \x01] {
        if {![regexp {bbox = \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\) - \(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} $marker -> x1 y1 x2 y2]} continue
        set on_notch [expr {$notch_x ne "" && [string match *obstruction:* $marker] &&
            ((abs($x1 - $notch_x) < 0.002 && abs($x2 - $notch_x) < 0.002 && $y1 >= $notch_y - 0.002) ||
             (abs($y1 - $notch_y) < 0.002 && abs($y2 - $notch_y) < 0.002 && $x1 >= $notch_x - 0.002))}]
        if {$on_notch} {
            incr notch
        } else {
            incr real
        }
    }
    list $real $notch
}

# Router guards
# Blockages for rules that the router's LEF lacks, put up before routing and
# taken down after it, so that no DEF carries them:
# - M5 over each macro's pin column. Pins of one net stand 0.144 um apart on
#   the edge, and the router likes to join them with an M5 wire down the
#   column, whose via pads reach the macro's own M4 supply stripes 24 nm
#   inside the edge. Without M5 there it reaches each pin along M4.
# - V1 around the supply vias down to the M1 rails. The deck wants 30 nm
#   corner to corner between V1 cuts without an M2 end cap, the LEF 18 nm,
#   and the router put signal vias 27 nm off the supply arrays.
proc raise_route_guards {} {
    global route
    set block [ord::get_db_block]
    set tech [ord::get_db_tech]
    set guards {}
    set m5 [$tech findLayer M5]
    foreach inst [concat [table_banks] [heap_levels]] {
        set low ""
        set high ""
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set box [$iterm getBBox]
            set low [expr {$low eq "" ? [$box xMin] : min($low, [$box xMin])}]
            set high [expr {$high eq "" ? [$box xMax] : max($high, [$box xMax])}]
        }
        set macro_box [$inst getBBox]
        if {$low == [$macro_box xMin]} {
            set x1 [expr {$low - [dbu $route(pin_column_out)]}]
            set x2 [expr {$high + [dbu $route(pin_column_in)]}]
        } else {
            set x1 [expr {$low - [dbu $route(pin_column_in)]}]
            set x2 [expr {$high + [dbu $route(pin_column_out)]}]
        }
        lappend guards [odb::dbObstruction_create $block $m5 $x1 [$macro_box yMin] $x2 [$macro_box yMax]]
    }
    set v1 [$tech findLayer V1]
    set reach [dbu $route(v1_guard)]
    foreach net {VDD VSS} {
        foreach wire [[$block findNet $net] getSWires] {
            foreach box [$wire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} continue
                lappend guards [odb::dbObstruction_create $block $v1 [expr {[$box xMin] - $reach}] \
                    [expr {[$box yMin] - $reach}] [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
            }
        }
    }
    return $guards
}

proc lower_route_guards {guards} {
    foreach guard $guards {
        odb::dbObstruction_destroy $guard
    }
}

# A routed stage's parasitics as sign-off extracts them: OpenROAD's
# extraction of the stage's DEF, in a session of its own, read back here.
# The router's own extraction reads about 15% more wire capacitance.
proc read_signoff_parasitics {stage} {
    global run
    set spef $run(out)/$stage.spef
    file delete $spef
    set ::env(EXTRACT_STAGE) $stage
    set ::env(EXTRACT_SPEF) $spef
    if {[catch {exec openroad -exit -no_init -threads $run(threads) flow/extract.tcl \
        > $run(out)/logs/$stage.extract.log 2>@1} message] || ![file exists $spef]} {
        fail "extraction of $stage failed (see $run(out)/logs/$stage.extract.log)"
    }
    read_parasitics_and_constraints $spef
    return $spef
}

# Sign-off's port budgets count from the register nearest the mean arrival,
# which depends on the parasitics, so the constraints are read again once the
# extracted parasitics stand, and those are read once more after them, in
# sign-off's order. Read before the parasitics, the budgets counted from
# another register, and the ECO stage read hold at FF 7 ps better than
# sign-off on an input port path.
proc read_parasitics_and_constraints {args} {
    global run
    foreach spef $args {
        read_spef {*}$spef
    }
    read_flow_constraints $run(func_sdc)
    set_propagated_clock [all_clocks]
    foreach spef $args {
        read_spef {*}$spef
    }
}
