# The run stops here on an unconstrained endpoint, a constraint that matches nothing, a misplaced macro or an
# unconnected supply pin.
set block [ord::get_db_block]
set faults {}

# constraints
# The constraints are read once more, so that any name that matches nothing warns here.
set warnings [sta::with_output_to_variable text {
  read_sdc $::env(JFE_SDC)
}]
puts $text
foreach line [split $text "\n"] {
  if {[regexp {not found|matches nothing|no match} $line]} {
    lappend faults "constraint: $line"
  }
}
sta::with_output_to_variable text {
  check_setup -verbose -unconstrained_endpoints -no_clock -no_input_delay -no_output_delay
}
puts $text
foreach line [split $text "\n"] {
  if {[regexp {^Warning} $line]} {
    lappend faults "endpoint: $line"
  }
}

# macros
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set boxes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {![$inst isPlaced]} {
    lappend faults "macro: $name is not placed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend faults "macro: $name is off the manufacturing grid"
  }
  if {[$inst getOrient] ni {R0 MY}} {
    lappend faults "macro: $name is turned [$inst getOrient]"
  }
  foreach {other other_box} $boxes {
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend faults "macro: $name overlaps $other"
    }
  }
  lappend boxes $name $box
}

# supplies
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend faults "supply: [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend faults "supply: $net: $message"
  }
}

foreach fault [lrange $faults 0 49] {
  puts "place check: $fault"
}
if {[llength $faults]} {
  error "place check: [llength $faults] faults"
}
puts "place check: clean"
