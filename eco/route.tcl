# The change in metal only: a scratch session from the start's DEF with the
# cuts of eco/cuts.tsv made (eco/cut.py), in which the change's pins are
# connected, every other net is held as it stands (its wires made special, so
# that the router neither moves nor reroutes them), what stays of a cut net's
# wire is held too, on a special net of its own, and only the changed nets
# are routed, on M2 and M3 with the pins on M1.
# The routed wiring of the changed nets is written to a DEF of its own, which
# eco/splice.py joins into the start's DEF; nothing else of this session is
# kept.

source flow/util.tcl
source [from_environment ECO_REVISION_FILE eco/revision.tcl]

set start [from_environment ECO_START_DEF build/eco2/route/start_cut.def]
set cuts_file [from_environment ECO_CUTS eco/cuts.tsv]
set value [expr {[from_environment ECO_REVISION $revision(base)]}]
set out [from_environment ECO_ROUTE_OUT build/eco2/route]
file mkdir $out

read_physical
read_def $start
set block [ord::get_db_block]

set changed [apply_revision $block $value]
puts "eco: revision [format 0x%02X $value], [llength $changed] nets changed: [join $changed { }]"

# No clock net may be among them: none may carry the clock type or reach a
# clock pin.
foreach name $changed {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
        fail "the change would route the clock net $name again"
    }
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
            fail "the change would route $name again, which reaches the clock pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
    }
}
set channel [open $out/changed_nets.txt w]
puts $channel [join $changed "\n"]
close $channel

# the nets that are cut
set cut_nets {}
set channel [open $cuts_file]
foreach line [split [read $channel] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} continue
    set name [lindex [split $line \t] 0]
    if {$name ni $cut_nets} {
        lappend cut_nets $name
    }
}
close $channel
foreach name $cut_nets {
    if {$name ni $changed} {
        fail "the cut net $name is not among the changed nets"
    }
}

# Hold every other net: its wire becomes special wiring of the same shapes.
# A cut net's remaining wire goes to a special net of its own, and the net
# itself is routed anew, as the other changed nets are.
set held 0
set shapes 0
set shape [odb::new_dbShape]
set iterator [odb::new_dbWireShapeItr]
foreach net [$block getNets] {
    set name [$net getName]
    if {$name in $changed && $name ni $cut_nets} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        continue
    }
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set holder $net
    if {$name in $cut_nets} {
        set holder [odb::dbNet_create $block eco2_hold$name]
        $holder setSigType SIGNAL
    }
    set swire [odb::dbSWire_create $holder ROUTED]
    odb::dbWireShapeItr_begin $iterator $wire
    while {[odb::dbWireShapeItr_next $iterator $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            odb::dbSBox_create $swire $via $x $y NONE
        } else {
            odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
        }
        incr shapes
    }
    odb::dbWire_destroy $wire
    $holder setSpecial
    incr held
}
puts "eco: $held nets held as special wiring, $shapes shapes"

# the flow's guards: V1 around the supply vias, M5 over the macros' pin columns
set guards [raise_route_guards]

set_routing_layers -signal M2-M3
global_route -guide_file $out/route.guide -allow_congestion -verbose
detailed_route -output_drc $out/route.drc.rpt -bottom_routing_layer M2 -top_routing_layer M3 -verbose 1
lower_route_guards $guards

# A cut net's kept wire and its new wiring meet at the net's driver, which
# the router takes for two nets here: a marker whose nets are only such a
# pair is set apart, and the final layout is checked again with one net.
set channel [open $out/route.drc.rpt]
set text [read $channel]
close $channel
set kept {}
set paired 0
foreach marker [lrange [split [regsub -all {violation type: } $text \x01] \x01] 1 end] {
    set nets [lsort -unique [regexp -all -inline {net:\S+} $marker]]
    set bases [lsort -unique [lmap source $nets {regsub {^net:(eco2_hold)?} $source {}}]]
    if {[llength $bases] == 1 && [lindex $bases 0] in $cut_nets && [lsearch $nets net:eco2_hold*] >= 0} {
        incr paired
        continue
    }
    append kept "violation type: $marker"
}
set channel [open $out/route.drc.kept.rpt w]
puts -nonewline $channel $kept
close $channel
lassign [count_markers $out/route.drc.kept.rpt] violations notch_markers
puts "eco: detailed route of the changed nets, $violations violations ($paired markers between a cut net's kept and new wiring set apart, $notch_markers on the notch's edge)"

write_def $out/scratch.def
if {$violations > 0} {
    fail "$violations router violations remain (see $out/route.drc.rpt)"
}
puts "eco: routed wiring of the changed nets in $out/scratch.def"
