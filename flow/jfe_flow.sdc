source $::env(JFE_FUNC_SDC)

# The flow leaves scan_en free, so that repair also sees the shift paths. Sign-off's modes hold it by case
# analysis, low in function and high in shift.
unset_case_analysis [get_ports scan_en]
