include = "signoff/xpress_engine.limits.toml"
design = "designs/xpress_engine.json"

[files]
synth = "build/xpress_engine/synth/xpress_engine.v"
def = "build/xpress_engine/final/xpress_engine.def"
gds = "build/xpress_engine/final/xpress_engine.gds"

[[mode]]
name = "func"
sdc = ["constraints/xpress_engine.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/xpress_engine.shift.sdc"]

# Partition budgets, derived from the top's paths in the physical design document. The
# first entry of each mode holds the loosest bounds, and each port's own entry holds its
# constraints' values.
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.070, 0.364]
output_ns = [0.005, 0.345]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "in_data*"
modes = ["func"]
input_ns = [0.020, 0.650]

[[timing.port]]
name = "in_last"
modes = ["func"]
input_ns = [0.020, 0.425]

[[timing.port]]
name = "in_valid"
modes = ["func"]
input_ns = [0.020, 0.400]

[[timing.port]]
name = "in_ready"
modes = ["func"]
output_ns = [-0.045, 0.345]

[[timing.port]]
name = "out_data*"
modes = ["func"]
output_ns = [-0.030, 0.605]

[[timing.port]]
name = "out_keep*"
modes = ["func"]
output_ns = [-0.030, 0.515]

[[timing.port]]
name = "out_user*"
modes = ["func"]
output_ns = [-0.030, 0.530]

[[timing.port]]
name = "out_valid"
modes = ["func"]
output_ns = [-0.030, 0.485]

[[timing.port]]
name = "out_last"
modes = ["func"]
output_ns = [-0.030, 0.420]

[[timing.port]]
name = "out_ready"
modes = ["func"]
input_ns = [0.070, 0.495]

[[timing.port]]
name = "cfg_force_raw"
modes = ["func"]
input_ns = [0.050, 0.520]

[[timing.port]]
name = "stat_busy"
modes = ["func"]
output_ns = [-0.015, 0.360]

[[timing.port]]
name = "stat_raw"
modes = ["func"]
output_ns = [-0.015, 0.420]

[[timing.port]]
name = "stat_overflow"
modes = ["func"]
output_ns = [-0.015, 0.460]

[[timing.port]]
name = "stat_phase*"
modes = ["func"]
output_ns = [-0.015, 0.364]

[[timing.port]]
name = "stat_page_done"
modes = ["func"]
output_ns = [-0.015, 0.364]

[[timing.port]]
name = "rst_n"
modes = ["func"]
input_ns = [0.035, 0.505]

[[timing.port]]
name = "scan_en"
modes = ["func"]
input_ns = [0.055, 0.364]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.055, 0.364]

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.005, 0.364]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.070, 4.0]
output_ns = [0.005, 4.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 6

[[timing.port]]
name = "in_data*"
modes = ["shift"]
input_ns = [0.020, 4.0]

[[timing.port]]
name = "in_last"
modes = ["shift"]
input_ns = [0.020, 4.0]

[[timing.port]]
name = "in_valid"
modes = ["shift"]
input_ns = [0.020, 4.0]

[[timing.port]]
name = "cfg_force_raw"
modes = ["shift"]
input_ns = [0.050, 4.0]

[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.035, 4.0]

[[timing.port]]
name = "in_ready"
modes = ["shift"]
output_ns = [-0.045, 4.0]

[[timing.port]]
name = "out_data*"
modes = ["shift"]
output_ns = [-0.030, 4.0]

[[timing.port]]
name = "out_keep*"
modes = ["shift"]
output_ns = [-0.030, 4.0]

[[timing.port]]
name = "out_user*"
modes = ["shift"]
output_ns = [-0.030, 4.0]

[[timing.port]]
name = "out_valid"
modes = ["shift"]
output_ns = [-0.030, 4.0]

[[timing.port]]
name = "out_last"
modes = ["shift"]
output_ns = [-0.030, 4.0]

[[timing.port]]
name = "stat_busy"
modes = ["shift"]
output_ns = [-0.015, 4.0]

[[timing.port]]
name = "stat_raw"
modes = ["shift"]
output_ns = [-0.015, 4.0]

[[timing.port]]
name = "stat_overflow"
modes = ["shift"]
output_ns = [-0.015, 4.0]

[[timing.port]]
name = "stat_phase*"
modes = ["shift"]
output_ns = [-0.015, 4.0]

[[timing.port]]
name = "stat_page_done"
modes = ["shift"]
output_ns = [-0.015, 4.0]

[[timing.port]]
name = "scan_en"
modes = ["shift"]
input_ns = [0.055, 4.475]

[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.055, 5.400]

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.005, 5.095]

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
