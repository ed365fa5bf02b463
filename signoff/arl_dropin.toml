# Drop-in check against release 2.1: the block's configuration with a
# [frozen] table whose start is release 2.1's final layout as make
# release-2.1-views rebuilds it. Run with --only frozen and a folder of its
# own.
include = ["signoff/arl.limits.toml", "signoff/arl_block.toml"]
name = "arl_dropin"
design = "$src/design.json"
patience = 3

[vars]
build = "build"
src = "build/src"
reference = "build/release-2.1/src/build/eco2/pnr/6_final.def"

[files]
synth = "$build/synth/arl.v"
def = "$build/pnr/6_final.def"
gds = "$build/pnr/6_final.gds"

[frozen]
start = "$reference"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 3.0 replaces release 2.1 as a drop-in: the outline and every pin's layer, shape, place and order stay, while the cells are placed anew"
