set block [ord::get_db_block]

# the tree's own nets below a clock net, through its buffers and inverters
proc tree_leaves {net} {
  set leaves {}
  set inner 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CLKBUF)} [[$inst getMaster] getName]]} {
      set out [[$inst findITerm Y] getNet]
      if {$out ne "NULL"} {
        lappend leaves {*}[tree_leaves $out]
        set inner 1
      }
    }
  }
  if {!$inner} {
    return [list $net]
  }
  return $leaves
}

proc clocks_registers {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(SDF|DFF|DLL|DHL)} [[[$iterm getInst] getMaster] getName]]} {
      return 1
    }
  }
  return 0
}

proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      return [list $x $y]
    }
  }
  return {}
}

# SRAM clock pins
# Each SRAM gets a buffer of its own beside its clock pins, driven by the net that feeds the nearest leaf buffer
# of the register tree, so the SRAM is clocked with the registers in its channel.
set pins_of [dict create]
foreach entry $::macro_clock_pins {
  lassign $entry name pin root
  dict lappend pins_of $name [list $pin $root]
}
set count 0
dict for {name pins} $pins_of {
  set inst [$block findInst $name]
  lassign [lindex $pins 0] pin root
  set box [[$inst findITerm $pin] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach leaf [tree_leaves [$block findNet $root]] {
    set place [driver_place $leaf]
    if {$place eq "" || ![clocks_registers $leaf]} continue
    lassign $place x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "cts: no register leaf of $root for $name"
  }
  set leaf_driver [[lindex [lmap iterm [$best getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
  set parent [[$leaf_driver findITerm A] getNet]

  set buffer [odb::dbInst_create $block [$leaf_driver getMaster] "clkmacro_$count"]
  set net [odb::dbNet_create $block "clkmacro_${count}_net"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $parent
  [$buffer findITerm Y] connect $net
  foreach item $pins {
    [$inst findITerm [lindex $item 0]] connect $net
  }
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on clkmacro_%d, fed beside %s, %.1f um away" $name $count [$leaf_driver getName] \
    [ord::dbu_to_microns $best_distance]]
  incr count
}
global_connect
detailed_placement

# Port budgets count from the mean arrival of the built tree, so the constraints are read again before the
# setup and hold repair that the clock tree step leaves to this hook.
set ::clock_tree_built 1
source $::env(JFE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
if {[info exists ::env(CTS_SNAPSHOTS)] && $::env(CTS_SNAPSHOTS)} {
  orfs_write_db $::env(RESULTS_DIR)/4_1_pre_repair.odb
  orfs_write_sdc $::env(RESULTS_DIR)/4_1_pre_repair.sdc
}
repair_timing_helper
detailed_placement
estimate_parasitics -placement
