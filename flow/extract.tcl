# Parasitics of the final layout for the hand-off views, extracted from the
# DEF by OpenROAD in the way sign-off extracts them

source flow/settings.tcl
source $run(platform)

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
    read_lef $lef
}
read_def $run(out)/6_final.def

# via resistance of the kit's RC settings, in kohm there and in ohm on the layers
set source [open $SET_RC_TCL]
set vias 0
foreach line [split [read $source] "\n"] {
    if {[regexp {^set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> layer resistance]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$resistance * 1000.0}]
        incr vias
    }
}
close $source
if {$vias != 6} {
    puts "FLOW-ERROR: $vias via resistances in $SET_RC_TCL, not 6"
    exit 1
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $KIT_DIR/rcx_patterns.rules
write_spef $run(out)/6_final.handoff.spef
puts "final: hand-off parasitics of [llength [[ord::get_db_block] getNets]] nets written"
