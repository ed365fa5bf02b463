# Scan chains stitched by location, the scan enable's buffer tree and the scan_out gates

source flow/util.tcl
source flow/chain_check.tcl

read_physical
read_libraries slow
read_db $run(out)/3_place.odb
read_flow_constraints $run(func_sdc)
source $SET_RC_TCL
source flow/layer_rc.tcl
set_dont_use $DONT_USE_CELLS

set db [ord::get_db]
set block [ord::get_db_block]
set die [$block getDieArea]

# Index of a point on a Hilbert curve over the die, so that sorting by it
# keeps neighbours together.
set curve_size [expr {1 << $chains(curve_order)}]
proc curve_index {x y} {
    global curve_size die
    set x [expr {min($curve_size - 1, int(double($x - [$die xMin]) / [$die getDX] * $curve_size))}]
    set y [expr {min($curve_size - 1, int(double($y - [$die yMin]) / [$die getDY] * $curve_size))}]
    set index 0
    for {set step [expr {$curve_size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
        set right [expr {($x & $step) > 0}]
        set up [expr {($y & $step) > 0}]
        incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
        if {!$up} {
            if {$right} {
                set x [expr {$curve_size - 1 - $x}]
                set y [expr {$curve_size - 1 - $y}]
            }
            lassign [list $y $x] x y
        }
    }
    return $index
}

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc pin_center {bterm} {
    set box [$bterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc output_of_net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

proc distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# scan flops by clock
set by_clock [dict create]
set flops 0
foreach inst [$block getInsts] {
    if {![regexp $chains(flop) [[$inst getMaster] getName]]} continue
    set clock [clock_of_flop $inst]
    if {$clock eq ""} {
        fail "scan flop [$inst getName] is clocked by no port"
    }
    dict lappend by_clock $clock $inst
    incr flops
}

# Chains are shared out by the clocks' flop counts, at least one each.
set clocks [lsort [dict keys $by_clock]]
set shares [dict create]
set given 0
foreach clock $clocks {
    set share [expr {max(1, round(double($chains(count)) * [llength [dict get $by_clock $clock]] / $flops))}]
    dict set shares $clock $share
    incr given $share
}
set largest [lindex [lsort -command {apply {{a b} {
    upvar by_clock by_clock
    expr {[llength [dict get $by_clock $a]] - [llength [dict get $by_clock $b]]}
}}} $clocks] end]
dict incr shares $largest [expr {$chains(count) - $given}]

# first stages
# Each synchronizer's first stage goes into its chain as one unit with the
# second stage behind it, so that no chain ends on it and its output reaches
# only the second stage.
set paired [dict create]
foreach pair $chains(synchronizers) {
    lassign $pair first second
    set first_inst [find_register $first]
    set second_inst [find_register $second]
    if {$first_inst eq "" || $second_inst eq ""} {
        fail "no synchronizer flops $first and $second"
    }
    dict set paired $first_inst $second_inst
    dict set paired $second_inst ""
}

# order and cut
# Along the curve each clock's flops are cut into runs of equal length.
set chain_list {}
foreach clock $clocks {
    set units {}
    foreach inst [dict get $by_clock $clock] {
        if {[dict exists $paired $inst]} {
            set partner [dict get $paired $inst]
            if {$partner eq ""} continue
            set members [list $inst $partner]
        } else {
            set members [list $inst]
        }
        lappend units [list [curve_index {*}[center $inst]] $members]
    }
    set units [lsort -integer -index 0 $units]
    set count [dict get $shares $clock]
    set total [llength [dict get $by_clock $clock]]
    set chain {}
    set done 0
    set cut 1
    foreach unit $units {
        lappend chain {*}[lindex $unit 1]
        if {$cut < $count && $done + [llength $chain] >= round(double($total) * $cut / $count)} {
            lappend chain_list [list $clock $chain]
            incr done [llength $chain]
            set chain {}
            incr cut
        }
    }
    lappend chain_list [list $clock $chain]
}
if {[llength $chain_list] != $chains(count)} {
    fail "[llength $chain_list] chains cut, $chains(count) wanted"
}

# ports
# Each chain takes the pair of scan ports, and the direction, that gives the
# shortest way from scan_in to its head and from its tail to scan_out; eight
# chains are few enough to try every assignment.
set port_places {}
for {set index 0} {$index < $chains(count)} {incr index} {
    set in_port [$block findBTerm "scan_in\[$index\]"]
    set out_port [$block findBTerm "scan_out\[$index\]"]
    if {$in_port eq "NULL" || $out_port eq "NULL"} {
        fail "no port scan_in\[$index\] or scan_out\[$index\]"
    }
    lappend port_places [list [pin_center $in_port] [pin_center $out_port]]
}
set costs {}
foreach entry $chain_list {
    set flops_of_chain [lindex $entry 1]
    set head [center [lindex $flops_of_chain 0]]
    set tail [center [lindex $flops_of_chain end]]
    set row {}
    foreach places $port_places {
        lassign $places in_place out_place
        set forward [expr {[distance $in_place $head] + [distance $tail $out_place]}]
        set backward [expr {[distance $in_place $tail] + [distance $head $out_place]}]
        lappend row [expr {min($forward, $backward)}]
    }
    lappend costs $row
}
set best_cost ""
set best_order {}
# A clock named in chains(clock_ports) keeps its scan ports, and the others
# share the rest.
proc port_allowed {clock port} {
    global chains
    if {[dict exists $chains(clock_ports) $clock]} {
        return [expr {$port in [dict get $chains(clock_ports) $clock]}]
    }
    expr {$port ni [concat {*}[dict values $chains(clock_ports)]]}
}

proc assign {chain used order cost} {
    global costs best_cost best_order chains chain_list
    if {$best_cost ne "" && $cost >= $best_cost} return
    if {$chain == $chains(count)} {
        set best_cost $cost
        set best_order $order
        return
    }
    set clock [lindex $chain_list $chain 0]
    for {set port 0} {$port < $chains(count)} {incr port} {
        if {$port in $used} continue
        if {![port_allowed $clock $port]} continue
        assign [expr {$chain + 1}] [concat $used $port] [concat $order $port] \
            [expr {$cost + [lindex $costs $chain $port]}]
    }
}
assign 0 {} {} 0

# scan_en tree, torn down
# The placement's repair left its own buffers on scan_en; they give way to a
# tree by location that also reaches the new gates.
set enable_port [$block findBTerm $scan(enable)]
set enable_net [$enable_port getNet]
set leaves {}
set old_repeaters {}
set old_nets {}
set pending [list [list $enable_net 0]]
while {[llength $pending]} {
    lassign [lindex $pending 0] net inversions
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[is_repeater $inst]} {
            lappend old_repeaters $inst
            set output [[output_of $inst] getNet]
            lappend old_nets $output
            lappend pending [list $output [expr {$inversions + [string match INV* [[$inst getMaster] getName]]}]]
        } elseif {$inversions % 2} {
            fail "[$inst getName]/[[$iterm getMTerm] getName] takes $scan(enable) inverted"
        } else {
            lappend leaves $iterm
        }
    }
}
foreach iterm $leaves {
    $iterm disconnect
}
foreach inst $old_repeaters {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}

# stitching
# The flops' scan inputs still hold their own outputs from the scan stage.
foreach entry $chain_list {
    foreach inst [lindex $entry 1] {
        [$inst findITerm SI] disconnect
    }
}
set gate_master [$db findMaster $chains(gate)]
set report_lines {}
set chain_length_total 0.0
foreach entry $chain_list index $best_order {
    lassign $entry clock members
    lassign [lindex $port_places $index] in_place out_place
    set head [center [lindex $members 0]]
    set tail [center [lindex $members end]]
    if {[distance $in_place $tail] + [distance $head $out_place] < [distance $in_place $head] + [distance $tail $out_place]} {
        set members [lreverse $members]
        # The synchronizer pairs must keep their order.
        set fixed {}
        for {set i 0} {$i < [llength $members]} {incr i} {
            set inst [lindex $members $i]
            if {[dict exists $paired $inst] && [dict get $paired $inst] eq "" && $i + 1 < [llength $members] &&
                [dict exists $paired [lindex $members $i+1]] && [dict get $paired [lindex $members $i+1]] eq $inst} {
                lappend fixed [lindex $members $i+1] $inst
                incr i
            } else {
                lappend fixed $inst
            }
        }
        set members $fixed
    }

    set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$index\]"]
        [$block findBTerm "scan_in\[$index\]"] connect $previous
    }
    set last_place $in_place
    foreach inst $members {
        [$inst findITerm SI] connect $previous
        set output [$inst findITerm QN]
        if {[$output getNet] eq "NULL"} {
            $output connect [odb::dbNet_create $block "[$inst getName]_scan"]
        }
        set previous [$output getNet]
        set spot [center $inst]
        set chain_length_total [expr {$chain_length_total + [um [distance $last_place $spot]]}]
        set last_place $spot
    }

    # scan_out gate
    # The RTL ties scan_out low through the port's buffer; the gate takes the
    # tie's place, so that scan_out stays low while scan_en is.
    set out_net [[$block findBTerm "scan_out\[$index\]"] getNet]
    set port_buffer [output_of_net_driver $out_net]
    if {$port_buffer eq "" || ![string match BUF* [[$port_buffer getMaster] getName]]} {
        fail "scan_out\[$index\] is not driven by a buffer"
    }
    set tie_net [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] disconnect
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbNet_destroy $tie_net
    }
    set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
    set gate_net [odb::dbNet_create $block "scan_out_value_$index"]
    [$gate findITerm A] connect $previous
    [$gate findITerm Y] connect $gate_net
    [$port_buffer findITerm A] connect $gate_net
    $gate setLocation {*}[center [lindex $members end]]
    $gate setPlacementStatus PLACED
    lappend leaves [$gate findITerm B]
    lappend report_lines [list $index $clock [llength $members] $members]
}

