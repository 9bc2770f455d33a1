# times in ps, loads in fF

# clocks, both from the tester
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en is held high while the chains shift, so every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# the SRAM views are typical only, so their delays and late checks take twice the derate
set macros [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32 */fakeregfile_64x64}]
set_timing_derate -early -cell_delay 0.90 $macros
set_timing_derate -late -cell_delay 1.10 $macros
set_timing_derate -late -cell_check 1.10 $macros

# port electrical
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set reg [at_mean_arrival clk_reg]

# register port and the first chain's input on the register clock
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*] scan_in[0] rst_reg_n}]
set reg_out [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$reg -max 4000 $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set_output_delay {*}$reg -max 4000 $reg_out
set_output_delay {*}$reg -min 0 $reg_out

# every other port on the core clock
set core_in [get_ports {upd_valid upd_data[*] fill_tvalid fill_tdata[*] fill_tlast fill_tuser[*] flush_tready cpl_valid cpl_id[*] cpl_error rst_core_n scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set core_out [get_ports {upd_ready ack_valid ack_tag[*] ack_status[*] fill_tready ret_valid ret_count[*] ret_id[*] ret_error flush_tvalid flush_tdata[*] flush_tlast flush_tuser scan_out[*]}]
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min 0 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out

# resets
# Each reset pin reaches only the first stage of its synchroniser and is asynchronous in every mode, so it is
# bounded from the pin and has no hold check. The bound is one shift period, because the tester's 4 ns input
# delay counts in it.
set_max_delay 10000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# crossings between the clocks
# In shift both clocks come from the tester in phase. The one path captured from one clock to the other is the
# first chain's pass from the register clock to the core clock, through the lockup latch, which opens when
# clk_reg falls and so holds its data for half a cycle past the core flop's edge. That path is timed as a
# synchronous path, setup and hold, with no exception.
# The functional crossings end on flop D pins, which are not captured while scan_en is high. They keep the
# asynchronous bound of the functional mode, without hold checks.
set core_data [get_pins -of_objects [all_registers -clock clk_core -cells] -filter "lib_pin_name == D"]
set reg_data [get_pins -of_objects [all_registers -clock clk_reg -cells] -filter "lib_pin_name == D"]
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_reg] -to $core_data
set_max_delay 1250 -ignore_clock_latency -from [get_clocks clk_core] -to $reg_data
set_false_path -hold -from [get_clocks clk_reg] -to $core_data
set_false_path -hold -from [get_clocks clk_core] -to $reg_data
