# updated kit: banned cells on the don't-use list, raised wire capacitance in the estimates
foreach name {DONT_USE_CELLS LAYER_PARASITICS_FILE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "kit rules: $name is not set"
  }
}
set_dont_use $::env(DONT_USE_CELLS)
source $::env(LAYER_PARASITICS_FILE)
