# Hand-off views of the routed block: the abstract and one timing model a corner

source flow/util.tcl

set corner $::env(VIEW_CORNER)
set views $run(out)/views
file mkdir $views

# Each corner gets a session of its own, because with both corners loaded the
# fast model takes the slow clock-to-output and would hide hold misses at the
# chip level.
read_physical
read_libraries [list $corner]
read_db $run(out)/6_final.odb

# The model's arcs must not include the driving cell of the clock and data
# ports, which the chip's own timing adds, so its lines come out of the SDC.
set source [open $run(func_sdc)]
set constraints [read $source]
close $source
set view_sdc $views/arl_func_$corner.sdc
set target [open $view_sdc w]
foreach line [split $constraints "\n"] {
    if {![string match "set_driving_cell *" $line]} {
        puts $target $line
    }
}
close $target

set ::clock_tree_built 1
read_flow_constraints $view_sdc
set_propagated_clock [all_clocks]
read_spef $run(out)/6_final.handoff.spef

write_timing_model -library_name arl_$corner -cell_name arl $views/arl_$corner.lib

# area and leakage
# The model's area becomes the L's, the footprint the chip must leave, and
# its leakage is this corner's. The memories are stand-ins with typical views
# only, so their share of either is an estimate, which the model says.
tee -quiet -variable power_text {report_power -format json}
foreach group {Total Macro} {
    if {![regexp "\"$group\"\\s*:\\s*\\{\[^\\}\]*\"leakage\"\\s*:\\s*(\[0-9.eE+-\]+)" $power_text -> leakage($group)]} {
        fail "no $group leakage in the power report"
    }
}
set die [[ord::get_db_block] getDieArea]
set width [um [$die xMax]]
set height [um [$die yMax]]
set footprint [expr {$width * $height * (1 - (1 - $floorplan(notch)) ** 2)}]
set memory_area 0.0
set cell_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set memory_area [expr {$memory_area + $area}]
    } elseif {![$master isFiller] && [$master getType] ne "CORE_WELLTAP" && ![string match ENDCAP* [$master getType]]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set source [open $views/arl_$corner.lib]
set model [read $source]
close $source
set note [format {/* Footprint of the L %.1f um2; cells %.1f um2 and memories %.1f um2 (estimate, stand-in views). */} \
    $footprint $cell_area $memory_area]
set leakage_note [format {/* Leakage %.4f mW at this corner, of which memories %.4f mW (estimate, typical views only). */} \
    [expr {$leakage(Total) * 1e3}] [expr {$leakage(Macro) * 1e3}]]
set edited [regsub {\n    area : [0-9.]+;} $model [format "\n    %s\n    area : %.3f;\n    %s\n    cell_leakage_power : %.1f;" \
    $note $footprint $leakage_note [expr {$leakage(Total) * 1e12}]] model]
if {$edited != 1} {
    fail "no area line in the timing model"
}
set target [open $views/arl_$corner.lib w]
puts -nonewline $target $model
close $target
puts [format "views: arl_%s.lib area %.1f um2, leakage %.4f mW (memories %.4f mW)" $corner $footprint \
    [expr {$leakage(Total) * 1e3}] [expr {$leakage(Macro) * 1e3}]]

# abstract with the M7 supply pins, once
# The abstract writer obstructs the whole die box, so its boxes are cut back
# to the L, which leaves the notch free for the neighbour's memory.
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $views/arl.lef
    set die [[ord::get_db_block] getDieArea]
    set width [format %g [um [$die xMax]]]
    set height [format %g [um [$die yMax]]]
    set notch_x [format %g [expr {$width * $floorplan(notch)}]]
    set notch_y [format %g [expr {$height * $floorplan(notch)}]]
    set source [open $views/arl.lef]
    set abstract [read $source]
    close $source
    set box "RECT  0 0 $width $height ;"
    set boxes [regexp -all -- [string map {. \\.} $box] $abstract]
    if {$boxes == 0} {
        fail "the abstract has no obstruction over the die box ($box)"
    }
    set l_shape "RECT  0 0 $notch_x $height ;\n     RECT  $notch_x 0 $width $notch_y ;"
    set target [open $views/arl.lef w]
    puts -nonewline $target [string map [list $box $l_shape] $abstract]
    close $target
    puts "views: arl.lef written, $boxes obstructions cut to the L"
}
puts "views: arl_$corner.lib written"
