include = "signoff/dprx.limits.toml"
design = "design.json"

[files]
synth = "build/dprx/1_synth.v"
def = "build/dprx/6_final.def"
gds = "build/dprx/6_final.gds"

[[mode]]
name = "r1"
sdc = ["constraints/r1.sdc"]

[[mode]]
name = "r2"
sdc = ["constraints/r2.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# shift: scan port budgets on scan_clk, which the specification leaves to the block
[[timing.port]]
name = ["scan_in*"]
modes = ["shift"]
input_ns = [0.0, 3.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["shift"]
output_ns = [0.0, 3.0]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.v"]
