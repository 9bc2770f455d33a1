set platform $::env(FLOW_HOME)/platforms/asap7
set limit_pct 25.0
set failures {}

if {![info exists ::env(SLVT_DEF)] || ![file readable $::env(SLVT_DEF)]} {
  puts "slvt: no readable file in SLVT_DEF"
  puts "SLVT FAIL"
  exit 1
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
foreach vt {LVT RVT SLVT} {
  read_liberty [glob $platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_SS_nldm_*.lib]
}
read_def $::env(SLVT_DEF)
if {[info exists ::env(EDIT_TCL)] && $::env(EDIT_TCL) ne ""} {
  source $::env(EDIT_TCL)
}

# A cell is sequential when its Liberty view has a clock input: flops, latches and clock gates.
proc sequential {name} {
  set cells [get_lib_cells -quiet */$name]
  if {![llength $cells]} {
    return 0
  }
  foreach port [get_lib_pins -of_objects [lindex $cells 0]] {
    if {[get_property $port direction] eq "input" && [get_property $port is_clock]} {
      return 1
    }
  }
  return 0
}

# cells by threshold voltage
set counts [dict create L 0 R 0 SL 0]
set physical 0
set macros 0
set unknown {}
set slvt_sequential {}
set kinds [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    incr macros
    continue
  }
  # taps, fillers and decaps have no logic, and leaving them out only raises the share
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL} || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
    incr physical
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} {
    lappend unknown $name
    continue
  }
  dict incr counts $vt
  if {$vt eq "SL"} {
    if {![dict exists $kinds $name]} {
      dict set kinds $name [sequential $name]
    }
    if {[dict get $kinds $name]} {
      lappend slvt_sequential "[$inst getName] $name"
    }
  }
}

set total [tcl::mathop::+ {*}[dict values $counts]]
puts "cells by threshold voltage in [file tail $::env(SLVT_DEF)]"
puts [format "%-12s %7s %7s" vt cells share]
foreach {vt label} {L LVT R RVT SL SLVT} {
  set count [dict get $counts $vt]
  puts [format "%-12s %7d %6.1f%%" $label $count [expr {$total ? 100.0 * $count / $total : 0}]]
}
puts [format "%-12s %7d" "all" $total]
puts [format "%-12s %7d" "taps, fill" $physical]
puts [format "%-12s %7d" "macros" $macros]
puts [format "%-12s %7d" "SLVT seq." [llength $slvt_sequential]]

# verdict
if {!$total} {
  lappend failures "no standard cells found"
}
if {[llength $unknown]} {
  lappend failures "[llength $unknown] cells of no known Vt, first [lrange [lsort -unique $unknown] 0 4]"
}
set share [expr {$total ? 100.0 * [dict get $counts SL] / $total : 0}]
if {$share > $limit_pct} {
  lappend failures [format "SLVT share %.1f%% is over the %.0f%% limit" $share $limit_pct]
}
if {[llength $slvt_sequential]} {
  lappend failures "[llength $slvt_sequential] SLVT sequential cells, which the kit update bans, first [lrange $slvt_sequential 0 2]"
} else {
  puts "no SLVT sequential cell (flop, latch or clock gate) in the design"
}
foreach text $failures {
  puts "slvt: $text"
}
if {[llength $failures]} {
  puts "SLVT FAIL"
  exit 1
}
puts [format "SLVT PASS (%.1f%% of %d cells)" $share $total]
