# Clock trees, macro clocks on the register tree, port registers at the mean, the clocks balanced, repair at both corners

source flow/util.tcl
source flow/chain_check.tcl
source flow/scan_order.tcl

read_physical
read_libraries {slow fast}
read_db $run(out)/3_2_chains.odb
read_flow_constraints $run(func_sdc)
source $SET_RC_TCL
source flow/layer_rc.tcl
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER

set db [ord::get_db]
set block [ord::get_db_block]

proc center {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

# Latency of a clock pin at a corner, midway between its early and late
# rising arrivals, as the port budgets count it.
proc latency {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner $pin]
    if {![regexp {\([^ ]+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return ""
    }
    expr {($early + $late) / 2.0}
}

# macro clocks off the tree
# The tree builder would give the macros a tree of their own. Their clock
# pins are taken off before it runs and hung on the register tree after it.
set clock_net [[$block findBTerm clk] getNet]
set macro_clock_pins [dict create]
foreach inst [concat [table_banks] [heap_levels]] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $clock_net} {
            dict lappend macro_clock_pins $inst $iterm
            $iterm disconnect
        }
    }
}
if {[dict size $macro_clock_pins] == 0} {
    fail "no macro clock pin on clk"
}

# clock trees
clock_tree_synthesis -buf_list $cts(buffers) -root_buf $cts(root_buffer) \
    -sink_clustering_size $cts(cluster_size) -sink_clustering_max_diameter $cts(cluster_diameter) \
    {*}[tool_options clock_tree_synthesis]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Sign-off's clock-arrival procedures measure the mean arrival only once this is set.
set ::clock_tree_built 1

# gated branches
# A clock gate whose registers come late (settings, cts(gate_window)) tries
# the gate's other sizes, each with its sub-tree's lead buffer and without
# it, and keeps the one that brings its own registers earliest while the
# other registers under its parent net come no later.
proc register_pins_below {net} {
    set found {}
    set pending [list $net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set master [[$iterm getInst] getMaster]
            if {[$master isBlock]} continue
            if {[regexp {^(BUF|ICG)} [$master getName]]} {
                if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} continue
                set output [output_of [$iterm getInst]]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    lappend pending [$output getNet]
                }
            } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
                lappend found [$iterm getName]
            }
        }
    }
    return $found
}

proc latest_of {pin_names corner} {
    set worst ""
    foreach name $pin_names {
        set value [latency [get_pins $name] $corner]
        if {$value ne "" && ($worst eq "" || $value > $worst)} {
            set worst $value
        }
    }
    return $worst
}

# The gate's lead buffer, where the gate drives it alone and it drives only buffers
proc gate_lead_buffer {gate} {
    set loads {}
    foreach iterm [[[output_of $gate] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads [$iterm getInst]
        }
    }
    if {[llength $loads] != 1 || ![string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
        return ""
    }
    set buffer [lindex $loads 0]
    foreach iterm [[[output_of $buffer] getNet] getITerms] {
        if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            return ""
        }
    }
    return $buffer
}

# Moves the lead buffer's loads onto the gate's net (1) or back (0)
proc bypass_lead_buffer {gate buffer on} {
    set gate_net [[output_of $gate] getNet]
    set buffer_net [[output_of $buffer] getNet]
    set from [expr {$on ? $buffer_net : $gate_net}]
    set to [expr {$on ? $gate_net : $buffer_net}]
    set loads {}
    foreach iterm [$from getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $buffer} {
            lappend loads $iterm
        }
    }
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $to
    }
    if {$on} {
        [$buffer findITerm A] disconnect
    } else {
        [$buffer findITerm A] connect $gate_net
    }
}

