# Stitches the scan flops into 16 chains by their places after the first global placement. The first chain
# starts with every flop of the register clock and crosses to the core clock once, through a lockup latch.
set block [ord::get_db_block]
set db [ord::get_db]
set chains 16

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# the clock port behind a clock pin, through buffers, inverters and clock gates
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
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

proc place_of {inst} {
  lassign [$inst getLocation] x y
  list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]
}

# flops by clock
set flops [dict create clk_reg {} clk_core {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $root]} {
    error "scan: [$inst getName] is clocked from '$root'"
  }
  dict lappend flops $root $inst
}

# A flop whose output feeds only the data pin of one other flop, through at most three single gates (a
# synchroniser stage and its reset gate, say), keeps that flop next in its chain, so that the stage still feeds
# one flop and no chain ends on it. Where the gates feed the data pins of several flops, the first of them by
# name follows.
proc next_stage {inst} {
  set pin [$inst findITerm QN]
  for {set depth 0} {$depth < 4} {incr depth} {
    set net [$pin getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      return ""
    }
    set loads [lsearch -all -inline -not [$net getITerms] $pin]
    set stages [lsort [lmap load $loads {expr {[string match SDFH* [[[$load getInst] getMaster] getName]] &&
      [[$load getMTerm] getName] eq "D" ? [[$load getInst] getName] : [continue]}}]]
    if {[llength $loads] > 1 && [llength $stages] == [llength $loads]} {
      # a stage copied into several flops keeps the first of them next
      return [[ord::get_db_block] findInst [lindex $stages 0]]
    }
    if {[llength $loads] != 1} {
      return ""
    }
    set load [lindex $loads 0]
    set other [$load getInst]
    set master [[$other getMaster] getName]
    if {[string match SDFH* $master]} {
      return [expr {[[$load getMTerm] getName] eq "D" ? $other : ""}]
    }
    if {[[$other getMaster] isBlock] || [regexp {^(DFF|DLL|DHL|ICG)} $master]} {
      return ""
    }
    set outputs [lsearch -all -inline -not [lmap term [$other getITerms] {expr {[$term isOutputSignal] ? $term : ""}}] ""]
    if {[llength $outputs] != 1} {
      return ""
    }
    set pin [lindex $outputs 0]
  }
  return ""
}

# units of flops that stay together, each placed at its first flop
proc units_of {insts} {
  set members [dict create]
  foreach inst $insts {
    dict set members $inst 1
  }
  set follows [dict create]
  foreach inst $insts {
    set next [next_stage $inst]
    if {$next ne "" && [dict exists $members $next] && ![dict exists $follows $next]} {
      dict set follows $next $inst
      dict set successor $inst $next
    }
  }
  set units {}
  foreach inst $insts {
    if {[dict exists $follows $inst]} continue
    set unit [list $inst]
    set seen [dict create $inst 1]
    while {[info exists successor] && [dict exists $successor [lindex $unit end]]} {
      set next [dict get $successor [lindex $unit end]]
      if {[dict exists $seen $next]} break
      dict set seen $next 1
      lappend unit $next
    }
    lassign [place_of $inst] x y
    lappend units [list $x $y $unit]
  }
  return $units
}

set reg_units [units_of [dict get $flops clk_reg]]
set core_units [units_of [dict get $flops clk_core]]
set reg_count [llength [dict get $flops clk_reg]]
set core_count [llength [dict get $flops clk_core]]
set total [expr {$reg_count + $core_count}]
set length [expr {($total + $chains - 1) / $chains}]
if {$reg_count > $length} {
  error "scan: $reg_count register-clock flops do not fit the first chain of $length"
}

