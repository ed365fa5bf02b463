# Clock arrival at every register and macro clock pin of a layout, at one corner
# openroad -exit -no_init scripts/clock_arrivals.tcl, with ARRIVAL_DEF, ARRIVAL_CORNER
# (slow or fast), ARRIVAL_OUT (a table), and ARRIVAL_SPEF or ARRIVAL_PARASITICS
# (extract or estimate)

proc setting {name {default ""}} {
    expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}
}
proc stop {message} {
    puts "ARRIVALS-ERROR: $message"
    exit 1
}

set def_file [setting ARRIVAL_DEF]
set corner [setting ARRIVAL_CORNER slow]
set out_file [setting ARRIVAL_OUT]
set sdc_file [setting ARRIVAL_SDC constraints/func.sdc]
set platform [setting ARRIVAL_PLATFORM build/platform/platform.tcl]
set spef_file [setting ARRIVAL_SPEF]
set parasitics [setting ARRIVAL_PARASITICS extract]
foreach file [list $def_file $sdc_file $platform] {
    if {$file eq "" || ![file readable $file]} {
        stop "can't read '$file'"
    }
}
if {$out_file eq ""} {
    stop "no ARRIVAL_OUT"
}
source $platform

# design
read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
    read_lef $lef
}
switch $corner {
    slow { set libraries $SLOW_LIB_FILES }
    fast { set libraries $FAST_LIB_FILES }
    default { stop "no corner $corner" }
}
foreach library $libraries {
    read_liberty $library
}
read_def $def_file
read_sdc $sdc_file

# The tree is measured as built, so the on-chip variation derates of the
# constraints are taken off again.
unset_timing_derate
set_propagated_clock [all_clocks]

# parasitics
source $SET_RC_TCL
if {$spef_file ne ""} {
    if {![file readable $spef_file]} {
        stop "can't read $spef_file"
    }
    read_spef $spef_file
    set source "SPEF"
} elseif {$parasitics eq "extract"} {
    set rules [setting ARRIVAL_RCX_RULES $KIT_DIR/rcx_patterns.rules]
    if {![file readable $rules]} {
        stop "can't read the extraction rules $rules"
    }
    define_process_corner -ext_model_index 0 X
    # The timer sees extracted parasitics only once they are read back.
    set extracted [file rootname $out_file].spef
    if {[catch {extract_parasitics -ext_model_file $rules} message] || [catch {write_spef $extracted} message]} {
        stop "extraction failed: $message"
    }
    read_spef $extracted
    set source "extracted"
} elseif {$parasitics eq "estimate"} {
    estimate_parasitics -placement
    set source "estimated from placement"
} else {
    stop "ARRIVAL_PARASITICS is '$parasitics', not extract or estimate"
}

# Every net of the clock trees must have parasitics; extraction of a layout
# without routes only warns and leaves ideal wires.
tee -quiet -variable annotation {report_parasitic_annotation -report_unannotated}
set unannotated [dict create]
foreach line [split $annotation \n] {
    set name [string map {\\ ""} [string trim $line]]
    if {$name ne "" && ![string match "Found *" $name]} {
        dict set unannotated $name 1
    }
}
set tree_drivers [dict create]
set seen_nets [dict create]
foreach pin [all_registers -clock_pins] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {$net ne "NULL" && ![dict exists $seen_nets [$net getName]]} {
        dict set seen_nets [$net getName] 1
        set next "NULL"
        foreach bterm [$net getBTerms] {
            dict set tree_drivers [$bterm getName] 1
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isOutputSignal]} continue
            set driver [$iterm getInst]
            dict set tree_drivers "[string map {\\ ""} [$driver getName]]/[[$iterm getMTerm] getName]" 1
            foreach input {CLK A} {
                set input_iterm [$driver findITerm $input]
                if {$input_iterm ne "NULL"} {
                    set next [$input_iterm getNet]
                    break
                }
            }
        }
        set net $next
    }
}
set bare [lmap name [dict keys $tree_drivers] { expr {[dict exists $unannotated $name] ? $name : [continue]} }]
if {[llength $bare]} {
    stop "[llength $bare] of [dict size $tree_drivers] clock tree nets have no parasitics ($source), such as [lindex $bare 0]"
}

# arrivals
# Clock gates are part of the tree, so only flops and macros count as sinks.
# The timer lists only the read clocks of the register files among its
# registers, so macro clock pins are found by the clocks that reach them.
proc write_arrival {out clock_name kind pin} {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e20} {
        stop "no clock arrival at [get_full_name $pin]"
    }
    puts $out [format "%s\t%s\t%s\t%.2f" $clock_name $kind [get_full_name $pin] $arrival]
}

set out [open $out_file w]
puts $out "# corner $corner, parasitics $source"
set count 0
foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    foreach pin [all_registers -clock $clock_name -clock_pins -rise_clock $clock_name] {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {[$master isBlock] || [regexp {^ICG} [$master getName]]} continue
        write_arrival $out $clock_name register $pin
        incr count
    }
}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} continue
        set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
        if {$pin eq "NULL" || $pin eq "" || ![get_property $pin is_clock]} continue
        foreach clock [get_property $pin clocks] {
            write_arrival $out [get_name $clock] macro $pin
            incr count
        }
    }
}
close $out
puts "arrivals: $count clock pins at the $corner corner, parasitics $source"
