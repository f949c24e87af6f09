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
