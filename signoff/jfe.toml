include = "signoff/jfe.limits.toml"
design = "design.json"

[files]
synth = "build/jfe/synth/jfe.v"
def = "build/jfe/final/jfe.def"
gds = "build/jfe/final/jfe.gds"

[[mode]]
name = "func"
sdc = ["flow/jfe_func.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/jfe_shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/models/fakeregfile_64x64.sv"]
