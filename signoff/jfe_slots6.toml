include = "signoff/jfe_slots6.limits.toml"
name = "jfe_slots6"
design = "design_slots6.json"

# the derivative's own build from the corrected RTL at six slots; the shift constraints, macros, scan and crossings
# are those of signoff/jfe.toml and must be kept in step with it
[files]
synth = "build/flow_slots6/synth/jfe.v"
def = "build/flow_slots6/final/jfe.def"
gds = "build/flow_slots6/final/jfe.gds"

# every corner extracted with the kit's rules scaled for the updated wire capacitance
[[corner]]
name = "SS"
rcx = "build/eco/rcx_eco.rules"

[[corner]]
name = "TT"
rcx = "build/eco/rcx_eco.rules"

[[corner]]
name = "FF"
rcx = "build/eco/rcx_eco.rules"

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

# bumps on a 50 um grid for each rail, as jfe's, each fed at four points on every M9 strap of its rail under its
# 16 um pad; written by scripts/power_sources.py from the derivative's placed DEF, whose grid the routed layout
# keeps
[power]
sources.VDD = [
  ["M9", 32.952, 19.000],
  ["M9", 32.952, 23.000],
  ["M9", 32.952, 27.000],
  ["M9", 32.952, 31.000],
  ["M9", 24.852, 19.000],
  ["M9", 24.852, 23.000],
  ["M9", 24.852, 27.000],
  ["M9", 24.852, 31.000],
  ["M9", 81.552, 19.000],
  ["M9", 81.552, 23.000],
  ["M9", 81.552, 27.000],
  ["M9", 81.552, 31.000],
  ["M9", 73.452, 19.000],
  ["M9", 73.452, 23.000],
  ["M9", 73.452, 27.000],
  ["M9", 73.452, 31.000],
  ["M9", 130.152, 19.000],
  ["M9", 130.152, 23.000],
  ["M9", 130.152, 27.000],
  ["M9", 130.152, 31.000],
  ["M9", 122.052, 19.000],
  ["M9", 122.052, 23.000],
  ["M9", 122.052, 27.000],
  ["M9", 122.052, 31.000],
  ["M9", 178.752, 19.000],
  ["M9", 178.752, 23.000],
  ["M9", 178.752, 27.000],
  ["M9", 178.752, 31.000],
  ["M9", 170.652, 19.000],
  ["M9", 170.652, 23.000],
  ["M9", 170.652, 27.000],
  ["M9", 170.652, 31.000],
  ["M9", 227.352, 19.000],
  ["M9", 227.352, 23.000],
  ["M9", 227.352, 27.000],
  ["M9", 227.352, 31.000],
  ["M9", 219.252, 19.000],
  ["M9", 219.252, 23.000],
  ["M9", 219.252, 27.000],
  ["M9", 219.252, 31.000],
  ["M9", 32.952, 69.000],
  ["M9", 32.952, 73.000],
  ["M9", 32.952, 77.000],
  ["M9", 32.952, 81.000],
  ["M9", 24.852, 69.000],
  ["M9", 24.852, 73.000],
  ["M9", 24.852, 77.000],
  ["M9", 24.852, 81.000],
  ["M9", 81.552, 69.000],
  ["M9", 81.552, 73.000],
  ["M9", 81.552, 77.000],
  ["M9", 81.552, 81.000],
  ["M9", 73.452, 69.000],
  ["M9", 73.452, 73.000],
  ["M9", 73.452, 77.000],
  ["M9", 73.452, 81.000],
  ["M9", 130.152, 69.000],
  ["M9", 130.152, 73.000],
  ["M9", 130.152, 77.000],
  ["M9", 130.152, 81.000],
  ["M9", 122.052, 69.000],
  ["M9", 122.052, 73.000],
  ["M9", 122.052, 77.000],
  ["M9", 122.052, 81.000],
  ["M9", 178.752, 69.000],
  ["M9", 178.752, 73.000],
  ["M9", 178.752, 77.000],
  ["M9", 178.752, 81.000],
  ["M9", 170.652, 69.000],
  ["M9", 170.652, 73.000],
  ["M9", 170.652, 77.000],
  ["M9", 170.652, 81.000],
  ["M9", 227.352, 69.000],
  ["M9", 227.352, 73.000],
  ["M9", 227.352, 77.000],
  ["M9", 227.352, 81.000],
  ["M9", 219.252, 69.000],
  ["M9", 219.252, 73.000],
  ["M9", 219.252, 77.000],
  ["M9", 219.252, 81.000],
  ["M9", 32.952, 119.000],
  ["M9", 32.952, 123.000],
  ["M9", 32.952, 127.000],
  ["M9", 32.952, 131.000],
  ["M9", 24.852, 119.000],
  ["M9", 24.852, 123.000],
  ["M9", 24.852, 127.000],
  ["M9", 24.852, 131.000],
  ["M9", 81.552, 119.000],
  ["M9", 81.552, 123.000],
  ["M9", 81.552, 127.000],
  ["M9", 81.552, 131.000],
  ["M9", 73.452, 119.000],
  ["M9", 73.452, 123.000],
  ["M9", 73.452, 127.000],
  ["M9", 73.452, 131.000],
  ["M9", 130.152, 119.000],
  ["M9", 130.152, 123.000],
  ["M9", 130.152, 127.000],
  ["M9", 130.152, 131.000],
  ["M9", 122.052, 119.000],
  ["M9", 122.052, 123.000],
  ["M9", 122.052, 127.000],
  ["M9", 122.052, 131.000],
  ["M9", 178.752, 119.000],
  ["M9", 178.752, 123.000],
  ["M9", 178.752, 127.000],
  ["M9", 178.752, 131.000],
  ["M9", 170.652, 119.000],
  ["M9", 170.652, 123.000],
  ["M9", 170.652, 127.000],
  ["M9", 170.652, 131.000],
  ["M9", 227.352, 119.000],
  ["M9", 227.352, 123.000],
  ["M9", 227.352, 127.000],
  ["M9", 227.352, 131.000],
  ["M9", 219.252, 119.000],
  ["M9", 219.252, 123.000],
  ["M9", 219.252, 127.000],
  ["M9", 219.252, 131.000],
]
sources.VSS = [
  ["M9", 30.352, 44.000],
  ["M9", 30.352, 48.000],
  ["M9", 30.352, 52.000],
  ["M9", 30.352, 56.000],
  ["M9", 22.252, 44.000],
  ["M9", 22.252, 48.000],
  ["M9", 22.252, 52.000],
  ["M9", 22.252, 56.000],
  ["M9", 78.952, 44.000],
  ["M9", 78.952, 48.000],
  ["M9", 78.952, 52.000],
  ["M9", 78.952, 56.000],
  ["M9", 70.852, 44.000],
  ["M9", 70.852, 48.000],
  ["M9", 70.852, 52.000],
  ["M9", 70.852, 56.000],
  ["M9", 127.552, 44.000],
  ["M9", 127.552, 48.000],
  ["M9", 127.552, 52.000],
  ["M9", 127.552, 56.000],
  ["M9", 119.452, 44.000],
  ["M9", 119.452, 48.000],
  ["M9", 119.452, 52.000],
  ["M9", 119.452, 56.000],
  ["M9", 176.152, 44.000],
  ["M9", 176.152, 48.000],
  ["M9", 176.152, 52.000],
  ["M9", 176.152, 56.000],
  ["M9", 168.052, 44.000],
  ["M9", 168.052, 48.000],
  ["M9", 168.052, 52.000],
  ["M9", 168.052, 56.000],
  ["M9", 224.752, 44.000],
  ["M9", 224.752, 48.000],
  ["M9", 224.752, 52.000],
  ["M9", 224.752, 56.000],
  ["M9", 30.352, 94.000],
  ["M9", 30.352, 98.000],
  ["M9", 30.352, 102.000],
  ["M9", 30.352, 106.000],
  ["M9", 22.252, 94.000],
  ["M9", 22.252, 98.000],
  ["M9", 22.252, 102.000],
  ["M9", 22.252, 106.000],
  ["M9", 78.952, 94.000],
  ["M9", 78.952, 98.000],
  ["M9", 78.952, 102.000],
  ["M9", 78.952, 106.000],
  ["M9", 70.852, 94.000],
  ["M9", 70.852, 98.000],
  ["M9", 70.852, 102.000],
  ["M9", 70.852, 106.000],
  ["M9", 127.552, 94.000],
  ["M9", 127.552, 98.000],
  ["M9", 127.552, 102.000],
  ["M9", 127.552, 106.000],
  ["M9", 119.452, 94.000],
  ["M9", 119.452, 98.000],
  ["M9", 119.452, 102.000],
  ["M9", 119.452, 106.000],
  ["M9", 176.152, 94.000],
  ["M9", 176.152, 98.000],
  ["M9", 176.152, 102.000],
  ["M9", 176.152, 106.000],
  ["M9", 168.052, 94.000],
  ["M9", 168.052, 98.000],
  ["M9", 168.052, 102.000],
  ["M9", 168.052, 106.000],
  ["M9", 224.752, 94.000],
  ["M9", 224.752, 98.000],
  ["M9", 224.752, 102.000],
  ["M9", 224.752, 106.000],
]

