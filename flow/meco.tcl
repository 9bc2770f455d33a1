set dir $::env(MECO_DIR)
set phase $::env(MECO_PHASE)

if {$phase eq "report"} {
  foreach lib $::env(MECO_CORNER_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(MECO_DB)
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

proc read_file {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# Names with brackets are escaped in the database, as read from the synthesized netlist. A patch may give a name
# as the database has it, bare, or with the netlist's leading escape.
proc db_name {name} {
  string map {\\[ \\[ \\] \\] [ \\[ ] \\]} [regsub {^\\} $name {}]
}

proc find_inst {name} {
  foreach candidate [list $name [db_name $name]] {
    set inst [$::block findInst $candidate]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "meco: no instance $name"
}

proc find_net {name} {
  foreach candidate [list $name [db_name $name]] {
    set net [$::block findNet $candidate]
    if {$net ne "NULL"} {
      return $net
    }
  }
  return NULL
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# pins of every net but the supplies, ports written as PIN/name
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] {pin_name $iterm}]
    lappend names {*}[lmap bterm [$net getBTerms] {string cat PIN/ [$bterm getName]}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

# routing and cut layers of a net's wire
proc wire_layers {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
  set layers [dict create]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach box [$via getBoxes] {
        dict set layers [[$box getTechLayer] getName] 1
      }
    } else {
      dict set layers [[$shape getTechLayer] getName] 1
    }
  }
  set order [lmap layer [$::tech getLayers] {$layer getName}]
  lsort -command [list by_order $order] [dict keys $layers]
}

proc by_order {order a b} {
  expr {[lsearch -exact $order $a] - [lsearch -exact $order $b]}
}

# An instance or net that is dont_touch, as the spares and their ties are, takes the edit with the flag lifted.
proc edit_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  foreach touched [list $old $net] {
    if {$touched ne "NULL" && $touched ne ""} {
      set flag($touched) [$touched isDoNotTouch]
      $touched setDoNotTouch 0
    }
  }
  if {$net eq ""} {
    $iterm disconnect
  } else {
    $iterm connect $net
  }
  foreach touched [array names flag] {
    $touched setDoNotTouch $flag($touched)
  }
  $inst setDoNotTouch $held
}

proc signal_pin {inst_name pin} {
  set inst [find_inst $inst_name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "meco: $inst_name has no pin $pin"
  }
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
    error "meco: $inst_name/$pin is a [[$iterm getMTerm] getSigType] pin, which the patch may not touch"
  }
  return $iterm
}

# Clock and supply nets stay as the base has them, so the clock tree keeps its sinks.
proc editable {net what} {
  if {[$net getSigType] in {CLOCK POWER GROUND} || [$net isSpecial]} {
    error "meco: $what is on [$net getName], a [$net getSigType] net, which the patch may not touch"
  }
}

# The patch on the database, each edit checked against the state that it expects. Returns the nets whose pins
# changed, those made by the patch included.
proc apply_patch {file} {
  set before [net_pins]
  foreach line [split [string trim [read_file $file]] "\n"] {
    set words [lassign $line kind]
    switch -- $kind {
      create_net {
        lassign $words name
        if {[find_net $name] ne "NULL"} {
          error "meco: net $name exists"
        }
        odb::dbNet_create $::block [db_name $name]
      }
      disconnect {
        lassign $words inst_name pin
        set iterm [signal_pin $inst_name $pin]
        set net [$iterm getNet]
        if {$net eq "NULL"} {
          error "meco: $inst_name/$pin is on no net, so it cannot be disconnected"
        }
        editable $net "$inst_name/$pin"
        edit_pin $iterm ""
      }
      connect {
        lassign $words inst_name pin net_name
        set iterm [signal_pin $inst_name $pin]
        if {[$iterm getNet] ne "NULL"} {
          error "meco: $inst_name/$pin is still on [[$iterm getNet] getName]; the patch must disconnect it first"
        }
        set net [find_net $net_name]
        if {$net eq "NULL"} {
          error "meco: no net $net_name"
        }
        editable $net "$inst_name/$pin"
        edit_pin $iterm $net
      }
      default {
        error "meco: unknown operation '$line'"
      }
    }
  }
  set changed {}
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend changed $name
    }
  }
  lsort $changed
}

# drivers of a net: output pins and input ports
proc drivers {net} {
  set found [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? [pin_name $iterm] : [continue]}}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend found PIN/[$bterm getName]
    }
  }
  return $found
}

proc drivers_of {net} {
  lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}
}