proc balance_gates {clock_name} {
    global cts db block
    set mean [mean_clock_arrival $clock_name slow]
    set port_net [[$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock_name] sources] 0]]] getNet]
    set gates {}
    set pending [list $port_net]
    while {[llength $pending]} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set name [[$inst getMaster] getName]
            if {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
                lappend gates $inst
            } elseif {![string match BUF* $name]} {
                continue
            }
            lappend pending [[output_of $inst] getNet]
        }
    }
    set lines {}
    set changed_gates {}
    for {set pass 0} {$pass < $cts(gate_passes)} {incr pass} {
        set late {}
        foreach gate $gates {
            if {$gate in $changed_gates} continue
            set own [register_pins_below [[output_of $gate] getNet]]
            if {![llength $own]} continue
            set worst [latest_of $own slow]
            if {$worst ne "" && $worst > $mean + $cts(gate_window)} {
                lappend late [list $worst $gate $own]
            }
        }
        lappend lines [format "gated branches: %s, pass %d: %d gates, %d with registers later than %.1f ps at SS (mean %.1f)" \
            $clock_name [expr {$pass + 1}] [llength $gates] [llength $late] [expr {$mean + $cts(gate_window)}] $mean]
        if {![llength $late]} break
        set changed 0
        foreach entry [lsort -real -decreasing -index 0 $late] {
            lassign $entry before gate own
            set others {}
            foreach name [register_pins_below [[$gate findITerm CLK] getNet]] {
                if {$name ni $own} {
                    lappend others $name
                }
            }
            set own_before [latest_of $own slow]
            set others_before [expr {[llength $others] ? [latest_of $others slow] : 0}]
            set original [[$gate getMaster] getName]
            set buffer [gate_lead_buffer $gate]
            set best [list $own_before $original 0]
            foreach bypass [expr {$buffer eq "" ? {0} : {0 1}}] {
                if {$bypass} {
                    bypass_lead_buffer $gate $buffer 1
                }
                foreach size $cts(gate_sizes) {
                    $gate swapMaster [$db findMaster $size]
                    estimate_parasitics -placement
                    set own_trial [latest_of $own slow]
                    set others_trial [expr {[llength $others] ? [latest_of $others slow] : 0}]
                    if {$own_trial < [lindex $best 0] - 0.5 && $others_trial <= $others_before + 0.5} {
                        set best [list $own_trial $size $bypass]
                    }
                }
                $gate swapMaster [$db findMaster $original]
                if {$bypass} {
                    bypass_lead_buffer $gate $buffer 0
                }
            }
            lassign $best after size bypass
            if {$size eq $original && !$bypass} continue
            $gate swapMaster [$db findMaster $size]
            if {$bypass} {
                bypass_lead_buffer $gate $buffer 1
                set buffer_net [[output_of $buffer] getNet]
                odb::dbInst_destroy $buffer
                odb::dbNet_destroy $buffer_net
            }
            estimate_parasitics -placement
            lappend changed_gates $gate
            incr changed
            lappend lines [format "gated branch: %s (%d registers) %s%s, latest %.1f to %.1f ps at SS (mean %.1f)" \
                [$gate getName] [llength $own] $size [expr {$bypass ? " without its lead buffer" : ""}] \
                $before $after $mean]
        }
        if {!$changed} break
    }
    return $lines
}


# macro clocks
# Each macro gets its own buffer beside its clock pins, fed from the clk
# tree net whose arrival puts the macro cts(macro_lead) ahead of the mean
# register at the slow corner. Macro inputs then keep their 50 ps hold
# without a buffer chain on every pin, and the read data leave earlier.
set tree_nets {}
set pending [list $clock_net]
while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            lappend pending [[output_of $inst] getNet]
        }
    }
}
set candidates {}
foreach net $tree_nets {
    set driver [driver_of $net]
    if {$driver eq ""} continue
    set arrival [latency [get_pins [[output_of $driver] getName]] slow]
    if {$arrival eq ""} continue
    lappend candidates [list $net [center $driver] $arrival]
}

