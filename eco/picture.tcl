# Picture of the change: release 2.1's layout around the changed nets, their
# wiring highlighted over the cells (openroad with QT_QPA_PLATFORM=offscreen)

source flow/settings.tcl
source $run(platform)

read_lef $TECH_LEF
foreach lef [concat $CELL_LEFS $MACRO_LEFS] {
    read_lef $lef
}
read_def $run(out)/6_final.def
set block [ord::get_db_block]

# the changed nets, and the box around the cells that they join
set channel [open $::env(ECO_NETS)]
set names [split [string trim [read $channel]] "\n"]
close $channel
set x1 ""
foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        puts "FLOW-ERROR: no net $name in the layout"
        exit 1
    }
    foreach iterm [$net getITerms] {
        set box [[$iterm getInst] getBBox]
        if {$x1 eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
        } else {
            set x1 [expr {min($x1, [$box xMin])}]
            set y1 [expr {min($y1, [$box yMin])}]
            set x2 [expr {max($x2, [$box xMax])}]
            set y2 [expr {max($y2, [$box yMax])}]
        }
    }
    select -type Net -name $name -highlight 0
}
set frame 2.0
set area [list [expr {[ord::dbu_to_microns $x1] - $frame}] [expr {[ord::dbu_to_microns $y1] - $frame}] \
    [expr {[ord::dbu_to_microns $x2] + $frame}] [expr {[ord::dbu_to_microns $y2] + $frame}]]

gui::set_display_controls "Misc/Instances/Pin Names" visible false
gui::set_display_controls "Misc/Instances/Names" visible false
gui::set_display_controls "Tracks/*" visible false
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 V1 M2 V2 M3} {
    gui::set_display_controls "Layers/$layer" visible true
}
save_image -area $area -resolution 0.06 [file normalize $::env(ECO_PICTURE)]
puts "picture: $::env(ECO_PICTURE), area $area um"
