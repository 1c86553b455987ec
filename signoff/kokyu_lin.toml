include = "signoff/kokyu_lin.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/kokyu_lin.v"
def = "build/back/final/kokyu_lin.def"
gds = "build/back/final/kokyu_lin.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/kokyu_lin_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/kokyu_lin_shift.sdc"]

# MACROS

[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

# MUTANTS

[[mutants.keep]]
module = "fakeram_256x64"
reason = "the SRAM's simulation model stands for the macro; its unknown-value checks are its function"
