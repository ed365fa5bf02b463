# Parasitics of a routed stage's DEF, extracted by OpenROAD in the way
# sign-off extracts them: the hand-off views' (6_final by default), and the
# routed stages' own, which they read back to time as sign-off does

source flow/settings.tcl
source $run(platform)

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
    read_lef $lef
}
set stage [from_environment EXTRACT_STAGE 6_final]
set output [from_environment EXTRACT_SPEF $run(out)/$stage.handoff.spef]
read_def $run(out)/$stage.def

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
write_spef $output
puts "final: parasitics of $stage, [llength [[ord::get_db_block] getNets]] nets, written to $output"
