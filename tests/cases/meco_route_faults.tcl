# the first changed net loses its wire, and the second gets a lone 20 um wire on M4 from its driver in place of
# its own, across the wires of other nets
set cut [lindex $changed 0]
set stray [lindex $changed 1]
odb::dbWire_destroy [[$block findNet $cut] getWire]
set net [$block findNet $stray]
odb::dbWire_destroy [$net getWire]
foreach iterm [$net getITerms] {
  if {[$iterm isOutputSignal]} {
    lassign [$iterm getAvgXY] found x y
  }
}
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [$tech findLayer M4] ROUTED
$encoder addPoint $x $y
$encoder addPoint [expr {$x + 20000}] $y
$encoder end
puts "fault: $cut without wire, $stray on a lone M4 wire from ($x $y)"
