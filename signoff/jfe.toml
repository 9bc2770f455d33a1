include = "signoff/jfe.limits.toml"
design = "design.json"

[files]
synth = "build/flow/synth/jfe.v"
def = "build/flow/final/jfe.def"
gds = "build/flow/final/jfe.gds"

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

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after the first global placement"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where the scan chain passes from clk_reg flops to clk_core flops"
