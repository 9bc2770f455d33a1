set dir $::env(MECO_DIR)

# a scratch design, read from the patched DEF and thrown away after the route
foreach lef $::env(MECO_LEFS) {
  read_lef $lef
}
read_def $dir/patched.def
set block [ord::get_db_block]

set handle [open $dir/changed_nets.txt]
set changed [dict create]
foreach name [split [string trim [read $handle]] "\n"] {
  dict set changed $name 1
}
close $handle

# Every other net is held: its wire becomes special wiring, shape for shape, so that the router can neither
# route nor move it and takes it as an obstacle.
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
set held 0
set routed 0
set unwired 0
set boxes 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  if {[dict exists $changed [$net getName]]} {
    incr routed
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      incr unwired
    }
  } else {
    set special [odb::dbSWire_create $net ROUTED]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set box [$via getBBox]
        odb::dbSBox_create $special $via [expr {[$shape xMin] - [$box xMin]}] [expr {[$shape yMin] - [$box yMin]}] NONE
      } else {
        odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr boxes
    }
    odb::dbWire_destroy $wire
  }
  $net setSpecial
  incr held
}
puts "meco route: $held nets held as $boxes special shapes, $routed nets to route, $unwired held nets with\
  several pins and no wire"
if {!$routed} {
  error "meco route: none of the changed nets is in the patched DEF"
}
if {$unwired} {
  error "meco route: $unwired nets of the base have several pins and no wire"
}

# The changed nets route on the lower layers only, so that the masks from V5 up stay the base's where the
# patch's nets allow it. The router's own arguments keep its antenna cure to metal, so no cell is added.
set bottom $::env(MECO_BOTTOM_LAYER)
set top $::env(MECO_TOP_LAYER)
set_routing_layers -signal $bottom-$top -clock $bottom-$top
global_route -allow_congestion -verbose
detailed_route -bottom_routing_layer $bottom -top_routing_layer $top -output_drc $dir/route_drc_scratch.rpt \
  -verbose 1 {*}$::env(MECO_ROUTE_ARGS)
write_def $dir/routed_scratch.def
