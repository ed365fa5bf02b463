# Drop-in check of release 2.0 against release 1.1: the block's configuration
# with a [frozen] table whose start is release 1.1's final layout as make
# release-1.1 rebuilds it. Run with --only frozen and a folder of its own.
include = ["signoff/arl.limits.toml", "signoff/arl_block.toml"]
name = "arl_dropin"
design = "design.json"
patience = 3

[vars]
build = "build"
release11 = "build/release-1.1/src/build/eco1/pnr/6_final.def"

[files]
synth = "$build/synth/arl.v"
def = "$build/pnr/6_final.def"
gds = "$build/pnr/6_final.gds"

[frozen]
start = "$release11"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 2.0 replaces release 1.1 in the chip's next base-layer revision: the outline and every pin's layer, shape, place and order stay, while the cells are placed anew"
