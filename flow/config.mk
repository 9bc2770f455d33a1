CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = jfe
export DESIGN_NICKNAME = jfe
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(JFE_SYNTH_NETLIST)
export SDC_FILE = $(CONFIG_DIR)/jfe_flow.sdc
export JFE_SDC = $(CONFIG_DIR)/jfe_flow.sdc
export JFE_FUNC_SDC = $(CONFIG_DIR)/jfe_func.sdc

# libraries: LVT first, SLVT only for logic
export ASAP7_USE_VT ?= LVT
export CORNER = WC
MACRO_NAMES = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export GDS_ALLOW_EMPTY = fake.*

# floorplan
# The outline is fixed at RTL freeze: 52% utilization of the frozen netlist's cells and macros (19,814.9 um2) at
# 1.6:1, with the core's corner snapped to the site and row grid.
export DIE_AREA = 0 0 250.919 158.324
export CORE_AREA = 2.052 2.160 248.886 156.060
export MACRO_PLACEMENT_TCL = $(CONFIG_DIR)/floorplan.tcl
export MACRO_PLACE_HALO = 1 1
export MACRO_ROWS_HALO_X = 1
export MACRO_ROWS_HALO_Y = 1
export IO_CONSTRAINTS = $(CONFIG_DIR)/pins.tcl
export TAPCELL_TCL = $(CONFIG_DIR)/tapcell.tcl
export PDN_TCL = $(CONFIG_DIR)/pdn.tcl
export POST_FLOORPLAN_TCL = $(CONFIG_DIR)/scan_swap.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(CONFIG_DIR)/fastroute.tcl

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CONFIG_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(CONFIG_DIR)/place_checks.tcl
export POST_DETAIL_PLACE_TCL = $(CONFIG_DIR)/place_repair.tcl
export PLACE_DENSITY = 0.45
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
# A tree of the largest LVT buffer on M5 and up keeps the insertion delay low across the macro row. The router's
# own bound on skew, if it has one, comes from the tool include.
export PRE_CTS_TCL = $(CONFIG_DIR)/cts_prepare.tcl
export CTS_ARGS = -buf_list BUFx12_ASAP7_75t_L -root_buf BUFx12_ASAP7_75t_L -apply_ndr half $(PNR_CTS_ARGS)
export MIN_CLK_ROUTING_LAYER = M5
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CONFIG_DIR)/cts_repair.tcl
export CTS_SNAPSHOTS = 1
# The closest hold ends at FF are scan links from QN straight to SI between leaves 15 to 21 ps apart. Sign-off
# reads them up to 2.5 ps below the repair's own figure, so the repair pads to 14 ps for 10 ps at sign-off.
export HOLD_SLACK_MARGIN = 14
export SETUP_SLACK_MARGIN = 20

# routing
export PRE_FINAL_REPORT_TCL = $(CONFIG_DIR)/final_prepare.tcl

export SKIP_REPORT_METRICS = 1
export WRITE_ODB_AND_SDC_EACH_STAGE = 1
