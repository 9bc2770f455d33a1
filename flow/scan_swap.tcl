# Every rising-edge flop becomes the scan flop of the same drive, with its enable on scan_en. The scan input is
# stitched after the first placement.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [$block findNet scan_en]
if {$scan_en eq "NULL"} {
  error "scan: no net scan_en"
}

set swapped 0
set unscanned {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(\w+)$} $master -> drive vt]} {
    if {[regexp {^(DFF|SDF|DLL|DHL)} $master]} {
      lappend unscanned "[$inst getName] $master"
    }
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_en
  incr swapped
}

puts "scan: $swapped flops swapped to scan flops"
foreach line $unscanned {
  puts "scan: not scanned: $line"
}
if {[llength $unscanned]} {
  error "scan: [llength $unscanned] sequential cells have no scan twin"
}
