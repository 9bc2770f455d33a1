set work $::env(HOLD_DIR)
set results $::env(HOLD_RESULTS)
set phase $::env(HOLD_PHASE)
set corner $::env(HOLD_CORNER)
file mkdir $results

# One corner's libraries alone: with two corners loaded, port budgets count from another reference register
# than sign-off's one-corner sessions use.
foreach lib $::env(HOLD_LIBS) {
  read_liberty $lib
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]

# scaled wire values, clock wires as the flow estimated them
source $::env(HOLD_LAYER_RC)
set_wire_rc -clock -layer M5
source $::env(HOLD_FASTROUTE)

# banned cells and the flow's own don't-use list
set banned {}
set handle [open $::env(HOLD_BANNED)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] >= 2} {
    lappend banned [lindex $line 0]
  }
}
close $handle
if {![llength $banned]} {
  error "hold eco: empty banned list $::env(HOLD_BANNED)"
}
set_dont_use [concat $banned $::env(HOLD_DONT_USE)]

proc read_file {file} {
  set handle [open $file]
  set text [read $handle]
  close $handle
  return $text
}

proc write_file {file text} {
  set handle [open $file w]
  puts $handle $text
  close $handle
}

# Parasitics are extracted from the routed wires with the scaled rules and read back as a SPEF, which the timer
# reads as sign-off does. Placement estimates come first, so that nets without wires have one.
define_process_corner -ext_model_index 0 X
proc extracted {} {
  estimate_parasitics -placement
  extract_parasitics -ext_model_file $::env(HOLD_RULES)
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef $spef
  file delete $spef
}

# endpoints whose slack of one kind is below a bound, each with its slack (the constraints' unit is ps)
proc endpoints_below {kind bound_ps} {
  with_output_to_variable text {
    report_checks -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -slack_max $bound_ps \
      -group_path_count 100000 -endpoint_path_count 1 -format end -digits 4
  }
  set ends [dict create]
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+) \(\S+\)\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> pin slack]} {
      dict set ends $pin $slack
    } elseif {[regexp {^(\S+) \((input|output)\)\s+[-\d.]+\s+[-\d.]+\s+(-?[\d.]+) \((MET|VIOLATED)\)} $line -> pin - slack]} {
      dict set ends $pin $slack
    } elseif {[regexp {\((MET|VIOLATED)\)} $line]} {
      error "hold eco: cannot read '$line'"
    }
  }
  return $ends
}

proc slack_of {pin kind} {
  set object [get_pins -quiet $pin]
  if {![llength $object]} {
    set object [get_ports -quiet $pin]
  }
  if {![llength $object]} {
    error "hold eco: no pin $pin"
  }
  set slack [get_property $object [expr {$kind eq "setup" ? "slack_max" : "slack_min"}]]
  if {![string is double -strict $slack] || abs($slack) > 1e20} {
    return ""
  }
  return $slack
}

proc worst {kind} {
  sta::time_sta_ui [sta::worst_slack_cmd [expr {$kind eq "setup" ? "max" : "min"}]]
}

# The port budgets count from the register nearest the clock's mean arrival, so the constraints are read on the
# extracted tree, as sign-off reads them, and the parasitics again after them for the ports' loads.
extracted
set ::clock_tree_built 1
source $::env(JFE_SDC)
set_propagated_clock [all_clocks]
extracted
set margin $::env(HOLD_MARGIN)

# Hold ends near the margin at the fast corner: the ends that the new routes of one round take below the margin
# must have a setup figure for the next round too.
if {$phase eq "list"} {
  set ends [endpoints_below hold [expr {$margin + 8}]]
  write_file $work/hold_ends.txt $ends
  puts [format "hold eco: %d endpoints below %s ps at the fast corner, worst hold %.1f ps" [dict size $ends] \
    [expr {$margin + 8}] [worst hold]]
  exit
}

# setup at the slow corner of those ends, which bounds the delay each may take
if {$phase eq "setup"} {
  set setup [dict create]
  dict for {pin slack} [read_file $work/hold_ends.txt] {
    dict set setup $pin [slack_of $pin setup]
  }
  write_file $work/setup_slow.txt $setup
  puts [format "hold eco: setup of the listed ends at the slow corner, worst setup %.1f ps" [worst setup]]
  exit
}

