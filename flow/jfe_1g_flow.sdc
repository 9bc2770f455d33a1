source $::env(JFE_FUNC_SDC)

# The flow leaves scan_en free, so that repair also sees the shift paths. Sign-off's modes hold it by case
# analysis, low in function and high in shift.
unset_case_analysis [get_ports scan_en]

# Since both modes hold scan_en constant, neither times a path from it. The flow gives those paths the whole
# period, because at 1 GHz the functional 625 ps input delay would have repair build the enable's tree to every
# scan flop and clock gate from SLVT cells, for a budget that no mode sets.
set_input_delay {*}$core -max 0 [get_ports scan_en]