set mean_slow [mean_clock_arrival clk slow]
set target [expr {$mean_slow - $cts(macro_lead)}]
set buffer_master [$db findMaster $cts(macro_buffer)]
set macro_buffers {}
set count 0
dict for {inst macro_pins} $macro_clock_pins {
    lassign [[lindex $macro_pins 0] getAvgXY] found pin_x pin_y
    set buffer [odb::dbInst_create $block $buffer_master "macro_clock_buffer_$count"]
    set net [odb::dbNet_create $block "macro_clock_$count"]
    [$buffer findITerm Y] connect $net
    foreach iterm $macro_pins {
        $iterm connect $net
    }
    # The pins are on the macro's west edge; the buffer stands outside its halo.
    set x [expr {[[$inst getBBox] xMin] - [dbu $macros(halo)] - [$buffer_master getWidth]}]
    if {[$inst getOrient] in {MY FN}} {
        set x [expr {[[$inst getBBox] xMax] + [dbu $macros(halo)]}]
    }
    $buffer setLocation $x $pin_y
    $buffer setPlacementStatus PLACED
    dict set macro_buffers $inst $buffer
    incr count
}
detailed_placement
estimate_parasitics -placement

proc nearest_candidate {buffer} {
    global candidates
    lassign [center $buffer] x y
    set best ""
    foreach candidate $candidates {
        lassign $candidate net place arrival
        set distance [expr {abs([lindex $place 0] - $x) + abs([lindex $place 1] - $y)}]
        if {$best eq "" || $distance < [lindex $best 0]} {
            set best [list $distance $candidate]
        }
    }
    lindex $best 1
}

proc macro_latency {inst corner} {
    global macro_clock_pins
    latency [get_pins [[lindex [dict get $macro_clock_pins $inst] 0] getName]] $corner
}

set source_arrival [dict create]
dict for {inst buffer} $macro_buffers {
    set candidate [nearest_candidate $buffer]
    [$buffer findITerm A] connect [lindex $candidate 0]
    dict set source_arrival $inst $candidate
}
estimate_parasitics -placement

# The nearest net gives what the buffer and a short wire add. The nets
# within reach whose arrivals, plus that, come closest to the target are
# then tried in turn, and the macro keeps the one whose pins come closest.
set macro_lines {}
dict for {inst buffer} $macro_buffers {
    lassign [dict get $source_arrival $inst] nearest_net nearest_spot nearest_arrival
    set added [expr {[macro_latency $inst slow] - $nearest_arrival}]
    lassign [center $buffer] x y
    set ranked {}
    foreach candidate $candidates {
        lassign $candidate net spot arrival
        set distance [expr {abs([lindex $spot 0] - $x) + abs([lindex $spot 1] - $y)}]
        if {$distance > [dbu $cts(macro_reach)]} continue
        lappend ranked [list [expr {abs($arrival + $added - $target)}] $net]
    }
    set best ""
    foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$cts(macro_trials) - 1}]] {
        set input [$buffer findITerm A]
        $input disconnect
        $input connect [lindex $entry 1]
        estimate_parasitics -placement
        set miss [expr {abs([macro_latency $inst slow] - $target)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
            set best [list $miss [lindex $entry 1]]
        }
    }
    if {$best eq ""} {
        fail "no clock tree net within $cts(macro_reach) um of [$inst getName]"
    }
    set input [$buffer findITerm A]
    $input disconnect
    $input connect [lindex $best 1]
    lappend macro_lines [format "macro clock: %s fed from %s, %.1f ps from its aim" [$inst getName] \
        [[lindex $best 1] getName] [lindex $best 0]]
}
estimate_parasitics -placement

