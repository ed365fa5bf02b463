# Sign-off configuration of the ARL, one flat level
include = ["signoff/arl.limits.toml", "signoff/arl_block.toml"]
design = "$src/design.json"
patience = 3

# build folder of the layout under judgement (-D build=FOLDER for a trial),
# and the copy with the patched bench (make bench-source)
[vars]
build = "build"
src = "build/src"

[files]
synth = "$build/synth/arl.v"
def = "$build/pnr/6_final.def"
gds = "$build/pnr/6_final.gds"

[[coverage.exclude]]
module = "arl_departure"
text = ["dither <= (dither == 17'd0) ? 17'd1 : {dither[6:0], dither[16:7] ^ dither[13:4]};"]
reason = "the LFSR leaves reset at 1 and never steps from a nonzero state to 0; only scan can load the zero state, and the bench does not shift"

# Release 2.0's targets that sign-off has figures for. Timing keeps release
# 1.1's margins, and the chip's flat timing rests on the mean register
# arrivals, which stay within 5 ps of release 1.1's (261.4 and 271.8 ps at
# SS, 159.2 and 154.3 ps at FF, both modes alike).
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
