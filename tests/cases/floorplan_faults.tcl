# a placed design with a turned row macro, a pin on the wrong edge, a broken scan chain, a cell over a macro and a
# die wider than the frozen outline
set block [ord::get_db_block]
set die [$block getDieArea]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128"} {
    $inst setPlacementStatus PLACED
    $inst setOrient MX
    break
  }
}
set bterm [$block findBTerm upd_valid]
foreach pin [$bterm getBPins] {
  set box [lindex [$pin getBoxes] 0]
  set layer [$box getTechLayer]
  set width [expr {[$box xMax] - [$box xMin]}]
  set low [$box yMin]
  set high [$box yMax]
  odb::dbBPin_destroy $pin
  set moved [odb::dbBPin_create $bterm]
  odb::dbBox_create $moved $layer [expr {[$die xMax] - $width}] $low [$die xMax] $high
  $moved setPlacementStatus PLACED
}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [[$inst findITerm SI] getNet] ne "NULL"} {
    [$inst findITerm SI] disconnect
    break
  }
}
set macros [lmap inst [$block getInsts] {expr {[[$inst getMaster] getName] eq "fakeram_256x128" ? $inst : [continue]}}]
set covered [[lindex $macros end] getBBox]
foreach inst [$block getInsts] {
  if {[string match INV* [[$inst getMaster] getName]]} {
    $inst setLocation [expr {[$covered xMin] + 2000}] [expr {[$covered yMin] + 2000}]
    break
  }
}
$block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMax] + 540}] [$die yMax]]