proc loads {net} {
  set found [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? [pin_name $iterm] : [continue]}}]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend found PIN/[$bterm getName]
    }
  }
  return $found
}

# The changed nets lose their whole wire, and a net left with no pin goes. A net that has loads must have
# exactly one driver.
proc strip_changed {changed} {
  set emptied {}
  foreach name $changed {
    set net [$::block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    set driven [drivers $net]
    set loaded [loads $net]
    if {![llength $driven] && ![llength $loaded]} {
      lappend emptied $name
      odb::dbNet_destroy $net
      continue
    }
    if {[llength $driven] != 1 && [llength $loaded]} {
      error "meco: $name has [llength $driven] drivers ([join $driven {, }]) for [llength $loaded] loads"
    }
  }
  return $emptied
}

# master, place, orientation and status of every instance
proc snapshot {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}

proc same_cells {start} {
  set now [snapshot]
  if {[dict size $now] != [dict size $start]} {
    error "meco: [dict size $start] instances in the base, [dict size $now] now"
  }
  dict for {name entry} $start {
    if {![dict exists $now $name] || [dict get $now $name] ne $entry} {
      set after [expr {[dict exists $now $name] ? [dict get $now $name] : {}}]
      error "meco: instance $name changed from '$entry' to '$after'"
    }
  }
}

if {$phase eq "patch"} {
  set start [snapshot]
  set layers [dict create]
  foreach net [$block getNets] {
    dict set layers [$net getName] [wire_layers $net]
  }
  set start_pins [net_pins]
  set changed [apply_patch $::env(MECO_OPS)]
  if {![llength $changed]} {
    error "meco: the patch changes no net"
  }
  set pins [net_pins]
  set emptied [strip_changed $changed]
  same_cells $start

  # what changed, pin by pin, for the record
  set rows {}
  set spares [dict create]
  set others [dict create]
  foreach name $changed {
    set old [expr {[dict exists $start_pins $name] ? [dict get $start_pins $name] : {}}]
    set new [expr {[dict exists $pins $name] ? [dict get $pins $name] : {}}]
    set lost [lmap pin $old {expr {$pin in $new ? [continue] : $pin}}]
    set gained [lmap pin $new {expr {$pin in $old ? [continue] : $pin}}]
    set base [expr {[dict exists $layers $name] ? [dict get $layers $name] : {}}]
    set state [expr {![dict exists $start_pins $name] ? "new" : "rewired"}]
    if {$name in $emptied} {
      set state "removed, no pin left"
    }
    set net [$block findNet $name]
    if {$net ne "NULL" && [llength [drivers $net]] && ![llength [loads $net]]} {
      append state ", no load left"
    }
    lappend rows [format "  %-40s %-28s base layers %-28s pins %d to %d" $name $state \
      [expr {[llength $base] ? [join $base] : "none"}] [llength $old] [llength $new]]
    foreach pin $lost {
      lappend rows "      - $pin"
    }
    foreach pin $gained {
      lappend rows "      + $pin"
    }
    foreach pin [concat $lost $gained] {
      if {[string match PIN/* $pin]} continue
      set inst [file dirname $pin]
      set master [[[$block findInst $inst] getMaster] getName]
      if {[string match spare_* $inst]} {
        dict set spares $inst $master
      } else {
        dict set others $inst $master
      }
    }
  }
  set text "spares rewired: [dict size $spares]\n"
  dict for {inst master} [lsort -stride 2 $spares] {
    append text [format "  %-40s %s\n" $inst $master]
  }
  append text "other instances rewired: [dict size $others]\n"
  dict for {inst master} [lsort -stride 2 $others] {
    append text [format "  %-40s %s\n" $inst $master]
  }
  set kept [expr {[llength $changed] - [llength $emptied]}]
  append text "nets changed, each without its base wire: $kept, removed: [llength $emptied]\n"
  append text [join $rows "\n"]\n
  write_file $dir/rewired.txt $text
  write_file $dir/changed_nets.txt [join $changed "\n"]\n
  puts "meco: [dict size $spares] spares and [dict size $others] other instances rewired,\
    [llength $changed] nets changed, [llength $emptied] of them left without pins"
  write_def $dir/patched.def
  exit
}

set changed [split [string trim [read_file $dir/changed_nets.txt]] "\n"]

# A regular net's wire from the spliced DEF, written into the database with the encoder, so that the ECO's
# database is the base's with the patch and the new wires, and not a database read back from DEF.
proc wire_from_def {net entry} {
  set at [string first "+ ROUTED" $entry]
  if {$at < 0} {
    error "meco: [$net getName] has no routed wire in the spliced DEF"
  }
  set tokens [regexp -all -inline {\S+} [string range $entry [expr {$at + 2}] end]]
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  set x ""
  set y ""
  set index 0
  while {$index < [llength $tokens]} {
    set token [lindex $tokens $index]
    incr index
    switch -- $token {
      ROUTED - NEW {
        set layer [$::tech findLayer [lindex $tokens $index]]
        if {$layer eq "NULL"} {
          error "meco: [$net getName]: no layer [lindex $tokens $index]"
        }
        incr index
        $encoder newPath $layer ROUTED
      }
      ( {
        set close [lsearch -exact -start $index $tokens )]
        set values [lrange $tokens $index [expr {$close - 1}]]
        set index [expr {$close + 1}]
        lassign $values new_x new_y extension
        if {$new_x ne "*"} {
          set x $new_x
        }
        if {$new_y ne "*"} {
          set y $new_y
        }
        if {[llength $values] == 3} {
          $encoder addPoint $x $y $extension
        } elseif {[llength $values] == 2} {
          $encoder addPoint $x $y
        } else {
          error "meco: [$net getName]: point ( $values ) is not understood"
        }
      }
      RECT {
        if {[lindex $tokens $index] ne "(" || [lindex $tokens [expr {$index + 5}]] ne ")"} {
          error "meco: [$net getName]: RECT without four offsets"
        }
        $encoder addRect {*}[lrange $tokens [expr {$index + 1}] [expr {$index + 4}]]
        incr index 6
      }
      ";" {
        break
      }
      default {
        set via [$::tech findVia $token]
        if {$via ne "NULL"} {
          $encoder addTechVia $via
        } else {
          set via [$::block findVia $token]
          if {$via eq "NULL"} {
            error "meco: [$net getName]: '$token' is neither a via of the database nor understood"
          }
          $encoder addVia $via
        }
      }
    }
  }
  $encoder end
}

if {$phase eq "final"} {
  set start [snapshot]
  if {[apply_patch $::env(MECO_OPS)] ne $changed} {
    error "meco: the patch changes other nets than it did at the first pass"
  }
  strip_changed $changed
  same_cells $start

  set text [read_file $::env(MECO_DEF)]
  set count 0
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set at [string first "\n    - $name " $text]
    if {$at < 0} {
      error "meco: $name is not in $::env(MECO_DEF)"
    }
    set end [string first ";\n" $text $at]
    set entry [string range $text $at [expr {$end + 1}]]
    if {[string first "+ ROUTED" $entry] < 0 && [llength [concat [drivers $net] [loads $net]]] < 2} continue
    wire_from_def $net $entry
    incr count
  }
  puts "meco: wires of $count nets taken from $::env(MECO_DEF)"

  write_db $dir/jfe.odb
  write_def $dir/jfe_from_odb.def
  set physical_only {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
        lappend physical_only [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical_only $dir/jfe.v
  exit
}

# The router's checks on the ECO's database: wiring, antennas and design rules, each of which must find nothing,
# with the changed nets' own wiring faults named. The wiring check is the router's own, from its hook.
if {$phase eq "check"} {
  source $::env(MECO_WIRING_TCL)
  if {[info exists ::env(MECO_EDIT_TCL)] && $::env(MECO_EDIT_TCL) ne ""} {
    source $::env(MECO_EDIT_TCL)
  }
  set lines {}
  set failed 0
  foreach name $changed {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    if {[$net getWire] eq "NULL" && [llength [concat [drivers $net] [loads $net]]] > 1} {
      lappend lines "open: $name has no wire"
      incr failed
    }
  }
  lassign [wiring_faults] faults found
  foreach line $found {
    foreach name $changed {
      if {[lsearch -exact $line $name] >= 0} {
        lappend lines "wiring: $line"
        break
      }
    }
  }
  lappend lines "wiring faults: $faults"
  set antennas [check_antennas]
  lappend lines "antenna violations: $antennas"
  drt::check_drc -output_file $dir/route_drc_final.rpt
  set markers [regexp -all -line {^\s*violation type:} [read_file $dir/route_drc_final.rpt]]
  lappend lines "routing rule violations: $markers"
  if {$faults || $antennas || $markers} {
    incr failed
  }
  lappend lines [expr {$failed ? "MECO ROUTE FAIL" : "MECO ROUTE PASS"}]
  puts [join $lines "\n"]
  write_file $::env(MECO_OUT) [join $lines "\n"]\n
  exit [expr {$failed ? 1 : 0}]
}

# parasitics of the routed wires with the scaled rules, which every corner's report reads
if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(MECO_RULES)
  write_spef $::env(MECO_SPEF)
  exit
}

# data pins of registers and macros and the output ports reached forward from some nets through combinational
# cells
proc forward {seeds} {
  set ends [dict create]
  set seen [dict create]
  set queue $seeds
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        dict set ends [$bterm getName] 1
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG)} [$master getName]]} {
        if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          dict set ends [pin_name $iterm] 1
        }
        continue
      }
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  dict keys $ends
}

# Setup and hold of one mode at one corner on the extracted wires, over the design and over the ends that the
# changed nets reach. The port budgets take their reference register from the propagated tree, and the SDC's
# port loads are timed wrongly until the parasitics are read again, so the SPEF is read once more after the SDC.
if {$phase eq "report"} {
  read_spef $::env(MECO_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(MECO_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(MECO_SPEF)

  set seeds [lmap name $changed {expr {[set net [$block findNet $name]] eq "NULL" ? [continue] : $net}}]
  set ends [forward $seeds]
  set worst [dict create setup {} hold {}]
  foreach end $ends {
    set object [expr {[string match */* $end] ? [get_pins -quiet $end] : [get_ports -quiet $end]}]
    if {![llength $object]} {
      error "meco: the timer has no pin or port $end"
    }
    foreach kind {setup hold} property {slack_max slack_min} {
      set slack [get_property $object $property]
      if {![string is double -strict $slack]} continue
      if {[dict get $worst $kind] eq "" || $slack < [lindex [dict get $worst $kind] 0]} {
        dict set worst $kind [list $slack $end]
      }
    }
  }
  set line [format "%-6s %-5s %-2s setup %8.1f ps, tns %9.1f ps, hold %7.1f ps, hold tns %8.1f ps" \
    $::env(MECO_LABEL) $::env(MECO_MODE) $::env(MECO_CORNER) \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
    [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd min]]]
  foreach kind {setup hold} {
    lassign [dict get $worst $kind] slack end
    if {$slack eq ""} {
      append line ", patch $kind none"
    } else {
      append line [format ", patch %s %.1f ps (%s)" $kind $slack $end]
    }
  }
  append line ", [llength $ends] patch ends"
  puts "meco timing: $line"
  write_file $::env(MECO_OUT) $line\n
  # Hold below the margin at a patch end can be mended only with spare buffers, so the free ones nearest to each
  # such end are named for the patch. A spare is free while its input is still on its island's tie cell.
  set short {}
  foreach end $ends {
    if {![string match */* $end]} continue
    set slack [get_property [get_pins $end] slack_min]
    if {[string is double -strict $slack] && $slack < $::env(MECO_HOLD_MARGIN)} {
      lappend short [list $slack $end]
    }
  }
  foreach entry [lrange [lsort -real -index 0 $short] 0 9] {
    lassign $entry slack end
    set inst [$block findInst [file dirname $end]]
    lassign [$inst getLocation] x y
    set found {}
    foreach spare [$block getInsts] {
      if {![string match spare_* [$spare getName]] || ![string match BUF* [[$spare getMaster] getName]]} continue
      set input [[$spare findITerm A] getNet]
      if {$input eq "NULL"} continue
      set tie [lindex [drivers_of $input] 0]
      if {$tie eq "" || ![string match TIE* [[[$tie getInst] getMaster] getName]]} continue
      lassign [$spare getLocation] spare_x spare_y
      lappend found [list [expr {(abs($spare_x - $x) + abs($spare_y - $y)) / 1000.0}] [$spare getName]]
    }
    set nearest [lmap item [lrange [lsort -real -index 0 $found] 0 2] {format "%s at %.1f um" {*}[lreverse $item]}]
    puts [format "meco hold: %s at %.1f ps; free spare buffers nearest: %s" $end $slack \
      [expr {[llength $nearest] ? [join $nearest {, }] : "none"}]]
  }

  foreach kind {setup hold} delay {max min} {
    lassign [dict get $worst $kind] slack end
    if {$slack eq ""} continue
    set through [expr {[string match */* $end] ? [get_pins $end] : [get_ports $end]}]
    report_checks -path_delay $delay -to $through -fields {slew cap input_pins} -digits 1
  }
  exit
}

error "meco: unknown phase $phase"
