foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(REPORT_DB)
read_sdc [file dirname [info script]]/../flow/jfe_func.sdc
source $::env(FAULTS_TCL)
source [file dirname [info script]]/../flow/place_checks.tcl
