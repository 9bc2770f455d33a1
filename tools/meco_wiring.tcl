# opens, dead ends, rings and joints of the routed wires by laypnr's own check: the count and one line a fault,
# such as "Open net M1 (x, y)"
proc wiring_faults {} {
  with_output_to_variable text {set count [check_wiring -verbose]}
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^\s*(Open|DeadEnd|Ring|Joint)\M} $line]} {
      lappend found [string trim $line]
    }
  }
  if {$count != [llength $found]} {
    error "check_wiring counted $count faults and listed [llength $found]"
  }
  list $count $found
}
