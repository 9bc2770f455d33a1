# one flop left without a clock, and one leaf clock buffer moved to the far corner of the die
# The routed wires are removed first, because a moved pin no longer meets them and the extracted net would be
# cut off its driver. The check then estimates every net from the placement.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm CLK] getNet] ne "NULL"} {
    [$inst findITerm CLK] disconnect
    break
  }
}
set moved ""
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[string match clkbuf_leaf* [$inst getName]]} {
    lassign [$inst getLocation] x y
    set far_x [expr {$x < [$die xCenter] ? [$die xMax] - 5000 : [$die xMin] + 5000}]
    set far_y [expr {$y < [$die yCenter] ? [$die yMax] - 5000 : [$die yMin] + 5000}]
    $inst setLocation $far_x $far_y
    set moved [$inst getName]
    break
  }
}
if {$moved eq ""} {
  error "insertion_faults: no leaf clock buffer in this layout"
}
