# Sign-off configuration of the ARL, one flat level
include = "signoff/arl.limits.toml"
design = "design.json"
patience = 3

# clk and cfg_clk come from one generator, cfg_clk divided by two and rising with clk
related_clocks = [["clk", "cfg_clk"]]

[files]
synth = "build/synth/arl.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[platform]
lef = ["build/platform/asap7_tech_7m.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef", "$FLOW_HOME/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef"]

# modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# macros, with our own behavioural models
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.sv"]

[[crossing]]
scheme = "reset"
from = ["rst_n", "cfg_rst_n"]
modes = ["func"]
reason = "both resets are asynchronous at the pins and pass a two-flop synchronizer in their own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the layout flow swaps in scan flops and stitches the eight chains; scan_out is tied low in the RTL"

[[macro]]
name = "fakeregfile_32x46"
model = ["tb/models/fakeregfile_32x46.sv"]

# coverage
[[coverage.exclude]]
module = "arl_grant"
text = ["move_member[2] = move_fill[2] ? push_member : queue_member[2];"]
reason = "a push into the third queue entry needs a full FIFO, but the loop departs only when it finds fewer than four grants at phase 0 and nothing else pushes before phase 6"
