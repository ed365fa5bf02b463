# Layout picture from a stage's DEF (openroad with QT_QPA_PLATFORM=offscreen)
# words: stage name, e.g. 3_place

source flow/settings.tcl
source $run(platform)
set stage [lindex $argv 0]
if {[info exists ::env(PICTURE_STAGE)]} {
    set stage $::env(PICTURE_STAGE)
}

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
    read_lef $lef
}
read_def $run(out)/$stage.def
gui::fit
set die [[ord::get_db_block] getDieArea]
set frame 3.0
set area [list -$frame -$frame [expr {[ord::dbu_to_microns [$die xMax]] + $frame}] [expr {[ord::dbu_to_microns [$die yMax]] + $frame}]]

gui::set_display_controls "Instances/Physical/*" visible true
gui::set_display_controls "Misc/Instances/Pin Names" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Blockages/*" visible true
save_image -area $area -resolution 0.15 [file normalize $run(reports)/$stage.png]

# small copy for the README
save_image -area $area -resolution 0.4 [file normalize $run(reports)/$stage.small.png]

# power grid alone
gui::set_display_controls "Layers/*" visible false
foreach layer {M5 M6 M7} {
    gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Instances/*" visible false
save_image -area $area -resolution 0.15 [file normalize $run(reports)/$stage.grid.png]
