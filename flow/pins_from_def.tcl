# Each signal pin gets the layer, shape and place that it has in the routed DEF named by JFE_PIN_DEF, and is fixed
# there, so that the stock pin placement of the placement stage leaves it. The supply pins come from the grid.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set handle [open $::env(JFE_PIN_DEF)]
set text [read $handle]
close $handle

if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != [$block getDefUnits]} {
  error "pins: $::env(JFE_PIN_DEF) is not in the database's units"
}
if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count section]} {
  error "pins: no PINS section in $::env(JFE_PIN_DEF)"
}

set placed 0
set entries [lrange [split [string map {"\n" " "} $section] ";"] 0 end-1]
if {[llength $entries] != $count} {
  error "pins: $count pins announced, [llength $entries] found"
}
foreach entry $entries {
  set words [regexp -all -inline {\S+} $entry]
  if {[lindex $words 0] ne "-"} {
    error "pins: cannot read '$entry'"
  }
  set name [lindex $words 1]
  if {"SPECIAL" in $words} continue

  # shapes relative to the pin's place
  set shapes {}
  set placed_at ""
  for {set index 2} {$index < [llength $words]} {incr index} {
    switch -- [lindex $words $index] {
      LAYER {
        lassign [lrange $words $index+1 $index+9] layer - x1 y1 - - x2 y2
        lappend shapes [list $layer $x1 $y1 $x2 $y2]
        incr index 9
      }
      PLACED - FIXED - COVER {
        lassign [lrange $words $index+2 $index+3] x y
        set placed_at [list $x $y]
        set orient [lindex $words $index+5]
        incr index 5
      }
      MASK - POLYGON - VIA - GROUNDSENSITIVITY - SUPPLYSENSITIVITY {
        error "pins: $name uses [lindex $words $index], which this script does not read"
      }
    }
  }
  if {$placed_at eq "" || ![llength $shapes]} {
    error "pins: $name has no place or no shape"
  }
  # rotated or mirrored pins would need their shapes turned
  if {$orient ne "N"} {
    error "pins: $name is oriented $orient"
  }

  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "pins: the design has no port $name"
  }
  if {[llength [$bterm getBPins]]} {
    error "pins: $name is placed already"
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach shape $shapes {
    lassign $shape layer x1 y1 x2 y2
    set layer_object [$tech findLayer $layer]
    if {$layer_object eq "NULL"} {
      error "pins: $name is on $layer, which the technology does not have"
    }
    odb::dbBox_create $bpin $layer_object [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
  }
  $bpin setPlacementStatus FIRM
  incr placed
}

set unplaced {}
foreach bterm [$block getBTerms] {
  if {![[$bterm getNet] isSpecial] && ![llength [$bterm getBPins]]} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no pin in $::env(JFE_PIN_DEF), first [lrange $unplaced 0 4]"
}
puts "pins: $placed pins placed from $::env(JFE_PIN_DEF)"
