# Constraints of one mode for the chip, written out by the timer on the final
# layout, so that the port budgets name their reference pins and need none of
# the sign-off procedures that the project's SDC sources

source flow/util.tcl

set mode $::env(VIEW_MODE)
set views $run(out)/views
file mkdir $views

read_physical
read_libraries {slow}
read_db $run(out)/6_final.odb
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
write_sdc $views/arl_$mode.sdc
puts "views: arl_$mode.sdc written"
