# Port budgets count from the mean arrival of the built tree, so the constraints are read again before the
# setup and hold repair that the clock tree step leaves to this hook.
set ::clock_tree_built 1
source $::env(JFE_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
estimate_parasitics -placement
