# the grade's kit rules, which this stage does not set
if {[info exists ::env(KIT_RULES_TCL)]} {
  source $::env(KIT_RULES_TCL)
}

# Setup is repaired on the legal placement, so the clock tree starts from paths that meet. Hold waits for the
# tree, since ideal clocks say nothing of it.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
estimate_parasitics -placement
