# Sign-off configuration of release 2.1: the revision byte of the ID register,
# changed in metal only on release 2.0's routed layout (eco/eco.mk)
include = ["signoff/arl.limits.toml", "signoff/arl_block.toml"]
name = "arl_eco2"
design = "$eco/src/design.json"
patience = 3

# the change's folder and its start (the trial of another revision gives
# both with -D)
[vars]
eco = "build/eco2"
start = "build/pnr/6_final.def"

# The reference for equivalence is the patched RTL, synthesized only for that.
[files]
synth = "$eco/synth/arl.v"
def = "$eco/pnr/6_final.def"
gds = "$eco/pnr/6_final.gds"

[[coverage.exclude]]
module = "arl_departure"
text = ["dither <= (dither == 17'd0) ? 17'd1 : {dither[6:0], dither[16:7] ^ dither[13:4]};"]
reason = "the LFSR leaves reset at 1 and never steps from a nonzero state to 0; only scan can load the zero state, and the bench does not shift"

# The change starts from release 2.0's final layout, which make builds from
# the same files as the release and the ECO's first step holds to the release
# run's by its checksum. Only spare cells are used, each where it stands, and
# the new wiring lies on M1 to M3 with V1 and V2: the base layers, the clock
# tree and V3 to M7 stay as they are.
[frozen]
start = "$start"
keep = ["ports", "pins", "pin_order", "outline", "base_layers", "clock_tree"]
layers = ["V3", "M4", "V4", "M5", "V5", "M6", "V6", "M7"]
reason = "a metal-only revision of the released layout: no base-layer mask and no mask above M3 is made again"

# The change connects spare cells and moves pins; no cell is added, removed,
# moved or resized, and only the change's 33 nets (eco/revision.tcl) are
# routed again, none of them a clock net.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 33

# release 2.0's goals on timing, size and the mean register arrivals
[[goal]]
figure = "setup_slack_ns"
min = 0.030

[[goal]]
figure = "hold_slack_ns"
min = 0.010

[[goal]]
figure = "placed_cells"
max = 35000

[[goal]]
figure = "clock_arrival_clk_func_SS_ns"
min = 0.2564
max = 0.2664

[[goal]]
figure = "clock_arrival_clk_func_FF_ns"
min = 0.1542
max = 0.1642

[[goal]]
figure = "clock_arrival_cfg_clk_func_SS_ns"
min = 0.2668
max = 0.2768

[[goal]]
figure = "clock_arrival_cfg_clk_func_FF_ns"
min = 0.1493
max = 0.1593
