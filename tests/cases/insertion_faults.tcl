# one flop left without a clock, and one leaf clock buffer moved to the far corner of the die
set block [ord::get_db_block]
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
