set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(PLACED_DEF)
if {[info exists ::env(EDIT_TCL)] && $::env(EDIT_TCL) ne ""} {
  source $::env(EDIT_TCL)
}

set block [ord::get_db_block]
set failures 0
proc result {name ok text} {
  global failures
  puts [format "%-12s %s  %s" $name [expr {$ok ? "pass" : "FAIL"}] $text]
  if {!$ok} {
    incr failures
  }
}
proc um {value} {
  ord::dbu_to_microns $value
}

# flow settings
set settings [dict create]
set config [open flow/config.mk]
foreach line [split [read $config] "\n"] {
  if {[regexp {^export\s+(\w+)\s*\??=\s*(.*)$} $line -> key value]} {
    dict set settings $key [string trim $value]
  }
}
close $config
proc setting {key} {
  global settings
  if {![dict exists $settings $key]} {
    return ""
  }
  dict get $settings $key
}

# outline and utilisation
set die [$block getDieArea]
set core [$block getCoreArea]
set ratio [expr {double([$core dx]) / [$core dy]}]
result outline [expr {abs($ratio - 1.6) < 0.03}] [format "core %.1f x %.1f um, %.3f:1" [um [$core dx]] [um [$core dy]] $ratio]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set utilisation [expr {100 * ($cell_area + $macro_area) / $core_area}]

# The outline is fixed at RTL freeze, so the flow's die and core must be those, and the layout must match them.
set frozen_die {0 0 250.919 158.324}
set frozen_core {2.052 2.160 248.886 156.060}
proc box_of {rect} {
  list [um [$rect xMin]] [um [$rect yMin]] [um [$rect xMax]] [um [$rect yMax]]
}
proc same_box {a b} {
  foreach x $a y $b {
    if {abs($x - $y) > 0.001} {
      return 0
    }
  }
  return 1
}
set outline_ok [expr {[same_box [setting DIE_AREA] $frozen_die] && [same_box [setting CORE_AREA] $frozen_core] &&
  [same_box [box_of $die] $frozen_die] && [same_box [box_of $core] $frozen_core]}]
result utilisation [expr {$outline_ok && $utilisation < 70}] \
  [format "placed %.1f%% (cells %.0f um2, macros %.0f um2); die %s, core %s, frozen die %s, core %s" $utilisation \
    $cell_area $macro_area [box_of $die] [box_of $core] $frozen_die $frozen_core]

# macro row
set row {}
set small {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128"} {
    lappend row $inst
  } elseif {$master in {fakeram7_256x32 fakeregfile_64x64}} {
    lappend small $inst
  }
}
set row [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} $row]
set ok [expr {[llength $row] >= 6 && [llength $row] <= 10}]
set text ""
set segments [lsort -dictionary [lmap inst $row {expr {[string match *journal* [$inst getName]] ? [continue] : [$inst getName]}}]]
set order [lmap inst $row {$inst getName}]
set count [llength $segments]
if {$count % 2} {
  set expected [linsert [lrange $segments 0 end-1] 0 [lindex $segments end]]
} else {
  set expected $segments
}
set journals [lsort -dictionary [lmap inst $row {expr {[string match *journal* [$inst getName]] ? [$inst getName] : [continue]}}]]
if {$order ne [concat $expected $journals]} {
  set ok 0
  append text "order $order; "
}
set index 0
foreach inst $row {
  set box [$inst getBBox]
  if {[$box yMin] != [$core yMin]} {
    set ok 0
    append text "[$inst getName] off the south edge; "
  }
  set facing [expr {($index + ($count % 2 ? 1 : 0)) % 2 == 0 || ($count % 2 && $index == 0) ? "MY" : "R0"}]
  if {[$inst getOrient] ne $facing} {
    set ok 0
    append text "[$inst getName] [$inst getOrient], not $facing; "
  }
  incr index
}
result macro_row $ok [expr {$text eq "" ? "[llength $row] macros on the south edge, facing in pairs" : $text}]

# channels between partners, and keep-outs over them
set ok 1
set text ""
set channels 0
for {set index 0} {$index < [llength $row] - 1} {incr index} {
  set west [lindex $row $index]
  set east [lindex $row [expr {$index + 1}]]
  set lone [expr {$index == 0 && $count % 2}]
  if {!$lone && ([$west getOrient] ne "MY" || [$east getOrient] ne "R0")} continue
  set gap [um [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
  incr channels
  if {$gap < 12 || $gap > 16} {
    set ok 0
    append text "channel [$west getName] to [$east getName] $gap um; "
  }
  set covered 0
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    if {[$box xMin] <= [[$west getBBox] xMax] + 3000 && [$box xMax] >= [[$east getBBox] xMin] - 3000 &&
        [$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
      set covered 1
    }
  }
  if {!$covered} {
    set ok 0
    append text "no partial keep-out between [$west getName] and [$east getName]; "
  }
}
set inside 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro [concat $row $small] {
    set mbox [$macro getBBox]
    if {[$box xMin] < [$mbox xMax] && [$mbox xMin] < [$box xMax] && [$box yMin] < [$mbox yMax] && [$mbox yMin] < [$box yMax]} {
      incr inside
    }
  }
}
if {$inside} {
  set ok 0
  append text "$inside cells over macros; "
}
result keep_outs $ok [expr {$text eq "" ? "$channels channels, each with a partial keep-out; no cell over a macro" : $text}]

# small macros in the north-east, pins west
set ok [expr {[llength $small] == 3}]
set text ""
foreach inst $small {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "R0" || [$box yMax] < [$core yMax] - 1000 || [$box xMin] < [$core xMin] + [$core dx] / 2} {
    set ok 0
    append text "[$inst getName] at [um [$box xMin]] [um [$box yMin]] [$inst getOrient]; "
  }
}
result small_macros $ok [expr {$text eq "" ? "3 macros against the north edge, east half, pins west" : $text}]

