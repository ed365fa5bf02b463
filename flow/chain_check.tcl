# Scan chain tracing, shared by the chain stage and its test

proc is_repeater {inst} {
    regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc is_chain_gate {inst} {
    string match scan_out_gate_* [$inst getName]
}

# The input pins that a net reaches through buffers and inverters, each with
# the number of inversions on the way.
proc reached_pins {net} {
    set found {}
    set pending [list [list $net 0]]
    while {[llength $pending]} {
        lassign [lindex $pending 0] net inversions
        set pending [lrange $pending 1 end]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            if {[is_repeater $inst]} {
                set output [output_of $inst]
                if {$output ne "" && [$output getNet] ne "NULL"} {
                    set flip [string match INV* [[$inst getMaster] getName]]
                    lappend pending [list [$output getNet] [expr {$inversions + $flip}]]
                }
                continue
            }
            lappend found [list $iterm $inversions]
        }
    }
    return $found
}

# Follows each chain from scan_in to scan_out and returns a list of
# {index clock flops}; stops the run on a chain that breaks a rule.
proc trace_chains {} {
    global chains scan
    set block [ord::get_db_block]
    set problems {}
    set seen [dict create]
    set traced {}

    set flops 0
    foreach inst [$block getInsts] {
        if {[regexp $chains(flop) [[$inst getMaster] getName]]} {
            incr flops
        }
    }

    for {set index 0} {$index < $chains(count)} {incr index} {
        set port [$block findBTerm "scan_in\[$index\]"]
        set net [expr {$port eq "NULL" ? "NULL" : [$port getNet]}]
        if {$net eq "NULL"} {
            lappend problems "chain $index: scan_in\[$index\] drives nothing"
            continue
        }
        set order {}
        set clock ""
        set ending ""
        while {1} {
            set next {}
            foreach entry [reached_pins $net] {
                lassign $entry iterm inversions
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                set pin [[$iterm getMTerm] getName]
                if {([is_chain_gate $inst] && $pin eq "A") || ([regexp $chains(flop) $master] && $pin eq "SI")} {
                    lappend next $entry
                }
            }
            if {[llength $next] != 1} {
                lappend problems "chain $index: net [$net getName] after [llength $order] flops reaches [llength $next] scan inputs ([join [lmap e $next { [lindex $e 0] getName }] {, }])"
                break
            }
            lassign [lindex $next 0] iterm inversions
            if {$inversions % 2} {
                lappend problems "chain $index: an odd number of inverters after [llength $order] flops"
            }
            set inst [$iterm getInst]
            if {[is_chain_gate $inst]} {
                set ending $inst
                break
            }
            if {[dict exists $seen [$inst getName]]} {
                lappend problems "chain $index: [$inst getName] is already in chain [dict get $seen [$inst getName]]"
                break
            }
            dict set seen [$inst getName] $index
            set flop_clock [clock_of_flop $inst]
            if {$clock eq ""} {
                set clock $flop_clock
            } elseif {$flop_clock ne $clock} {
                lappend problems "chain $index: [$inst getName] is on $flop_clock, the chain on $clock"
            }
            lappend order $inst
            set net [[$inst findITerm QN] getNet]
            if {$net eq "NULL"} {
                lappend problems "chain $index: [$inst getName] drives no net"
                break
            }
        }
        if {$ending eq ""} {
            continue
        }

        # tail gate
        set gate_output [[$ending findITerm Y] getNet]
        set to_port 0
        if {$gate_output ne "NULL"} {
            foreach entry [reached_pins $gate_output] {
                lappend problems "chain $index: its gate also drives [[lindex $entry 0] getName]"
            }
            set pending [list $gate_output]
            while {[llength $pending]} {
                set net [lindex $pending 0]
                set pending [lrange $pending 1 end]
                foreach bterm [$net getBTerms] {
                    if {[$bterm getName] eq "scan_out\[$index\]"} {
                        set to_port 1
                    }
                }
                foreach iterm [$net getITerms] {
                    if {[$iterm isInputSignal] && [is_repeater [$iterm getInst]]} {
                        lappend pending [[output_of [$iterm getInst]] getNet]
                    }
                }
            }
        }
        if {!$to_port} {
            lappend problems "chain $index: its gate does not drive scan_out\[$index\]"
        }
        set enable [[$ending findITerm B] getNet]
        if {$enable eq "NULL" || [enable_source $enable] ne $scan(enable)} {
            lappend problems "chain $index: its gate is not enabled by $scan(enable)"
        }
        if {[llength $order] == 0} {
            lappend problems "chain $index holds no flop"
        }
        lappend traced [list $index $clock $order]
    }

    if {[dict size $seen] != $flops} {
        lappend problems "[dict size $seen] of $flops scan flops are in a chain"
    }

    # synchronizers
    # A first stage must be followed by its second stage, and its output may
    # reach nothing but that flop.
    foreach pair $chains(synchronizers) {
        lassign $pair first second
        set first_inst [find_register $first]
        set second_inst [find_register $second]
        if {$first_inst eq "" || $second_inst eq ""} {
            lappend problems "no synchronizer flops $first and $second"
            continue
        }
        set others {}
        foreach entry [reached_pins [[$first_inst findITerm QN] getNet]] {
            set iterm [lindex $entry 0]
            if {[$iterm getInst] ne $second_inst} {
                lappend others "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
            }
        }
        if {[llength $others]} {
            lappend problems "$first reaches [join $others {, }] besides $second"
        }
    }

    if {[llength $problems]} {
        foreach problem $problems {
            puts "chain check: $problem"
        }
        fail "[llength $problems] problems in the scan chains, such as: [lindex $problems 0]"
    }
    return $traced
}

# The port that clocks a flop, through clock gates and buffers
proc clock_of_flop {inst} {
    set net [[$inst findITerm CLK] getNet]
    for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [[lindex [$net getBTerms] 0] getName]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} break
        set input [$driver findITerm CLK]
        if {$input eq "NULL"} {
            set input [$driver findITerm A]
        }
        if {$input eq "NULL"} break
        set net [$input getNet]
    }
    return ""
}

# The port behind a net of the scan enable's tree, through buffers and
# inverter pairs; empty if the way inverts or ends elsewhere.
proc enable_source {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        if {[llength [$net getBTerms]]} {
            return [expr {$inversions % 2 ? "" : [[lindex [$net getBTerms] 0] getName]}]
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![is_repeater $driver]} {
            return ""
        }
        if {[string match INV* [[$driver getMaster] getName]]} {
            incr inversions
        }
        set net [[$driver findITerm A] getNet]
    }
    return ""
}

# A register by its RTL name, as synthesis named its flop (NAME$_DFF_P_ and the like)
proc find_register {name} {
    foreach inst [[ord::get_db_block] getInsts] {
        set plain [string map {\\ ""} [$inst getName]]
        if {$plain eq $name || [string first "$name\$" $plain] == 0} {
            return $inst
        }
    }
    return ""
}
