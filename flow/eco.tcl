set eco_dir $::env(ECO_DIR)
set results $::env(ECO_RESULTS)
set round_limit $::env(ECO_ROUNDS)
file mkdir $results

# libraries of both repair corners
define_corners slow fast
foreach lib $::env(ECO_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(ECO_FAST_LIBS) {
  read_liberty -corner fast $lib
}

read_db $::env(ECO_START)
set db [ord::get_db]
set block [ord::get_db_block]

# constraints as the frozen flow read them after its clock tree
set ::clock_tree_built 1
source $::env(JFE_SDC)
set_propagated_clock [all_clocks]

# scaled wire values for estimates, clock wires as the frozen flow estimated them
source $::env(ECO_LAYER_RC)
set_wire_rc -clock -layer M5
source $::env(ECO_FASTROUTE)

# banned cells and the flow's own don't-use list
set banned [dict create]
set handle [open $::env(ECO_BANNED)]
foreach line [split [read $handle] "\n"] {
  if {[llength $line] >= 2} {
    dict set banned [lindex $line 0] [lindex $line 1]
  }
}
close $handle
if {![dict size $banned]} {
  error "eco: empty banned list $::env(ECO_BANNED)"
}
set_dont_use [concat [dict keys $banned] $::env(ECO_DONT_USE)]
source $::env(ECO_SWAP)
source $::env(ECO_REMAP)

# clock tree: buffers, inverters and gates from each clock port down to the registers and macros
proc clock_tree {block} {
  set cells [dict create]
  set nets [dict create]
  set queue {}
  foreach port {clk_core clk_reg} {
    lappend queue [[$block findBTerm $port] getNet]
  }
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $nets [$net getName]]} continue
    dict set nets [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[$master isBlock] || [regexp {^(SDF|DFF|DHL|DLL)} [$master getName]]} continue
      dict set cells [$inst getName] [$master getName]
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend queue [$out getNet]
        }
      }
    }
  }
  return [list $cells $nets]
}
lassign [clock_tree $block] tree_cells tree_nets
set tree_banned [dict filter $tree_cells script {name master} {dict exists $banned $master}]
puts "eco: clock tree of [dict size $tree_cells] cells on [dict size $tree_nets] nets, [dict size $tree_banned] of them banned"
if {[dict size $tree_banned]} {
  error "eco: banned cells in the clock tree: [dict keys $tree_banned]"
}
# The tree is left as frozen, so repair may not size, move or bypass it.
set_dont_touch [dict keys $tree_cells]
set_dont_touch [dict keys $tree_nets]

# timing summary: worst setup and hold slack in ps at each corner, and failing endpoints
proc timing_summary {label} {
  set line [format "%-34s" $label]
  foreach corner {slow fast} {
    set setup [expr {1e12 * [sta::worst_slack_scene [sta::find_corner $corner] max]}]
    set hold [expr {1e12 * [sta::worst_slack_scene [sta::find_corner $corner] min]}]
    append line [format "  %s setup %8.1f hold %7.1f" $corner $setup $hold]
  }
  set failing_setup [sta::endpoint_violation_count max]
  set failing_hold [sta::endpoint_violation_count min]
  append line "  setup misses $failing_setup hold misses $failing_hold"
  puts "eco timing: $line"
  return $line
}

# parasitics extracted from the routed wires with a rules file, read back for both corners
proc extracted {rules} {
  extract_parasitics -ext_model_file $rules
  close [file tempfile spef .spef]
  write_spef $spef
  read_spef -corner slow $spef
  read_spef -corner fast $spef
  file delete $spef
}

# Only new and resized cells move: every other cell is locked while the rows are legalised.
proc legalise {changed} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# master, place and orientation of every instance
proc snapshot {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return $state
}

# instances whose master or place differ from an earlier snapshot, and instances that are new
proc changes_since {before} {
  set found [dict create]
  dict for {name now} [snapshot] {
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
      dict set found $name 1
    }
  }
  return $found
}

set summary {}
set frozen [snapshot]

# frozen database, kit rules, then scaled rules with no cell changed
define_process_corner -ext_model_index 0 X
# Placement estimates are made first so that nets which repair adds later have a source. The extracted wires
# then replace them on every routed net.
estimate_parasitics -placement
extracted $::env(ECO_KIT_RULES)
lappend summary [timing_summary "frozen, kit rules"]
extracted $::env(ECO_RULES)
lappend summary [timing_summary "frozen, scaled rules"]

# fill out, so that grown and new cells find room
set fill_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER" && [$master getName] ni $fill_masters} {
    lappend fill_masters [$master getName]
  }
}
remove_fillers
puts "eco: fill removed, masters [lsort $fill_masters]"

