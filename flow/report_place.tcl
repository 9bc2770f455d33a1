# timing of a placed database at the slow corner, on estimated wires, with ideal clocks until the tree is built
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
if {[info exists ::env(CLOCK_TREE_BUILT)] && $::env(CLOCK_TREE_BUILT)} {
  set ::clock_tree_built 1
}
read_sdc $::env(JFE_SDC)
if {[info exists ::env(LAYER_PARASITICS_FILE)]} {
  source $::env(LAYER_PARASITICS_FILE)
} else {
  source $::env(PLATFORM_DIR)/setRC.tcl
}
estimate_parasitics -placement

set out $::env(REPORT_DIR)
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} -digits 1 > $out/setup_paths.rpt
report_checks -path_delay max -format end -group_path_count 5000 -endpoint_path_count 1 -digits 1 > $out/setup_ends.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/electrical.rpt
check_setup -verbose > $out/check_setup.rpt

set wns [sta::worst_slack_cmd max]
set tns [sta::total_negative_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set block [ord::get_db_block]
set core [$block getCoreArea]
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set summary [open $out/summary.txt w]
puts $summary [format "wns_ps %.1f\ntns_ps %.1f\nhold_ps %.1f\ninstances %d\narea_um2 %.1f\ncore_um2 %.1f" \
  [sta::time_sta_ui $wns] [sta::time_sta_ui $tns] [sta::time_sta_ui $hold] [llength [$block getInsts]] $area \
  [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]]
close $summary
