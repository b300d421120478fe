# The port budgets' entries are generated with the constraints' budgets (make
# engine-budgets-derive).
include = ["signoff/xpress_engine.limits.toml", "signoff/xpress_engine.budgets.toml"]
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
