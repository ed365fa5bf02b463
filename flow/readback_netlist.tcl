# Read-back of the hand-off netlist, parasitics and constraints, one corner
# (READBACK_CORNER) and at most one mode (READBACK_MODE) a session

source flow/util.tcl

set handoff [from_environment HANDOFF_OUT build/handoff]
set netlist [from_environment READBACK_NETLIST $handoff/arl.v]
set spef [from_environment READBACK_SPEF $handoff/arl.spef]
set corner [from_environment READBACK_CORNER slow]
set mode [from_environment READBACK_MODE ""]
set out [from_environment READBACK_OUT build/readback]
set tag [join [concat $corner $mode] _]
file mkdir $out
set failures 0

proc note {text} {
    global tag
    puts "readback_netlist: $tag: $text"
}

proc miss {text} {
    global failures
    incr failures
    note "FAIL $text"
}

proc save {name text} {
    global out tag
    set channel [open $out/netlist_$tag.$name.rpt w]
    puts $channel $text
    close $channel
}

read_physical
read_libraries [list $corner]
read_verilog $netlist

# link
# A cell that no library defines stops the link at its first instance, so
# the reader's warnings are counted too.
set messages ""
set link_failed [catch {tee -quiet -variable messages [list link_design $run(top)]}]
set unresolved {}
foreach {- instance master} [regexp -all -inline -line {instance (\S+): no module (\S+) has been read} $messages] {
    lappend unresolved "$instance ($master)"
}
if {$link_failed || [llength $unresolved]} {
    puts -nonewline $messages
    note "FAIL link of $run(top) from $netlist: [llength $unresolved] unresolved cells: [join [lrange $unresolved 0 4] {, }]"
    exit 1
}

# instances by kind
set masters {}
foreach inst [[ord::get_db_block] getInsts] {
    dict incr masters [[$inst getMaster] getName]
}
set cells 0
set physical 0
set memories {}
set untimed {}
dict for {name count} $masters {
    set master [[ord::get_db] findMaster $name]
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER} || [string match ENDCAP* [$master getType]]} {
        incr physical $count
        continue
    }
    if {[$master isBlock]} {
        lappend memories "$name $count"
    } else {
        incr cells $count
    }
    if {![llength [get_lib_cells -quiet */$name]]} {
        lappend untimed "$name ($count)"
    }
}
note "[llength [get_cells *]] instances from $netlist: $cells standard cells, [join $memories {, }],\
    $physical taps and fillers; 0 unresolved cells"
if {[llength $untimed]} {
    miss "[llength $untimed] masters without a timing model: [join $untimed {, }]"
}

# parasitics
# A driver whose net has no load has no wire in the routed design and so no
# parasitics, which the timer lists as unannotated all the same; only
# drivers with loads count against the SPEF.
read_spef $spef
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
save annotation $annotation
if {![regexp {Found (\d+) unannotated drivers\.(.*)Found (\d+) partially unannotated drivers} $annotation -> \
        unannotated listing partial]} {
    miss "no counts in the annotation report"
    set unannotated 0
    set listing ""
    set partial 0
}
set without_net 0
set without_load 0
set loaded {}
foreach name [split [string trim $listing] \n] {
    set name [string trim $name]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
        set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
        lappend loaded "$name (not found)"
        continue
    }
    set net [get_nets -quiet -of_objects $pin]
    if {$net in {"" NULL}} {
        incr without_net
    } elseif {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] == 0 &&
              [llength [get_ports -quiet -of_objects $net -filter "direction == output"]] == 0} {
        incr without_load
    } else {
        lappend loaded "$name ([get_full_name $net])"
    }
}
note "parasitics from $spef: $unannotated unannotated drivers, $without_net without a net and $without_load\
    on a net without a load; [llength $loaded] nets with loads lack parasitics; $partial partly annotated"
if {[llength $loaded]} {
    miss "[llength $loaded] nets with loads lack parasitics: [join [lrange $loaded 0 9] {, }]"
}
if {$partial} {
    miss "$partial drivers are annotated in part"
}

# constraints of one mode
if {$mode ne ""} {
    set sdc [from_environment READBACK_SDC $handoff/arl_$mode.sdc]
    read_constraints $sdc
    tee -quiet -variable setup {check_setup -verbose}
    save check_setup $setup
    set findings [regexp -all -inline -line {^Warning: There (?:is|are) [0-9]+ .*$} $setup]
    set unconstrained 0
    set endpoints {}
    if {[regexp {There (?:is|are) ([0-9]+) unconstrained endpoints?\.\n?((?:  \S+\n?)*)} $setup -> unconstrained listing]} {
        set endpoints [regexp -all -inline {\S+} $listing]
    }
    note "$sdc: check_setup -verbose reports [expr {[llength $findings] ? [join $findings {; }] : {nothing}}]"

    # The timer lists an input port that drives nothing (the unused AXI
    # protection inputs) as an unconstrained endpoint, though no path ends
    # there; such ports are reported apart, and any other endpoint fails.
    set unused {}
    set others {}
    foreach name $endpoints {
        set port [get_ports -quiet $name]
        set net [expr {$port eq "" ? "" : [get_nets -quiet -of_objects $port]}]
        if {$port ne "" && [get_property $port direction] eq "input" &&
                ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0)} {
            lappend unused $name
        } else {
            lappend others $name
        }
    }
    if {[llength $endpoints] != $unconstrained} {
        miss "check_setup counts $unconstrained unconstrained endpoints but lists [llength $endpoints]"
    }
    note "[llength $unused] of them are input ports that drive nothing: [join $unused {, }]"
    if {[llength $others]} {
        miss "[llength $others] unconstrained endpoints: [join [lrange $others 0 9] {, }]"
    }

    # The memories' write clock pins (wclk), which start no arc, and pins
    # held by a constant end paths in the unconstrained group too, which
    # check_setup does not count.
    set ends {}
    if {![catch {tee -quiet -variable paths {report_checks -unconstrained -path_group unconstrained -format end \
            -group_path_count 100000}}]} {
        set ends [regexp -all -inline -line {^\S+(?= \()} $paths]
    }
    note "report_checks -unconstrained: [llength $ends] ends in the unconstrained group: [join $ends {, }]"
    note [format "worst setup slack %.1f ps, worst hold slack %.1f ps" [worst_slack -max] [worst_slack -min]]
}

if {$failures} {
    note "FAIL $failures faults"
    exit 1
}
note PASS