# first chain: register-clock flops south to north, then the core flops nearest to them
set first {}
foreach unit [lsort -real -index 1 $reg_units] {
  lappend first {*}[lindex $unit 2]
}
set reg_x 0.0
set reg_y 0.0
foreach inst $first {
  lassign [place_of $inst] x y
  set reg_x [expr {$reg_x + $x / max(1, $reg_count)}]
  set reg_y [expr {$reg_y + $y / max(1, $reg_count)}]
}
set ranked {}
foreach unit $core_units {
  lassign $unit x y
  lappend ranked [list [expr {hypot($x - $reg_x, $y - $reg_y)}] $unit]
}
set ranked [lsort -real -index 0 $ranked]
set first_core {}
set rest {}
foreach item $ranked {
  set unit [lindex $item 1]
  if {$reg_count + [llength $first_core] < $length} {
    lappend first_core $unit
  } else {
    lappend rest $unit
  }
}
set core_first {}
foreach unit [lsort -real -index 1 $first_core] {
  lappend core_first {*}[lindex $unit 2]
}

# other chains: slices west to east with even counts, each walked south to north
set orders [list [list $first $core_first]]
set rest [lsort -real -index 0 $rest]
set left [expr {$total - $reg_count - [llength $core_first]}]
set slices [expr {$chains - 1}]
set slice {}
set slice_count 0
foreach unit $rest {
  lappend slice $unit
  incr slice_count [llength [lindex $unit 2]]
  set target [expr {($left + $slices - [llength $orders]) / ($slices - [llength $orders] + 1)}]
  if {$slice_count >= $target && [llength $orders] < $chains - 1} {
    set order {}
    foreach member [lsort -real -index 1 $slice] {
      lappend order {*}[lindex $member 2]
    }
    lappend orders [list {} $order]
    set left [expr {$left - $slice_count}]
    set slice {}
    set slice_count 0
  }
}
if {[llength $slice]} {
  set order {}
  foreach member [lsort -real -index 1 $slice] {
    lappend order {*}[lindex $member 2]
  }
  lappend orders [list {} $order]
}
if {[llength $orders] != $chains} {
  error "scan: made [llength $orders] chains, not $chains"
}

# stitching
set latch_master [$db findMaster DLLx1_ASAP7_75t_L]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set report {}
for {set chain 0} {$chain < $chains} {incr chain} {
  lassign [lindex $orders $chain] reg_part core_part
  set net [$block findNet "scan_in\[$chain\]"]
  if {$net eq "NULL"} {
    error "scan: no net scan_in\[$chain\]"
  }
  set previous ""
  foreach inst [concat $reg_part $core_part] {
    if {$previous ne ""} {
      set net [[$previous findITerm QN] getNet]
      if {$previous eq [lindex $reg_part end]} {
        # lockup latch: open while the register clock is low, so the core flop after it captures the value
        # that the register clock launched one edge earlier
        set latch [odb::dbInst_create $block $latch_master "scan_lockup_$chain"]
        [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
        [$latch findITerm D] connect $net
        set net [odb::dbNet_create $block "scan_lockup_${chain}_q"]
        [$latch findITerm Q] connect $net
        lassign [$previous getLocation] x y
        $latch setLocation $x $y
        $latch setPlacementStatus PLACED
      }
    }
    [$inst findITerm SI] connect $net
    set previous $inst
  }

  # scan output: the port's buffer, whose input was tied low, now reads the last flop
  set port_net [$block findNet "scan_out\[$chain\]"]
  set driver [driver_of $port_net]
  if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set buffer [odb::dbInst_create $block $buffer_master "scan_out_buffer_$chain"]
    if {$driver ne ""} {
      $driver disconnect
    }
    [$buffer findITerm Y] connect $port_net
  } else {
    set buffer [$driver getInst]
    set tied [[$buffer findITerm A] getNet]
    [$buffer findITerm A] disconnect
    if {$tied ne "NULL" && [llength [$tied getITerms]] == 1} {
      set tie [[lindex [$tied getITerms] 0] getInst]
      if {[string match TIE* [[$tie getMaster] getName]]} {
        odb::dbInst_destroy $tie
      }
      odb::dbNet_destroy $tied
    }
  }
  [$buffer findITerm A] connect [[$previous findITerm QN] getNet]
  lappend report [format "chain %2d: %4d flops (%d on clk_reg), first %s, last %s" $chain \
    [expr {[llength $reg_part] + [llength $core_part]}] [llength $reg_part] \
    [[lindex [concat $reg_part $core_part] 0] getName] [$previous getName]]
}
global_connect
foreach line $report {
  puts "scan: $line"
}
