include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

# constraints at 1.0 GHz
export SDC_FILE = $(CONFIG_DIR)/jfe_1g_flow.sdc
export JFE_SDC = $(CONFIG_DIR)/jfe_1g_flow.sdc
export JFE_FUNC_SDC = $(CONFIG_DIR)/jfe_1g_func.sdc

# kit rules
# The floorplan and detailed placement stages repair timing without the don't-use list, and detailed placement
# reads the platform's wire values again, so both stages source the kit rules before they repair.
export KIT_RULES_TCL = $(CONFIG_DIR)/kit_rules.tcl
export PRE_FLOORPLAN_TCL = $(KIT_RULES_TCL)

# pins
# Every pin is fixed at the floorplan where jfe's routed layout has it. The stock pin placement then finds no pin
# to place, and the stock first placement, which runs only while pins are unplaced, is made by the scan stitch
# hook instead.
export IO_CONSTRAINTS = $(CONFIG_DIR)/pins_from_def.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CONFIG_DIR)/scan_place.tcl