# pin sides
set sides {left {upd_* ack_* fill_* ret_*} right {flush_* cpl_*} top {reg_* clk_* rst_* scan_*}}
set wrong {}
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set want ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set want $side
      }
    }
  }
  set box [$bterm getBBox]
  set layer_ok 1
  foreach pin [$bterm getBPins] {
    foreach shape [$pin getBoxes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        set layer_ok 0
      }
    }
  }
  set side ""
  if {[$box xMin] <= [$die xMin]} {
    set side left
  } elseif {[$box xMax] >= [$die xMax]} {
    set side right
  } elseif {[$box yMax] >= [$die yMax]} {
    set side top
  } elseif {[$box yMin] <= [$die yMin]} {
    set side bottom
  }
  if {$want eq "" || $side ne $want || !$layer_ok} {
    lappend wrong "$name:$side"
  }
  incr pins
}
result pin_sides [expr {![llength $wrong]}] [expr {[llength $wrong] ? "[llength $wrong] misplaced: [lrange $wrong 0 9]" : "$pins pins on their edges, M7 and below"}]

# routing layers
set ok [expr {[setting MIN_ROUTING_LAYER] eq "M2" && [setting MAX_ROUTING_LAYER] eq "M7"}]
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach shape [$wire getShapes] {
    if {[$shape isVia]} continue
    if {[[$shape getTechLayer] getRoutingLevel] > 7} {
      incr high
    }
  }
}
set supply_layers {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {![$shape isVia]} {
        dict set supply_layers [[$shape getTechLayer] getName] 1
      }
    }
  }
}
foreach layer {M1 M2 M5 M6 M7 M8 M9} {
  if {![dict exists $supply_layers $layer]} {
    set ok 0
  }
}
result layers [expr {$ok && !$high}] "signals [setting MIN_ROUTING_LAYER] to [setting MAX_ROUTING_LAYER], $high signal shapes above M7; supply on [lsort [dict keys $supply_layers]]"

# scan chains
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}
proc clock_root {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}
# the scan input or lockup latch that a net reaches through buffers, and the ports it reaches
proc scan_load {net} {
  set nets [list $net]
  set ports {}
  for {set index 0} {$index < [llength $nets] && $index < 64} {incr index} {
    set current [lindex $nets $index]
    foreach bterm [$current getBTerms] {
      lappend ports [$bterm getName]
    }
    foreach iterm [$current getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI" && [string match SDFH* $master]} {
        return [list $iterm $ports]
      }
      if {$pin eq "D" && [string match DLL* $master] && [string match scan_lockup* [$inst getName]]} {
        return [list $iterm $ports]
      }
      if {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  list "" $ports
}

set scan_flops 0
set plain {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|SDFL)} $master]} {
    lappend plain [$inst getName]
  }
}
set lengths {}
set text ""
set ok 1
set seen [dict create]
for {set chain 0} {$chain < 16} {incr chain} {
  set net [$block findNet "scan_in\[$chain\]"]
  set length 0
  set domain ""
  set crossings 0
  set latches 0
  set end ""
  while {$net ne "NULL"} {
    lassign [scan_load $net] next ports
    if {$next eq ""} {
      set end $ports
      break
    }
    set inst [$next getInst]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      incr latches
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[dict exists $seen [$inst getName]]} {
      set ok 0
      append text "chain $chain loops at [$inst getName]; "
      break
    }
    dict set seen [$inst getName] 1
    incr length
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$domain ne "" && $root ne $domain} {
      incr crossings
      if {!($domain eq "clk_reg" && $root eq "clk_core")} {
        set ok 0
        append text "chain $chain crosses $domain to $root; "
      }
    }
    set domain $root
    set net [[$inst findITerm QN] getNet]
  }
  if {$crossings != $latches} {
    set ok 0
    append text "chain $chain crosses clocks $crossings times with $latches lockup latches; "
  }
  if {"scan_out\[$chain\]" ni $end} {
    set ok 0
    append text "chain $chain does not reach scan_out\[$chain\]; "
  }
  lappend lengths $length
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest [tcl::mathfunc::max {*}$lengths]
if {$longest - $shortest > max(4, $longest / 50)} {
  set ok 0
  append text "lengths $shortest to $longest; "
}
if {[dict size $seen] != $scan_flops} {
  set ok 0
  append text "[expr {$scan_flops - [dict size $seen]}] scan flops on no chain; "
}
if {[llength $plain]} {
  set ok 0
  append text "[llength $plain] flops without scan: [lrange $plain 0 4]; "
}
result scan_chains $ok [expr {$text eq "" ? "16 chains of $shortest to $longest flops, $scan_flops in all" : $text}]

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: all passed"
