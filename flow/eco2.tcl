set eco_dir $::env(ECO2_DIR)
set results $::env(ECO2_RESULTS)
set phase $::env(ECO2_PHASE)
set corner $::env(ECO2_CORNER)
file mkdir $results

# One corner's libraries alone: with two corners loaded, port budgets count from another reference register
# than sign-off's one-corner sessions use.
foreach lib $::env(ECO2_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO2_DB)
set db [ord::get_db]
set block [ord::get_db_block]

# constraints as the frozen flow read them after its clock tree
set ::clock_tree_built 1
source $::env(JFE_SDC)
set_propagated_clock [all_clocks]

# scaled wire values, clock wires as the frozen flow estimated them
source $::env(ECO2_LAYER_RC)
set_wire_rc -clock -layer M5
source $::env(ECO2_FASTROUTE)

# banned cells and the flow's own don't-use list
set banned {}
set handle [open $::env(ECO2_BANNED)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] >= 2} {
    lappend banned [lindex $line 0]
  }
}
close $handle
if {![llength $banned]} {
  error "eco2: empty banned list $::env(ECO2_BANNED)"
}
set dont_use [concat $banned $::env(ECO2_DONT_USE)]
set_dont_use $dont_use

proc dont_use {master} {
  foreach pattern $::dont_use {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

proc sequential {master} {
  regexp {^(SDF|DFF|DHL|DLL|ICG)} $master
}

# Names with brackets are escaped in the database, as read from the synthesized netlist.
proc db_name {name} {
  string map {\\[ \\[ \\] \\] [ \\[ ] \\]} $name
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$::block findInst [db_name $name]]
  }
  if {$inst eq "NULL"} {
    error "eco2: no instance $name"
  }
  return $inst
}

proc find_net {name} {
  set net [$::block findNet $name]
  if {$net eq "NULL"} {
    set net [$::block findNet [db_name $name]]
  }
  if {$net eq "NULL"} {
    error "eco2: no net $name"
  }
  return $net
}

proc find_pin {name} {
  set iterm [[find_inst [file dirname $name]] findITerm [file tail $name]]
  if {$iterm eq "NULL"} {
    error "eco2: no pin $name"
  }
  return $iterm
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc outputs_of {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

# The kit-update ECO left its clock nets don't-touch, and odb refuses to join a pin to them while they are.
proc join_net {iterm net} {
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $held
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc pin_xy {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    return [inst_xy [$iterm getInst]]
  }
  list $x $y
}

proc inst_xy {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# pins of each signal net, to find the nets whose pins an edit changed
proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set names [lmap iterm [$net getITerms] {pin_name $iterm}]
    lappend names {*}[lmap bterm [$net getBTerms] {$bterm getName}]
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

proc changed_nets {before} {
  set found {}
  dict for {name pins} [net_pins] {
    if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
      lappend found $name
    }
  }
  return $found
}

# master, place, orientation and status of every instance but fill
proc snapshot {} {
  set state [dict create]
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}

# The cells of a snapshot are locked while the others are legalised, then get their own status back. Any of
# them that moved anyway stops the stage.
proc legalise {locked} {
  dict for {name entry} $locked {
    set inst [$::block findInst $name]
    if {$inst ne "NULL"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved {}
  dict for {name entry} $locked {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} continue
    $inst setPlacementStatus [lindex $entry 4]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [lrange $entry 1 3]} {
      lappend moved $name
    }
  }
  check_placement
  if {[llength $moved]} {
    error "eco2: [llength $moved] locked cells moved, first [lrange $moved 0 4]"
  }
}

# Wires of the changed nets are removed and routed again, in a global routing session opened before the edits.
proc route_changed {nets step} {
  foreach name $nets {
    set net [$::block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::eco_dir/route_drc_$step.rpt -droute_end_iter 64 -verbose 1
  set handle [open $::eco_dir/rerouted_nets.txt a]
  foreach name $nets {
    puts $handle $name
  }
  close $handle
  puts "eco2: $step, [llength $nets] nets routed again, antenna violations [check_antennas]"
}

proc read_dict {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc write_dict {file value} {
  set handle [open $file w]
  puts $handle $value
  close $handle
}

# fill of the start, taken out so that new cells find free sites
proc remove_fill {} {
  set masters {}
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $masters} {
      lappend masters [$master getName]
    }
  }
  remove_fillers
  return [lsort $masters]
}

# data pins of registers and macros and the output ports reached forward from some nets through
# combinational cells, and the registers and macros whose pins those are
proc forward {seeds} {
  set ends [dict create]
  set seen [dict create]
  set queue $seeds
  set registers [dict create]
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
      if {[$master isBlock] || [sequential [$master getName]]} {
        if {[[$iterm getMTerm] getName] ni {CLK SE} && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
          dict set ends [pin_name $iterm] 1
          dict set registers [$inst getName] $inst
        }
        continue
      }
      lappend queue {*}[outputs_of $inst]
    }
  }
  list [dict keys $ends] [dict values $registers]
}

# the clock port behind a clock net through buffers and inverters only, empty behind a clock gate
proc clock_root {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      return ""
    }
    set net [[$inst findITerm A] getNet]
  }
  return ""
}

