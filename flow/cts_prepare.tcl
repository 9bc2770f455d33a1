# The tree builder would give the SRAMs a tree of their own, clocked apart from the registers around them.
# Their clock pins are taken off the clock nets here and hung on the register tree once it is built.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    lappend ::macro_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $::macro_clock_pins] macro clock pins taken off their nets"

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5