# scan_en tree, built
# Loads are grouped along the curve under buffers at their groups' centres,
# level by level, until the port can drive what is left.
set level 0
set buffer_count 0
set loads $leaves
foreach fanout $chains(enable_fanout) cell $chains(enable_buffers) {
    if {[llength $loads] <= $fanout} break
    set sorted [lsort -integer -index 0 [lmap iterm $loads {
        lassign [$iterm getAvgXY] found x y
        list [curve_index $x $y] $iterm $x $y
    }]]
    set groups [expr {int(ceil(double([llength $sorted]) / $fanout))}]
    set next {}
    set master [$db findMaster $cell]
    for {set group 0} {$group < $groups} {incr group} {
        set first [expr {$group * [llength $sorted] / $groups}]
        set last [expr {($group + 1) * [llength $sorted] / $groups - 1}]
        set members [lrange $sorted $first $last]
        set x 0
        set y 0
        foreach member $members {
            set x [expr {$x + [lindex $member 2]}]
            set y [expr {$y + [lindex $member 3]}]
        }
        set buffer [odb::dbInst_create $block $master "scan_en_buffer_${level}_$group"]
        set net [odb::dbNet_create $block "scan_en_tree_${level}_$group"]
        [$buffer findITerm Y] connect $net
        foreach member $members {
            [lindex $member 1] connect $net
        }
        $buffer setLocation [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]
        $buffer setPlacementStatus PLACED
        lappend next [$buffer findITerm A]
        incr buffer_count
    }
    set loads $next
    incr level
}
if {[llength $loads] > [lindex $chains(enable_fanout) end]} {
    fail "the scan enable tree ends with [llength $loads] loads on the port"
}
foreach iterm $loads {
    $iterm connect $enable_net
}

