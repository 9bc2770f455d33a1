# With every pin placed at the floorplan, the stock step leaves the cells unplaced. The chains are stitched by the
# cells' places, so the cells are placed here first, against the pins.
if {![all_pins_placed]} {
  error "scan place: some pins are not placed"
}
global_placement -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

source [file join [file dirname [info script]] scan_stitch.tcl]
