foreach lib $::env(PATCH_HOLD_LIBS) {
  read_liberty $lib
}
read_verilog $::env(PATCH_HOLD_NETLIST)
link_design jfe
read_spef $::env(PATCH_HOLD_SPEF)
# sign-off writes its effective constraints in ns
set_cmd_units -time ns -capacitance fF
read_sdc $::env(PATCH_HOLD_SDC)

# endpoints of the patch, as the ECO stage lists them
set endpoints {}
foreach path $::env(PATCH_HOLD_ENDPOINTS) {
  set file [open $path]
  lappend endpoints {*}[read $file]
  close $file
}
if {[llength $endpoints] == 0} {
  error "patch hold: no endpoint listed"
}

set bar [expr {$::env(PATCH_HOLD_BAR_PS) / 1000.0}]
set results {}
set missing {}
foreach name $endpoints {
  set pin [get_pins -quiet $name]
  if {[llength $pin] == 0} {
    set pin [get_ports -quiet $name]
  }
  if {[llength $pin] != 1} {
    lappend missing $name
    continue
  }
  set slack [get_property $pin slack_min]
  # an endpoint that no hold check reaches (a clock gate's test pin held by case analysis) has no slack
  if {$slack eq "" || abs($slack) > 1e20} {
    continue
  }
  lappend results [list $slack [get_full_name $pin]]
}

set failed 0
foreach name $missing {
  puts "patch hold: endpoint $name not found"
  set failed 1
}
if {[llength $results] == 0} {
  puts "patch hold: no endpoint has a hold check"
  set failed 1
}

set results [lsort -real -index 0 $results]
foreach result [lrange $results 0 4] {
  lassign $result slack name
  puts [format "patch hold: %8.1f ps  %s" [expr {$slack * 1000.0}] $name]
}
foreach result $results {
  lassign $result slack name
  if {$slack < $bar} {
    puts [format "patch hold: %s at %.1f ps, below %s ps" $name [expr {$slack * 1000.0}] $::env(PATCH_HOLD_BAR_PS)]
    set failed 1
  }
}
puts [format "patch hold: %d endpoints timed, %d without a hold check" [llength $results] \
  [expr {[llength $endpoints] - [llength $results] - [llength $missing]}]]
if {$failed} {
  puts "PATCH HOLD FAIL"
  exit 1
}
puts "PATCH HOLD PASS"
