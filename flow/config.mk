CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))

export DESIGN_NAME = jfe
export DESIGN_NICKNAME = jfe
export PLATFORM = asap7

# netlist and constraints
export SYNTH_NETLIST_FILES ?= $(JFE_SYNTH_NETLIST)
export SDC_FILE = $(CONFIG_DIR)/jfe_func.sdc
export JFE_SDC = $(CONFIG_DIR)/jfe_func.sdc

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
# The core is 1.6 times as wide as it is high, and the synthesized cells and macros fill 52% of it.
export CORE_UTILIZATION = 52
export CORE_ASPECT_RATIO = 0.625
export CORE_MARGIN = 2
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

# placement
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(CONFIG_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL = $(CONFIG_DIR)/place_checks.tcl
export POST_DETAIL_PLACE_TCL = $(CONFIG_DIR)/place_repair.tcl
export PLACE_DENSITY = 0.55
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# clock tree
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(CONFIG_DIR)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 15
export SETUP_SLACK_MARGIN = 0

export SKIP_REPORT_METRICS = 1
export WRITE_ODB_AND_SDC_EACH_STAGE = 1