# port registers
# Sign-off wants every register on a port path near the mean arrival of its
# clock. The scan ports are left out: their paths are timed only in shift,
# whose period leaves a far wider window. One that comes early gets delay buffers on its clock pin; one that
# comes late is moved up onto the net ahead of its leaf buffer.
proc port_registers {} {
    global cts
    set registers [dict create]
    foreach cell [all_registers -cells -edge_triggered] {
        if {![get_property $cell is_macro]} {
            dict set registers [get_full_name $cell] $cell
        }
    }
    set found [dict create]
    set pins {}
    foreach port [all_inputs -no_clocks] {
        if {[string match $cts(port_skip) [get_name $port]]} continue
        lappend pins {*}[get_fanout -from $port -flat -endpoints_only]
    }
    foreach port [all_outputs] {
        if {[string match $cts(port_skip) [get_name $port]]} continue
        lappend pins {*}[get_fanin -to $port -flat -startpoints_only]
    }
    foreach pin $pins {
        if {[catch {get_cells -of_objects $pin} cell] || $cell eq ""} continue
        set name [get_full_name $cell]
        if {[dict exists $registers $name]} {
            dict set found $name [dict get $registers $name]
        }
    }
    return [dict values $found]
}

proc register_clock_pin {cell} {
    foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin is_clock]} {
            return $pin
        }
    }
    return ""
}

# Offsets from the mean at both corners, {register clock slow fast}
proc port_offsets {} {
    set means [dict create]
    set clock_of [dict create]
    foreach clock {clk cfg_clk} {
        foreach corner {slow fast} {
            dict set means $clock $corner [mean_clock_arrival $clock $corner]
        }
        foreach cell [all_registers -cells -edge_triggered -clock $clock] {
            dict set clock_of [get_full_name $cell] $clock
        }
    }
    set offsets {}
    foreach cell [port_registers] {
        set pin [register_clock_pin $cell]
        if {$pin eq "" || ![dict exists $clock_of [get_full_name $cell]]} continue
        set clock [dict get $clock_of [get_full_name $cell]]
        set slow [expr {[latency $pin slow] - [dict get $means $clock slow]}]
        set fast [expr {[latency $pin fast] - [dict get $means $clock fast]}]
        lappend offsets [list $cell $clock $slow $fast $pin]
    }
    return $offsets
}

set delayed 0
set raised 0
for {set round 0} {$round < $cts(port_rounds)} {incr round} {
    set changed 0
    foreach entry [port_offsets] {
        lassign $entry cell clock slow fast pin
        set worst [expr {abs($slow) > abs($fast) ? $slow : $fast}]
        if {abs($worst) <= $cts(port_window)} continue
        set iterm [$block findITerm [get_full_name $pin]]
        if {$worst < 0} {
            insert_buffer -buffer_cell $cts(delay_buffer) -load_pins [list $pin] \
                -buffer_name port_clock_delay -net_name port_clock_delay
            incr delayed
        } else {
            set leaf [driver_of [$iterm getNet]]
            if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
            $iterm disconnect
            $iterm connect [[$leaf findITerm A] getNet]
            incr raised
        }
        incr changed
    }
    if {$changed == 0} break
    detailed_placement
    estimate_parasitics -placement
}

# gated branches, once the macro buffers and the port registers hang on the tree
set gate_lines {}
foreach clock [all_clocks] {
    lappend gate_lines {*}[balance_gates [get_name $clock]]
}
detailed_placement
estimate_parasitics -placement

# clock aim and balance
# The chip balances its own registers against the block's mean register
# arrivals, so each clock is aimed at release 1.1's. Each tree is built
# early and gets delay buffers between its port and its root buffer, one at
# a time, each of the size that brings its mean arrival closest to its aim at
# the worse of the two corners, while one does. The buffers are kept from
# later repairs.
proc arrival_gaps {aims clock} {
    lmap corner {slow fast} {
        expr {[dict get $aims $corner] - [mean_clock_arrival $clock $corner]}
    }
}

proc worst_gap {gaps} {
    tcl::mathfunc::max {*}[lmap gap $gaps { expr {abs($gap)} }]
}

