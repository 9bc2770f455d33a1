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

# clock gates
# Placement leaves some gates up to 78 um from the middle of their registers, and each gate drives the root of
# their tree through that wire. Each gate is moved to the middle of its registers and sized to ICGx5, which drives
# that root directly and takes a buffer level off the latest gated branches.
set block [ord::get_db_block]
set gate_master [[ord::get_db] findMaster ICGx5_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {![$iterm isInputSignal]} continue
    set box [[$iterm getInst] getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  $inst swapMaster $gate_master
  set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}]
  set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# clock wires are estimated on M5, where the tree is routed
set_wire_rc -clock -layer M5