global_route -start_incremental

# banned buffers, inverters and SLVT sequential cells to the replacement of the same pins
set changed [dict create]
set classes [dict create]
set swapped 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $swap_masters $master]} continue
  $inst swapMaster [$db findMaster [dict get $swap_masters $master]]
  dict set changed [$inst getName] 1
  dict set classes [$inst getName] "banned swap"
  incr swapped
}
puts "eco: $swapped banned cells swapped"

# banned complex gates to their synthesized replacements, the output's cell keeping the name
set remapped 0
set remap_count 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $remap_templates $master]} continue
  lassign [dict get $remap_templates $master] inputs output cells
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set nets [dict create]
  foreach pin [concat $inputs $output] {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "eco: $name pin $pin is not connected"
    }
    dict set nets $pin $net
  }
  odb::dbInst_destroy $inst
  set index 0
  foreach cell $cells {
    lassign $cell cell_master connections
    dict for {pin net_name} $connections {
      if {![dict exists $nets $net_name]} {
        set net [odb::dbNet_create $block "${name}_remap_net_$remap_count"]
        incr remap_count
        dict set nets $net_name $net
      }
    }
  }
  foreach cell $cells {
    lassign $cell cell_master connections
    set master_object [$db findMaster $cell_master]
    set cell_name "${name}_remap_$index"
    dict for {pin net_name} $connections {
      if {$net_name eq $output && [[$master_object findMTerm $pin] getIoType] eq "OUTPUT"} {
        set cell_name $name
      }
    }
    incr index
    set new [odb::dbInst_create $block $master_object $cell_name]
    dict for {pin net_name} $connections {
      [$new findITerm $pin] connect [dict get $nets $net_name]
    }
    $new setLocation $x $y
    $new setPlacementStatus PLACED
    dict set changed $cell_name 1
    dict set classes $cell_name remap
  }
  if {![dict exists $changed $name]} {
    error "eco: no cell of the replacement of $name drives $output"
  }
  incr remapped
}
puts "eco: $remapped banned complex gates remapped"
global_connect

set round 0
set start $frozen
while {1} {
  incr round
  legalise [changes_since $start]

  # repair at both corners on the wires extracted with the scaled rules; nets without wires are estimated
  lappend summary [timing_summary "round $round, before repair"]
  repair_design
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_last_gasp -skip_gate_cloning \
    {*}$::env(ECO_REPAIR_ARGS)
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -skip_last_gasp {*}$::env(ECO_REPAIR_ARGS)
  legalise [changes_since $start]
  set changed [changes_since $start]

  # wires of every net on a changed or moved instance are routed anew
  set touched [dict create]
  foreach name [dict keys $changed] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial] || [dict exists $tree_nets [$net getName]]} continue
      dict set touched [$net getName] $net
    }
  }
  foreach net [dict values $touched] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  puts "eco: round $round, [dict size $changed] instances changed, wires of [dict size $touched] nets removed"
  global_route -end_incremental
  detailed_route -output_drc $eco_dir/route_drc_$round.rpt -droute_end_iter 64 -verbose 1
  write_db $results/eco_round_$round.odb

  extracted $::env(ECO_RULES)
  set line [timing_summary "round $round, routed, scaled rules"]
  lappend summary $line
  set misses [expr {[sta::endpoint_violation_count max] + [sta::endpoint_violation_count min]}]
  if {$misses == 0 || $round >= $round_limit} break
  set start [snapshot]
  global_route -start_incremental
}

# fill back, supplies joined
filler_placement $fill_masters
global_connect
check_placement

# classes of every changed instance against the frozen database
set rows {}
set now [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set now $name $master
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  if {[dict exists $frozen $name]} {
    set old [lindex [dict get $frozen $name] 0]
    if {$old eq $master} continue
    if {[dict exists $classes $name]} {
      set class [dict get $classes $name]
    } else {
      set class resize
    }
    lappend rows [list $name $class $old $master]
  } elseif {[dict exists $classes $name]} {
    lappend rows [list $name [dict get $classes $name] "" $master]
  } else {
    lappend rows [list $name "repair buffer" "" $master]
  }
}
dict for {name entry} $frozen {
  set old [lindex $entry 0]
  if {[dict exists $now $name] || [$db findMaster $old] eq "NULL" ||
      [[$db findMaster $old] getType] eq "CORE_SPACER"} continue
  lappend rows [list $name removal $old ""]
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
puts "eco: changed instances by class: $counts"

# outputs
set handle [open $eco_dir/timing_rounds.txt w]
puts $handle [join $summary "\n"]
close $handle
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
