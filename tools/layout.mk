# Place and route with laypnr, for the layout stages of flow/layout.mk
LAYOUT_TOOL := laypnr -exit
# laypnr's own options (the tree's skew bound) for the plain OpenROAD steps
LAYOUT_HOOKS := tools/layout_hooks.tcl
# laypnr's own checks of release 2.1's final layout (eco/final.tcl, at its commit)
ECO_HOOKS := tools/eco_hooks.tcl
