# Spare cells for metal-only changes, placed after the first global placement so that the design is legalised,
# repaired and timed around them. Each island holds one cell of each master of the mix and one tie cell, whose
# net ties every input of the island; outputs stay open. The islands stand on a regular grid, and a point under
# a macro or its halo gets no island.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

foreach name {SPARE_MIX SPARE_TIE SPARE_PITCH_X SPARE_X0 SPARE_ROWS SPARE_HALO SPARE_BANNED DONT_USE_CELLS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "spares: $name is not set"
  }
}

# masters
# Every master must exist, be neither banned by the kit update nor on the flow's don't-use list, and be a plain
# LVT gate: no SLVT cell and no flip-flop, latch or clock gate.
set banned {}
set file [open $::env(SPARE_BANNED)]
foreach line [split [read $file] "\n"] {
  if {[llength $line]} {
    lappend banned [lindex $line 0]
  }
}
close $file
if {![llength $banned]} {
  error "spares: the banned list $::env(SPARE_BANNED) is empty"
}

set faults {}
set mix {}
foreach {type master_name} [concat $::env(SPARE_MIX) tie $::env(SPARE_TIE)] {
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    lappend faults "$master_name ($type) is not in the libraries"
    continue
  }
  if {$master_name in $banned} {
    lappend faults "$master_name ($type) is banned by the kit update"
  }
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $master_name]} {
      lappend faults "$master_name ($type) is on the don't-use list ($pattern)"
    }
  }
  if {![string match *_ASAP7_75t_L $master_name]} {
    lappend faults "$master_name ($type) is not an LVT cell"
  }
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|ASYNC)} $master_name]} {
    lappend faults "$master_name ($type) is sequential"
  }
  lappend mix $type $master
}
if {[llength $faults]} {
  foreach fault $faults {
    puts "spares: $fault"
  }
  error "spares: [llength $faults] masters refused"
}

set island_width 0
foreach {type master} $mix {
  incr island_width [$master getWidth]
}

# keep-outs: macros with their halo, and every cell already fixed (taps)
set halo [expr {round($::env(SPARE_HALO) * $dbu)}]
set macro_boxes {}
set fixed_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} {
    lappend macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  } elseif {[$inst getPlacementStatus] in {FIRM LOCKED}} {
    lappend fixed_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The legaliser refuses fixed cells under the channels' partial blockages, so islands there stay movable.
set blockage_boxes {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} continue
  set box [$blockage getBBox]
  lappend blockage_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

proc spare_overlaps {boxes x0 y0 x1 y1} {
  foreach box $boxes {
    lassign $box bx0 by0 bx1 by1
    if {$x0 < $bx1 && $bx0 < $x1 && $y0 < $by1 && $by0 < $y1} {
      return 1
    }
  }
  return 0
}

# the island's row and start: the free span nearest to the grid point, within 2 um across and an island's width along
proc spare_slot {rows x y width} {
  upvar macro_boxes macro_boxes fixed_boxes all_fixed dbu dbu
  set best {}
  set reach [expr {2 * $dbu}]
  set near [expr {$reach + $width}]
  set fixed_boxes {}
  foreach box $all_fixed {
    lassign $box bx0 by0 bx1 by1
    if {$bx1 > $x - $near && $bx0 < $x + $near && $by1 > $y - $near && $by0 < $y + $near} {
      lappend fixed_boxes $box
    }
  }
  foreach row $rows {
    set box [$row getBBox]
    set distance_y [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$distance_y > $reach} continue
    set site [$row getSpacing]
    set start [expr {[$box xMin] + (($x - $width / 2 - [$box xMin]) / $site) * $site}]
    for {set shift 0} {$shift <= $width} {incr shift $site} {
      foreach x0 [list [expr {$start - $shift}] [expr {$start + $shift}]] {
        set x1 [expr {$x0 + $width}]
        if {$x0 < [$box xMin] || $x1 > [$box xMax]} continue
        if {[spare_overlaps $macro_boxes $x0 [$box yMin] $x1 [$box yMax]]} continue
        if {[spare_overlaps $fixed_boxes $x0 [$box yMin] $x1 [$box yMax]]} continue
        set cost [expr {$distance_y + $shift}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $row $x0]
        }
        break
      }
    }
  }
  return $best
}

# grid
set core [$block getCoreArea]
set pitch_x [expr {round($::env(SPARE_PITCH_X) * $dbu)}]
set pitch_y [expr {([$core yMax] - [$core yMin]) / $::env(SPARE_ROWS)}]
set x_first [expr {round($::env(SPARE_X0) * $dbu)}]
while {$x_first - $pitch_x >= [$core xMin]} {
  set x_first [expr {$x_first - $pitch_x}]
}
set rows [$block getRows]

set islands 0
set cells 0
for {set row_index 0} {$row_index < $::env(SPARE_ROWS)} {incr row_index} {
  set y [expr {[$core yMin] + $pitch_y * $row_index + $pitch_y / 2}]
  set column 0
  for {set x $x_first} {$x + $island_width / 2 <= [$core xMax]} {incr x $pitch_x} {
    set name "spare_r${row_index}c${column}"
    incr column
    if {[spare_overlaps $macro_boxes $x $y [expr {$x + 1}] [expr {$y + 1}]]} {
      puts "spares: $name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}]) lies under a macro or its halo"
      continue
    }
    set slot [spare_slot $rows $x $y $island_width]
    if {$slot eq ""} {
      error "spares: no free row span for $name at ([expr {$x / double($dbu)}], [expr {$y / double($dbu)}])"
    }
    lassign $slot cost row x0
    set box [$row getBBox]
    set status LOCKED
    if {[spare_overlaps $blockage_boxes $x0 [$box yMin] [expr {$x0 + $island_width}] [$box yMax]]} {
      set status PLACED
    }

    set tie_net [odb::dbNet_create $block "${name}_low"]
    $tie_net setSigType SIGNAL
    foreach {type master} $mix {
      set inst [odb::dbInst_create $block $master "${name}_$type"]
      $inst setOrient [$row getOrient]
      $inst setLocation $x0 [$box yMin]
      $inst setPlacementStatus $status
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ne "SIGNAL"} continue
        if {$type eq "tie" && [$iterm isOutputSignal]} {
          $iterm connect $tie_net
        } elseif {$type ne "tie" && [$iterm isInputSignal]} {
          $iterm connect $tie_net
        }
      }
      $inst setDoNotTouch 1
      lappend fixed_boxes [list $x0 [$box yMin] [expr {$x0 + [$master getWidth]}] [$box yMax]]
      set x0 [expr {$x0 + [$master getWidth]}]
      incr cells
    }
    $tie_net setDoNotTouch 1
    incr islands
  }
}
global_connect

puts "spares: $islands islands of [expr {[llength $mix] / 2}] cells, $cells cells"
