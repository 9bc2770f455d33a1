set die [[ord::get_db_block] getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]

# west: updates, acknowledges, fill and retire, to the FTL complex
set_io_pin_constraint -pin_names {upd_* ack_* fill_* ret_*} -region left:*

# east: flush stream and completions, to the flash fabric
set_io_pin_constraint -pin_names {flush_* cpl_*} -region right:*

# north: register port, clocks, resets and scan
# The east third of the north edge is left to the small macros, and the clocks enter at the edge's centre.
set centre [expr {$die_width / 2}]
set_io_pin_constraint -pin_names {clk_core clk_reg} -region top:[expr {$centre - 2}]-[expr {$centre + 2}]
set_io_pin_constraint -pin_names {reg_* rst_core_n rst_reg_n scan_*} -region top:[expr {$die_width * 0.1}]-[expr {$die_width * 0.66}]
