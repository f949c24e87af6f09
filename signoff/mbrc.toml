include = "signoff/mbrc.limits.toml"
design = "design.json"

[files]
synth = "build/synth/mbrc.v"
def = "build/flow/final/mbrc.def"
gds = "build/flow/final/mbrc.gds"

[[macro]]
name = "fakeregfile_32x46"
model = ["sim/fakeregfile_32x46.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["sim/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["sim/fakeram7_64x256.sv"]

[[mode]]
name = "func"
sdc = ["constraints/mbrc_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mbrc_shift.sdc"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched by location after global placement"

# Port environment of both modes, as the integration notes state
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Scan ports carry no functional budget; a fifth of the period is left to the tester
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2]
output_ns = [0.0, 0.2]

# Shift mode runs every clock at 10 ns, so the functional budgets are kept as a floor
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.4, 0.5]
output_ns = [0.0, 0.45]