proc pad_clock_root {name aims} {
    global cts
    set block [ord::get_db_block]
    set clock [get_clocks $name]
    set port [lindex [get_property $clock sources] 0]
    if {$port eq "" || [$block findBTerm [get_full_name $port]] eq "NULL"} {
        fail "clock $name has no port to pad its tree from"
    }
    set root_net [[$block findBTerm [get_full_name $port]] getNet]
    set root ""
    foreach iterm [$root_net getITerms] {
        if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
            set root [get_cells [[$iterm getInst] getName]]
        }
    }
    if {$root eq ""} {
        fail "clock $name has no root buffer on its port's net"
    }
    set gaps [arrival_gaps $aims $name]
    set before [lmap corner {slow fast} { mean_clock_arrival $name $corner }]
    set masters {}
    set buffers {}
    while {[llength $masters] < $cts(balance_max_buffers) && [tcl::mathfunc::min {*}$gaps] > 0} {
        set buffer [insert_buffer -buffer_cell [lindex $cts(balance_buffers) 0] -net [$root_net getName] \
            -buffer_name ${name}_balance -net_name ${name}_balance]
        set best ""
        foreach master $cts(balance_buffers) {
            replace_cell $buffer $master
            estimate_parasitics -placement
            set trial [arrival_gaps $aims $name]
            if {$best eq "" || [worst_gap $trial] < [worst_gap [lindex $best 1]]} {
                set best [list $master $trial]
            }
        }
        if {[worst_gap [lindex $best 1]] >= [worst_gap $gaps]} {
            remove_root_buffer [get_full_name $buffer]
            estimate_parasitics -placement
            break
        }
        replace_cell $buffer [lindex $best 0]
        lappend buffers $buffer
        lappend masters [lindex $best 0]
        estimate_parasitics -placement
        set gaps [arrival_gaps $aims $name]
    }

    # Buffer sizes mix SS and FF delays differently, so each buffer in turn,
    # and the tree's root buffer, takes the other sizes while one brings the
    # two corners closer to aim.
    set root_master [get_property [get_lib_cells -of_objects $root] name]
    set choices [lmap buffer $buffers master $masters { list $buffer $master $cts(balance_buffers) }]
    lappend choices [list $root $root_master $cts(root_buffers)]
    for {set round 0} {$round < $cts(aim_rounds)} {incr round} {
        set improved 0
        for {set index 0} {$index < [llength $choices]} {incr index} {
            lassign [lindex $choices $index] buffer current options
            foreach master $options {
                if {$master eq $current} continue
                replace_cell $buffer $master
                estimate_parasitics -placement
                set trial [arrival_gaps $aims $name]
                if {[worst_gap $trial] < [worst_gap $gaps]} {
                    set gaps $trial
                    set current $master
                    lset choices $index 1 $master
                    set improved 1
                } else {
                    replace_cell $buffer $current
                }
            }
        }
        estimate_parasitics -placement
        if {!$improved} break
    }
    set masters [lmap choice [lrange $choices 0 end-1] { lindex $choice 1 }]
    set root_master [lindex $choices end 1]
    foreach buffer $buffers {
        set_dont_touch $buffer
    }
    set after [lmap corner {slow fast} { mean_clock_arrival $name $corner }]
    set line [format "clock aim: %s has %s ahead of its %s root; its mean arrival is %.1f ps at SS and %.1f ps at FF against aims of %.1f and %.1f (%.1f and %.1f before)" \
        $name [expr {[llength $masters] ? [join $masters {, }] : "no buffer"}] $root_master {*}$after \
        [dict get $aims slow] [dict get $aims fast] {*}$before]
    if {[worst_gap $gaps] > $cts(aim_limit)} {
        fail $line
    }
    return $line
}

