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

# The chip feeds the block only at its M7 straps, one net every 40 um (the
# feed list of the power grid stage).
[power]
sources.VDD = [
    ["M7", 11.360, 10.0], ["M7", 11.360, 50.0], ["M7", 11.360, 90.0], ["M7", 11.360, 130.0],
    ["M7", 51.360, 10.0], ["M7", 51.360, 50.0], ["M7", 51.360, 90.0], ["M7", 51.360, 130.0],
    ["M7", 91.360, 10.0], ["M7", 91.360, 50.0], ["M7", 91.360, 90.0], ["M7", 91.360, 130.0],
    ["M7", 131.360, 10.0], ["M7", 131.360, 50.0], ["M7", 171.360, 10.0], ["M7", 171.360, 50.0],
    ["M7", 211.360, 10.0], ["M7", 211.360, 50.0],
]
sources.VSS = [
    ["M7", 31.360, 30.0], ["M7", 31.360, 70.0], ["M7", 31.360, 110.0], ["M7", 71.360, 30.0],
    ["M7", 71.360, 70.0], ["M7", 71.360, 110.0], ["M7", 111.360, 30.0], ["M7", 111.360, 70.0],
    ["M7", 110.080, 110.0], ["M7", 151.360, 30.0], ["M7", 151.360, 70.0], ["M7", 191.360, 30.0],
    ["M7", 191.360, 70.0],
]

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

# Shift needs no entry of its own: scan_en selects every flop's scan input
# there, so the reset pins reach no register and form no crossing, and an
# entry for them would match nothing.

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

# AXI4-Lite answers OKAY or SLVERR only, so the low bit of each response is 0.
[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "AXI4-Lite has no EXOKAY, so the low response bit is always 0 (OKAY 00, SLVERR 10)"

# The protection type is part of the AXI4-Lite port but is ignored, as the
# interface specification says.
[[allow]]
what = "unread_input"
names = ["s_axi_awprot", "s_axi_arprot"]
reason = "the slave applies no protection checks, so the protection type is not read"
