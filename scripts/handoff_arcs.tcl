set libs $::env(ARCS_LIBS)
set netlist $::env(ARCS_NETLIST)
set view $::env(ARCS_VIEW)
set work $::env(ARCS_WORK)
set load 5

# One input and one output an edge, each with its clock. Their registers are on ungated clocks, because in shift
# the timer passes no edge through a clock gate whose test enable is held at 1.
set ports {
  west {upd_valid clk_core ack_valid clk_core}
  east {cpl_valid clk_core flush_tvalid clk_core}
  north {reg_req clk_reg reg_ack clk_reg}
}

# Every figure is read without clock uncertainty and with the SDC's output load, and taken from the path's own
# port delay, so that the block, whose port delays count from a register's clock arrival, and its view are timed
# alike. The setup and hold figures are what the view calls the setup and hold times of the input at its clock
# port, and the output figures its late and early clock to output.
proc port_figures {ports load} {
  set_clock_uncertainty -setup 0 [all_clocks]
  set_clock_uncertainty -hold 0 [all_clocks]
  set figures {}
  dict for {edge list} $ports {
    foreach {input input_clock output output_clock} $list {
      set period [get_property [get_clocks $input_clock] period]
      foreach {kind delay} {setup max hold min} {
        set ends [find_timing_paths -from [get_ports $input] -path_delay $delay -group_path_count 10000 -sort_by_slack]
        if {![llength $ends]} {
          error "no $kind path from $input"
        }
        set end [lindex $ends 0]
        set slack [get_property $end slack]
        set start [get_property [lindex [get_property $end points] 0] arrival]
        dict set figures "$edge $input $kind" [expr {$kind eq "setup" ? $period - $slack - $start : $start - $slack}]
      }
      set_load $load [get_ports $output]
      foreach {kind delay} {late max early min} {
        set ends [find_timing_paths -to [get_ports $output] -path_delay $delay -group_path_count 10000 -sort_by_slack]
        if {![llength $ends]} {
          error "no $kind path to $output"
        }
        dict set figures "$edge $output $kind" [get_property [lindex [get_property [lindex $ends 0] points] end] arrival]
      }
    }
  }
  return $figures
}

# the view alone, in a wrapper that passes every port of the block's netlist to one instance of its cell
if {[info exists ::env(ARCS_PERIODS)]} {
  read_liberty $view
  set channel [open $netlist]
  set text [read $channel]
  close $channel
  set declarations {}
  set names {}
  foreach {line direction range name} [regexp -all -inline -line {^\s*(input|output)\s*(\[\d+:\d+\])?\s*(\w+)\s*;} $text] {
    lappend declarations "  $direction $range $name;"
    lappend names $name
  }
  set wrapper $work/[file rootname [file tail $view]]_top.v
  set channel [open $wrapper w]
  puts $channel "module view_top ([join $names {, }]);"
  puts $channel [join $declarations "\n"]
  puts $channel "  jfe u_view ([join [lmap name $names {string cat .$name ($name)}] {, }]);"
  puts $channel "endmodule"
  close $channel
  read_verilog $wrapper
  link_design view_top
  dict for {clock period} $::env(ARCS_PERIODS) {
    create_clock -name $clock -period $period [get_ports $clock]
  }
  # the view's checks and arcs count from its clock tree path, which only a propagated clock takes in
  set_propagated_clock [all_clocks]
  dict for {edge list} $ports {
    foreach {input input_clock output output_clock} $list {
      set_input_delay 0 -clock [get_clocks $input_clock] [get_ports $input]
      set_output_delay 0 -clock [get_clocks $output_clock] [get_ports $output]
    }
  }
  set plain [port_figures $ports $load]

  # again with the chip's own 5% cell derate on the instance and none on its checks
  set_timing_derate -early -cell_delay 0.95 [get_cells u_view]
  set_timing_derate -late -cell_delay 1.05 [get_cells u_view]
  set derated [port_figures $ports $load]
  dict for {name value} $plain {
    puts "figure {$name} $value [dict get $derated $name]"
  }
  exit
}

# the block with its corner's parasitics and the mode's constraints, derates included, on the routed tree
foreach lib $libs {
  read_liberty $lib
}
read_verilog $netlist
link_design jfe
read_spef $::env(ARCS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ARCS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARCS_SPEF)
set periods {}
foreach clock [all_clocks] {
  dict set periods [get_name $clock] [get_property $clock period]
}
set block [port_figures $ports $load]

# The macros' own derate reaches the view only through a port path that passes a macro.
set macro_pins [get_pins -of_objects [get_cells -filter "ref_name =~ fake*"]]
set through [concat [find_timing_paths -from [all_inputs] -through $macro_pins -path_delay min_max] \
  [find_timing_paths -from [all_inputs] -to $macro_pins -path_delay min_max] \
  [find_timing_paths -through $macro_pins -to [all_outputs] -path_delay min_max]]
puts "port paths through [llength $macro_pins] macro pins: [llength $through]"

# the view's figures from a session of its own
set ::env(ARCS_PERIODS) $periods
set output [exec [info nameofexecutable] -no_init -exit [info script] 2>@1]
set figures {}
foreach {line name value derated} [regexp -all -inline -line {^figure \{([^\}]*)\} (\S+) (\S+)$} $output] {
  dict set figures $name [list $value $derated]
}

# table in ps; the difference is the view's figure less the block's
puts [format "%-6s %-14s %-6s %9s %9s %9s %9s" edge port figure block view difference "with 5%"]
set missing {}
dict for {name value} $block {
  lassign $name edge port kind
  if {![dict exists $figures $name]} {
    lappend missing $name
    continue
  }
  lassign [dict get $figures $name] other derated
  puts [format "%-6s %-14s %-6s %9.1f %9.1f %9.1f %9.1f" $edge $port $kind $value $other [expr {$other - $value}] \
    [expr {$derated - $value}]]
}
if {[llength $missing]} {
  puts $output
  error "the view has no arc for [join $missing {, }]"
}
