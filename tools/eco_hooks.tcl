# Checks of laypnr's own for the ECO's final layout, sourced by eco/final.tcl

# the router's rule check of the layout as it stands, routing nothing
proc route_check {report} {
    detailed_route -check_only -output_drc $report -verbose 1
}

# opens, dead ends, loops and joints of the wiring, by metal alone: a list
# of {kind net layer} for each fault
proc wiring_faults {} {
    tee -quiet -variable text {check_wiring -verbose}
    set faults {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\w+) (\S+) (M\d|V\d) \(} $line -> kind net layer]} {
            lappend faults [list $kind $net $layer]
        } elseif {[regexp {check_wiring: (\d+) faults} $line -> count]} {
            set total $count
        }
    }
    if {![info exists total] || $total != [llength $faults]} {
        error "the wiring check's fault list could not be read"
    }
    return $faults
}
