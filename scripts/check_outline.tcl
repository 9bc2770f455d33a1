set platform $::env(FLOW_HOME)/platforms/asap7
set aspect_target 1.6
set aspect_tolerance 0.02
set utilisation_target 52.0
set utilisation_tolerance 1.0
set failures {}

# A layout that takes another's outline names that layout's DEF as OUTLINE_REFERENCE. Its die and core must then
# equal the reference's, and the utilisation is shown but not judged.
set inputs {OUTLINE_DEF OUTLINE_NETLIST}
set reference ""
if {[info exists ::env(OUTLINE_REFERENCE)]} {
  set reference $::env(OUTLINE_REFERENCE)
  lappend inputs OUTLINE_REFERENCE
}
foreach name $inputs {
  if {![info exists ::env($name)] || ![file readable $::env($name)]} {
    puts "outline: no readable file in $name"
    puts "OUTLINE FAIL"
    exit 1
  }
}

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(OUTLINE_DEF)
if {[info exists ::env(EDIT_TCL)] && $::env(EDIT_TCL) ne ""} {
  source $::env(EDIT_TCL)
}
set db [ord::get_db]
set block [ord::get_db_block]

proc um {value} {
  ord::dbu_to_microns $value
}
proc corners {box} {
  format "%.3f %.3f %.3f %.3f" [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]
}

# reference outline, read into a database of its own
if {$reference ne ""} {
  set reference_db [odb::dbDatabase_create]
  odb::read_lef $reference_db $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    odb::read_lef $reference_db $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram_256x128 fakeram7_256x32 fakeregfile_64x64} {
    odb::read_lef $reference_db $platform/lef/$macro.lef
  }
  set reference_chip [odb::read_def [$reference_db getTech] $reference]
  if {$reference_chip eq "NULL"} {
    puts "outline: $reference could not be read"
    puts "OUTLINE FAIL"
    exit 1
  }
  set reference_block [$reference_chip getBlock]
}
proc area_of {master} {
  expr {[um [$master getWidth]] * [um [$master getHeight]]}
}

# The floorplan sized the core from the synthesized netlist, so its cells and macros give the starting
# utilisation. Every instance line must name a known cell.
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros 0
set unknown {}
set netlist [open $::env(OUTLINE_NETLIST)]
while {[gets $netlist line] >= 0} {
  if {![regexp {^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(} $line -> master_name]} continue
  if {$master_name in {module input output inout wire reg assign}} continue
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    lappend unknown $master_name
    continue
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

# placed figures, for comparison
set placed_area 0.0
set placed_cells 0
set tap_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  if {[$master getType] eq "CORE_WELLTAP" || [string match TAPCELL* [$master getName]]} {
    set tap_area [expr {$tap_area + [area_of $master]}]
  } else {
    set placed_area [expr {$placed_area + [area_of $master]}]
    incr placed_cells
  }
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_aspect [expr {double([$die dx]) / [$die dy]}]
set core_aspect [expr {double([$core dx]) / [$core dy]}]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set start [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set placed [expr {100.0 * ($placed_area + $macro_area) / $core_area}]

puts [format "%-6s %9s %9s %11s %8s" "" width_um height_um area_um2 aspect]
puts [format "%-6s %9.3f %9.3f %11.1f %8.4f" die [um [$die dx]] [um [$die dy]] \
  [expr {[um [$die dx]] * [um [$die dy]]}] $die_aspect]
puts [format "%-6s %9.3f %9.3f %11.1f %8.4f" core [um [$core dx]] [um [$core dy]] $core_area $core_aspect]
puts ""
puts [format "%-22s %8s %11s %8s" "utilisation" count area_um2 pct]
puts [format "%-22s %8d %11.1f %7.2f%%" "synthesized cells" $cells $cell_area [expr {100.0 * $cell_area / $core_area}]]
puts [format "%-22s %8d %11.1f %7.2f%%" "macros" $macros $macro_area [expr {100.0 * $macro_area / $core_area}]]
puts [format "%-22s %8s %11.1f %7.2f%%" "at placement start" "" [expr {$cell_area + $macro_area}] $start]
puts [format "%-22s %8d %11.1f %7.2f%%" "placed cells, macros" $placed_cells [expr {$placed_area + $macro_area}] $placed]
puts [format "%-22s %8s %11.1f %7.2f%%" "taps" "" $tap_area [expr {100.0 * $tap_area / $core_area}]]

if {$reference ne ""} {
  puts ""
  puts [format "%-10s %-31s %s" "" "this layout (um)" "reference [file tail $reference] (um)"]
  foreach {name box reference_box} [list die $die [$reference_block getDieArea] core $core [$reference_block getCoreArea]] {
    puts [format "%-10s %-31s %s" $name [corners $box] [corners $reference_box]]
    if {[$box xMin] != [$reference_box xMin] || [$box yMin] != [$reference_box yMin] ||
        [$box xMax] != [$reference_box xMax] || [$box yMax] != [$reference_box yMax]} {
      lappend failures "$name differs from the reference: [corners $box] um against [corners $reference_box] um"
    }
  }
}

# verdict
if {[llength $unknown]} {
  lappend failures "[llength $unknown] netlist instances of unknown cells, first [lrange [lsort -unique $unknown] 0 4]"
}
if {!$cells || !$macros} {
  lappend failures "the netlist gave $cells cells and $macros macros"
}
foreach {name ratio} [list die $die_aspect core $core_aspect] {
  if {abs($ratio / $aspect_target - 1) > $aspect_tolerance} {
    lappend failures [format "%s aspect %.4f:1 is not within %.0f%% of %.1f:1" $name $ratio \
      [expr {100 * $aspect_tolerance}] $aspect_target]
  }
}
if {$reference ne ""} {
  puts "utilisation at placement start is not judged, because the outline is the reference's"
} elseif {abs($start - $utilisation_target) > $utilisation_tolerance} {
  lappend failures [format "utilisation at placement start %.2f%% is not within %.0f points of %.0f%%" $start \
    $utilisation_tolerance $utilisation_target]
}
foreach text $failures {
  puts "outline: $text"
}
if {[llength $failures]} {
  puts "OUTLINE FAIL"
  exit 1
}
puts "OUTLINE PASS"
