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
read_spef $run(out)/6_final.spef

write_timing_model -library_name arl_$corner -cell_name arl $views/arl_$corner.lib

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
