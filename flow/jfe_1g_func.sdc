# times in ps, loads in fF

# clocks
create_clock -name clk_core -period 1000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]

# scan_en is held low in functional mode, so scan paths and clock gate overrides are idle
set_case_analysis 0 [get_ports scan_en]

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

# west edge: updates, acknowledges, fill and retire
set west_in [get_ports {upd_valid upd_data[*] fill_tvalid fill_tdata[*] fill_tlast fill_tuser[*]}]
set west_out [get_ports {upd_ready ack_valid ack_tag[*] ack_status[*] fill_tready ret_valid ret_count[*] ret_id[*] ret_error}]
set_input_delay {*}$core -max 625 $west_in
set_input_delay {*}$core -min 0 $west_in
set_output_delay {*}$core -max 625 $west_out
set_output_delay {*}$core -min 0 $west_out

# east edge: flush stream and completions
set east_in [get_ports {flush_tready cpl_valid cpl_id[*] cpl_error}]
set east_out [get_ports {flush_tvalid flush_tdata[*] flush_tlast flush_tuser}]
set_input_delay {*}$core -max 500 $east_in
set_input_delay {*}$core -min 0 $east_in
set_output_delay {*}$core -max 500 $east_out
set_output_delay {*}$core -min 0 $east_out

# north edge: register port
set reg_in [get_ports {reg_req reg_write reg_addr[*] reg_wdata[*]}]
set reg_out [get_ports {reg_ack reg_rdata[*] reg_irq}]
set_input_delay {*}$reg -max 4000 $reg_in
set_input_delay {*}$reg -min 0 $reg_in
set_output_delay {*}$reg -max 4000 $reg_out
set_output_delay {*}$reg -min 0 $reg_out

# scan ports, idle in this mode
# the first chain holds the register-clock flops, so its input belongs to that clock
set_input_delay {*}$reg -max 625 [get_ports {scan_in[0]}]
set_input_delay {*}$reg -min 0 [get_ports {scan_in[0]}]
set scan_core_in [get_ports {scan_en scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core -max 625 $scan_core_in
set_input_delay {*}$core -min 0 $scan_core_in
set_output_delay {*}$core -max 625 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0 [get_ports {scan_out[*]}]

# resets
# Each reset pin is asynchronous and reaches only the first stage of its synchroniser, so it is bounded from the
# pin and has no hold check. The input delay stands only so that the pin keeps the edge's budget.
set_input_delay {*}$core -max 625 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$reg -max 625 [get_ports rst_reg_n]
set_input_delay {*}$reg -min 0 [get_ports rst_reg_n]
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_core_n rst_reg_n}]
set_false_path -hold -from [get_ports {rst_core_n rst_reg_n}]

# crossings between the clocks
# Commands, status and the reset's release cross through two-flop synchronisers or the four-phase handshake, whose
# data is held until the far side acknowledges. The paths are bounded by one core period, so that the held data
# settles before the synchronised request, and have no hold check because the two clocks are asynchronous.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_reg]
set_false_path -hold -from [get_clocks clk_reg] -to [get_clocks clk_core]
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_reg]