if {$phase eq "report"} {
  set kind [expr {$corner eq "slow" ? "setup" : "hold"}]
  puts [format "hold eco timing: %-6s %-5s worst %.1f ps, %d endpoints below %s ps" $::env(HOLD_LABEL) $kind \
    [worst $kind] [dict size [endpoints_below $kind $margin]] $margin]
  report_checks -path_delay [expr {$kind eq "setup" ? "max" : "min"}] -fields {slew cap input_pins} -digits 1
  exit
}

# repair: a delay buffer in front of each end that misses the margin, with every placed cell locked
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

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

# cells placed before the round's edits are locked while the new buffers are legalised
proc legalise {old} {
  set locked {}
  foreach inst [$::block getInsts] {
    if {[dict exists $old [$inst getName]] && [$inst getPlacementStatus] in {PLACED FIRM}} {
      lappend locked [list $inst [$inst getPlacementStatus] [$inst getLocation] [$inst getOrient]]
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  set moved 0
  foreach entry $locked {
    lassign $entry inst status location orient
    $inst setPlacementStatus $status
    if {[$inst getLocation] ne $location || [$inst getOrient] ne $orient} {
      incr moved
    }
  }
  check_placement
  if {$moved} {
    error "hold eco: $moved locked cells moved"
  }
}

if {$phase ne "repair"} {
  error "hold eco: unknown phase $phase"
}
set setup_slow [read_file $work/setup_slow.txt]
set setup_margin $::env(HOLD_SETUP_MARGIN)
set buffer_cell BUFx3_ASAP7_75t_L
# setup that one buffer costs at the slow corner, about twice its delay at the fast one
set buffer_setup_ps 25.0

set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} {
    lappend fill_masters [$master getName]
  }
}
remove_fillers

set added [dict create]
set rerouted {}
for {set round 1} {$round <= 3} {incr round} {
  set ends [endpoints_below hold $margin]
  if {![dict size $ends]} break
  set before [net_pins]
  set old [dict create]
  foreach inst [$block getInsts] {
    dict set old [$inst getName] 1
  }
  global_route -start_incremental
  set inserted 0
  set held {}
  dict for {pin slack} $ends {
    set count [expr {[dict exists $added $pin] ? [dict get $added $pin] : 0}]
    if {![dict exists $setup_slow $pin] || [dict get $setup_slow $pin] eq "" ||
        [dict get $setup_slow $pin] - $buffer_setup_ps * ($count + 1) < $setup_margin} {
      lappend held $pin
      continue
    }
    set iterm [[$block findInst [file dirname $pin]] findITerm [file tail $pin]]
    if {$iterm eq "NULL"} {
      lappend held $pin
      continue
    }
    lassign [$iterm getAvgXY] found x y
    insert_buffer -buffer_cell $buffer_cell -load_pins [get_pins $pin] -buffer_name hold_eco \
      -net_name hold_eco_net -location [list [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
    dict incr added $pin
    incr inserted
  }
  puts "hold eco: round $round, [dict size $ends] endpoints below $margin ps, $inserted buffers added,\
    [llength $held] held back by setup: [lrange $held 0 4]"
  if {!$inserted} {
    global_route -end_incremental
    break
  }
  legalise $old
  set nets [changed_nets $before]
  foreach name $nets {
    set net [$block findNet $name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $work/route_drc_$round.rpt -droute_end_iter 64 -verbose 1
  lappend rerouted {*}$nets
  extracted
  puts [format "hold eco: round %d routed, worst hold %.1f ps" $round [worst hold]]
}

filler_placement $fill_masters
global_connect
check_placement
puts "hold eco: [dict size $added] endpoints buffered, [llength [lsort -unique $rerouted]] nets routed again,\
  antenna violations [check_antennas]"
write_file $work/buffered_ends.txt [join [lsort [dict keys $added]] "\n"]

write_db $results/6_final.odb
write_def $results/6_final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $results/6_final.v
write_sdc $results/6_final.sdc
