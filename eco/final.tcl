# Final database and netlist of the change, from its spliced DEF, which stays
# the layout's DEF as it is; then the figures of the routed layout, as the
# main flow's final stage gives them.

source flow/util.tcl

# the router's own checks come from a hook file (ECO_HOOKS); without one the
# stage fails, since its layout would go unchecked
if {![info exists ::env(ECO_HOOKS)] || $::env(ECO_HOOKS) eq ""} {
    fail "no hook file for the router's checks (ECO_HOOKS)"
}
source $::env(ECO_HOOKS)

read_physical
read_libraries {slow fast}
read_def $run(out)/6_final.def
set ::clock_tree_built 1
read_flow_constraints $run(func_sdc)
set_propagated_clock [all_clocks]
source $SET_RC_TCL

check_supply_pins
if {[catch {check_placement -verbose -report_file_name $run(reports)/6_final.legality.rpt} message]} {
    fail "the placement is not legal: $message (see $run(reports)/6_final.legality.rpt)"
}
# the router's checks of the spliced layout, each net whole: rules (the
# notch's edge markers apart, as in the flow's routing stage) and wiring
# The kept wire of a cut net (eco/cuts.tsv) ends where its pins moved away:
# its dead ends are the change's, and are counted apart.
set cut_nets {}
set channel [open [from_environment ECO_CUTS eco/cuts.tsv]]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    lappend cut_nets [lindex [split $line \t] 0]
}
close $channel
set cut_nets [lsort -unique $cut_nets]
route_check $run(reports)/6_final.drc.rpt
set channel [open $run(reports)/6_final.drc.rpt]
set text [read $channel]
close $channel
set kept {}
set dead_ends 0
foreach marker [lrange [split [regsub -all {violation type: } $text \x01] \x01] 1 end] {
    set nets [lsort -unique [regexp -all -inline {net:\S+} $marker]]
    if {[string match DeadEnd* $marker] && [llength $nets] == 1 && [string range [lindex $nets 0] 4 end] in $cut_nets} {
        incr dead_ends
        continue
    }
    append kept "violation type: $marker"
}
set channel [open $run(reports)/6_final.drc.kept.rpt w]
puts -nonewline $channel $kept
close $channel
lassign [count_markers $run(reports)/6_final.drc.kept.rpt] violations notch_markers
puts "final: the router's check: $violations violations; apart: $dead_ends dead ends of the cut nets' kept wire, $notch_markers markers on the notch's edge"
if {$violations > 0} {
    fail "$violations rule violations in the spliced layout (see $run(reports)/6_final.drc.kept.rpt)"
}
set faults {}
set wire_dead_ends 0
foreach fault [wiring_faults] {
    lassign $fault kind net layer
    if {$kind eq "DeadEnd" && $net in $cut_nets} {
        incr wire_dead_ends
    } else {
        lappend faults $fault
    }
}
puts "final: the wiring check: [llength $faults] faults; apart: $wire_dead_ends dead ends of the cut nets' kept wire"
if {[llength $faults] > 0} {
    fail "[llength $faults] wiring faults in the spliced layout, such as [lrange $faults 0 4]"
}
write_db $run(out)/6_final.odb
write_verilog $run(out)/6_final.v

extract_parasitics -ext_model_file $KIT_DIR/rcx_patterns.rules
write_spef $run(out)/6_final.spef
read_spef $run(out)/6_final.spef

set report [open $run(reports)/6_final.rpt w]
puts $report "# final layout of the change, extracted with the kit's rules"
foreach corner {slow fast} {
    foreach line [concat [timing_summary max $corner] [timing_summary min $corner]] {
        puts $report $line
    }
}
puts $report "slew, capacitance, fanout violations: [sta::max_slew_violation_count], [sta::max_capacitance_violation_count], [sta::max_fanout_violation_count]"
puts $report "cells: [cell_count]"
close $report
puts "final: [join [timing_summary max slow] {; }]"
