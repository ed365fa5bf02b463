# Scan flops in place of plain flops, chains left unstitched

source flow/util.tcl

read_physical
read_libraries slow
read_db $run(out)/1_floorplan.odb

set db [ord::get_db]
set block [ord::get_db_block]

set enable_port [$block findBTerm $scan(enable)]
if {$enable_port eq "NULL"} {
    fail "no port $scan(enable)"
}
set enable [$enable_port getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block $scan(enable)]
    $enable_port connect $enable
}

# Follows buffers and inverter pairs back from a net to the net that feeds
# them; an odd number of inverters gives no net.
proc source_net {net} {
    set inversions 0
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq "" || ![regexp {^(BUF|INV|HB)} [[$driver getMaster] getName] -> kind]} break
        set inputs [lmap iterm [$driver getITerms] {
            expr {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" ? [$iterm getNet] : [continue]}
        }]
        if {[llength $inputs] != 1} break
        if {$kind eq "INV"} {
            incr inversions
        }
        set net [lindex $inputs 0]
    }
    expr {$inversions % 2 ? "" : $net}
}

# clock gates
# The RTL's ICGs stay, and their test enable must come from scan_en, so that
# shift opens every gate and functional timing sees the gate pins.
set gates 0
set rewired 0
foreach inst [$block getInsts] {
    if {![regexp $scan(clock_gate) [[$inst getMaster] getName]]} continue
    incr gates
    set test [$inst findITerm $scan(clock_gate_test_pin)]
    set net [$test getNet]
    if {$net eq "NULL" || [source_net $net] ne $enable} {
        if {$net ne "NULL"} {
            $test disconnect
        }
        $test connect $enable
        incr rewired
    }
}

# flop swap
# The scan twin has the same outline and two more pins, which odb's
# swapMaster refuses, so each flop is made anew under its own name. Until
# the chains are stitched, each scan input takes its own flop's output, which
# keeps it timed and local.
set swapped 0
set kept {}
foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![[$inst getMaster] isSequential] || [[$inst getMaster] isBlock]} continue
    if {[regexp {^SDF} $master_name] || [regexp $scan(clock_gate) $master_name]} continue
    if {![regexp $scan(flop) $master_name]} {
        lappend kept "[$inst getName] ($master_name)"
        continue
    }
    set twin [$db findMaster [regsub $scan(flop) $master_name $scan(twin)]]
    if {$twin eq "NULL"} {
        lappend kept "[$inst getName] ($master_name)"
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL"} {
            dict set nets [[$iterm getMTerm] getName] [$iterm getNet]
        }
    }
    set placement [$inst getPlacementStatus]
    set location [$inst getLocation]
    set orientation [$inst getOrient]
    $inst rename "${name}_plain"
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
        [$flop findITerm $pin] connect $net
    }
    [$flop findITerm SE] connect $enable
    if {[dict exists $nets QN]} {
        [$flop findITerm SI] connect [dict get $nets QN]
    }
    if {$placement ne "NONE"} {
        $flop setOrient $orientation
        $flop setLocation {*}$location
        $flop setPlacementStatus $placement
    }
    odb::dbInst_destroy $inst
    incr swapped
}
if {[llength $kept]} {
    fail "[llength $kept] flops have no scan twin, such as [lrange $kept 0 4]"
}
if {$swapped == 0} {
    fail "no flop was swapped for a scan flop"
}

connect_supplies
read_constraints $run(func_sdc)
check_constrained 2_1_scan

set report [open $run(reports)/2_1_scan.rpt w]
puts $report "scan flops: $swapped swapped, unstitched (each scan input on its own flop's output)"
puts $report "clock gates: $gates, $rewired test enables moved onto $scan(enable)"
close $report
puts "scan: $swapped flops swapped, $gates clock gates ($rewired rewired)"

write_stage 2_1_scan