# input buffers
# Sign-off wants a buffer between every switching input and its logic. Each
# input that meets a gate or a flop directly gets one at its pin; the clocks
# get their trees later and scan_en has its own.
set port_buffers 0
foreach port [all_inputs -no_clocks] {
    set name [get_name $port]
    if {$name eq $scan(enable)} continue
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} continue
    set bare 0
    foreach iterm [$net getITerms] {
        if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set bare 1
        }
    }
    if {!$bare} continue
    lassign [pin_center $bterm] x y
    insert_buffer -net [get_nets -of_objects $port] -buffer_cell $chains(port_buffer) \
        -location [list [um $x] [um $y]] -buffer_name input_buffer -net_name input_buffer
    incr port_buffers
}

# legal places and electrical repair
detailed_placement
estimate_parasitics -placement
repair_design
detailed_placement
if {[catch {check_placement -verbose -report_file_name $run(reports)/3_2_chains.legality.rpt} message]} {
    fail "the placement is not legal: $message (see $run(reports)/3_2_chains.legality.rpt)"
}
connect_supplies

# check
set traced [trace_chains]

# chain order
# One line per chain in shift order from scan_in: chain, clock, length and
# the flops by their netlist names. SDFH has only QN, so the data inverts at
# every stage.
set out [open $run(reports)/chains.txt w]
puts $out "# scan chains of $run(top), written by flow/chains.tcl"
puts $out "# chain clock length flops (from scan_in to scan_out; each stage inverts)"
foreach entry $traced {
    lassign $entry index clock members
    puts $out "$index $clock [llength $members] [join [lmap inst $members { string map {\\ ""} [$inst getName] }]]"
}
close $out

set report [open $run(reports)/3_2_chains.rpt w]
puts $report "# scan chains"
foreach entry $traced {
    lassign $entry index clock members
    puts $report [format "chain %d  %-8s %5d flops" $index $clock [llength $members]]
}
puts $report [format "flops in chains: %d, estimated chain wire %.0f um" $flops $chain_length_total]
puts $report "scan enable tree: $buffer_count buffers in $level levels, [llength $leaves] loads"
puts $report "input buffers: $port_buffers"
close $report
puts "chains: [llength $traced] chains, lengths [join [lmap entry $traced { llength [lindex $entry 2] }] {, }]; scan enable tree of $buffer_count buffers"

write_stage 3_2_chains
