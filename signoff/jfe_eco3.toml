include = "signoff/jfe.limits.toml"
name = "jfe_eco3"
design = "design_eco3.json"

# The core reset correction as a functional ECO on jfe_eco2's routed database, proved against the synthesis of the
# RTL with both corrections. The modes, macros, scan and power sources are those of signoff/jfe_eco2.toml and must
# be kept in step with it. The crossings add the core reset report and the core clock's pair on the register reset
# pin.
[files]
synth = "build/eco3/synth/jfe.v"
def = "build/eco3/jfe.def"
gds = "build/eco3/jfe.gds"

# every corner extracted with the kit's rules scaled for the new wire capacitance
[[corner]]
name = "SS"
rcx = "build/eco/rcx_eco.rules"

[[corner]]
name = "TT"
rcx = "build/eco/rcx_eco.rules"

[[corner]]
name = "FF"
rcx = "build/eco/rcx_eco.rules"

# The ECO starts from jfe_eco2's routed layout, copied when the stage runs. Macro places are held by
# the project's own check, which compares them with this start.
[frozen]
start = "build/eco3/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The list is written by scripts/frozen_except.py from the stage's build/eco3/changes.csv, and make
# check-eco3-own compares the two.
except = [
  # removed by the patch: the old fan-in cones of the changed registers, whose logic the synthesized
  # cones replace
  "_38420_",
  "_38421_",
  "_38423_",
  "_38425_",
  "_38426_",
  "_38583_",
  "_39272_",
  "_39274_",
  "_39276_",
  "_45738_",
  "_56470_",
  # added by the patch: the new registers, scan flops on existing ungated clk_core leaves, which are new
  # sinks of the tree
  "u_reg_reset_core.first_stage$_DFF_P_",
  "u_reg_reset_core.rst$_DFF_P_",
  "u_regs.core_reset_count[0]$_SDFFE_PP0P_",
  "u_regs.core_reset_count[1]$_SDFFE_PP0P_",
  "u_regs.core_reset_count[2]$_SDFFE_PP0P_",
  "u_regs.core_reset_count[3]$_SDFFE_PP0P_",
  "u_regs.core_reset_count[4]$_SDFFE_PP1P_",
  "u_regs.core_reset_count[5]$_SDFFE_PP1P_",
  "u_regs.core_reset_report$_SDFF_PP1_",
  "u_regs.event_held[0]$_DFFE_PP_",
  "u_regs.event_held[1]$_DFFE_PP_",
  "u_regs.event_held[2]$_DFFE_PP_",
  "u_regs.event_sent[0]$_SDFFE_PP0P_",
  "u_regs.event_sent[1]$_SDFFE_PP0P_",
  "u_regs.event_sent[2]$_SDFFE_PP0P_",
  "u_regs.u_snapshot_cdc.src_done$_SDFF_PP0_",
]
reason = "the correction changes the register block's logic and adds a reset synchroniser on the core clock. Ports, pins, outline, the placement of every other cell and the clock tree stay as in jfe_eco2, but for the cells that the patch removes and its new registers, which are new sinks of the tree."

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

# Bumps on a 50 um grid for each rail, each fed at four points on every M9 strap of its rail under its 16 um
# pad; written by scripts/power_sources.py from the routed DEF.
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
  ["M9", 232.852, 44.000],
  ["M9", 232.852, 48.000],
  ["M9", 232.852, 52.000],
  ["M9", 232.852, 56.000],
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
  ["M9", 232.852, 94.000],
  ["M9", 232.852, 98.000],
  ["M9", 232.852, 102.000],
  ["M9", 232.852, 106.000],
  ["M9", 224.752, 94.000],
  ["M9", 224.752, 98.000],
  ["M9", 224.752, 102.000],
  ["M9", 224.752, 106.000],
  ["M9", 30.352, 144.000],
  ["M9", 30.352, 148.000],
  ["M9", 30.352, 152.000],
  ["M9", 30.352, 156.000],
  ["M9", 22.252, 144.000],
  ["M9", 22.252, 148.000],
  ["M9", 22.252, 152.000],
  ["M9", 22.252, 156.000],
  ["M9", 78.952, 144.000],
  ["M9", 78.952, 148.000],
  ["M9", 78.952, 152.000],
  ["M9", 78.952, 156.000],
  ["M9", 70.852, 144.000],
  ["M9", 70.852, 148.000],
  ["M9", 70.852, 152.000],
  ["M9", 70.852, 156.000],
  ["M9", 127.552, 144.000],
  ["M9", 127.552, 148.000],
  ["M9", 127.552, 152.000],
  ["M9", 127.552, 156.000],
  ["M9", 119.452, 144.000],
  ["M9", 119.452, 148.000],
  ["M9", 119.452, 152.000],
  ["M9", 119.452, 156.000],
  ["M9", 176.152, 144.000],
  ["M9", 176.152, 148.000],
  ["M9", 176.152, 152.000],
  ["M9", 176.152, 156.000],
  ["M9", 168.052, 144.000],
  ["M9", 168.052, 148.000],
  ["M9", 168.052, 152.000],
  ["M9", 168.052, 156.000],
  ["M9", 232.852, 144.000],
  ["M9", 232.852, 148.000],
  ["M9", 232.852, 152.000],
  ["M9", 232.852, 156.000],
  ["M9", 224.752, 144.000],
  ["M9", 224.752, 148.000],
  ["M9", 224.752, 152.000],
  ["M9", 224.752, 156.000],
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

# core of the outline fixed at RTL freeze (246.834 x 153.900 um); the die's bounds are locked
[[goal]]
figure = "core_area_um2"
min = 37980
max = 37995

# instances changed by the ECO, recorded for the hand-off
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized"

# The core reset trials of the resets run on jfe_eco2's RTL: the core reset correction's RTL patch is emptied, so the
# patched testbench meets a register block that runs a command pending across a short core reset and loses events
# before one.
[[fault]]
patch = "tests/cases/core_reset_rtl_patch_emptied.patch"
build = "make eco3-sources"
fails = "bench:run/test=resets,seed=1"
