set ::slvt_stage route
source $::env(SLVT_SWAP_TCL)

# hold again after the swap, on the global routes
if {[sta::time_sta_ui [sta::worst_slack_cmd min]] < $::env(HOLD_SLACK_MARGIN)} {
  global_route -start_incremental
  repair_timing_helper -hold
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_slvt.rpt
  estimate_parasitics -global_routing
}
