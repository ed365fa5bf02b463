# Scan chains ordered by clock leaf, sourced by the clock tree stage once the trees are built
#
# A scan hop's hold slack is the launch flop's clock arrival plus clock to
# QN, less the capture flop's arrival and its SI hold. Within one leaf the
# hop has about 27 ps at FF and needs no buffer. So every clock's flops are
# taken leaf by leaf, from the latest arrival to the earliest, and a hop
# that crosses leaves always goes to an earlier or equal clock. Leaves whose
# arrivals fall in one step of scan_order(step) are taken along the Hilbert
# curve instead, alternating direction from step to step, which keeps the
# hops short and puts leaves under one parent buffer next to each other;
# such a hop may go at most one step later.

proc scan_curve_index {x y} {
    global scan_order
    set die [[ord::get_db_block] getDieArea]
    set size [expr {1 << $scan_order(curve_order)}]
    set x [expr {min($size - 1, int(double($x - [$die xMin]) / [$die getDX] * $size))}]
    set y [expr {min($size - 1, int(double($y - [$die yMin]) / [$die getDY] * $size))}]
    set index 0
    for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$size - 1 - $x}]
                set y [expr {$size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc scan_center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# Clock arrival of a flop's clock pin at the fast corner, where hold binds
proc scan_arrival {inst} {
    set pin [get_pins "[$inst getName]/CLK"]
    with_output_to_variable text [list report_arrival -scene fast $pin]
    if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        fail "no clock arrival at [$inst getName]/CLK"
    }
    expr {($early + $late) / 2.0}
}

# Flops of a leaf in a path from the nearest one to the last, greedily by distance
proc scan_leaf_path {flops start} {
    set path {}
    set place $start
    while {[llength $flops]} {
        set best 0
        set best_distance ""
        for {set i 0} {$i < [llength $flops]} {incr i} {
            set distance [scan_distance $place [scan_center [lindex $flops $i 0]]]
            if {$best_distance eq "" || $distance < $best_distance} {
                set best $i
                set best_distance $distance
            }
        }
        set unit [lindex $flops $best]
        lappend path $unit
        set place [scan_center [lindex $unit end]]
        set flops [lreplace $flops $best $best]
    }
    return $path
}

proc order_scan_chains {} {
    global chains scan_order
    set block [ord::get_db_block]
    set traced [trace_chains]

    # synchronizer pairs stay together, first stage ahead
    set second_of [dict create]
    set is_second [dict create]
    foreach pair $chains(synchronizers) {
        lassign $pair first second
        set first_inst [find_register $first]
        set second_inst [find_register $second]
        dict set second_of $first_inst $second_inst
        dict set is_second $second_inst 1
    }

    set lines {}
    set new_chains {}
    set head_net [dict create]
    set clocks [lsort -unique [lmap entry $traced { lindex $entry 1 }]]
    foreach clock $clocks {
        set indices {}
        set flops {}
        foreach entry $traced {
            lassign $entry index chain_clock members
            if {$chain_clock ne $clock} continue
            lappend indices $index
            lappend flops {*}$members
            dict set head_net $index [[[lindex $members 0] findITerm SI] getNet]
        }

        # leaves, each with its mean arrival and its units
        set leaves [dict create]
        foreach inst $flops {
            if {[dict exists $is_second $inst]} continue
            set unit [list $inst]
            if {[dict exists $second_of $inst]} {
                lappend unit [dict get $second_of $inst]
            }
            set leaf [[[$inst findITerm CLK] getNet] getName]
            dict lappend leaves $leaf [list $unit [scan_arrival $inst]]
        }
        set keyed {}
        dict for {leaf units} $leaves {
            set sum 0.0
            set sx 0
            set sy 0
            foreach entry $units {
                set sum [expr {$sum + [lindex $entry 1]}]
                lassign [scan_center [lindex $entry 0 0]] x y
                incr sx $x
                incr sy $y
            }
            set count [llength $units]
            set arrival [expr {$sum / $count}]
            set step [expr {int(floor($arrival / $scan_order(step)))}]
            lappend keyed [list $leaf $arrival $step [scan_curve_index [expr {$sx / $count}] [expr {$sy / $count}]]]
        }

        # latest step first; within a step along the curve, turning back at each step
        set steps [lsort -integer -decreasing -unique [lmap entry $keyed { lindex $entry 2 }]]
        set ordered_leaves {}
        set forward 1
        foreach step $steps {
            set members [lsearch -all -inline -exact -integer -index 2 $keyed $step]
            set members [lsort -integer -index 3 [expr {$forward ? "-increasing" : "-decreasing"}] $members]
            lappend ordered_leaves {*}$members
            set forward [expr {!$forward}]
        }

        # units in shift order
        set units {}
        set place ""
        foreach entry $ordered_leaves {
            set leaf_units [lmap unit [dict get $leaves [lindex $entry 0]] { lindex $unit 0 }]
            if {$place eq ""} {
                set place [scan_center [lindex $leaf_units 0 0]]
            }
            set path [scan_leaf_path $leaf_units $place]
            lappend units {*}$path
            set place [scan_center [lindex $path end end]]
        }

        # cut into chains whose lengths differ by one flop at most; a pair
        # that would straddle a cut lets the next single flop go first
        set total [llength $flops]
        set count [llength $indices]
        set cut_chains {}
        set chain {}
        set done 0
        set cut 1
        while {[llength $units]} {
            set target [expr {$cut < $count ? round(double($total) * $cut / $count) - $done : $total}]
            set unit [lindex $units 0]
            if {[llength $unit] > 1 && [llength $chain] + [llength $unit] > $target && $cut < $count} {
                set single [lsearch -exact -index 0 [lmap u $units { list [llength $u] }] 1]
                if {$single < 0} {
                    fail "no single flop to take ahead of a synchronizer pair in $clock's chains"
                }
                set unit [lindex $units $single]
                set units [lreplace $units $single $single]
            } else {
                set units [lrange $units 1 end]
            }
            lappend chain {*}$unit
            if {$cut < $count && [llength $chain] >= $target} {
                lappend cut_chains $chain
                incr done [llength $chain]
                set chain {}
                incr cut
            }
        }
        lappend cut_chains $chain

        # each chain takes the scan ports of this clock that give the shortest way in and out
        set places {}
        foreach index $indices {
            set in_box [[$block findBTerm "scan_in\[$index\]"] getBBox]
            set out_box [[$block findBTerm "scan_out\[$index\]"] getBBox]
            lappend places [list \
                [list [expr {([$in_box xMin] + [$in_box xMax]) / 2}] [expr {([$in_box yMin] + [$in_box yMax]) / 2}]] \
                [list [expr {([$out_box xMin] + [$out_box xMax]) / 2}] [expr {([$out_box yMin] + [$out_box yMax]) / 2}]]]
        }
        set costs {}
        foreach chain $cut_chains {
            set head [scan_center [lindex $chain 0]]
            set tail [scan_center [lindex $chain end]]
            lappend costs [lmap place $places {
                expr {[scan_distance [lindex $place 0] $head] + [scan_distance $tail [lindex $place 1]]}
            }]
        }
        set assignment [scan_best_assignment $costs]

        foreach chain $cut_chains port $assignment {
            lappend new_chains [list [lindex $indices $port] $clock $chain]
        }
        lappend lines [format "scan order: %s, %d flops in %d chains of %s flops, %d leaves in %d arrival steps of %.0f ps" \
            $clock $total $count [join [lsort -unique [lmap chain $cut_chains { llength $chain }]] " or "] \
            [llength $ordered_leaves] [llength $steps] $scan_order(step)]
    }

    # stitching
    set gate_of [dict create]
    foreach inst [$block getInsts] {
        if {[is_chain_gate $inst]} {
            dict set gate_of [lindex [split [$inst getName] _] end] $inst
        }
    }
    foreach entry $new_chains {
        foreach inst [lindex $entry 2] {
            [$inst findITerm SI] disconnect
        }
    }
    foreach entry $new_chains {
        lassign $entry index clock members
        set previous [dict get $head_net $index]
        foreach inst $members {
            [$inst findITerm SI] connect $previous
            set output [$inst findITerm QN]
            if {[$output getNet] eq "NULL"} {
                $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
            }
            set previous [$output getNet]
        }
        set gate [dict get $gate_of $index]
        set input [$gate findITerm A]
        $input disconnect
        $input connect $previous
        $gate setLocation {*}[scan_center [lindex $members end]]
        $gate setPlacementStatus PLACED
    }

    # Hops of the old order that now reach nothing lose their nets, and the
    # placement's repair buffers on them go too.
    set removed 0
    set changed 1
    while {$changed} {
        set changed 0
        foreach net [$block getNets] {
            if {[$net getSigType] in {POWER GROUND CLOCK} || [llength [$net getBTerms]]} continue
            set iterms [$net getITerms]
            if {[llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} continue
            set driver [[lindex $iterms 0] getInst]
            if {[string match *_scan [$net getName]]} {
                [lindex $iterms 0] disconnect
                odb::dbNet_destroy $net
                set changed 1
            } elseif {[is_repeater $driver] && ![string match spare_* [$driver getName]]} {
                set input [[$driver findITerm A] getNet]
                odb::dbInst_destroy $driver
                odb::dbNet_destroy $net
                incr removed
                set changed 1
            }
        }
    }
    lappend lines "scan order: $removed buffers of the old hops taken out"
    return $lines
}

# Cheapest assignment of chains to ports, trying every one (seven chains at most)
proc scan_best_assignment {costs} {
    set count [llength $costs]
    set best_cost ""
    set best {}
    set pending [list [list {} 0]]
    while {[llength $pending]} {
        lassign [lindex $pending end] order cost
        set pending [lrange $pending 0 end-1]
        if {$best_cost ne "" && $cost >= $best_cost} continue
        set chain [llength $order]
        if {$chain == $count} {
            set best_cost $cost
            set best $order
            continue
        }
        for {set port 0} {$port < $count} {incr port} {
            if {$port in $order} continue
            lappend pending [list [concat $order $port] [expr {$cost + [lindex $costs $chain $port]}]]
        }
    }
    return $best
}

# chain order report, one line a chain in shift order from scan_in
proc write_chain_order {file stage} {
    global run
    set traced [trace_chains]
    set out [open $file w]
    puts $out "# scan chains of $run(top), written by the $stage stage"
    puts $out "# chain clock length flops (from scan_in to scan_out; each stage inverts)"
    foreach entry $traced {
        lassign $entry index clock members
        puts $out "$index $clock [llength $members] [join [lmap inst $members { string map {\\ ""} [$inst getName] }]]"
    }
    close $out
    return $traced
}