# Parasitics are extracted from the routed wires with the scaled rules and read back as a SPEF, which the timer
# reads as sign-off does. Placement estimates come first, so that nets without wires have one.
define_process_corner -ext_model_index 0 X
proc extracted {} {
  estimate_parasitics -placement
  # a report may read sign-off's own parasitics of the final layout instead
  if {[info exists ::env(ECO2_SPEF)] && $::env(ECO2_SPEF) ne ""} {
    read_spef $::env(ECO2_SPEF)
    return
  }
  extract_parasitics -ext_model_file $::env(ECO2_RULES)
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
}

proc slack_of {end kind} {
  if {[string match */* $end]} {
    set object [get_pins -quiet $end]
  } else {
    set object [get_ports -quiet $end]
  }
  if {![llength $object]} {
    return ""
  }
  set slack [get_property $object [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
  # an endpoint behind a false path alone, such as a synchroniser's first stage, has an infinite slack
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

# one list of numbers before another, the first difference deciding
proc lower {first second} {
  foreach a $first b $second {
    if {$a != $b} {
      return [expr {$a < $b}]
    }
  }
  return 0
}

proc arrival_of {pin} {
  set object [get_pins -quiet $pin]
  if {![llength $object]} {
    return ""
  }
  get_property $object arrival_max_rise
}

if {$phase eq "patch"} {
  set start [snapshot]
  write_dict $eco_dir/start_cells.txt $start

  # hold of the start at this corner on each ungated clk_core leaf, the worst over its sinks' data pins, and
  # every register's clock arrival
  extracted
  set leaves [dict create]
  set arrivals [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set name [$inst getName]
    set clock [[$inst findITerm CLK] getNet]
    dict set arrivals $name [arrival_of $name/CLK]
    set leaf [$clock getName]
    if {![dict exists $leaves $leaf]} {
      if {[clock_root $clock] ne "clk_core"} continue
      dict set leaves $leaf [dict create hold 1e30 arrival 0.0 sinks {}]
    }
    set hold [dict get $leaves $leaf hold]
    foreach pin {D SI} {
      set slack [slack_of $name/$pin hold]
      if {$slack ne "" && $slack < $hold} {
        set hold $slack
      }
    }
    dict set leaves $leaf hold $hold
    dict with leaves $leaf {
      set arrival [expr {$arrival + [dict get $arrivals $name]}]
      lappend sinks [list $inst [inst_xy $inst]]
    }
  }
  dict for {leaf entry} $leaves {
    dict set leaves $leaf arrival [expr {[dict get $entry arrival] / [llength [dict get $entry sinks]]}]
  }

  set fill_masters [remove_fill]
  write_dict $eco_dir/fill_masters.txt $fill_masters
  set start_pins [net_pins]
  file delete $eco_dir/rerouted_nets.txt
  global_route -start_incremental

  # vocabulary of the patch
  set added {}
  set removed [dict create]
  set new_flops {}
  set reconnected {}

  proc eco_net {name} {
    if {[$::block findNet [db_name $name]] ne "NULL"} {
      error "eco2: net $name exists"
    }
    odb::dbNet_create $::block [db_name $name]
  }

  proc eco_add {name master} {
    set object [$::db findMaster $master]
    if {$object eq "NULL"} {
      error "eco2: no master $master for $name"
    }
    if {[dont_use $master] || ![string match *_ASAP7_75t_L $master]} {
      error "eco2: $name is a $master, which is banned, don't-use or not LVT"
    }
    if {[$::block findInst [db_name $name]] ne "NULL"} {
      error "eco2: instance $name exists"
    }
    odb::dbInst_create $::block $object [db_name $name]
    lappend ::added [db_name $name]
  }

  # An input joined to an input port's net goes behind the port's buffer, as every other load of the port does.
  proc eco_connect {name pin net_name} {
    set inst [find_inst $name]
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco2: $name has no pin $pin"
    }
    set net [find_net $net_name]
    if {[$iterm isInputSignal] && [lsearch -exact [lmap bterm [$net getBTerms] {$bterm getIoType}] INPUT] >= 0} {
      foreach load [$net getITerms] {
        set buffer [$load getInst]
        if {[string match BUF* [[$buffer getMaster] getName]] && [llength [$net getITerms]] == 1} {
          set net [[$buffer findITerm Y] getNet]
          puts "eco2: $name/$pin joins $net_name behind its port buffer [$buffer getName], on [$net getName]"
        }
      }
    }
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
    }
    $iterm connect $net
    if {[$iterm isInputSignal]} {
      lappend ::reconnected [pin_name $iterm]
    }
  }

  proc eco_remove {name} {
    set inst [find_inst $name]
    set master [[$inst getMaster] getName]
    if {[string match SDF* $master]} {
      unchain $inst
    }
    dict set ::removed [$inst getName] $master
    odb::dbInst_destroy $inst
  }

  proc eco_flop {name} {
    set inst [find_inst $name]
    if {[$inst getName] ni $::added} {
      error "eco2: $name is not a new instance"
    }
    if {![regexp {^DFFHQNx[1-3]_ASAP7_75t_L$} [[$inst getMaster] getName]]} {
      error "eco2: new register $name is a [[$inst getMaster] getName]"
    }
    lappend ::new_flops [$inst getName]
  }

  # scan path after a scan flop or latch: the scan inputs and latches it reaches through buffers and inverters,
  # and those cells
  proc scan_next {net} {
    set found {}
    set cells {}
    set queue [list $net]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        if {$pin eq "SI" || ([string match DLL* $master] && $pin eq "D")} {
          lappend found $iterm
        } elseif {[regexp {^(BUF|INV|HB)} $master] && [llength $cells] < 400} {
          lappend cells $inst
          lappend queue [[$inst findITerm Y] getNet]
        }
      }
    }
    list $found $cells
  }

  # A removed scan flop leaves its chain: the next element takes the removed flop's scan input, and the buffers
  # between them go too once they drive nothing else.
  proc unchain {inst} {
    set link [[$inst findITerm SI] getNet]
    lassign [scan_next [[$inst findITerm QN] getNet]] found cells
    if {[llength $found] != 1} {
      error "eco2: removed flop [$inst getName] has [llength $found] scan successors"
    }
    set successor [lindex $found 0]
    $successor disconnect
    if {$link ne "NULL"} {
      $successor connect $link
    }
    foreach cell [lreverse $cells] {
      set out [[$cell findITerm Y] getNet]
      if {$out ne "NULL" && [llength [$out getITerms]] == 1 && ![llength [$out getBTerms]]} {
        dict set ::removed [$cell getName] [[$cell getMaster] getName]
        odb::dbInst_destroy $cell
      }
    }
  }

  # chains as stitched: elements in order from each scan input
  set chains {}
  for {set chain 0} {$chain < 16} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    if {$bterm eq "NULL"} {
      error "eco2: no port scan_in\[$chain\]"
    }
    set order {}
    lassign [scan_next [$bterm getNet]] found
    while {[llength $found] == 1} {
      set inst [[lindex $found 0] getInst]
      lappend order [$inst getName]
      if {[llength $order] > 2000} {
        error "eco2: chain $chain does not end"
      }
      set out [expr {[string match DLL* [[$inst getMaster] getName]] ? "Q" : "QN"}]
      lassign [scan_next [[$inst findITerm $out] getNet]] found
    }
    if {[llength $found] > 1} {
      error "eco2: chain $chain forks after [lindex $order end]"
    }
    lappend chains $order
  }
  set lengths [lmap order $chains {llength $order}]
  puts "eco2: chains of [tcl::mathfunc::min {*}$lengths] to [tcl::mathfunc::max {*}$lengths] elements"

  source $::env(ECO2_PATCH)

  # nets that the patch left without pins
  set emptied 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    odb::dbNet_destroy $net
    incr emptied
  }
  foreach name $added {
    foreach iterm [[$block findInst $name] getITerms] {
      if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm isInputSignal] &&
          [[$iterm getMTerm] getName] ne "CLK"} {
        error "eco2: input [pin_name $iterm] of new cell is not connected"
      }
    }
  }
  puts "eco2: patch added [llength $added] cells ([llength $new_flops] registers), removed [dict size $removed],\
    [llength $reconnected] inputs connected, $emptied nets left without pins removed"

  # new registers become scan flops of the same drive
  foreach name $new_flops {
    set inst [$block findInst $name]
    regexp {^DFFHQNx([1-3])_} [[$inst getMaster] getName] -> drive
    set nets [dict create]
    foreach pin {D QN} {
      set net [[$inst findITerm $pin] getNet]
      if {$net eq "NULL"} {
        error "eco2: new register $name has no net on $pin"
      }
      dict set nets $pin $net
    }
    if {[[$inst findITerm CLK] getNet] ne "NULL"} {
      error "eco2: the patch connected the clock of $name"
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_L] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
  }
  global_connect

  # New cells start at the centre of their connections, each net counted once, repeated so that cells joined
  # only to other new cells find their place; then they are legalised with every start cell locked.
  set places [dict create]
  for {set pass 0} {$pass < 8} {incr pass} {
    foreach name $added {
      set inst [$block findInst $name]
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "SIGNAL" || [[$iterm getMTerm] getName] in {CLK SE SI}} continue
        set net_x 0.0
        set net_y 0.0
        set net_count 0
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {[dict exists $places [$other_inst getName]]} {
            lassign [dict get $places [$other_inst getName]] x y
          } elseif {[$other_inst isPlaced]} {
            lassign [pin_xy $other] x y
          } else {
            continue
          }
          set net_x [expr {$net_x + $x}]
          set net_y [expr {$net_y + $y}]
          incr net_count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set net_x [expr {$net_x + ([$box xMin] + [$box xMax]) / 2}]
          set net_y [expr {$net_y + ([$box yMin] + [$box yMax]) / 2}]
          incr net_count
        }
        if {$net_count} {
          set sum_x [expr {$sum_x + $net_x / $net_count}]
          set sum_y [expr {$sum_y + $net_y / $net_count}]
          incr count
        }
      }
      if {$count} {
        dict set places $name [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
      }
    }
  }
  foreach name $added {
    if {![dict exists $places $name]} {
      error "eco2: new cell $name has no placed connection"
    }
    set inst [$block findInst $name]
    lassign [dict get $places $name] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  legalise $start
  set far 0
  foreach name $added {
    set far [expr {max($far, [distance [inst_xy [$block findInst $name]] [dict get $places $name]])}]
  }
  puts [format "eco2: %d new cells placed, at most %.1f um from the centre of their connections" [llength $added] \
    [expr {$far / 1000.0}]]

  # input ports in the fan-in of a pin, through combinational cells
  proc input_ports {net} {
    set ports {}
    set seen [dict create]
    set queue [list $net]
    while {[llength $queue] && [dict size $seen] < 2000} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      if {[dict exists $seen [$net getName]]} continue
      dict set seen [$net getName] 1
      foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
          lappend ports $bterm
        }
      }
      set driver [driver_of $net]
      if {$driver eq ""} continue
      set inst [$driver getInst]
      if {[[$inst getMaster] isBlock] || [sequential [[$inst getMaster] getName]]} continue
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          lappend queue [$iterm getNet]
        }
      }
    }
    return $ports
  }

  # Each new register goes on an ungated clk_core leaf within 10 um of its nearest one. A register that samples
  # an input port takes the leaf whose mean arrival is nearest to that of the port's other registers, to hold
  # the skew between port registers. Any other takes a leaf already taken or else one whose sinks keep at
  # least 20 ps of hold at FF, the nearest first, because the leaf is routed again and its sinks' arrivals move.
  # A leaf takes at most six new registers. The scan enable is that of the nearest flop.
  set taken_leaves [dict create]
  foreach name $new_flops {
    set inst [$block findInst $name]
    set here [inst_xy $inst]
    set nearest ""
    set reach [dict create]
    dict for {leaf entry} $leaves {
      set gap ""
      foreach sink [dict get $entry sinks] {
        set sink_gap [distance $here [lindex $sink 1]]
        if {$gap eq "" || $sink_gap < $gap} {
          set gap $sink_gap
          set neighbour [lindex $sink 0]
        }
      }
      dict set reach $leaf $gap
      if {$nearest eq "" || $gap < [lindex $nearest 0]} {
        set nearest [list $gap $neighbour]
      }
    }
    set target ""
    set ports [input_ports [[$inst findITerm D] getNet]]
    if {[llength $ports]} {
      set sum 0.0
      set count 0
      foreach bterm $ports {
        lassign [forward [list [$bterm getNet]]] - registers
        foreach register $registers {
          set register_name [$register getName]
          if {[dict exists $arrivals $register_name] && $register_name ni $new_flops} {
            set sum [expr {$sum + [dict get $arrivals $register_name]}]
            incr count
          }
        }
      }
      if {$count} {
        set target [expr {$sum / $count}]
      }
    }
    set best ""
    dict for {leaf gap} $reach {
      if {$gap > [lindex $nearest 0] + 10000} continue
      set used [expr {[dict exists $taken_leaves $leaf] ? [dict get $taken_leaves $leaf] : 0}]
      if {$used >= 6} continue
      set hold [dict get $leaves $leaf hold]
      if {$target ne ""} {
        set score [list [expr {abs([dict get $leaves $leaf arrival] - $target)}] $gap]
      } else {
        set score [list [expr {$used ? 0 : ($hold >= 20.0 ? 1 : 2)}] [expr {$hold >= 20.0 ? 0 : -$hold}] $gap]
      }
      if {$best eq "" || [lower $score [lindex $best 0]]} {
        set best [list $score $leaf]
      }
    }
    if {$best eq ""} {
      error "eco2: no clock leaf for $name"
    }
    set leaf [$block findNet [lindex $best 1]]
    dict incr taken_leaves [$leaf getName]
    set neighbour [lindex $nearest 1]
    join_net [$inst findITerm CLK] $leaf
    join_net [$inst findITerm SE] [[$neighbour findITerm SE] getNet]
    set note [expr {$target ne "" ? [format ", port register, target arrival %.1f ps" $target] : ""}]
    puts [format "eco2: %s on %s (%.1f um, hold %.1f ps, arrival %.1f ps%s)" $name [$leaf getName] \
      [expr {[dict get $reach [$leaf getName]] / 1000.0}] [dict get $leaves [$leaf getName] hold] \
      [dict get $leaves [$leaf getName] arrival] $note]
  }

  # Each new register goes into the link between two clk_core flops of a chain where the added wire is
  # shortest. The link keeps its buffers in front of the new flop, whose QN then feeds the next flop's scan
  # input directly, so the chain gains one inversion. A link that is also the previous flop's functional output
  # counts 20 um more, because routing it again moves that flop's functional paths. A chain takes at most three
  # new flops and never grows beyond the longest start chain.
  set limit [tcl::mathfunc::max {*}$lengths]
  set taken [lrepeat 16 0]
  set used [dict create]
  foreach name $new_flops {
    set inst [$block findInst $name]
    set here [inst_xy $inst]
    set best ""
    for {set chain 0} {$chain < 16} {incr chain} {
      if {[lindex $lengths $chain] + [lindex $taken $chain] >= $limit || [lindex $taken $chain] >= 3} continue
      set order [lindex $chains $chain]
      for {set index 1} {$index < [llength $order]} {incr index} {
        set before [$block findInst [lindex $order [expr {$index - 1}]]]
        set after [$block findInst [lindex $order $index]]
        if {$before eq "NULL" || $after eq "NULL" || [dict exists $used [$after getName]]} continue
        if {![string match SDFH* [[$before getMaster] getName]] || ![string match SDFH* [[$after getMaster] getName]]} continue
        if {[clock_root [[$before findITerm CLK] getNet]] eq "clk_reg" || [clock_root [[$after findITerm CLK] getNet]] eq "clk_reg"} continue
        if {[regexp {reset|sync|cdc} "[$before getName] [$after getName]"]} continue
        set link [[$after findITerm SI] getNet]
        set driver [driver_of $link]
        if {$driver eq ""} continue
        set from [pin_xy $driver]
        set to [inst_xy $after]
        set cost [expr {[distance $from $here] + [distance $here $to] - [distance $from $to]}]
        if {[llength [$link getITerms]] > 2 || [llength [$link getBTerms]]} {
          set cost [expr {$cost + 20000}]
        }
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $chain $after]
        }
      }
    }
    if {$best eq ""} {
      error "eco2: no chain link for $name"
    }
    lassign $best cost chain after
    set link [[$after findITerm SI] getNet]
    [$inst findITerm SI] connect $link
    [$after findITerm SI] disconnect
    [$after findITerm SI] connect [[$inst findITerm QN] getNet]
    dict set used [$after getName] 1
    lset taken $chain [expr {[lindex $taken $chain] + 1}]
    puts [format "eco2: %s stitched into chain %d before %s, cost %.1f um" $name $chain [$after getName] \
      [expr {$cost / 1000.0}]]
  }
  set final_lengths [lmap length $lengths count $taken {expr {$length + $count}}]
  puts "eco2: chains of [tcl::mathfunc::min {*}$final_lengths] to [tcl::mathfunc::max {*}$final_lengths] elements"

  # Endpoints of the patch: the data pins and output ports reached from every net whose pins changed, the data
  # pins of every sink on a clock leaf that takes a new register, and the output ports behind the registers
  # whose logic changed.
  set nets [changed_nets $start_pins]
  set seeds {}
  set clock_leaves {}
  foreach name $nets {
    set net [$block findNet $name]
    if {[$net getSigType] eq "CLOCK"} {
      lappend clock_leaves $net
    } else {
      lappend seeds $net
    }
  }
  foreach name $added {
    lappend seeds {*}[outputs_of [$block findInst $name]]
  }
  lassign [forward $seeds] ends
  set sinks {}
  foreach net $clock_leaves {
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set inst [$iterm getInst]
        lappend sinks [pin_name $iterm]
        foreach pin {D SI} {
          if {[$inst findITerm $pin] ne "NULL"} {
            lappend ends "[$inst getName]/$pin"
          }
        }
      }
    }
  }
  set logic_seeds {}
  set changed_registers {}
  foreach name $added {
    lappend logic_seeds {*}[outputs_of [$block findInst $name]]
  }
  foreach pin $reconnected {
    set inst [[find_pin $pin] getInst]
    if {[sequential [[$inst getMaster] getName]] || [[$inst getMaster] isBlock]} {
      lappend changed_registers $inst
    } else {
      lappend logic_seeds {*}[outputs_of $inst]
    }
  }
  lassign [forward $logic_seeds] - registers
  set behind {}
  foreach inst [concat $registers $changed_registers] {
    lappend behind {*}[outputs_of $inst]
  }
  lassign [forward $behind] behind_ends
  lappend ends {*}[lsearch -all -inline -not $behind_ends */*]
  set ends [lsort -unique $ends]
  write_dict $eco_dir/endpoints.txt $ends
  write_dict $eco_dir/clock_sinks.txt [lsort -unique $sinks]
  puts "eco2: [llength $ends] endpoints of the patch, [llength $sinks] clock sinks on [llength $clock_leaves] leaves\
    routed again"

  # classes of the changes so far
  set classes [dict create]
  foreach name $added {
    dict set classes $name added
  }
  write_dict $eco_dir/classes.txt $classes

  # every net whose pins changed, the clock leaves and scan enables included
  route_changed $nets patch

  # fill back, supplies joined
  filler_placement $fill_masters
  global_connect
  check_placement
  write_db $results/eco2_patched.odb
  exit
}

# the endpoint's own pin, or the input of a port's output buffer
proc load_pin {end} {
  if {[string match */* $end]} {
    return $end
  }
  set driver [driver_of [[$::block findBTerm $end] getNet]]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    error "eco2: output $end has no port buffer"
  }
  return "[[$driver getInst] getName]/A"
}

set endpoints [read_dict $eco_dir/endpoints.txt]
set clock_sinks [read_dict $eco_dir/clock_sinks.txt]
set kind [expr {$corner eq "slow" ? "setup" : "hold"}]

# Worst slack over the patch's endpoints and overall, and each endpoint's slack and clock sink's arrival against
# the start's, once the start has been timed.
proc summary {label} {
  global endpoints clock_sinks kind corner eco_dir
  set slacks [dict create]
  set worst ""
  foreach end $endpoints {
    set slack [slack_of $end $kind]
    if {$slack eq ""} continue
    dict set slacks $end $slack
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $end]
    }
  }
  set overall [sta::time_sta_ui [sta::worst_slack_cmd [expr {$kind eq "setup" ? "max" : "min"}]]]
  set line [format "%-24s %-4s %-5s patch endpoints %7.1f ps (%s), overall %7.1f ps" $label $corner $kind \
    {*}$worst $overall]
  set arrivals [dict create]
  foreach pin $clock_sinks {
    set arrival [arrival_of $pin]
    if {$arrival ne ""} {
      dict set arrivals $pin $arrival
    }
  }
  set baseline $eco_dir/timing_start_$corner.txt
  if {$label ne "start" && [file exists $baseline]} {
    lassign [read_dict $baseline] start_slacks start_arrivals
    set lost ""
    set under 0
    dict for {end slack} $slacks {
      if {![dict exists $start_slacks $end]} continue
      set before [dict get $start_slacks $end]
      if {$lost eq "" || $slack - $before < [lindex $lost 0]} {
        set lost [list [expr {$slack - $before}] $end]
      }
      if {$kind eq "hold" && $slack < 10.0 && $before >= 10.0} {
        incr under
      }
    }
    set moves [lmap {pin arrival} $arrivals {expr {[dict exists $start_arrivals $pin] ?
      $arrival - [dict get $start_arrivals $pin] : [continue]}}]
    if {$lost ne ""} {
      append line [format ", largest loss %.1f ps (%s)" {*}$lost]
    }
    if {$kind eq "hold"} {
      append line ", $under endpoints from 10 ps or more to below"
    }
    if {[llength $moves]} {
      append line [format ", clock sinks moved %.1f to %.1f ps" [tcl::mathfunc::min {*}$moves] \
        [tcl::mathfunc::max {*}$moves]]
    }
  }
  puts "eco2 timing: $line"
  set ::worst_pin [lindex $worst 1]
  if {![string match */* $::worst_pin]} {
    set ::worst_pin [load_pin $::worst_pin]
  }
  set handle [open $eco_dir/timing.txt a]
  puts $handle $line
  close $handle
  write_dict $eco_dir/timing_${label}_$corner.txt [list $slacks $arrivals]
  return [lindex $worst 0]
}

extracted
if {$phase eq "report"} {
  summary $::env(ECO2_LABEL)
  report_checks -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -through [get_pins $worst_pin] \
    -fields {slew cap input_pins} -digits 1
  exit
}

set start [read_dict $eco_dir/start_cells.txt]
set classes [read_dict $eco_dir/classes.txt]
set fill_masters [read_dict $eco_dir/fill_masters.txt]
remove_fill

# Slew and load at SS on the nets that the patch changed. The patch can join many new inputs to a net that a
# small start cell drives, so each such net gets a buffer in front of its new loads, at their centre, and a net
# that a new cell drives gets one in front of all its loads. Start cells keep their size.
if {$corner eq "slow"} {
  summary patched
  set changed [dict create]
  foreach name [split [string trim [read_dict $eco_dir/rerouted_nets.txt]] "\n"] {
    dict set changed $name 1
  }
  set before [net_pins]
  set placed [snapshot]
  global_route -start_incremental
  set inserted 0
  for {set pass 0} {$pass < 4} {incr pass} {
    with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
    set nets [dict create]
    foreach line [split $text "\n"] {
      if {![regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> pin]} continue
      set net [find_net [get_full_name [get_property [get_pins $pin] net]]]
      dict set nets [$net getName] $net
    }
    if {![dict size $nets]} break
    set fixed 0
    dict for {name net} $nets {
      set driver [driver_of $net]
      set new_driver [expr {$driver ne "" && ![dict exists $start [[$driver getInst] getName]]}]
      if {![dict exists $changed $name] && !$new_driver} {
        puts "eco2: $name misses slew or load but the patch did not change it"
        continue
      }
      set loads {}
      set sum_x 0
      set sum_y 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        if {!$new_driver && [dict exists $start [[$iterm getInst] getName]]} continue
        lappend loads [get_pins [pin_name $iterm]]
        lassign [pin_xy $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      if {![llength $loads]} {
        puts "eco2: $name misses slew or load on start cells alone"
        continue
      }
      set count [llength $loads]
      set buffer_cell [expr {$count > 16 ? "BUFx6f_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $buffer_cell -load_pins $loads -buffer_name eco2_load -net_name eco2_load_net \
        -location [list [expr {$sum_x / $count / 1000.0}] [expr {$sum_y / $count / 1000.0}]]
      incr inserted
      incr fixed
    }
    if {!$fixed} break
    legalise $placed
  }
  puts "eco2: slew and load, $inserted buffers added"
  if {$inserted} {
    set nets [changed_nets $before]
    lassign [forward [lmap name $nets {$block findNet $name}]] more
    set endpoints [lsort -unique [concat $endpoints $more]]
    write_dict $eco_dir/endpoints.txt $endpoints
    route_changed $nets slew
    extracted
  } else {
    global_route -end_incremental
  }
  summary routed
  filler_placement $fill_masters
  global_connect
  check_placement
  write_db $results/eco2_repaired.odb
  exit
}

# Hold at the patch's endpoints, at the fast corner alone, with delay buffers in front of each endpoint that
# misses the margin. The setup slack at SS after the repair of slew bounds how many each may take.
set margin $::env(ECO2_HOLD_MARGIN)
set setup_margin $::env(ECO2_SETUP_MARGIN)
set buffer_cell BUFx3_ASAP7_75t_L
# setup that one buffer costs at SS, about twice its delay at FF
set buffer_setup_ps 25.0
lassign [read_dict $eco_dir/timing_routed_slow.txt] setup_slow

set added_buffers [dict create]
set round 0
while {1} {
  incr round
  set label "repair_$round"
  summary ${label}_before
  set before [net_pins]
  set placed [snapshot]
  global_route -start_incremental
  set inserted 0
  set limited {}
  for {set pass 0} {$pass < 6} {incr pass} {
    set missing {}
    foreach end $endpoints {
      set slack [slack_of $end hold]
      if {$slack ne "" && $slack < $margin} {
        lappend missing $end
      }
    }
    if {![llength $missing]} break
    foreach end $missing {
      set count [expr {[dict exists $added_buffers $end] ? [dict get $added_buffers $end] : 0}]
      if {[dict exists $setup_slow $end] && [dict get $setup_slow $end] - $buffer_setup_ps * ($count + 1) < $setup_margin} {
        lappend limited $end
        continue
      }
      set pin [load_pin $end]
      lassign [pin_xy [find_pin $pin]] x y
      insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] -buffer_name eco2_hold \
        -net_name eco2_hold_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
      dict incr added_buffers $end
      incr inserted
    }
    # The cut nets' old wires no longer reach their pins, so the timer estimates every net that changed until
    # it is routed again.
    legalise $placed
  }
  puts "eco2: $label, $inserted buffers added, [llength [lsort -unique $limited]] endpoints held back by setup"
  if {!$inserted} {
    global_route -end_incremental
    break
  }

  # the new buffers' nets and the nets they were cut from, whose other loads join the endpoints
  set nets [changed_nets $before]
  lassign [forward [lmap name $nets {$block findNet $name}]] more
  set endpoints [lsort -unique [concat $endpoints $more]]
  write_dict $eco_dir/endpoints.txt $endpoints
  route_changed $nets $label
  extracted
  set worst [summary ${label}_routed]
  if {$worst >= $margin - 1.0 || $round >= 3} break
}

# fill back, supplies joined
filler_placement $fill_masters
global_connect
check_placement

# every change against the start
set rows {}
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  dict set now $name $master
  if {[dict exists $start $name]} {
    set old [lindex [dict get $start $name] 0]
    if {$old ne $master} {
      lappend rows [list $name resized $old $master]
    }
  } elseif {[dict exists $classes $name]} {
    lappend rows [list $name [dict get $classes $name] "" $master]
  } elseif {[regexp {^eco2_(hold|load)} $name]} {
    lappend rows [list $name "repair buffer" "" $master]
  } else {
    error "eco2: $name is new but was not added by the stage"
  }
}
dict for {name entry} $start {
  if {![dict exists $now $name]} {
    lappend rows [list $name removed [lindex $entry 0] ""]
  }
}
set handle [open $eco_dir/changes.csv w]
puts $handle "instance,class,old_master,new_master"
foreach row [lsort -index 0 $rows] {
  puts $handle [join $row ,]
}
close $handle
set counts [dict create]
foreach row $rows {
  dict incr counts [lindex $row 1]
}
puts "eco2: changed instances by class: $counts"

# outputs, the rerouted nets once each
write_dict $eco_dir/rerouted_nets.txt [join [lsort -unique [split [string trim [read_dict $eco_dir/rerouted_nets.txt]] "\n"]] "\n"]
write_db $results/6_final.odb
write_def $results/6_final.def
set physical_only {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results/6_final.v
write_sdc $results/6_final.sdc
