lassign $argv folder reference
set corners {SS TT FF}
set failures {}

proc contents {path} {
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

# the top module's ports, bit by bit, with their direction
proc ports {path} {
  set text [contents $path]
  if {![regexp -indices {\mmodule\s+jfe\s*\(} $text header]} {
    return {}
  }
  set start [lindex $header 0]
  set end [string first "endmodule" $text $start]
  set found {}
  set pattern {^\s*(input|output|inout)\s*(?:\[(\d+):(\d+)\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*;}
  foreach {line direction high low name} [regexp -all -inline -line $pattern [string range $text $start $end]] {
    if {$high eq ""} {
      dict set found $name $direction
      continue
    }
    for {set bit [expr {min($high, $low)}]} {$bit <= max($high, $low)} {incr bit} {
      dict set found "$name\[$bit\]" $direction
    }
  }
  return $found
}

# ports of the view against the reference, at most a few named
proc compare {view found expected} {
  set missing {}
  set turned {}
  dict for {name direction} $expected {
    if {![dict exists $found $name]} {
      lappend missing $name
    } elseif {[string tolower [dict get $found $name]] ne $direction} {
      lappend turned $name
    }
  }
  set extra [lmap name [dict keys $found] {expr {[dict exists $expected $name] ? [continue] : $name}}]
  foreach {list text} [list $missing "has no pin" $turned "has the wrong direction on" $extra "has a pin not in the design,"] {
    if {[llength $list]} {
      lappend ::failures "$view $text [join [lrange $list 0 4] {, }] ([llength $list] in all)"
    }
  }
}

# every view present and not empty
set names {jfe.gds jfe.v jfe.lef jfe_func.sdc jfe_shift.sdc}
foreach corner $corners {
  lappend names jfe_$corner.lib jfe_$corner.spef
}
set present {}
foreach name $names {
  if {![file readable $folder/$name]} {
    lappend failures "no file $name"
  } elseif {[file size $folder/$name] == 0} {
    lappend failures "$name is empty"
  } else {
    lappend present $name
  }
}

# reference ports from the synthesized netlist
set expected {}
if {[file readable $reference]} {
  set expected [ports $reference]
}
if {![dict size $expected]} {
  puts "handoff: no ports of module jfe in $reference"
  puts "HANDOFF FAIL"
  exit 1
}
puts "$reference: [dict size $expected] ports"

# netlist
if {"jfe.v" in $present} {
  set found [ports $folder/jfe.v]
  compare jfe.v $found $expected
  puts "jfe.v: [dict size $found] ports"
}

# abstract: signal pins, supply pins and obstructions
if {"jfe.lef" in $present} {
  set text [contents $folder/jfe.lef]
  set pins {}
  set uses {}
  foreach {match name direction use} [regexp -all -inline {\n  PIN (\S+)\n    DIRECTION (\w+) ;\n    USE (\w+) ;} $text] {
    if {$use in {POWER GROUND}} {
      dict lappend uses $use $name
    } else {
      dict set pins $name $direction
    }
  }
  compare jfe.lef $pins $expected
  foreach {use label} {POWER power GROUND ground} {
    if {![dict exists $uses $use]} {
      lappend failures "jfe.lef has no $label pin"
    }
  }
  if {![regexp {\n  OBS\n} $text]} {
    lappend failures "jfe.lef has no obstructions"
  }
  puts [format "jfe.lef: %d signal pins, supply pins %s" [dict size $pins] [concat {*}[dict values $uses]]]
}

# timing views: ports, clocks and the late clk_core to flush_tdata[0] arc at the smallest slew and load
set arcs {}
foreach corner $corners {
  set view jfe_$corner.lib
  if {$view ni $present} continue
  set text [contents $folder/$view]
  if {![regexp {cell \("jfe"\)} $text]} {
    lappend failures "$view has no cell jfe"
  }
  set pins {}
  foreach {match name direction} [regexp -all -inline {\mpin\("([^"]+)"\) \{\s*direction : (\w+);} $text] {
    dict set pins $name $direction
  }
  compare $view $pins $expected
  foreach clock {clk_core clk_reg} {
    if {![regexp [format {pin\("%s"\) \{\s*direction : input;\s*clock : true;} $clock] $text]} {
      lappend failures "$view: $clock is not a clock"
    }
  }

  # groups with an sdf_cond hold the early times, so the late arc is the group without one
  set start [string first {pin("flush_tdata[0]")} $text]
  set end [string first "\n    pin(" $text $start+1]
  if {$end < 0} {
    set end end
  }
  set late {}
  foreach group [regexp -all -inline {timing\(\) \{.*?\n      \}} [string range $text $start $end]] {
    if {[string first {related_pin : "clk_core"} $group] < 0 || [string first sdf_cond $group] >= 0} continue
    if {[regexp {cell_rise\([^)]*\) \{\s*values\("([0-9.]+)} $group -> value]} {
      lappend late $value
    }
  }
  if {$start < 0 || ![llength $late]} {
    lappend failures "$view has no late arc from clk_core to flush_tdata\[0\]"
  } else {
    dict set arcs $corner [tcl::mathfunc::max {*}$late]
    puts [format "%s: %d pins, clk_core to flush_tdata\[0\] %.1f ps" $view [dict size $pins] [dict get $arcs $corner]]
  }
}
foreach {slow fast} {SS TT TT FF} {
  if {[dict exists $arcs $slow] && [dict exists $arcs $fast] && [dict get $arcs $slow] <= [dict get $arcs $fast]} {
    lappend failures "clk_core to flush_tdata\[0\] is not slower at $slow ([dict get $arcs $slow] ps) than at $fast ([dict get $arcs $fast] ps)"
  }
}

# parasitics: the design's name and its nets
foreach corner $corners {
  set view jfe_$corner.spef
  if {$view ni $present} continue
  set text [contents $folder/$view]
  if {![regexp {\*DESIGN "([^"]*)"} $text -> design] || $design ne "jfe"} {
    lappend failures "$view names design '[expr {[info exists design] ? $design : {}}]', not jfe"
  }
  set nets [regexp -all {\n\*D_NET } $text]
  if {!$nets} {
    lappend failures "$view holds no nets"
  }
  puts "$view: $nets nets"
  unset -nocomplain design
}

foreach text $failures {
  puts "handoff: $text"
}
if {[llength $failures]} {
  puts "HANDOFF FAIL"
  exit 1
}
puts "HANDOFF PASS"
