set block [ord::get_db_block]
set core [$block getCoreArea]
set core_lx [ord::dbu_to_microns [$core xMin]]
set core_ly [ord::dbu_to_microns [$core yMin]]
set core_ux [ord::dbu_to_microns [$core xMax]]
set core_uy [ord::dbu_to_microns [$core yMax]]

# macros by kind
set segments {}
set journals {}
set lists {}
set descriptors {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      if {[string match *journal* $name]} {
        lappend journals $name
      } else {
        lappend segments $name
      }
    }
    fakeram7_256x32 { lappend lists $name }
    fakeregfile_64x64 { lappend descriptors $name }
  }
}
set segments [lsort -dictionary $segments]
set journals [lsort -dictionary $journals]
set lists [lsort -dictionary $lists]
if {[llength $segments] < 4 || [llength $segments] > 8 || [llength $journals] != 2 ||
    [llength $lists] != 2 || [llength $descriptors] != 1} {
  error "floorplan: expected 4 to 8 segment macros, 2 journal buffers, 2 dirty lists and 1 descriptor file,\
    found [llength $segments], [llength $journals], [llength $lists] and [llength $descriptors]"
}
puts "floorplan: segments $segments"
puts "floorplan: journals $journals"

proc macro_size {name} {
  set master [[[ord::get_db_block] findInst $name] getMaster]
  list [ord::dbu_to_microns [$master getWidth]] [ord::dbu_to_microns [$master getHeight]]
}

# south row
# Each macro has its pins on one long edge. A mirrored macro (MY) faces its partner (R0) across a channel, and
# partners of neighbouring pairs stand back to back. An odd last segment stands alone at the west end, pins east.
set channel 14.0
proc keep_out {x y width height} {
  # the row ends beside the macros hold fixed end caps, so the keep-out stops short of them
  set inset 2.0
  create_blockage -region [list [expr {$x + $inset}] $y [expr {$x + $width - $inset}] [expr {$y + $height}]] -max_density 50

  # Every net of a channel leaves it to the north, so its mouth is kept clear of placed logic. The blockage is
  # soft, because taps stand in the full rows there.
  set mouth 8.0
  create_blockage -region [list [expr {$x + $inset}] [expr {$y + $height}] [expr {$x + $width - $inset}] \
    [expr {$y + $height + $mouth}]] -soft
}
lassign [macro_size [lindex $segments 0]] row_width row_height
set row [concat $segments $journals]
set x $core_lx
if {[llength $segments] % 2} {
  set lone [lindex $segments end]
  set row [concat [lrange $segments 0 end-1] $journals]
  place_macro -macro_name $lone -location [list $x $core_ly] -orientation MY
  set x [expr {$x + $row_width}]
  keep_out $x $core_ly $channel $row_height
  set x [expr {$x + $channel}]
}
foreach {west east} $row {
  place_macro -macro_name $west -location [list $x $core_ly] -orientation MY
  set x [expr {$x + $row_width}]
  keep_out $x $core_ly $channel $row_height
  set x [expr {$x + $channel}]
  place_macro -macro_name $east -location [list $x $core_ly] -orientation R0
  set x [expr {$x + $row_width}]
}
if {$x > $core_ux} {
  error "floorplan: the macro row ends at $x um, beyond the east edge of the core at $core_ux um"
}

# north-east corner
# The dirty lists and the descriptor file stand against the north edge, pins west, with a channel in front of
# each and room between the last one and the east pins for the flush output stage.
set east_room 20.0
set gap 8.0
set x [expr {$core_ux - $east_room}]

# The edge of a macro's grid must not cross a pair of M7 straps of the core grid (offset 2.0 and pitch 10.8 from
# the core's corner, 1.344 um wide), or the M6 to M7 vias of both grids meet there and break the cut spacing.
proc clear_of_straps {x width} {
  global core_lx
  set halo 0.5
  set margin 0.3
  while 1 {
    set clear 1
    foreach edge [list [expr {$x - $halo}] [expr {$x + $width + $halo}]] {
      set phase [expr {fmod($edge - $core_lx - 2.0 + 10.8 * 100, 10.8)}]
      if {$phase > 10.8 - 0.272 - $margin || $phase < 1.072 + $margin} {
        set clear 0
      }
    }
    if {$clear} {
      return $x
    }
    set x [expr {$x - 0.054}]
  }
}

foreach name [lreverse [concat $lists $descriptors]] {
  lassign [macro_size $name] width height
  set x [clear_of_straps [expr {$x - $width}] $width]
  set y [expr {$core_uy - $height}]
  place_macro -macro_name $name -location [list $x $y] -orientation R0

  # the placer snaps the macro to its tracks, which can lift it past the core
  while {[[[$block findInst $name] getBBox] yMax] > [$core yMax]} {
    set y [expr {$y - 0.054}]
    [$block findInst $name] setPlacementStatus PLACED
    place_macro -macro_name $name -location [list $x $y] -orientation R0
  }
  set x [expr {$x - $gap}]
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus FIRM
  }
}
