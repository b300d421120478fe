# Engine with the raw limit of release 1.4, read from the copy that make eco-tree patches

# The port budgets' entries are generated with the constraints' budgets (make
# engine-budgets-derive).
include = ["signoff/xpress_engine.limits.toml", "signoff/xpress_engine.budgets.toml"]
design = "designs/xpress_engine_eco.json"

[files]
synth = "build/raw_limit/xpress_engine/synth/xpress_engine.v"
def = "build/raw_limit/xpress_engine/final/xpress_engine.def"
gds = "build/raw_limit/xpress_engine/final/xpress_engine.gds"

# The routed 1.3 engine, which the ECO starts from
[frozen]
start = "build/xpress_engine/final/xpress_engine.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
except = [
    "load_slew340", "u_code_builder._12072_", "u_code_builder._12073_", "u_code_builder._12074_",
    "u_code_builder._12075_", "u_code_builder._12078_", "u_code_builder._12079_", "u_code_builder._12080_",
    "u_code_builder._12081_", "u_code_builder._12082_", "u_code_builder._12083_", "u_code_builder._12084_",
    "u_code_builder._12085_", "u_code_builder._12086_", "u_code_builder._12087_", "u_code_builder._12088_",
    "u_code_builder._12089_", "u_code_builder._12090_", "u_code_builder._12091_", "u_code_builder._12092_",
    "u_code_builder._12093_", "u_code_builder._12094_", "u_code_builder._12095_", "u_code_builder._12096_",
    "u_code_builder._12832_",
]
reason = "the old cone of the code builder's raw and coded_size registers, which drives nothing once the patch's cone takes their inputs, and is swept by the ECO"

# Ceilings from the patch's cone (Raw-limit ECO, "Targets")
[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_added"
max = 52

[[goal]]
figure = "cells_removed"
max = 54

[[goal]]
figure = "nets_rerouted"
max = 142

[[goal]]
figure = "setup_slack_ns"
min = 0.050

[[goal]]
figure = "hold_slack_ns"
min = 0.008

[[mode]]
name = "func"
sdc = ["constraints/xpress_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpress_engine.shift.sdc"]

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