# A trial buffer at a clock's root goes again, its loads back on its input net.
proc remove_root_buffer {name} {
    set block [ord::get_db_block]
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [$inst findITerm Y]
    set net [$output getNet]
    foreach iterm [$net getITerms] {
        if {$iterm eq $output} continue
        $iterm disconnect
        $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
}

set balance_lines {}
foreach clock [all_clocks] {
    set name [get_name $clock]
    set aims [dict create]
    foreach corner {slow fast} {
        dict set aims $corner [expr {[dict get $cts(aim) $name $corner] + [dict get $cts(aim_estimate) $name $corner]}]
    }
    lappend balance_lines [pad_clock_root $name $aims]
}
detailed_placement
estimate_parasitics -placement

# scan order
# The chains are ordered again by the leaves of the finished trees, before
# hold repair sees them.
foreach line [order_scan_chains] {
    lappend balance_lines $line
}
detailed_placement
estimate_parasitics -placement
write_chain_order $run(reports)/chains.txt 4_cts

# constraints behind the tree
# Port delays now count from the register nearest the mean arrival, and
# release 1.1's port timing joins them as targets (util.tcl).
set ::port_target_margins [list $cts(setup_margin) $cts(hold_margin)]
read_flow_constraints $run(func_sdc)
estimate_parasitics -placement

# repair
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] 1
}
repair_design
repair_timing -setup -setup_margin $cts(setup_margin)
set after_setup [dict create]
foreach inst [$block getInsts] {
    dict set after_setup [$inst getName] 1
}
repair_timing -hold -hold_margin $cts(hold_margin) {*}[tool_options repair_hold]
detailed_placement
estimate_parasitics -placement
if {[catch {check_placement -verbose -report_file_name $run(reports)/4_cts.legality.rpt} message]} {
    fail "the placement is not legal: $message (see $run(reports)/4_cts.legality.rpt)"
}
connect_supplies

# hold buffers
set hold_buffers 0
set at_macros 0
foreach inst [$block getInsts] {
    if {[dict exists $after_setup [$inst getName]]} continue
    incr hold_buffers
    set output [output_of $inst]
    if {$output eq "" || [$output getNet] eq "NULL"} continue
    foreach sink [[$output getNet] getITerms] {
        if {[[[$sink getInst] getMaster] isBlock]} {
            incr at_macros
            break
        }
    }
}

write_stage 4_cts

# report
set report [open $run(reports)/4_cts.rpt w]
puts $report "# clock trees and repair, placement estimates"
foreach corner {slow fast} {
    foreach line [timing_summary max $corner] {
        puts $report $line
    }
    foreach line [timing_summary min $corner] {
        puts $report $line
    }
}
puts $report "hold buffers: $hold_buffers, $at_macros of them drive macro pins"
puts $report "cells: [cell_count]"
foreach clock {clk cfg_clk} {
    foreach corner {slow fast} {
        set clock_pins [all_registers -clock $clock -clock_pins -edge_triggered]
        set low ""
        set high ""
        foreach pin $clock_pins {
            if {[get_property [get_cells -of_objects $pin] is_macro]} continue
            set value [latency $pin $corner]
            if {$value eq ""} continue
            set low [expr {$low eq "" ? $value : min($low, $value)}]
            set high [expr {$high eq "" ? $value : max($high, $value)}]
        }
        puts $report [format "%-8s %-5s latency mean %.1f ps, registers %.1f to %.1f ps" $clock $corner \
            [mean_clock_arrival $clock $corner] $low $high]
    }
}
foreach line [concat $gate_lines $balance_lines $macro_lines] {
    puts $report $line
}
dict for {inst macro_pins} $macro_clock_pins {
    set pin [get_pins [[lindex $macro_pins 0] getName]]
    puts $report [format "macro %-40s clock %.1f ps slow, %.1f ps fast" [$inst getName] \
        [latency $pin slow] [latency $pin fast]]
}
set worst 0.0
set outside 0
set offsets [port_offsets]
foreach entry $offsets {
    lassign $entry cell clock slow fast
    set worst [expr {max($worst, abs($slow), abs($fast))}]
    if {max(abs($slow), abs($fast)) > $cts(port_window)} {
        incr outside
    }
}
puts $report [format "port registers: %d, worst %.1f ps from the mean, %d over %.0f ps; %d delayed, %d moved up" \
    [llength $offsets] $worst $outside $cts(port_window) $delayed $raised]
close $report
puts "cts: [join [timing_summary max slow] {; }]"
puts "cts: hold buffers $hold_buffers, $at_macros at macro pins"
foreach line $gate_lines {
    puts "cts: $line"
}
foreach line $balance_lines {
    puts "cts: $line"
}
