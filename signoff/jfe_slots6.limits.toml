# jfe_slots6: the six-slot derivative of jfe (map delta journal and flush engine), ASAP7, clk_core 800 MHz,
# eleven SRAM macros, built on the updated kit (banned cells, raised wire capacitance) in an outline of its own
kind = "block"
kit = "asap7"
cells = 96000

[[corner]]
name = "SS"
role = "slow"

[[corner]]
name = "TT"
role = "typical"

[[corner]]
name = "FF"
role = "fast"

[limits]
ir_drop_pct = 3

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram_256x128 = 4.0
macro_mw.fakeram7_256x32 = 1.5
macro_mw.fakeregfile_64x64 = 1.5

# clocks: functional mode
[[timing.clock]]
name = ["clk_core"]
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.010, 0.035]

[[timing.clock]]
name = ["clk_reg"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# clocks: scan shift, both clocks from the tester at 100 MHz
[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.035]

# west edge: the FTL complex across the die
[[timing.port]]
name = ["upd_*", "ack_*", "fill_*", "ret_*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# east edge: the adjacent flash fabric
[[timing.port]]
name = ["flush_*", "cpl_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# north edge: register port on clk_reg
[[timing.port]]
name = ["reg_*"]
modes = ["func"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# clocks, resets and scan ports in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# every port in scan shift
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5

# throughput, from the workload run
[[goal]]
figure = "bench_update_interval_cycles"
max = 2.0

[[goal]]
figure = "bench_flush_beat_interval_cycles"
max = 2.0

# update accept to acknowledge, without contention
[[goal]]
figure = "bench_ack_latency_cycles"
max = 7

# consecutive completed writes retired in one cycle
[[goal]]
figure = "bench_retire_per_cycle_max"
min = 4

# outline: 52% starting utilization of the six-slot netlist at 1.6:1, near 33,000 um2; ceiling
[[goal]]
figure = "die_area_um2"
max = 34000
