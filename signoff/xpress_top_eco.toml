# Top with the raw limit of release 1.4, read from the copy that make eco-tree patches

include = ["signoff/xpress_top.limits.toml", "signoff/xpress_top.bumps.toml"]
design = "designs/xpress_top_eco.json"

# The two clocks come from one source with rising edges aligned
related_clocks = [["clk", "ctl_clk"]]

# The 1.3 top, copied unchanged, streamed with the ECO'd engine
[files]
synth = "build/raw_limit/xpress_top/synth/xpress_top.v"
def = "build/raw_limit/xpress_top/final/xpress_top.def"
gds = "build/raw_limit/xpress_top/final/xpress_top.gds"

[frozen]
start = "build/xpress_top/final/xpress_top.def"
keep = ["ports", "netlist", "clock_tree", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]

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
figure = "nets_rerouted"
max = 0

[[mode]]
name = "func"
sdc = ["constraints/xpress_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpress_top.shift.sdc"]

# Scan ports carry no data in functional mode, so they get a token budget there
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
reason = "each reset pin is asynchronous and goes only to the two-flop synchronizer of its own clock"

# In functional mode the constraints leave the scan inputs out of setup timing
[[crossing]]
scheme = "static"
from = ["scan_in"]
modes = ["func"]
reason = "with scan_en low no scan flop takes its scan input, and the test controller holds scan_in; the top bench drives scan_in at random in every functional run and checks every output bit"

# CTRL keeps byte 0 of a write, bits 1 and 0; every other register ignores writes
[[allow]]
what = "unread_input"
names = ["s_axil_wdata[2]", "s_axil_wdata[3]", "s_axil_wdata[4]", "s_axil_wdata[5]", "s_axil_wdata[6]", "s_axil_wdata[7]", "s_axil_wdata[8]", "s_axil_wdata[9]", "s_axil_wdata[10]", "s_axil_wdata[11]", "s_axil_wdata[12]", "s_axil_wdata[13]", "s_axil_wdata[14]", "s_axil_wdata[15]", "s_axil_wdata[16]", "s_axil_wdata[17]", "s_axil_wdata[18]", "s_axil_wdata[19]", "s_axil_wdata[20]", "s_axil_wdata[21]", "s_axil_wdata[22]", "s_axil_wdata[23]", "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]", "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[1]", "s_axil_wstrb[2]", "s_axil_wstrb[3]"]
reason = "only CTRL is writable, and its fields lie in bits 1 and 0 of byte 0"

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.05]
output_ns = [0.0, 0.05]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

# Ports that the locked entries leave open: resets, scan and the drivers and loads of all
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.36]
output_ns = [0.0, 0.41]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[macro]]
name = "xpress_engine"
lef = "build/raw_limit/xpress_engine/views/xpress_engine.lef"
gds = "build/raw_limit/xpress_engine/final/xpress_engine.gds"
lib = { slow = "build/raw_limit/xpress_engine/views/xpress_engine_ss.lib", typical = "build/raw_limit/xpress_engine/views/xpress_engine_tt.lib", fast = "build/raw_limit/xpress_engine/views/xpress_engine_ff.lib" }
report = "build/signoff/xpress_engine_eco/report.json"

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.v"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["tb/models/fakeregfile_128x64.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
