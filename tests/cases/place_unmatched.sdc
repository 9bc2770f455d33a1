# the functional constraints with one name that matches nothing and one output left without a delay
source [file join [file dirname [info script]] ../../flow/jfe_func.sdc]
set_false_path -hold -from [get_ports upd_valid_missing]
unset_output_delay -clock clk_core [get_ports ret_error]
