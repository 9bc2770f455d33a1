# The stock flow gives the placement step no setup margin. The grade's repair here aims at the margin of the later
# repairs, so that SLVT is judged against the same margin at every step.
set ::env(SETUP_SLACK_MARGIN) $::env(PLACE_SETUP_MARGIN)
source [file join [file dirname [info script]] place_repair.tcl]

set ::slvt_stage place
source $::env(SLVT_SWAP_TCL)