# clock-domain crossings
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_reg_n"]
to = ["u_core_reset.first_stage", "u_reg_reset.first_stage", "u_reg_reset_core.first_stage"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and reaches only the first of two plain flops of a domain. The register reset pin also has such a pair on the core clock, for the event flags that only a reset of both domains clears."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_reset_report"]
reason = "the core reset report is a flop that is high from the core's synchronised reset until 48 clk_core cycles after its release, longer than four clk_reg cycles at 800 MHz and at 1.0 GHz, so its two-flop synchroniser sees every core reset of the three-cycle minimum pulse at any phase. The report also holds off the command crossing's core side, so a command that the register side starts before it sees the reset reaches that side while it is held and is answered as not run."

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.config_needed", "u_regs.u_command_cdc.acknowledge", "u_regs.u_command_cdc.request", "u_regs.u_config_cdc.acknowledge", "u_regs.u_config_cdc.request", "u_regs.u_snapshot_cdc.acknowledge", "u_regs.u_snapshot_cdc.request"]
reason = "request and acknowledge of the four-phase command, configuration and status crossings, and the flag that asks for the configuration again after a core reset, each through a two-flop synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_command_cdc.held_data", "u_regs.u_config_cdc.held_data", "u_regs.u_snapshot_cdc.held_data"]
to = ["u_regs.u_command_cdc.dst_data", "u_regs.u_config_cdc.dst_data", "u_regs.u_snapshot_cdc.dst_data"]
reason = "held by the source from the request until the acknowledge, and captured on the synchronised request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.u_command_cdc.result"]
to = ["u_regs.u_command_cdc.src_result"]
reason = "held by the destination while it acknowledges, and captured on the synchronised acknowledge"

# outline of the specification: 229.481 x 145.364 um of die and 225.396 x 140.940 um of core, sized at the first
# synthesis; the locked limit is the ceiling of 34,000 um2
[[goal]]
figure = "die_area_um2"
min = 33355
max = 33362

[[goal]]
figure = "core_area_um2"
min = 31764
max = 31771
