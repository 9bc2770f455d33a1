set platform $::env(FLOW_HOME)/platforms/asap7
set limit_ps 350.0
set aim_ps 300.0
set failures {}

proc fail {text} {
  global failures
  lappend failures $text
}

proc finish {} {
  global failures
  foreach text $failures {
    puts "insertion: $text"
  }
  if {[llength $failures]} {
    puts "INSERTION FAIL"
    exit 1
  }
  puts "INSERTION PASS"
  exit 0
}

# a missing input fails here rather than in a reader's error
foreach name {INSERTION_DEF INSERTION_SDC} {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    fail "no readable file in $name"
  }
}
set spef ""
if {[info exists ::env(INSERTION_SPEF)] && $::env(INSERTION_SPEF) ne ""} {
  set spef $::env(INSERTION_SPEF)
  if {![file readable $spef]} {
    fail "no readable SPEF $spef"
  }
}
if {[llength $failures]} {
  finish
}

# libraries at the slow corner, every Vt
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
# The first Liberty read sets the units, so the cells' views come before the macros'.
foreach vt {LVT RVT SLVT} {
  foreach lib [glob $platform/lib/NLDM/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_${vt}_SS_nldm_*.lib*] {
    read_liberty $lib
  }
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}

# design and parasitics
read_def $::env(INSERTION_DEF)
if {[info exists ::env(EDIT_TCL)] && $::env(EDIT_TCL) ne ""} {
  source $::env(EDIT_TCL)
}
read_sdc $::env(INSERTION_SDC)
set_propagated_clock [all_clocks]
# the kit's wire values and rules unless a scaled set is named
set layer_rc $platform/setRC.tcl
if {[info exists ::env(INSERTION_LAYER_RC)] && $::env(INSERTION_LAYER_RC) ne ""} {
  set layer_rc $::env(INSERTION_LAYER_RC)
}
set rules $platform/rcx_patterns.rules
if {[info exists ::env(INSERTION_RULES)] && $::env(INSERTION_RULES) ne ""} {
  set rules $::env(INSERTION_RULES)
}
foreach file [list $layer_rc $rules] {
  if {![file readable $file]} {
    fail "no readable file $file"
    finish
  }
}
source $layer_rc
if {[info exists ::env(INSERTION_CLOCK_LAYER)] && $::env(INSERTION_CLOCK_LAYER) ne ""} {
  set_wire_rc -clock -layer $::env(INSERTION_CLOCK_LAYER)
}
set block [ord::get_db_block]
set routed 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} elseif {$routed} {
  # The extracted network is written and read back, because the timer gave 15% less delay on it in memory
  # than on the same network read as SPEF, which is what sign-off reads.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  close [file tempfile extracted .spef]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics "extracted from the routed wires with [file tail $rules]"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from the placement"
  if {[info exists ::env(INSERTION_CLOCK_LAYER)] && $::env(INSERTION_CLOCK_LAYER) ne ""} {
    append parasitics ", clock wires as $::env(INSERTION_CLOCK_LAYER)"
  }
}

# sinks: every clock pin that the Liberty marks, on registers, latches, clock gates and macros
set clock_ports [dict create]
set sinks {}
set macro_masters [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macro_masters [[$inst getMaster] getName] 1
  }
}
foreach cell [get_cells *] {
  set name [get_property $cell ref_name]
  if {![dict exists $clock_ports $name]} {
    set ports {}
    set library [get_lib_cells -quiet */$name]
    if {[llength $library]} {
      foreach port [get_lib_pins -of_objects [lindex $library 0]] {
        if {[get_property $port direction] eq "input" && [get_property $port is_clock]} {
          dict set ports [get_name $port] [get_property $port is_register_clock]
        }
      }
    } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} $name]} {
      fail "no Liberty view of $name"
    }
    dict set clock_ports $name $ports
  }
  set ports [dict get $clock_ports $name]
  if {![dict size $ports]} continue
  foreach pin [get_pins -of_objects $cell] {
    set port [get_property $pin lib_pin_name]
    if {![dict exists $ports $port]} continue
    if {[dict exists $macro_masters $name]} {
      set kind macro
    } elseif {[dict get $ports $port]} {
      set kind register
    } else {
      set kind gate
    }
    lappend sinks [list $pin $kind]
  }
}

