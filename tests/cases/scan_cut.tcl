# copies a netlist with the scan input of its thousandth scan flop left open, which cuts one chain
lassign $argv source target
set handle [open $source]
set text [read $handle]
close $handle
set starts [regexp -all -indices -inline {\n\s*SDFH\w+\s} $text]
if {[llength $starts] < 1000} {
  error "scan_cut: only [llength $starts] scan flops in $source"
}
set from [lindex $starts 999 0]
set end [string first ";" $text $from]
set statement [string range $text $from $end]
if {![regsub {\.SI\([^()]*\)} $statement {.SI()} cut]} {
  error "scan_cut: no SI pin in $statement"
}
set handle [open $target w]
puts -nonewline $handle [string replace $text $from $end $cut]
close $handle
regexp {SDFH\w+\s+(\S+)} $statement -> name
puts "scan_cut: scan input of $name left open"
