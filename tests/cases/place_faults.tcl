# a placed design with a turned macro, two overlapping macros and a cell cut off its supply
set block [ord::get_db_block]
set macros [lsort -dictionary [lmap inst [$block getInsts] {expr {[[$inst getMaster] isBlock] ? [$inst getName] : [continue]}}]]
set first [$block findInst [lindex $macros 0]]
set second [$block findInst [lindex $macros 1]]
$first setPlacementStatus PLACED
$first setOrient R180
$second setPlacementStatus PLACED
$second setLocation {*}[$first getLocation]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm VDD] disconnect
    break
  }
}
