# the spare step alone on a global placement, for its fault cases
read_db $::env(SPARE_DB)
source flow/spares.tcl
