set phase $::env(LP_PHASE)
set out $::env(LP_OUT)
file delete -force $out
if {$phase eq "power"} {
  file delete -force $::env(LP_CELLS)
}

proc write_file {path text} {
  set handle [open $path w]
  puts -nonewline $handle $text
  close $handle
}

# libraries of the one corner of this session, the macros' typical views last
if {$phase in {hold power}} {
  foreach lib $::env(LP_LIBS) {
    read_liberty $lib
  }
}
read_db $::env(LP_DB)
set block [ord::get_db_block]

# The kit's scaled rules have one model, so one extraction serves every corner and mode.
if {$phase eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(LP_RULES)
  write_spef $out.part
  file rename $out.part $out
  exit
}

# Every cell but fill, taps and decaps must have a Liberty view of this corner, or its timing and power would be
# left out without a word.
set masters [dict create]
set unviewed {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![dict exists $masters $master]} {
    set viewed [expr {[llength [get_lib_cells -quiet */$master]] > 0}]
    if {!$viewed && [regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
      set viewed physical
    }
    dict set masters $master $viewed
  }
  if {[dict get $masters $master] eq "0"} {
    lappend unviewed "[$inst getName] ($master)"
  }
}
if {[llength $unviewed]} {
  error "lp $phase: [llength $unviewed] cells have no Liberty view at $::env(LP_CORNER), first [lrange $unviewed 0 4]"
}

# The port budgets take their reference register from the propagated tree, and the SDC's port loads are timed
# wrongly until the parasitics are read again, so the SPEF is read once more after the SDC.
read_spef $::env(LP_SPEF)
set ::clock_tree_built 1
read_sdc $::env(LP_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(LP_SPEF)

# hold of every endpoint, those under the listing bar one a line
if {$phase eq "hold"} {
  set list_ps $::env(LP_LIST_PS)
  set endpoints [sta::endpoints]
  if {![llength $endpoints]} {
    error "lp hold: the timer has no endpoint"
  }
  set timed 0
  set rows {}
  foreach pin $endpoints {
    set slack [get_property $pin slack_min]
    if {![string is double -strict $slack] || abs($slack) > 1e20} continue
    incr timed
    lappend rows [list $slack [get_full_name $pin]]
  }
  if {!$timed} {
    error "lp hold: no endpoint has a hold check"
  }
  set rows [lsort -real -index 0 $rows]
  set listed [lmap row $rows {expr {[lindex $row 0] < $list_ps ? $row : [break]}}]
  set text [format "hold %s %s: %d endpoints, %d with a hold check, worst %.2f ps, %d below %s ps\n" \
    $::env(LP_MODE) $::env(LP_CORNER) [llength $endpoints] $timed [lindex $rows 0 0] [llength $listed] $list_ps]
  foreach row $listed {
    append text [format "%8.2f %s\n" {*}$row]
  }
  write_file $out.part $text
  file rename $out.part $out
  puts -nonewline $text
  exit
}

# power of every instance, with the activity that the timer assumes, for its leakage, and the cell of each
if {$phase eq "power"} {
  report_power
  report_power -instances [get_cells *] -format json -digits 6 > $out.part
  set text ""
  foreach cell [get_cells *] {
    append text "[get_full_name $cell]\t[get_property $cell ref_name]\n"
  }
  write_file $::env(LP_CELLS) $text
  file rename $out.part $out
  exit
}

error "lp: unknown phase $phase"
