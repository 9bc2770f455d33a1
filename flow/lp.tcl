set phase $::env(LP_PHASE)

# the kit links one RVT library to another file of the same corner, which is read once
if {[info exists ::env(LP_LIBS)]} {
  set read {}
  foreach lib $::env(LP_LIBS) {
    set path [file normalize $lib]
    if {[file type $lib] eq "link"} {
      set path [file normalize [file join [file dirname $lib] [file readlink $lib]]]
    }
    if {$path in $read} continue
    lappend read $path
    read_liberty $lib
  }
}
read_db $::env(LP_DB)
set db [ord::get_db]
set block [ord::get_db_block]
if {[$db findLib [file rootname [file tail $::env(LP_RVT_LEF)]]] eq "NULL"} {
  read_lef -library $::env(LP_RVT_LEF)
}

proc read_lines {path} {
  set handle [open $path]
  set lines [split [string trimright [read $handle] \n] \n]
  close $handle
  return [lsearch -all -inline -not -exact $lines {}]
}

proc write_lines {path lines} {
  set handle [open $path w]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
}

proc find_inst {name} {
  set inst [$::block findInst $name]
  if {$inst eq "NULL"} {
    error "lp: no instance $name"
  }
  return $inst
}

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(L|R|SL|SRAM)$} $master -> suffix]} {
    return $suffix
  }
  return ""
}

proc twin_name {master flavour} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master _ASAP7_75t_$flavour
}

proc physical {master} {
  regexp {^(FILLER|TAPCELL|DECAP)} $master
}

# clock tree: every buffer, inverter and clock gate reached from a clock port before a register's clock pin
proc clock_tree {} {
  set tree [dict create]
  set queue {}
  foreach port $::env(LP_CLOCK_PORTS) {
    set bterm [$::block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "lp: no clock port $port"
    }
    lappend queue [$bterm getNet]
  }
  set seen [dict create]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV|ICG|HB|CKINV)} $master]} continue
      if {[string match ICG* $master] && [[$iterm getMTerm] getName] ne "CLK"} continue
      dict set tree [$inst getName] 1
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      }
    }
  }
  return $tree
}

# The refusals: a clock tree cell, a master that is SLVT, banned or don't-use, and a master whose outline or pin
# shapes differ from the cell it replaces.
proc pin_shapes {master} {
  set shapes {}
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend shapes [list [$mterm getName] [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  lsort $shapes
}

proc refusal {inst new_name} {
  set name [$inst getName]
  set old [$inst getMaster]
  if {[dict exists $::tree $name]} {
    return "$name is a cell of the clock tree"
  }
  if {[flavour $new_name] ne "R" && [flavour $new_name] ne "L"} {
    return "$name would become $new_name, which is not LVT or RVT"
  }
  if {[lsearch -exact $::banned $new_name] >= 0} {
    return "$name would become $new_name, which is banned"
  }
  foreach pattern $::env(LP_DONT_USE) {
    if {[string match $pattern $new_name] && ![physical $new_name]} {
      return "$name would become $new_name, which is on the don't-use list"
    }
  }
  set new [$::db findMaster $new_name]
  if {$new eq "NULL"} {
    return "$name would become $new_name, which the libraries do not hold"
  }
  if {[$old getWidth] != [$new getWidth] || [$old getHeight] != [$new getHeight]} {
    return "$name would become $new_name, whose outline differs from [$old getName]"
  }
  if {[pin_shapes $old] ne [pin_shapes $new]} {
    return "$name would become $new_name, whose pin shapes differ from [$old getName]"
  }
  return ""
}

proc swap {inst master_name} {
  set reason [refusal $inst $master_name]
  if {$reason ne ""} {
    error "lp: refused: $reason"
  }
  $inst swapMaster [$::db findMaster $master_name]
}

set tree [clock_tree]
set banned [lmap line [read_lines $::env(LP_BANNED)] {lindex [split $line] 0}]

# swaps of earlier passes, as name and master
if {[info exists ::env(LP_APPLY)]} {
  foreach line [read_lines $::env(LP_APPLY)] {
    lassign [split $line] name master
    set inst [find_inst $name]
    if {[[$inst getMaster] getName] ne $master} {
      swap $inst $master
    }
  }
}

# parasitics of the routed wires with the scaled rules; the wires never change, so one extraction serves every pass
if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(LP_RULES)
  write_spef $::env(LP_SPEF)
  write_lines $::env(LP_TREE_OUT) [lsort [dict keys $tree]]
  puts "lp: clock tree of [dict size $tree] cells"
  exit
}

proc read_timing {} {
  read_spef $::env(LP_SPEF)
  set ::clock_tree_built 1
  read_sdc $::env(LP_SDC)
  set_propagated_clock [all_clocks]
  read_spef $::env(LP_SPEF)
}

proc path_insts {path} {
  set names {}
  foreach pin [$path pins] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || $iterm eq ""} continue
    set name [[$iterm getInst] getName]
    if {[lindex $names end] ne $name} {
      lappend names $name
    }
  }
  return $names
}

