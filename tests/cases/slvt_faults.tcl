# half of the cells and one scan flop moved to SLVT
set db [ord::get_db]
set index 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_L$} $name -> stem] || [string match TAPCELL* $name]} continue
  set sequential [regexp {^(SDF|DFF|DLL|DHL|ICG)} $stem]
  if {$sequential && [info exists flop]} continue
  if {!$sequential && [incr index] % 2} continue
  set master [$db findMaster ${stem}_ASAP7_75t_SL]
  if {$master eq "NULL"} continue
  $inst swapMaster $master
  if {$sequential} {
    set flop $inst
  }
}
