# SLVT cells are don't-use in every step of the grade, so the setup repair before this has used LVT alone. The
# paths that still miss the setup margin may now swap cells to SLVT. Every SLVT cell is then tried as its LVT
# twin and kept so where no path through it falls below the margin. ::slvt_stage names the report.
set margin $::env(SETUP_SLACK_MARGIN)
set report_file $::env(REPORTS_DIR)/slvt_$::slvt_stage.rpt

proc worst_slack_of {name} {
  set worst INF
  foreach pin [get_pins -of_objects [get_cells $name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "INF" && ($worst eq "INF" || $slack < $worst)} {
      set worst $slack
    }
  }
  return $worst
}

proc slvt_insts {} {
  set insts {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $::env(SLVT_CELLS) [[$inst getMaster] getName]]} {
      lappend insts $inst
    }
  }
  return $insts
}

set before [llength [slvt_insts]]

# swap to SLVT on the paths that miss
# The bar on SLVT is lifted for this repair alone, with the kit's banned cells and the flow's own list kept.
set barred [lsearch -all -inline -not -exact $::env(DONT_USE_CELLS) $::env(SLVT_CELLS)]
unset_dont_use [get_lib_cells $::env(SLVT_CELLS)]
set_dont_use $barred
repair_timing -setup -sequence vt_swap -setup_margin $margin -verbose
set swapped [llength [slvt_insts]]

# back to LVT where the slack allows
# The cells with the most slack go first, so that a cell kept as SLVT is judged with its neighbours already back.
set trials {}
foreach inst [slvt_insts] {
  set name [$inst getName]
  set slack [worst_slack_of $name]
  lappend trials [list $name [expr {$slack eq "INF" ? 1e9 : $slack}]]
}
set kept {}
foreach trial [lsort -real -decreasing -index 1 $trials] {
  set name [lindex $trial 0]
  set slvt_master [get_property [get_cells $name] ref_name]
  regsub {_SL$} $slvt_master _L lvt_master
  replace_cell $name [lindex [get_lib_cells */$lvt_master] 0]
  set slack [worst_slack_of $name]
  if {$slack ne "INF" && $slack < $margin} {
    replace_cell $name [lindex [get_lib_cells */$slvt_master] 0]
    lappend kept [list $name $slvt_master $slack]
  }
}
set_dont_use $::env(SLVT_CELLS)

# where the kept cells are: the end of the worst path through each
set report [open $report_file w]
puts $report [format "%-40s %-28s %12s %12s  %s" cell master slack_ps lvt_slack_ps endpoint]
set ends [dict create]
foreach entry [lsort -real -index 2 $kept] {
  lassign $entry name master lvt_slack
  set path [find_timing_paths -through [get_pins -of_objects [get_cells $name] -filter "direction == output"] \
    -path_delay max -group_path_count 1]
  set endpoint [get_full_name [get_property $path endpoint]]
  regsub {/[A-Za-z0-9_]+$} [string map {\\ {}} $endpoint] {} register
  regsub {\$_.*$} $register {} register
  regsub -all {\[[0-9]+\]} $register {[*]} register
  dict lappend ends $register $lvt_slack
  puts $report [format "%-40s %-28s %12.1f %12.1f  %s" $name $master [worst_slack_of $name] $lvt_slack $endpoint]
}
puts $report ""
puts $report [format "%-60s %6s %14s" endpoint cells worst_lvt_ps]
dict for {register slacks} $ends {
  puts $report [format "%-60s %6d %14.1f" $register [llength $slacks] [tcl::mathfunc::min {*}$slacks]]
}
close $report

set all 0
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock] && [[$inst getMaster] getType] eq "CORE"} {
    incr all
  }
}
puts [format "slvt %s: %d SLVT before, %d after the swap, %d kept (%.1f%% of %d cells), worst setup %.1f ps" \
  $::slvt_stage $before $swapped [llength $kept] [expr {100.0 * [llength $kept] / $all}] $all \
  [sta::time_sta_ui [sta::worst_slack_cmd max]]]
dict for {register slacks} $ends {
  puts [format "slvt %s: %4d on paths to %s, %.1f ps as LVT" $::slvt_stage [llength $slacks] $register \
    [tcl::mathfunc::min {*}$slacks]]
}
