# Each signal pin keeps the edge, layer and shape that it has in the routed DEF named by JFE_PIN_DEF, and its order
# on that edge; its offset along the edge is scaled by the ratio of this die's edge length to that layout's, and
# snapped to a track of its layer in this layout. Pins on one edge stay at least two tracks apart, moved on along
# the edge where snapping would bring them closer, so no two change places. Every pin is fixed, so that the stock
# pin placement of the placement stage leaves it. The supply pins come from the grid.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set handle [open $::env(JFE_PIN_DEF)]
set text [read $handle]
close $handle

if {![regexp {\nUNITS DISTANCE MICRONS (\d+) ;} $text -> def_units] || $def_units != [$block getDefUnits]} {
  error "pins: $::env(JFE_PIN_DEF) is not in the database's units"
}
if {![regexp {\nDIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;} $text -> ref_lx ref_ly ref_ux ref_uy]} {
  error "pins: no rectangular DIEAREA in $::env(JFE_PIN_DEF)"
}
if {$ref_lx != 0 || $ref_ly != 0} {
  error "pins: the die of $::env(JFE_PIN_DEF) does not start at the origin"
}
if {![regexp {\nPINS (\d+) ;(.*?)\nEND PINS} $text -> count section]} {
  error "pins: no PINS section in $::env(JFE_PIN_DEF)"
}
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "pins: this die does not start at the origin"
}
set die_w [$die xMax]
set die_h [$die yMax]

# each pin of the reference: edge, place along the edge, place across it, layer and shapes
set entries [lrange [split [string map {"\n" " "} $section] ";"] 0 end-1]
if {[llength $entries] != $count} {
  error "pins: $count pins announced, [llength $entries] found"
}
set pins {}
foreach entry $entries {
  set words [regexp -all -inline {\S+} $entry]
  if {[lindex $words 0] ne "-"} {
    error "pins: cannot read '$entry'"
  }
  set name [lindex $words 1]
  if {"SPECIAL" in $words} continue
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
  if {$placed_at eq "" || [llength $shapes] != 1} {
    error "pins: $name has no place or not one shape"
  }
  if {$orient ne "N"} {
    error "pins: $name is oriented $orient"
  }
  lassign $placed_at x y
  lassign [lindex $shapes 0] layer x1 y1 x2 y2
  # the edge that the pin's shape touches
  set edges {}
  if {$x + $x1 <= 0} { lappend edges west }
  if {$x + $x2 >= $ref_ux} { lappend edges east }
  if {$y + $y1 <= 0} { lappend edges south }
  if {$y + $y2 >= $ref_uy} { lappend edges north }
  if {[llength $edges] != 1} {
    error "pins: $name touches [llength $edges] edges of the reference die"
  }
  set edge [lindex $edges 0]
  if {$edge in {west east}} {
    lappend pins [list $edge $y $name $layer [lindex $shapes 0] [expr {$edge eq "west" ? $x : $x - $ref_ux}]]
  } else {
    lappend pins [list $edge $x $name $layer [lindex $shapes 0] [expr {$edge eq "south" ? $y : $y - $ref_uy}]]
  }
}

# tracks of a layer across the edge's direction: west and east pins sit on horizontal tracks (y), north and south
# pins on vertical ones (x)
proc track_grid {layer_name axis} {
  set layer [[ord::get_db_tech] findLayer $layer_name]
  if {$layer eq "NULL"} {
    error "pins: the technology has no layer $layer_name"
  }
  set grid [[ord::get_db_block] findTrackGrid $layer]
  if {$grid eq "NULL"} {
    error "pins: this layout has no tracks on $layer_name"
  }
  set values [expr {$axis eq "y" ? [$grid getGridY] : [$grid getGridX]}]
  if {[llength $values] < 2} {
    error "pins: $layer_name has no $axis tracks"
  }
  return [lsort -integer -unique $values]
}

set placed 0
foreach edge {west east south north} {
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  set ratio [expr {$edge in {west east} ? double($die_h) / $ref_uy : double($die_w) / $ref_ux}]
  set edge_pins [lsort -integer -index 1 [lsearch -all -inline -index 0 $pins $edge]]
  set last ""
  foreach pin $edge_pins {
    lassign $pin - along name layer shape across
    set tracks [track_grid $layer $axis]
    set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
    set target [expr {$along * $ratio}]
    # nearest track at or beyond two pitches from the last pin on this edge
    set best ""
    foreach track $tracks {
      if {$last ne "" && $track < $last + 2 * $pitch} continue
      if {$best eq "" || abs($track - $target) < abs($best - $target)} {
        set best $track
      } elseif {$track > $target} {
        break
      }
    }
    if {$best eq ""} {
      error "pins: no track left on the $edge edge for $name"
    }
    set last $best
    lassign $shape - x1 y1 x2 y2
    if {$edge eq "west"} {
      set x $across; set y $best
    } elseif {$edge eq "east"} {
      set x [expr {$die_w + $across}]; set y $best
    } elseif {$edge eq "south"} {
      set x $best; set y $across
    } else {
      set x $best; set y [expr {$die_h + $across}]
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL"} {
      error "pins: the design has no port $name"
    }
    if {[llength [$bterm getBPins]]} {
      error "pins: $name is placed already"
    }
    set bpin [odb::dbBPin_create $bterm]
    odb::dbBox_create $bpin [$tech findLayer $layer] [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]
    $bpin setPlacementStatus FIRM
    incr placed
  }
  puts "pins: [llength $edge_pins] pins on the $edge edge, offsets scaled by [format %.4f $ratio]"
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
puts "pins: $placed pins placed from $::env(JFE_PIN_DEF), scaled onto this die"
