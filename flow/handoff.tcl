set out $::env(HANDOFF_DIR)
set corner $::env(HANDOFF_CORNER)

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
if {$corner eq "none"} {
  write_abstract_lef -bloat_occupied_layers $out/jfe.lef
  write_verilog -remove_cells $physical $out/jfe.v
} else {
  # A master without a timing view would silently drop its paths from the model.
  set missing {}
  foreach name $logic {
    if {![llength [get_lib_cells -quiet */$name]]} {
      lappend missing $name
    }
  }
  if {[llength $missing]} {
    error "no $corner timing view for [join $missing {, }]"
  }

  # parasitics
  extract_parasitics -ext_model_file $::env(HANDOFF_RULES)
  write_spef $out/jfe_$corner.spef
  read_spef $out/jfe_$corner.spef

  # constraints on the routed tree
  # The port budgets pick their reference register from the propagated tree, and the SDC's port loads are
  # timed wrongly until the parasitics are read again, so the SPEF is read once more after the SDC.
  set ::clock_tree_built 1
  read_sdc $::env(HANDOFF_SDC)
  set_propagated_clock [all_clocks]
  read_spef $out/jfe_$corner.spef

  # The model would take the block's 5% derates into its input checks but not into its clock-to-output arcs,
  # so every derate is dropped and each arc is the block's undisturbed delay. The top applies its own derate to
  # the block as to any cell. No port path passes through a macro, so the macros' extra derate is not needed.
  unset_timing_derate
  write_timing_model -library_name $::env(HANDOFF_NAME)_$corner -cell_name jfe $out/jfe_$corner.lib
}
