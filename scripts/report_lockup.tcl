foreach lib $::env(LOCKUP_LIBS) {
  read_liberty $lib
}
read_verilog $::env(LOCKUP_NETLIST)
link_design jfe
read_spef $::env(LOCKUP_SPEF)

set ::clock_tree_built 1
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_reg -period 10000 [get_ports clk_reg]
set_propagated_clock [all_clocks]
source $::env(LOCKUP_SDC)
set_propagated_clock [all_clocks]

set latches [get_cells scan_lockup_*]
if {[llength $latches] == 0} {
  error "lockup: no lockup latch in the netlist"
}
foreach latch $latches {
  set q [get_pins -of_objects $latch -filter "direction == output"]
  foreach check {max min} {
    set report $::env(LOCKUP_DIR)/lockup_$::env(LOCKUP_CORNER)_$check.rpt
    report_checks -through $q -path_delay $check -format full_clock_expanded -digits 1 > $report
    set file [open $report]
    set text [read $file]
    close $file
    puts $text
    if {![regexp {(-?[0-9.]+) +slack \((MET|VIOLATED)\)} $text -> slack]} {
      error "lockup: no timed path through [get_full_name $q] ($check)"
    }
    puts [format "lockup %s %s %s slack %.1f ps" $::env(LOCKUP_CORNER) [get_full_name $latch] \
      [expr {$check eq "max" ? "setup" : "hold"}] $slack]
  }
}
