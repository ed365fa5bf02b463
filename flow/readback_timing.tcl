# Port timing of one corner, read either from the hand-off timing model in a
# wrapper, as the chip's timer sees it, or from the routed block itself

source flow/util.tcl

set side [from_environment READBACK_SIDE model]
set corner [from_environment READBACK_CORNER slow]
set handoff [from_environment HANDOFF_OUT build/handoff]
set out [from_environment READBACK_OUT build/readback]
set spef [from_environment READBACK_SPEF $handoff/arl.spef]
file mkdir $out

# ports of the block, from the hand-off netlist's declarations
set ports {}
set source [open $handoff/arl.v]
set count 0
while {[gets $source line] >= 0 && [incr count] < 400} {
    if {[regexp {^\s*(input|output)\s+(\[(\d+):(\d+)\]\s+)?(\w+);} $line -> direction _ msb lsb name]} {
        if {$msb eq ""} {
            lappend ports $direction $name ""
        } else {
            lappend ports $direction $name "\[$msb:$lsb\]"
        }
    }
}
close $source
if {[llength $ports] == 0} {
    fail "no port declarations in $handoff/arl.v"
}

# design under timing
if {$side eq "model"} {
    tee -quiet -variable messages [list read_liberty $handoff/arl_$corner.lib]
    set warnings [regexp -all -inline -line {^\[WARNING.*$} $messages]
    set target [open $out/warnings_$corner.txt w]
    foreach warning $warnings {
        puts $target $warning
    }
    close $target
    puts "readback_timing: $corner model read with [llength $warnings] warnings"
    set wrapper $out/wrapper.v
    set target [open $wrapper w]
    set names {}
    set connections {}
    foreach {direction name range} $ports {
        lappend names $name
        lappend connections ".$name\($name\)"
    }
    puts $target "module chip ([join $names {, }]);"
    foreach {direction name range} $ports {
        puts $target "  $direction $range $name;"
    }
    puts $target "  arl block ([join $connections {, }]);"
    puts $target "endmodule"
    close $target
    read_verilog $wrapper
    link_design chip
} else {
    read_physical
    read_libraries [list $corner]
    read_verilog $handoff/arl.v
    link_design arl
    read_spef $spef
}

# constraints: the block's clocks, every port budgeted at zero against the
# clock at the block's pin, and the loads of the functional mode
create_clock -name clk -period 1176.47 [get_ports clk]
create_clock -name cfg_clk -period 2352.94 [get_ports cfg_clk]
set_propagated_clock [all_clocks]
set_load 5 [get_ports {evt_ready gnt_valid gnt_member* scan_out*}]
set_load 10 [get_ports {s_axi_awready s_axi_wready s_axi_bvalid s_axi_bresp* s_axi_arready s_axi_rvalid s_axi_rdata* s_axi_rresp*}]

# on-chip variation as the chip's constraints give it, on the model's arcs too
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
if {$side eq "block"} {
    set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_*}]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeregfile_*}]
}

# The model was written with scan_en free, so that the shift paths to the
# chains' ends are in it; only scan_en's own paths are left out.
set_false_path -from [get_ports scan_en]

proc port_clock {name} {
    expr {[string match s_axi_* $name] || $name eq "cfg_rst_n" ? "cfg_clk" : "clk"}
}

set inputs {}
set outputs {}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {$name in {clk cfg_clk}} continue
    if {[get_property $port direction] eq "input"} {
        set_input_delay 0 -clock [port_clock $name] $port
        lappend inputs $port
    } else {
        set_output_delay 0 -clock [port_clock $name] $port
        lappend outputs $port
    }
}

# one line a port: setup and hold needed at an input, or the latest and
# earliest clock-to-output at an output; "-" where no path is timed
proc path_value {kind args} {
    set paths [find_timing_paths {*}$args -group_path_count 1 -sort_by_slack]
    if {[llength $paths] == 0} {
        return "-"
    }
    set path [lindex $paths 0]
    set period [get_property [get_property $path endpoint_clock] period]
    switch $kind {
        setup { return [format %.1f [expr {$period - [get_property $path slack]}]] }
        hold { return [format %.1f [expr {-[get_property $path slack]}]] }
        arrival { return [format %.1f [get_property $path arrival]] }
    }
}

set table $out/ports_${side}_$corner.tsv
set target [open $table w]
puts $target "port\tdirection\tclock\tfirst\tsecond"
foreach port $inputs {
    set name [get_full_name $port]
    set setup [path_value setup -from $port -path_delay max]
    set hold [path_value hold -from $port -path_delay min]
    puts $target "$name\tinput\t[port_clock $name]\t$setup\t$hold"
}
foreach port $outputs {
    set name [get_full_name $port]
    set latest [path_value arrival -to $port -path_delay max]
    set earliest [path_value arrival -to $port -path_delay min]
    puts $target "$name\toutput\t[port_clock $name]\t$latest\t$earliest"
}
close $target

# clock arrival at the block's registers and memories, without derates, as
# the model's clock tree arcs give it
if {$side eq "block"} {
    unset_timing_derate
    set target [open $out/clocks_block_$corner.tsv w]
    puts $target "clock\tearliest\tlatest\tregisters\tmemories"
    foreach clock {clk cfg_clk} {
        set early {}
        set late {}
        set memories {}
        foreach pin [all_registers -clock $clock -clock_pins -rise_clock $clock] {
            set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
            if {[regexp {^ICG} [$master getName]]} continue
            if {[$master isBlock]} {
                lappend memories [get_property $pin arrival_min_rise]
                continue
            }
            lappend early [get_property $pin arrival_min_rise]
            lappend late [get_property $pin arrival_max_rise]
        }
        set early [lsort -real $early]
        set late [lsort -real $late]
        set memories [lsort -real $memories]
        puts [format "readback_timing: %s block %s clock arrival earliest %.1f latest %.1f ps at %d registers, earliest %s ps at %d memory clock pins" \
            $corner $clock [lindex $early 0] [lindex $late end] [llength $late] \
            [expr {[llength $memories] ? [format %.1f [lindex $memories 0]] : "-"}] [llength $memories]]
        set earliest [lindex [lsort -real [concat $early $memories]] 0]
        puts $target [format "%s\t%.1f\t%.1f\t%d\t%d" $clock $earliest [lindex $late end] [llength $late] [llength $memories]]
    }
    close $target
}
puts "readback_timing: $table written ([llength $inputs] inputs, [llength $outputs] outputs)"
