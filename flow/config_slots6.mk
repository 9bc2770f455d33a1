include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# outline of the six-slot derivative
# Fixed at its first synthesis (run slots6-1) by 52% starting utilization of that netlist's cells and macros
# (4,338.4 and 12,172.2 um2) at 1.6:1 west to east, with jfe's insets of the core in the die; the two lines are
# printed by scripts/size_outline.tcl from the synthesized netlist.
export DIE_AREA = 0 0 229.481 145.364
export CORE_AREA = 2.052 2.160 227.448 143.100

# kit rules
# The floorplan and detailed placement stages repair timing without the don't-use list, and detailed placement
# reads the platform's wire values again, so both stages source the kit rules before they repair.
export KIT_RULES_TCL = $(CONFIG_DIR)/kit_rules.tcl
export PRE_FLOORPLAN_TCL = $(CONFIG_DIR)/floorplan_1g.tcl

# pins
# Every pin is fixed at the floorplan on the edge and in the order that jfe's routed layout gives it, with its
# offset scaled onto this die. The stock pin placement then finds no pin to place, and the stock first placement,
# which runs only while pins are unplaced, is made by the scan stitch hook instead.
export IO_CONSTRAINTS = $(CONFIG_DIR)/pins_scaled.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CONFIG_DIR)/scan_place.tcl

# SLVT
# SLVT cells are don't-use in every step. After each setup repair, the paths that still miss may swap cells to
# SLVT, and every SLVT cell goes back to LVT where the setup margin allows.
export SLVT_SWAP_TCL = $(CONFIG_DIR)/slvt_swap.tcl
export POST_DETAIL_PLACE_TCL = $(CONFIG_DIR)/place_slvt.tcl
export PLACE_SETUP_MARGIN = $(SETUP_SLACK_MARGIN)
export POST_CTS_TCL = $(CONFIG_DIR)/cts_slvt.tcl
export POST_GLOBAL_ROUTE_TCL = $(CONFIG_DIR)/route_slvt.tcl

# spare cells
export POST_GLOBAL_PLACE_TCL = $(CONFIG_DIR)/place_spares.tcl
include $(CONFIG_DIR)/spares.mk
