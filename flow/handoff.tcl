set out $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)

foreach lib $::env(HANDOFF_LIBS) {
  read_liberty $lib
}
read_db $::env(HANDOFF_DB)

# masters in use, with signal pins or physical only (taps, fill, decaps)
set used {}
foreach inst [[ord::get_db_block] getInsts] {
  dict set used [[$inst getMaster] getName] [$inst getMaster]
}
set logic {}
set physical {}
dict for {name master} $used {
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set signal 1
    }
  }
  if {$signal} {
    lappend logic $name
  } else {
    lappend physical $name
  }
}

# abstract and netlist
if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $out/jfe.lef
  write_verilog -remove_cells $physical $out/jfe.v
  exit
}

# parasitics of one corner, which both modes' views read
set corner $::env(HANDOFF_CORNER)
set spef $out/jfe_$corner.spef
if {$view eq "parasitics"} {
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  write_spef $spef
  exit
}

# timing view of one mode at one corner
# A master without a timing view would silently drop its paths from the model.
set mode $::env(HANDOFF_MODE)
set missing {}
foreach name $logic {
  if {![llength [get_lib_cells -quiet */$name]]} {
    lappend missing $name
  }
}
if {[llength $missing]} {
  error "no $corner timing view for [join $missing {, }]"
}

# constraints on the routed tree
# The port budgets pick their reference register from the propagated tree, and the SDC's port loads are timed
# wrongly until the parasitics are read again, so the SPEF is read once more after the SDC.
read_spef $spef
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $spef

# A Liberty cell holds no clock period, so each library's comment names the mode, the corner and the periods.
proc write_view {path library comment} {
  write_timing_model -library_name $library -cell_name jfe $path
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {[regsub {\n  comment : "[^"\n]*";\n} $text "\n  comment : \"$comment\";\n" text] != 1} {
    error "$path has no library comment to name the mode in"
  }
  set channel [open $path w]
  puts -nonewline $channel $text
  close $channel
}
set periods [lmap clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  format "%s %g ps" $clock [get_property [get_clocks $clock] period]
}]
set library $::env(HANDOFF_NAME)_${mode}_$corner
set comment "$mode mode at $corner, [join $periods {, }]"

# The SDC's derates stay in force, as sign-off applies them. The model writer carries them into the input
# checks, pulse widths and minimum periods, but not into the clock-to-output and clock tree arcs.
write_view $out/jfe_${mode}_$corner.lib $library $comment

# the same view without derates, outside the hand-off folder, which the hand-off check compares with
unset_timing_derate
write_view $::env(HANDOFF_UNDERATED) $library $comment
