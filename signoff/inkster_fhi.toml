# ===========================================================================
# inkster_fhi.toml: sign-off configuration of the block
# ===========================================================================
include = "signoff/inkster_fhi.limits.toml"
design  = "design.json"

[files]
synth = "build/synth/inkster_fhi.v"
def   = "build/flow/6_final.def"
gds   = "build/flow/6_final.gds"

# Macro models with overwrite semantics and held read data
[[macro]]
name  = "fakeram7_256x34"
model = ["sim/fakeram7_256x34.sv"]

[[macro]]
name  = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

# Modes
[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# Port drivers and loads, and budgets the specification leaves to the project
[[timing.port]]
name    = "*"
driver  = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.39]
output_ns = [0.0, 0.39]

[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 4.0]
output_ns = [0.0, 4.0]
