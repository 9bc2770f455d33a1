include = "signoff/jfe.limits.toml"
name = "jfe_eco2"
design = "design_eco2.json"

# The functional ECO's layout on the kit-update ECO's routed database, proved against the synthesis of the patched
# RTL. The modes, macros, scan, power sources and crossings are those of signoff/jfe_eco.toml and must be kept in
# step with it.
[files]
synth = "build/eco2/synth/jfe.v"
def = "build/eco2/jfe.def"
gds = "build/eco2/jfe.gds"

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

# The ECO starts from the kit-update ECO's routed layout, copied when the stage runs. Macro places are held by
# the project's own check, which compares them with this start.
[frozen]
start = "build/eco2/start.def"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
# The list is written by scripts/frozen_except.py from the stage's build/eco2/changes.csv, and make
# check-eco2-except compares the two.
except = [
  # removed by the patch: the old fan-in cones of the changed scoreboard registers, whose logic the
  # synthesized cones replace
  "_36285_",
  "_36670_",
  "_36676_",
  "_36677_",
  "_36678_",
  "_36681_",
  "_36682_",
  "_36683_",
  "_46318_",
  "_46319_",
  "_46322_",
  "_46325_",
  "_46328_",
  "_46329_",
  "_46330_",
  "_46332_",
  "_46333_",
  "_46334_",
  "_46337_",
  "_46339_",
  "_46340_",
  "_46380_",
  "_46383_",
  "_46411_",
  "_46412_",
  "_46414_",
  "_46417_",
  "_46418_",
  "_46421_",
  "_46422_",
  "_46455_",
  "_46457_",
  "_46458_",
  "_52395_",
  "_52396_",
  "_52397_",
  "_56477_",
  "_56478_",
  "_56479_",
  "_56480_",
  "_56481_",
  "_56483_",
  "_56487_",
  "_56488_",
  "_56490_",
  "_56526_",
  "_56527_",
  "_56528_",
  "_56529_",
  "_56530_",
  "_56531_",
  "_56532_",
  "_56533_",
  "_56565_",
  "_56566_",
  "_56567_",
  "_56570_",
  "_56571_",
  "_56572_",
  "_56573_",
  "_56574_",
  "_56589_",
  "_56602_",
  "_56603_",
  "_56604_",
  "_56605_",
  "_56606_",
  "_56607_",
  "_56608_",
  "_56609_",
  "_56610_",
  "_56611_",
  "_56612_",
  "_56613_",
  "_56641_",
  "_56642_",
  "_56643_",
  "_56644_",
  "_56645_",
  "_56646_",
  "_56647_",
  "_56648_",
  "remap6991",
  "remap6992",
  "remap6993",
  "remap7023",
  "remap7023_remap_0",
  # added by the patch: the new scoreboard registers, scan flops on existing ungated clk_core leaves, which
  # are new sinks of the tree
  "u_scoreboard.ckpt_ahead$_SDFFE_PP0P_",
  "u_scoreboard.ckpt_hold$_SDFFE_PP0P_",
  "u_scoreboard.ckpt_hold_error$_SDFFE_PP0P_",
  "u_scoreboard.ckpt_unsent$_SDFFE_PP0P_",
  "u_scoreboard.sent_q$_SDFF_PP0_",
  "u_scoreboard.sent_span[0]$_SDFF_PP0_",
  "u_scoreboard.sent_span[1]$_SDFF_PP0_",
  "u_scoreboard.sent_span[2]$_SDFF_PP0_",
  "u_scoreboard.sent_span[3]$_SDFF_PP0_",
  "u_scoreboard.sent_span[4]$_SDFF_PP0_",
  "u_scoreboard.sent_span[5]$_SDFF_PP0_",
  "u_scoreboard.sent_span[6]$_SDFF_PP0_",
  "u_scoreboard.window_sent[0]$_SDFF_PP0_",
  "u_scoreboard.window_sent[1]$_SDFF_PP0_",
  "u_scoreboard.window_sent[2]$_SDFF_PP0_",
  "u_scoreboard.window_sent[3]$_SDFF_PP0_",
]
reason = "the correction changes the scoreboard's logic only. Ports, pins, outline, the placement of every other cell and the clock tree stay as in jfe_eco, but for the cells that the patch removes and its new registers, which are new sinks of the tree."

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
to = ["u_core_reset.first_stage", "u_reg_reset.first_stage"]
modes = ["func"]
reason = "each reset pin is asserted asynchronously and reaches only the first of two plain flops of its domain"

[[crossing]]
scheme = "reset"
from = ["u_core_reset.rst"]
modes = ["func"]
reason = "the core's synchronised reset is passed to the register clock through a two-flop synchroniser, so the registers can report and answer a core reset"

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

# The early-completion case of the checkpoint run, on the released RTL: the RTL patch is emptied, so the patched
# testbench meets a scoreboard that retires a write completed before its CRC beat.
[[fault]]
patch = "tests/cases/eco2_rtl_patch_emptied.patch"
build = "make eco2-sources"
fails = "bench:run/test=checkpoint,seed=1"
