source [file join [file dirname [info script]] cts_repair.tcl]

set ::slvt_stage cts
source $::env(SLVT_SWAP_TCL)

# A swap to SLVT also speeds the early paths through the cell, so hold is repaired again where it fell below the
# margin.
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(HOLD_SLACK_MARGIN)} {
  repair_timing_helper -hold
  detailed_placement
  estimate_parasitics -placement
}