# arrival of each clock's rising edge at each sink, late and early
proc arrivals {pin} {
  set found {}
  with_output_to_variable text [list report_arrival $pin]
  foreach line [split $text "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)} $line -> clock rise_early rise_late fall_early fall_late]} {
      set early {}
      set late {}
      foreach {low high} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $high]} {
          lappend early $low
          lappend late $high
        }
      }
      if {[llength $late]} {
        dict set found $clock [list [tcl::mathfunc::min {*}$early] [tcl::mathfunc::max {*}$late]]
      }
    }
  }
  return $found
}

set port_arrival [arrivals [get_ports clk_core]]
if {![dict exists $port_arrival clk_core]} {
  fail "no arrival at the clk_core port"
  finish
}
set port_late [lindex [dict get $port_arrival clk_core] 1]

set core {}
set missing {}
set other 0
foreach sink $sinks {
  lassign $sink pin kind
  set name [get_full_name $pin]
  set found [arrivals $pin]
  if {[dict exists $found clk_core]} {
    lassign [dict get $found clk_core] early late
    lappend core [list [expr {$late - $port_late}] [expr {$early - $port_late}] $kind $name]
  } elseif {[dict size $found]} {
    incr other
    if {$kind eq "macro"} {
      fail "macro clock pin $name is clocked by [dict keys $found], not clk_core"
    }
  } else {
    lappend missing $name
  }
}

# table by kind of sink
puts "clk_core insertion delay at SS, late and early arrivals with the constraints' derates, propagated clocks, parasitics $parasitics"
puts [format "%-14s %6s %9s %9s %9s" sink count min_ps max_ps skew_ps]
set over {}
foreach kind {register macro gate {register macro}} {
  set rows [lmap row $core {expr {[lindex $row 2] in $kind ? $row : [continue]}}]
  if {![llength $rows]} {
    puts [format "%-14s %6d %9s %9s %9s" [join $kind +] 0 - - -]
    if {$kind in {register macro}} {
      fail "no $kind sink reached by clk_core"
    }
    continue
  }
  set late [lmap row $rows {lindex $row 0}]
  set early [lmap row $rows {lindex $row 1}]
  set high [tcl::mathfunc::max {*}$late]
  set low [tcl::mathfunc::min {*}$late]
  puts [format "%-14s %6d %9.1f %9.1f %9.1f" [join $kind +] [llength $rows] [tcl::mathfunc::min {*}$early] $high [expr {$high - $low}]]
}
puts [format "%-14s %6d" "clk_reg" $other]
puts [format "%-14s %6d" "unclocked" [llength $missing]]

set worst [lsort -real -decreasing -index 0 $core]
puts "latest sinks:"
foreach row [lrange $worst 0 4] {
  puts [format "  %8.1f ps  %-8s %s" [lindex $row 0] [lindex $row 2] [lindex $row 3]]
}
foreach row $worst {
  if {[lindex $row 0] > $limit_ps} {
    lappend over $row
  }
}

# verdict
if {[llength $missing]} {
  fail "[llength $missing] sinks with no clock arrival (missing), first [lrange $missing 0 4]"
}
if {[llength $over]} {
  fail [format "%d sinks over the %.0f ps limit (over), worst %.1f ps at %s" [llength $over] $limit_ps \
    [lindex $over 0 0] [lindex $over 0 3]]
}
if {[llength $core] && [lindex $worst 0 0] > $aim_ps} {
  puts [format "note: latest sink %.1f ps is above the %.0f ps aim" [lindex $worst 0 0] $aim_ps]
}
finish
