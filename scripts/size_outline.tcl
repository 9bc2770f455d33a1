# Outline of a layout sized from its synthesized netlist: the cells' and macros' area (from the LEF views, as the
# outline check counts them) at 52% starting utilisation, the core at 1.6:1 west to east, its width a whole number
# of sites and its height a whole number of rows, and the core's insets in the die those of jfe's outline.
# Prints the DIE_AREA and CORE_AREA lines for a flow configuration.
#   SIZE_NETLIST  synthesized netlist
set platform $::env(FLOW_HOME)/platforms/asap7
set utilisation 0.52
set aspect 1.6
set site 0.054
set row 0.270
# jfe's core insets in its die (west, south, east, north), in um
set insets {2.052 2.160 2.033 2.264}

if {![info exists ::env(SIZE_NETLIST)] || ![file readable $::env(SIZE_NETLIST)]} {
  puts "size outline: no readable netlist in SIZE_NETLIST"
  exit 1
}
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
set db [ord::get_db]
proc area_of {master} {
  expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}
}

set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set netlist [open $::env(SIZE_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master_name]} continue
  if {$master_name in {module input output inout wire reg assign}} continue
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    puts "size outline: unknown cell $master_name"
    exit 1
  }
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [area_of $master]}]
    incr macros
  } else {
    set cell_area [expr {$cell_area + [area_of $master]}]
    incr cells
  }
}
close $netlist
if {!$cells || !$macros} {
  puts "size outline: the netlist gave $cells cells and $macros macros"
  exit 1
}

set target [expr {($cell_area + $macro_area) / $utilisation}]
set width [expr {round(sqrt($target * $aspect) / $site) * $site}]
set height [expr {round($width / $aspect / $row) * $row}]
lassign $insets west south east north
set core [list $west $south [expr {$west + $width}] [expr {$south + $height}]]
set die [list 0 0 [expr {$west + $width + $east}] [expr {$south + $height + $north}]]
puts [format "size outline: %d cells %.1f um2, %d macros %.1f um2, core %.3f x %.3f um (%.1f um2, %.2f%%), die %.3f x %.3f um (%.1f um2)" \
  $cells $cell_area $macros $macro_area $width $height [expr {$width * $height}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($width * $height)}] [lindex $die 2] [lindex $die 3] \
  [expr {[lindex $die 2] * [lindex $die 3]}]]
puts [format "export DIE_AREA = %g %g %.3f %.3f" {*}$die]
puts [format "export CORE_AREA = %.3f %.3f %.3f %.3f" {*}$core]