# One mode at one corner: the worst slacks, every end under the setup or hold list bar with the instances of its
# worst path, and every clock tree cell.
if {$phase eq "report"} {
  read_timing
  set lines {}
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  lappend lines [format "worst %s %s setup %.2f hold %.2f" $::env(LP_MODE) $::env(LP_CORNER) $setup $hold]
  foreach kind {setup hold} delay {max min} bar [list $::env(LP_SETUP_LIST) $::env(LP_HOLD_LIST)] {
    foreach end [find_timing_paths -path_delay $delay -slack_max $bar -group_path_count 100000 -endpoint_path_count 1] {
      set pin [$end pin]
      set slack [sta::time_sta_ui [$end slack]]
      lappend lines [join [list $kind [get_full_name $pin] [format %.2f $slack] [join [path_insts [$end path]] " "]] \t]
    }
  }
  write_lines $::env(LP_OUT) $lines
  exit
}

proc cell_slack {inst} {
  set worst 1e9
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} continue
    set pin [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]
    if {$pin eq "NULL" || $pin eq ""} continue
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Setup at SS in func mode, each swap timed incrementally in the order given and undone when a path through the
# cell falls under the bar. A cell whose slack before is under the bar plus half its estimated cost is not tried.
if {$phase eq "judge"} {
  read_timing
  set bar $::env(LP_SETUP_BAR)
  set kept {}
  set tried 0
  foreach line [read_lines $::env(LP_ORDER)] {
    lassign [split $line] name master cost
    set inst [find_inst $name]
    set old [[$inst getMaster] getName]
    if {$old eq $master} continue
    set before [cell_slack $inst]
    if {$before < $bar + 0.5 * $cost} continue
    incr tried
    swap $inst $master
    set after [cell_slack $inst]
    if {$after < $bar} {
      $inst swapMaster [$db findMaster $old]
      continue
    }
    lappend kept [format "%s %s %s %.2f %.2f" $name $old $master $before $after]
  }
  write_lines $::env(LP_OUT) $kept
  puts "lp: judge tried $tried, kept [llength $kept], worst setup [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]]"
  exit
}

# The final database: fill, taps and decaps take the flavour of the logic cell before them in their abutting run,
# or after them at a run's start, so every run of one flavour holds a logic cell of at least three sites.
if {$phase eq "final"} {
  set rows [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} continue
    lassign [$inst getLocation] x y
    dict lappend rows $y [list $x [expr {$x + [$master getWidth]}] $inst]
  }
  set flips {}
  set site [[lindex [$block getRows] 0] getSite]
  set site_width [$site getWidth]
  foreach y [dict keys $rows] {
    set cells [lsort -integer -index 0 [dict get $rows $y]]
    set runs {}
    set run {}
    set right ""
    foreach cell $cells {
      lassign $cell left cell_right inst
      if {$right ne "" && $left != $right} {
        lappend runs $run
        set run {}
      }
      lappend run $inst
      set right $cell_right
    }
    lappend runs $run
    foreach run $runs {
      set logic [lmap inst $run {expr {[physical [[$inst getMaster] getName]] ? [continue] : $inst}}]
      if {![llength $logic]} continue
      set current [flavour [[[lindex $logic 0] getMaster] getName]]
      foreach inst $run {
        set master [[$inst getMaster] getName]
        if {![physical $master]} {
          set current [flavour $master]
          continue
        }
        if {[flavour $master] ne $current && $current in {L R}} {
          set new [twin_name $master $current]
          swap $inst $new
          lappend flips [format "%s %s %s" [$inst getName] $master $new]
        }
      }
    }
  }
  write_lines $::env(LP_OUT) $flips
  puts "lp: [llength $flips] physical cells take the flavour of their logic neighbours"
  write_db $::env(LP_OUT_DB)
  write_def $::env(LP_OUT_DEF)
  write_verilog $::env(LP_OUT_V)
  exit
}

# a copy of the database with the swaps applied, for the next pass's reports
if {$phase eq "apply"} {
  write_db $::env(LP_OUT_DB)
  exit
}

error "lp: unknown phase $phase"
