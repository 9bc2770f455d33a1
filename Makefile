BUILD = build

# GRADE=1g builds the 1.0 GHz grade jfe_1g, and GRADE=slots6 the six-slot derivative jfe_slots6, each in a
# configuration and build folder of its own. Without it, jfe and its ECOs are built.
GRADE ?=
ifeq ($(GRADE),1g)
CONFIG_NAME = jfe_1g
DESIGN_JSON = design_1g.json
FLOW_CONFIG = flow/config_1g.mk
FUNC_SDC = flow/jfe_1g_func.sdc
FLOW_SDC = flow/jfe_1g_flow.sdc
FLOW_DIR = $(BUILD)/flow_1g
else ifeq ($(GRADE),slots6)
CONFIG_NAME = jfe_slots6
DESIGN_JSON = design_slots6.json
FLOW_CONFIG = flow/config_slots6.mk
FUNC_SDC = flow/jfe_func.sdc
FLOW_SDC = flow/jfe_flow.sdc
FLOW_DIR = $(BUILD)/flow_slots6
else ifeq ($(GRADE),)
CONFIG_NAME = jfe
DESIGN_JSON = design.json
FLOW_CONFIG = flow/config.mk
FUNC_SDC = flow/jfe_func.sdc
FLOW_SDC = flow/jfe_flow.sdc
FLOW_DIR = $(BUILD)/flow
else
$(error GRADE is 1g, slots6 or empty, not '$(GRADE)')
endif

SYNTH_DIR = $(FLOW_DIR)/synth
PLACE_DIR = $(FLOW_DIR)/place
CHECK_DIR = $(FLOW_DIR)/checks
CTS_DIR = $(FLOW_DIR)/cts
ROUTE_DIR = $(FLOW_DIR)/route
FINAL_DIR = $(FLOW_DIR)/final
ECO_DIR = $(BUILD)/eco
# The functional ECO's stage serves jfe_eco2 on jfe_eco's routed database and, by a make run with ECO2_NAME=eco3,
# jfe_eco3 on jfe_eco2's. ECO2_BASE names the folder of the database that the stage starts from.
ECO2_NAME ?= eco2
ECO2_BASE ?= $(BUILD)/eco
ECO2_DIR = $(BUILD)/$(ECO2_NAME)
ECO2_SRC = $(ECO2_DIR)/src
ECO3_DIR = $(BUILD)/eco3
ECO3_SRC = $(ECO3_DIR)/src
MECO_DIR = $(BUILD)/meco
MECO_SRC = $(MECO_DIR)/src
LP_DIR = $(BUILD)/lp
PYTHON ?= python3
RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["files"]))')

# The grade and the derivative are built on the updated kit from their first run: the kit's banned cells are
# never used, and every estimate and extraction takes the raised wire capacitance. Synthesis maps to LVT, and SLVT
# cells are don't-use in every step but the swap that follows each setup repair, on the paths that miss without
# them. The grade's pins stand where jfe's routed layout has them; the derivative's keep that layout's edges and
# order, with offsets scaled onto its own outline.
ifneq ($(filter 1g slots6,$(GRADE)),)
VTS = LVT SLVT
SYNTH_VTS = LVT
SLVT_CELLS = *_ASAP7_75t_SL
KIT_BANNED = $(ECO_DIR)/banned_cells.txt
KIT_LAYER_RC = $(ECO_DIR)/layer_rc.tcl
KIT_RULES = $(ECO_DIR)/rcx_eco.rules
PIN_DEF = $(BUILD)/flow/final/jfe.def
GRADE_INPUTS = $(KIT_BANNED) $(KIT_LAYER_RC) $(KIT_RULES) $(PIN_DEF) flow/config.mk tools/pnr_settings.tcl
GRADE_SCRIPTS = $(addprefix flow/,floorplan_1g.tcl pins_from_def.tcl kit_rules.tcl scan_place.tcl slvt_swap.tcl \
  place_slvt.tcl)
GRADE_CTS_SCRIPTS = flow/cts_slvt.tcl
GRADE_ROUTE_SCRIPTS = flow/route_slvt.tcl
ifeq ($(GRADE),1g)
OWN_DIR = $(BUILD)/checks_1g
GRADE_PIN_CHECK = $(MAKE) --no-print-directory check-pins
else
GRADE_SCRIPTS := $(filter-out flow/pins_from_def.tcl,$(GRADE_SCRIPTS)) flow/pins_scaled.tcl flow/spares.tcl flow/spares.mk \
  flow/place_spares.tcl
OWN_DIR = $(BUILD)/checks_slots6
GRADE_PIN_CHECK = $(MAKE) --no-print-directory GRADE=slots6 check-pin-order-placed
endif
endif

LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SLOW_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_SS_nldm_*.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(if $(filter SLVT,$(VTS)),$(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_SLVT_SS_nldm_*.lib.gz))) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)

.PHONY: tools-check all synth floorplan place cts route final report-place report-cts report-route equiv early \
  check-floorplan check-floorplan-faults check-place-faults final-1g final-slots6 signoff release signoff-ci image route-image \
  model test ci clean
all: place

include tools/tools.mk
-include scripts/checks.mk

# CI has no cache folder behind build/
$(BUILD):
	mkdir -p $(BUILD)
$(SYNTH_DIR) $(PLACE_DIR) $(CHECK_DIR): | $(BUILD)
	mkdir -p $@

# synthesis
synth: $(SYNTH_DIR)/jfe.v

# floorplan, grid, pins and scan swap
floorplan: $(ORFS_RESULTS)/1_2_yosys.v $(GRADE_INPUTS)
	$(ORFS) $(ORFS_KEEP) floorplan

# placement: global placement with the scan stitch and the placement checks, then repair and legalisation
place: $(PLACE_DIR)/jfe.def
PLACE_SCRIPTS = $(addprefix flow/,floorplan.tcl pdn.tcl pins.tcl tapcell.tcl fastroute.tcl scan_swap.tcl scan_stitch.tcl \
  place_checks.tcl place_repair.tcl)
$(PLACE_DIR)/jfe.def: $(ORFS_RESULTS)/1_2_yosys.v $(PLACE_SCRIPTS) $(FLOW_CONFIG) $(GRADE_INPUTS) $(GRADE_SCRIPTS) | $(PLACE_DIR)
	rm -f $(ORFS_RESULTS)/2_* $(ORFS_RESULTS)/3_*
	$(ORFS) $(ORFS_KEEP) place
	$(call PNR_VIEWS,3_place)
	$(GRADE_PIN_CHECK)

# clock tree and the repair after it, outside CI
cts: $(ORFS_RESULTS)/4_cts.odb
$(ORFS_RESULTS)/4_cts.odb: $(PLACE_DIR)/jfe.def flow/cts_prepare.tcl flow/cts_repair.tcl $(GRADE_CTS_SCRIPTS)
	rm -f $(ORFS_RESULTS)/4_*
	$(ORFS) $(ORFS_KEEP) cts

report-cts: $(ORFS_RESULTS)/4_cts.odb
	mkdir -p $(CTS_DIR)
	CLOCK_TREE_BUILT=1 $(call PNR_REPORT,4_cts,$(CTS_DIR))
	cat $(CTS_DIR)/summary.txt

# global and detailed routing with their repairs, and fill cells
route: $(ORFS_RESULTS)/5_route.odb
$(ORFS_RESULTS)/5_route.odb: $(ORFS_RESULTS)/4_cts.odb $(GRADE_ROUTE_SCRIPTS)
	rm -f $(ORFS_RESULTS)/5_*
	$(ORFS) $(ORFS_KEEP) route

report-route: $(ORFS_RESULTS)/5_route.odb
	mkdir -p $(ROUTE_DIR)
	CLOCK_TREE_BUILT=1 $(call PNR_REPORT,5_route,$(ROUTE_DIR))
	cat $(ROUTE_DIR)/summary.txt

# final database, DEF, netlist and the GDS merged with the cells' layouts
final: $(FINAL_DIR)/jfe.gds
ifeq ($(filter 1g slots6,$(GRADE)),)
$(FINAL_DIR)/jfe.gds: $(ORFS_RESULTS)/5_route.odb flow/final_prepare.tcl
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS) $(ORFS_KEEP) finish
	mkdir -p $(FINAL_DIR)
	cp $(ORFS_RESULTS)/6_final.def $(FINAL_DIR)/jfe.def
	cp $(ORFS_RESULTS)/6_final.v $(FINAL_DIR)/jfe.v
	cp $(ORFS_RESULTS)/6_final.sdc $(FINAL_DIR)/jfe.sdc
	cp $(ORFS_RESULTS)/6_final.gds $(FINAL_DIR)/jfe.gds
else
# The grade's and the derivative's routed databases get a hold round on their extracted wires before their final
# views: each endpoint below the margin at the fast corner alone takes a delay buffer in front of it, as far as its
# setup at the slow corner allows, with every other cell locked, and only the changed nets are routed again. The
# stage's worst end read 6.7 ps at FF where sign-off read 6.4 ps (run slots6-2), so a margin of 12 ps, as for the
# functional ECO, leaves the 10 ps bar. The grade takes the round from release 1.6, whose build read +9.8 ps.
HOLD_DIR = $(FLOW_DIR)/hold
HOLD_RESULTS = $(FLOW_DIR)/results/asap7/jfe/hold
HOLD_LOGS = $(FLOW_DIR)/logs/asap7/jfe/hold
HOLD_MARGIN = 12
HOLD_STEP = $(call HOLD_RUN,$(1),$(2),$(3),$(4)) > $(HOLD_DIR)/$(1)_$(2)_$(4).log 2>&1 \
  || { tail -20 $(HOLD_DIR)/$(1)_$(2)_$(4).log; exit 1; }; grep -e "^hold eco" $(HOLD_DIR)/$(1)_$(2)_$(4).log

$(ORFS_RESULTS)/6_final.odb: $(ORFS_RESULTS)/5_route.odb flow/final_prepare.tcl
	rm -f $(ORFS_RESULTS)/6_*
	$(ORFS) $(ORFS_KEEP) finish

$(FINAL_DIR)/jfe.gds: $(ORFS_RESULTS)/6_final.odb flow/hold_eco.tcl $(KIT_BANNED) $(KIT_LAYER_RC) $(KIT_RULES)
	rm -rf $(HOLD_DIR) $(HOLD_RESULTS) $(HOLD_LOGS) && mkdir -p $(HOLD_DIR) $(HOLD_RESULTS) $(HOLD_LOGS)
	$(call HOLD_STEP,list,fast,$(ORFS_RESULTS)/6_final.odb,start)
	$(call HOLD_STEP,setup,slow,$(ORFS_RESULTS)/6_final.odb,start)
	$(call HOLD_STEP,repair,fast,$(ORFS_RESULTS)/6_final.odb,start)
	$(call HOLD_STEP,report,slow,$(HOLD_RESULTS)/6_final.odb,final)
	$(call HOLD_STEP,report,fast,$(HOLD_RESULTS)/6_final.odb,final)
	$(HOLD_GDS) > $(HOLD_DIR)/gds.log 2>&1 || { tail -20 $(HOLD_DIR)/gds.log; exit 1; }
	mkdir -p $(FINAL_DIR)
	cp $(HOLD_RESULTS)/6_final.def $(FINAL_DIR)/jfe.def
	cp $(HOLD_RESULTS)/6_final.v $(FINAL_DIR)/jfe.v
	cp $(HOLD_RESULTS)/6_final.sdc $(FINAL_DIR)/jfe.sdc
	cp $(HOLD_RESULTS)/6_final.gds $(FINAL_DIR)/jfe.gds
endif

report-place: $(PLACE_DIR)/jfe.def
	$(call PNR_REPORT,3_place,$(PLACE_DIR))
	cat $(PLACE_DIR)/summary.txt

# the placed netlist against the RTL
comma := ,
space := $(subst x,,x x)
SYNTH_LIBS = $(SLOW_LIBS)
equiv: $(PLACE_DIR)/jfe.def
	$(call EQUIV_RUN,$(realpath $(FLOW_DIR))/equiv,$(PLACE_DIR)/jfe.v)

# sign-off's early checks on the placed layout
early: $(PLACE_DIR)/jfe.def
	signoff run signoff/$(CONFIG_NAME).toml --early $(PLACE_DIR)/jfe.def --out $(FLOW_DIR)/early

# floorplan and scan targets on the placed layout, and the same check on a broken copy, which must fail
check-floorplan: $(PLACE_DIR)/jfe.def
	PLACED_DEF=$(PLACE_DIR)/jfe.def openroad -exit -no_init scripts/check_floorplan.tcl

check-floorplan-faults: $(PLACE_DIR)/jfe.def | $(CHECK_DIR)
	! PLACED_DEF=$(PLACE_DIR)/jfe.def EDIT_TCL=tests/cases/floorplan_faults.tcl \
	  openroad -exit -no_init scripts/check_floorplan.tcl > $(CHECK_DIR)/floorplan_faults.log 2>&1
	for name in utilisation macro_row keep_outs pin_sides scan_chains; do \
	  grep -q "^$$name *FAIL" $(CHECK_DIR)/floorplan_faults.log || { echo "$$name did not fail"; exit 1; }; \
	done
	grep FAIL $(CHECK_DIR)/floorplan_faults.log

# the placement checks on a broken copy, which must fail on each kind of fault
check-place-faults: $(PLACE_DIR)/jfe.def | $(CHECK_DIR)
	! $(call PNR_PLACE_FAULTS,$(CHECK_DIR)/place_faults.log)
	for kind in constraint endpoint macro supply; do \
	  grep -q "^place check: $$kind:" $(CHECK_DIR)/place_faults.log || { echo "$$kind did not fail"; exit 1; }; \
	done
	grep "^place check:" $(CHECK_DIR)/place_faults.log

# coverage and mutants join the bench from RTL freeze on
signoff-ci:
	signoff run signoff/jfe.toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(FLOW_DIR)/signoff-ci

# the derivative's database, by its own make run, after jfe's routed layout (which gives its pin order) and the
# kit's derived inputs that the ECO shares
final-slots6: final $(addprefix $(ECO_DIR)/,banned_cells.txt layer_rc.tcl rcx_eco.rules) eco3-sources
	$(MAKE) GRADE=slots6 final

# the speed grade's database, by its own make run, after jfe's routed layout (which gives the grade's pins) and
# the kit's derived inputs that the ECO shares
final-1g: final $(addprefix $(ECO_DIR)/,banned_cells.txt layer_rc.tcl rcx_eco.rules) eco3-sources
	$(MAKE) GRADE=1g final

# the whole sign-off on the final layout, then the project's own checks; all run even after a failure
SIGNOFF_JOBS ?= 8
# The frozen design first, then the kit-update ECO on its routed database, the functional ECO on that one's, the
# core reset ECO on the functional ECO's, the speed grade, the derivative, the metal-only ECO on the derivative's
# routed base and the leakage recovery on the core reset ECO's, each followed by the project's own checks.
# SIGNOFF_FLAGS=--record renews the figures of all eight in runs/signoff.csv after a change that moves them. A
# release run compares with that record, so it cannot write it. The configurations after jfe_eco take
# ECO2_SIGNOFF_FLAGS, ECO3_SIGNOFF_FLAGS, GRADE_SIGNOFF_FLAGS, SLOTS6_SIGNOFF_FLAGS, MECO_SIGNOFF_FLAGS and
# LP_SIGNOFF_FLAGS, which are the same unless named, so that a configuration with open items can run without the
# release bars.
SIGNOFF_FLAGS ?=
GRADE_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO2_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
ECO3_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
SLOTS6_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
MECO_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
LP_SIGNOFF_FLAGS ?= $(SIGNOFF_FLAGS)
# The checks' make is named through a variable, because make -n runs every recipe line that names $(MAKE), and
# here that line holds the sign-off runs too.
CHECKS_MAKE = $(MAKE)
signoff: final eco eco2 eco3 final-1g final-slots6 meco lp
	status=0; \
	signoff run signoff/jfe.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(CHECKS_MAKE) -k check-insertion check-slvt check-outline check-xprop check-scan-shift check-shadow-release || status=1; \
	signoff run signoff/jfe_eco.toml -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(CHECKS_MAKE) -k check-eco-own check-eco-rc || status=1; \
	signoff run signoff/jfe_eco2.toml -j $(SIGNOFF_JOBS) $(ECO2_SIGNOFF_FLAGS) || status=1; \
	$(CHECKS_MAKE) -k check-eco2-own || status=1; \
	signoff run signoff/jfe_eco3.toml -j $(SIGNOFF_JOBS) $(ECO3_SIGNOFF_FLAGS) || status=1; \
	$(CHECKS_MAKE) -k check-eco3-own || status=1; \
	signoff run signoff/jfe_1g.toml -j $(SIGNOFF_JOBS) $(GRADE_SIGNOFF_FLAGS) || status=1; \
	$(CHECKS_MAKE) GRADE=1g -k $(GRADE_OWN_CHECKS) || status=1; \
	signoff run signoff/jfe_slots6.toml -j $(SIGNOFF_JOBS) $(SLOTS6_SIGNOFF_FLAGS) || status=1; \
	$(CHECKS_MAKE) GRADE=slots6 -k $(SLOTS6_OWN_CHECKS) || status=1; \
	signoff run signoff/jfe_slots6_meco.toml -j $(SIGNOFF_JOBS) $(MECO_SIGNOFF_FLAGS) || status=1; \
	$(CHECKS_MAKE) GRADE=slots6 -k check-meco-own || status=1; \
	signoff run signoff/jfe_lp.toml -j $(SIGNOFF_JOBS) $(LP_SIGNOFF_FLAGS) || status=1; \
	$(CHECKS_MAKE) -k check-lp-own || status=1; \
	exit $$status

# release: the seven sign-off runs with the release bars, then the hand-off views of the seven databases
# and the tables that compare each timing view with the block's own timing
release:
	$(MAKE) signoff SIGNOFF_FLAGS=--release
	$(MAKE) handoff
	$(MAKE) handoff-arcs

image: $(PLACE_DIR)/jfe.def
	PLACED_DEF=$(PLACE_DIR)/jfe.def IMAGE=$(PLACE_DIR)/jfe_place_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/place_image.tcl
	convert $(PLACE_DIR)/jfe_place_full.png -resize 900x -colors 64 runs/$(CONFIG_NAME)_place.png

route-image: $(FINAL_DIR)/jfe.gds
	PLACED_DEF=$(FINAL_DIR)/jfe.def IMAGE=$(FINAL_DIR)/jfe_route_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/place_image.tcl
	convert $(FINAL_DIR)/jfe_route_full.png -resize 900x -colors 64 runs/$(CONFIG_NAME)_route.png

eco2-route-image: $(ECO2_DIR)/jfe.gds
	PLACED_DEF=$(ECO2_DIR)/jfe.def IMAGE=$(ECO2_DIR)/jfe_route_full.png QT_QPA_PLATFORM=offscreen \
	  openroad -exit -no_init scripts/place_image.tcl
	convert $(ECO2_DIR)/jfe_route_full.png -resize 900x -colors 64 runs/jfe_eco2_route.png

# hand-off views of the frozen design, the kit-update ECO, the functional ECO, the speed grade and the derivative,
# each from its own routed database
HANDOFF_ROOT = $(BUILD)/handoff
HANDOFF_WORK = $(BUILD)/handoff-work
HANDOFF_FAULTS = $(HANDOFF_WORK)/faults
HANDOFF_ARCS_FAULTS = $(HANDOFF_WORK)/arcs-faults
HANDOFF_NAMES = jfe jfe_eco jfe_eco2 jfe_1g jfe_slots6 jfe_slots6_meco jfe_lp
HANDOFF_DB_jfe = $(ORFS_RESULTS)/6_final.odb
HANDOFF_GDS_jfe = $(FINAL_DIR)/jfe.gds
HANDOFF_RULES_jfe = $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
HANDOFF_FUNC_SDC_jfe = flow/jfe_func.sdc
HANDOFF_DB_jfe_eco = $(ECO_DIR)/jfe.odb
HANDOFF_GDS_jfe_eco = $(ECO_DIR)/jfe.gds
HANDOFF_RULES_jfe_eco = $(ECO_DIR)/rcx_eco.rules
HANDOFF_FUNC_SDC_jfe_eco = flow/jfe_func.sdc
HANDOFF_DB_jfe_eco2 = $(ECO2_DIR)/jfe.odb
HANDOFF_GDS_jfe_eco2 = $(ECO2_DIR)/jfe.gds
HANDOFF_RULES_jfe_eco2 = $(ECO_DIR)/rcx_eco.rules
HANDOFF_FUNC_SDC_jfe_eco2 = flow/jfe_func.sdc
# the grade's and the derivative's views are made in a make run without GRADE, so their databases are named by
# their own folders
HANDOFF_DB_jfe_1g = $(BUILD)/flow_1g/results/asap7/jfe/hold/6_final.odb
HANDOFF_GDS_jfe_1g = $(BUILD)/flow_1g/final/jfe.gds
HANDOFF_RULES_jfe_1g = $(ECO_DIR)/rcx_eco.rules
HANDOFF_FUNC_SDC_jfe_1g = flow/jfe_1g_func.sdc
HANDOFF_VTS_jfe_1g = LVT SLVT
HANDOFF_DB_jfe_slots6 = $(BUILD)/flow_slots6/results/asap7/jfe/hold/6_final.odb
HANDOFF_GDS_jfe_slots6 = $(BUILD)/flow_slots6/final/jfe.gds
HANDOFF_RULES_jfe_slots6 = $(ECO_DIR)/rcx_eco.rules
HANDOFF_FUNC_SDC_jfe_slots6 = flow/jfe_func.sdc
HANDOFF_VTS_jfe_slots6 = LVT SLVT
HANDOFF_DB_jfe_slots6_meco = $(MECO_DIR)/jfe.odb
HANDOFF_GDS_jfe_slots6_meco = $(MECO_DIR)/jfe.gds
HANDOFF_RULES_jfe_slots6_meco = $(ECO_DIR)/rcx_eco.rules
HANDOFF_FUNC_SDC_jfe_slots6_meco = flow/jfe_func.sdc
HANDOFF_VTS_jfe_slots6_meco = LVT SLVT
HANDOFF_DB_jfe_lp = $(LP_DIR)/jfe.odb
HANDOFF_GDS_jfe_lp = $(LP_DIR)/jfe.gds
HANDOFF_RULES_jfe_lp = $(ECO_DIR)/rcx_eco.rules
HANDOFF_FUNC_SDC_jfe_lp = flow/jfe_func.sdc
HANDOFF_VTS_jfe_lp = LVT RVT
$(foreach name,$(HANDOFF_NAMES),$(eval $(call HANDOFF_VIEW_RULES,$(name))))
ifneq ($(GRADE),1g)
$(HANDOFF_GDS_jfe_1g): final-1g
endif
ifneq ($(GRADE),slots6)
$(HANDOFF_GDS_jfe_slots6): final-slots6
endif
.PHONY: handoff check-handoff check-handoff-faults handoff-arcs handoff-arcs-faults \
  $(addprefix handoff-,$(HANDOFF_NAMES)) $(addprefix handoff-arcs-,$(HANDOFF_NAMES))

handoff: $(foreach name,$(HANDOFF_NAMES),$(call HANDOFF_FILES,$(name)))
	$(MAKE) --no-print-directory check-handoff

$(HANDOFF_WORK):
	mkdir -p $@

# The timing views are written without the ports' driving cell, which would count into every arc.
$(HANDOFF_WORK)/%_views.sdc: flow/%.sdc | $(HANDOFF_WORK)
	grep -v '^ *set_driving_cell' $< > $@

# views of the databases, their stand-alone SDCs, the ECOs' parasitics, the abstracts of the grade and the
# functional ECO against those of jfe and jfe_eco, and the derivative's abstract against jfe's edges and order;
# then the same check on a broken copy, which must fail on each fault
check-handoff:
	tclsh scripts/check_handoff.tcl $(HANDOFF_ROOT) $(HANDOFF_WORK) $(SYNTH_DIR)/jfe.v $(HANDOFF_NAMES)

HANDOFF_FAULT_MESSAGES = "jfe/jfe.gds is empty" "jfe/jfe.v has the wrong direction on reg_irq" \
  "jfe/jfe.lef has no pin flush_tlast" "jfe/jfe.lef has no ground pin" "jfe/jfe_func_TT.lib: clk_reg is not a clock" \
  "jfe/func: clk_core to flush_tdata[0] is not slower at SS" "jfe/jfe_TT.spef: no file" "names design 'jfe_old'" \
  "jfe/jfe_FF.spef holds no nets" "jfe/jfe_func_SS.sdc sources a file" "jfe/jfe_func_TT.sdc has a variable" \
  "jfe/jfe_func_FF.sdc is not marked as generated" "jfe/jfe_shift_SS.sdc runs expr, which is not an SDC command" \
  "jfe/jfe_shift_TT.sdc has a delay that is not a number" "jfe/jfe_shift_FF.sdc has a delay against a reference pin" \
  "jfe/jfe_shift_SS.lib is no slower than the same view without derates" \
  "jfe_eco/jfe.lef has no pin upd_valid" "jfe_eco/jfe_func_FF.lib: clk_core is not a clock" \
  "jfe_eco/jfe_shift_TT.lib: no file" "jfe_eco/jfe_shift_FF.lib: clk_reg is not a clock" \
  "jfe_eco/jfe_SS.spef is not above jfe/jfe_SS.spef" "jfe_eco/jfe_TT.spef: no load compared" \
  "jfe_eco/jfe_func_SS.sdc has no clock clk_reg" "jfe_eco/jfe_shift_SS.sdc has no output delay -min on reg_irq" \
  "jfe_eco/jfe_shift_FF.sdc has no input delay -max on cpl_error" "jfe_1g/jfe_func_TT.lib: clk_core is not a clock" \
  "jfe_1g/jfe.lef has pin flush_tvalid elsewhere than jfe/jfe.lef" \
  "jfe_1g/jfe_func_FF.sdc gives clk_core a period of 1250, not 1000" "jfe_1g/jfe_shift_TT.sdc: no file" \
  "jfe_1g/jfe_shift_SS.lib was written with clk_core at 1000 ps, not 10000" \
  "jfe_1g/jfe_shift_FF.lib is library jfe_1g_func_FF, not jfe_1g_shift_FF" \
  "jfe_eco2/jfe.lef has pin ret_valid elsewhere than jfe_eco/jfe.lef" "jfe_eco2/jfe_SS.spef is not above jfe/jfe_SS.spef" \
  "jfe_eco2/jfe_func_TT.lib is no slower than the same view without derates" \
  "jfe_eco2/jfe_shift_TT.lib names no clock period of clk_reg" \
  "jfe_slots6/jfe.lef has size 250.919 BY 158.324, not 229.481 BY 145.364" \
  "jfe_slots6/jfe.lef east edge: place" "jfe_slots6/jfe.lef has pin upd_ready on the north edge, jfe/jfe.lef on the west" \
  "reg_rdata[1], upd_ready elsewhere than jfe_slots6/jfe.lef (4 in all)" \
  "jfe_lp/jfe.lef has pin ret_valid elsewhere than jfe_eco2/jfe.lef (1 in all)" "jfe_lp/jfe.gds has no layout of" \
  "HANDOFF FAIL"
check-handoff-faults:
	rm -rf $(HANDOFF_FAULTS) && mkdir -p $(HANDOFF_FAULTS)
	tclsh tests/cases/handoff_faults.tcl $(HANDOFF_ROOT) $(HANDOFF_WORK) $(HANDOFF_FAULTS)
	! tclsh scripts/check_handoff.tcl $(HANDOFF_FAULTS) $(HANDOFF_WORK) $(SYNTH_DIR)/jfe.v $(HANDOFF_NAMES) \
	  > $(HANDOFF_FAULTS)/check.log 2>&1
	for message in $(HANDOFF_FAULT_MESSAGES); do \
	  grep -qF "$$message" $(HANDOFF_FAULTS)/check.log || { echo "no failure '$$message'"; exit 1; }; \
	done
	grep "^handoff:" $(HANDOFF_FAULTS)/check.log

# Each database's timing views against the block's own timing with the same SDC, SPEF and derates, for one input
# and one output on each edge, in every mode and at every corner, as tables in ps
handoff-arcs: $(addprefix handoff-arcs-,$(HANDOFF_NAMES))
	for name in $(HANDOFF_NAMES); do for mode in $(HANDOFF_MODES); do for corner in $(HANDOFF_CORNERS); do \
	  echo "$$name $$mode $$corner"; cat $(HANDOFF_WORK)/$$name/arcs_$${mode}_$$corner.txt; \
	done; done; done

# the script on the configuration $(1), mode $(2) and corner $(3), with the timing view $(4) and the folder $(5)
HANDOFF_ARCS_RUN = ARCS_LIBS="$(call HANDOFF_LIBS,$(3),$(1))" ARCS_NETLIST=$(HANDOFF_ROOT)/$(1)/jfe.v \
  ARCS_SPEF=$(HANDOFF_ROOT)/$(1)/jfe_$(3).spef ARCS_SDC=$(call HANDOFF_VIEWS_SDC,$(1),$(2)) ARCS_VIEW=$(4) ARCS_WORK=$(5) \
  sta -no_init -exit -threads $(THREADS) scripts/handoff_arcs.tcl

# one table, $(1) being the configuration, $(2) the mode and $(3) the corner
define HANDOFF_ARCS_RULE
handoff-arcs-$(1): $(HANDOFF_WORK)/$(1)/arcs_$(2)_$(3).txt
$(HANDOFF_WORK)/$(1)/arcs_$(2)_$(3).txt: $(addprefix $(HANDOFF_ROOT)/$(1)/,jfe.v jfe_$(3).spef jfe_$(2)_$(3).lib) \
  $(call HANDOFF_VIEWS_SDC,$(1),$(2)) scripts/handoff_arcs.tcl | $(HANDOFF_WORK)/$(1)
	rm -f $$@
	$(call HANDOFF_ARCS_RUN,$(1),$(2),$(3),$(HANDOFF_ROOT)/$(1)/jfe_$(2)_$(3).lib,$(HANDOFF_WORK)/$(1)) \
	  > $(HANDOFF_WORK)/$(1)/arcs_$(2)_$(3).log 2>&1 || { tail -20 $(HANDOFF_WORK)/$(1)/arcs_$(2)_$(3).log; exit 1; }
	sed -n '/^port paths through/,$$$$p' $(HANDOFF_WORK)/$(1)/arcs_$(2)_$(3).log > $$@
endef
$(foreach name,$(HANDOFF_NAMES),$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),\
  $(eval $(call HANDOFF_ARCS_RULE,$(name),$(mode),$(corner))))))

# the script on a view that has lost the checks of one input, which must fail
handoff-arcs-faults: $(addprefix $(HANDOFF_ROOT)/jfe/,jfe.v jfe_SS.spef jfe_func_SS.lib) $(call HANDOFF_VIEWS_SDC,jfe,func) \
  scripts/handoff_arcs.tcl tests/cases/handoff_arcs_faults.tcl
	rm -rf $(HANDOFF_ARCS_FAULTS) && mkdir -p $(HANDOFF_ARCS_FAULTS)
	tclsh tests/cases/handoff_arcs_faults.tcl $(HANDOFF_ROOT)/jfe/jfe_func_SS.lib $(HANDOFF_ARCS_FAULTS)/jfe_func_SS.lib
	! $(call HANDOFF_ARCS_RUN,jfe,func,SS,$(HANDOFF_ARCS_FAULTS)/jfe_func_SS.lib,$(HANDOFF_ARCS_FAULTS)) \
	  > $(HANDOFF_ARCS_FAULTS)/arcs.log 2>&1
	grep -F "no setup path from upd_valid" $(HANDOFF_ARCS_FAULTS)/arcs.log

model:
	$(MAKE) -C model

# kit-update ECO
# The kit's banned cells, scaled wire values and extraction rules are derived here at build time. The stage
# starts from a copy of the frozen routed database taken when it runs, so a later frozen rebuild leaves the
# start of a finished ECO as it was.
.PHONY: eco eco-inputs check-eco-generator-faults
ECO_ROUNDS ?= 3
ECO_KIT_LIBS = $(LIB_DIR)/asap7sc7p5t_*_SS_*.lib*
FAST_LIBS = $(foreach vt,LVT $(filter SLVT,$(VTS)),$(foreach group,AO INVBUF OA SIMPLE,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_FF_nldm_*.lib.gz)) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)
flow_setting = $(shell sed -n 's/^export $(1) *= *//p' flow/config.mk)

$(ECO_DIR):
	mkdir -p $@

$(ECO_DIR)/banned_cells.txt: scripts/banned_cells.py | $(ECO_DIR)
	$(PYTHON) scripts/banned_cells.py --libs "$(ECO_KIT_LIBS)" --out $@

$(ECO_DIR)/swap.tcl: $(ECO_DIR)/banned_cells.txt scripts/remap_cells.py
	$(PYTHON) scripts/remap_cells.py swaps --banned $< --libs "$(ECO_KIT_LIBS)" \
	  --dont-use $(foreach pattern,$(FLOW_DONT_USE),'$(pattern)') --out $@

$(ECO_DIR)/layer_rc.tcl: scripts/scale_rc.py | $(ECO_DIR)
	$(PYTHON) scripts/scale_rc.py layer_rc $(FLOW_HOME)/platforms/asap7/setRC.tcl $@

$(ECO_DIR)/rcx_eco.rules: scripts/scale_rc.py | $(ECO_DIR)
	$(PYTHON) scripts/scale_rc.py rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules $@

ECO_INPUTS = $(addprefix $(ECO_DIR)/,banned_cells.txt swap.tcl remap.tcl layer_rc.tcl rcx_eco.rules)
eco-inputs: $(ECO_INPUTS)

eco: $(ECO_DIR)/jfe.gds
$(ECO_DIR)/jfe.gds: $(FINAL_DIR)/jfe.gds $(ECO_INPUTS) flow/eco.tcl flow/jfe_flow.sdc flow/jfe_func.sdc
	cp $(FINAL_DIR)/jfe.def $(ECO_DIR)/frozen.def
	cp $(ORFS_RESULTS)/6_final.odb $(ECO_DIR)/frozen.odb
	rm -rf $(ECO_RESULTS) $(ECO_LOGS) && mkdir -p $(ECO_RESULTS) $(ECO_LOGS)
	$(ECO_RUN) > $(ECO_DIR)/eco.log 2>&1 || { tail -20 $(ECO_DIR)/eco.log; exit 1; }
	grep -e "^eco" $(ECO_DIR)/eco.log
	$(ECO_GDS) > $(ECO_DIR)/gds.log 2>&1 || { tail -20 $(ECO_DIR)/gds.log; exit 1; }
	cp $(ECO_RESULTS)/6_final.odb $(ECO_DIR)/jfe.odb
	cp $(ECO_RESULTS)/6_final.def $(ECO_DIR)/jfe.def
	cp $(ECO_RESULTS)/6_final.v $(ECO_DIR)/jfe.v
	cp $(ECO_RESULTS)/6_final.sdc $(ECO_DIR)/jfe.sdc
	cp $(ECO_RESULTS)/6_final.gds $@

# each generator on a broken input, which must fail with its message
ECO_FAULTS = $(ECO_DIR)/faults
check-eco-generator-faults:
	rm -rf $(ECO_FAULTS) && mkdir -p $(ECO_FAULTS)
	! $(PYTHON) scripts/banned_cells.py --libs tests/cases/banned_bad_function_LVT_SS.lib --out $(ECO_FAULTS)/banned.txt \
	  > $(ECO_FAULTS)/function.log 2>&1
	grep -F "unknown symbol '#'" $(ECO_FAULTS)/function.log
	! $(PYTHON) scripts/banned_cells.py --libs $(ECO_FAULTS)/missing_SS.lib --out $(ECO_FAULTS)/banned.txt \
	  > $(ECO_FAULTS)/missing.log 2>&1
	grep -F "no Liberty file matches" $(ECO_FAULTS)/missing.log
	! $(PYTHON) scripts/scale_rc.py layer_rc tests/cases/setrc_no_capacitance.tcl $(ECO_FAULTS)/layer_rc.tcl \
	  > $(ECO_FAULTS)/layer_rc.log 2>&1
	grep -F "no -capacitance" $(ECO_FAULTS)/layer_rc.log
	! $(PYTHON) scripts/scale_rc.py rules tests/cases/rcx_short_row.rules $(ECO_FAULTS)/rcx.rules \
	  > $(ECO_FAULTS)/rules.log 2>&1
	grep -F "DIST row is not four numbers" $(ECO_FAULTS)/rules.log

# speed grade and derivative
# jfe's routed DEF gives the pins of both, so jfe is brought up to date first.
ifneq ($(filter 1g slots6,$(GRADE)),)
.PHONY: check-pins check-pins-faults check-pin-order check-pin-order-placed check-pin-order-faults report-vt FORCE
FORCE:
$(PIN_DEF): FORCE
	$(MAKE) --no-print-directory GRADE= final
endif

# The derivative's netlist must hold exactly eight 256x128 macros (six slots and two journal buffers) before the
# layout starts; the same check on jfe's eight-slot netlist must fail.
.PHONY: check-macro-count check-macro-count-faults
MACRO_COUNT = $(PYTHON) scripts/count_macros.py --master fakeram_256x128 --count 8
ifeq ($(GRADE),slots6)
$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/macro_count.txt
$(SYNTH_DIR)/macro_count.txt: $(SYNTH_DIR)/jfe.v scripts/count_macros.py
	$(MACRO_COUNT) --netlist $< > $@.part || { cat $@.part; exit 1; }
	mv $@.part $@
	cat $@

check-macro-count: $(SYNTH_DIR)/macro_count.txt

check-macro-count-faults: | $(OWN_DIR)
	! $(MACRO_COUNT) --netlist $(BUILD)/flow/synth/jfe.v > $(OWN_DIR)/macro_count_faults.log 2>&1
	$(call EXPECT_FAILURE,$(OWN_DIR)/macro_count_faults.log,"10 fakeram_256x128" "MACRO COUNT FAIL")

# spare cells: count, islands and reach on the routed layout, with every spare unused in the base
.PHONY: check-spares check-spares-faults
include flow/spares.mk
SPARE_REPORT = $(PYTHON) scripts/spare_report.py --max-distance 30
check-spares: | $(OWN_DIR)
	$(SPARE_REPORT) --base $(FINAL_DIR)/jfe.def > $(OWN_DIR)/spares.txt || { cat $(OWN_DIR)/spares.txt; exit 1; }
	cat $(OWN_DIR)/spares.txt

# The step on a banned, a don't-use, an SLVT and a sequential master must stop, each with its own message, and on
# its own mix must place every island; the report on a layout with a spare's output in use must fail.
check-spares-faults: | $(OWN_DIR)
	! $(call SPARES_RUN,inv INVx1_ASAP7_75t_L,$(OWN_DIR)/spares_banned.log)
	$(call EXPECT_FAILURE,$(OWN_DIR)/spares_banned.log,"INVx1_ASAP7_75t_L (inv) is banned by the kit update")
	! $(call SPARES_RUN,nand2 NAND2xp5_ASAP7_75t_L,$(OWN_DIR)/spares_dont_use.log)
	$(call EXPECT_FAILURE,$(OWN_DIR)/spares_dont_use.log,"NAND2xp5_ASAP7_75t_L (nand2) is on the don't-use list")
	! $(call SPARES_RUN,inv INVx3_ASAP7_75t_SL,$(OWN_DIR)/spares_slvt.log)
	$(call EXPECT_FAILURE,$(OWN_DIR)/spares_slvt.log,"INVx3_ASAP7_75t_SL (inv) is not an LVT cell")
	! $(call SPARES_RUN,dff DFFHQNx1_ASAP7_75t_L,$(OWN_DIR)/spares_sequential.log)
	$(call EXPECT_FAILURE,$(OWN_DIR)/spares_sequential.log,"DFFHQNx1_ASAP7_75t_L (dff) is sequential")
	$(call SPARES_RUN,$(SPARE_MIX),$(OWN_DIR)/spares_mix.log)
	grep -F "spares: 33 islands of 12 cells, 396 cells" $(OWN_DIR)/spares_mix.log
	sed -f tests/cases/spare_output_used.sed $(FINAL_DIR)/jfe.def > $(OWN_DIR)/spare_used.def
	! cmp -s $(FINAL_DIR)/jfe.def $(OWN_DIR)/spare_used.def
	! $(SPARE_REPORT) --base $(OWN_DIR)/spare_used.def > $(OWN_DIR)/spare_used.log 2>&1
	$(call EXPECT_FAILURE,$(OWN_DIR)/spare_used.log,"spares are in use in a base layout")

# The spares in use on the metal-only ECO's layout must be exactly those that the stage lists as rewired, and the
# reach is measured as on the base.
.PHONY: check-meco-spares
check-meco-spares: | $(OWN_DIR)
	$(SPARE_REPORT) $(MECO_DIR)/jfe.def > $(MECO_DIR)/spares.txt || { cat $(MECO_DIR)/spares.txt; exit 1; }
	cat $(MECO_DIR)/spares.txt
	sed -n 's/^  \(spare_[^ ]*\) .*/\1/p' $(MECO_DIR)/spares.txt | sort > $(MECO_DIR)/spares_in_use.txt
	sed -n '/^spares rewired/,/^[^ ]/s/^  \(spare_[^ ]*\) .*/\1/p' $(MECO_DIR)/changes.txt | sort > $(MECO_DIR)/spares_rewired.txt
	test -s $(MECO_DIR)/spares_rewired.txt || { echo "the stage lists no spare rewired"; exit 1; }
	diff $(MECO_DIR)/spares_rewired.txt $(MECO_DIR)/spares_in_use.txt && echo "MECO SPARES PASS"

# pins on jfe's edges and in its order, after the floorplan and after placement, and on the routed layout
PIN_ORDER = $(PYTHON) scripts/check_pin_order.py --reference $(PIN_DEF)
check-pin-order-placed:
	$(call CHECK_VIEWS,2_floorplan,$(OWN_DIR)/floorplan)
	$(PIN_ORDER) --layout $(OWN_DIR)/floorplan/jfe.def
	$(PIN_ORDER) --layout $(PLACE_DIR)/jfe.def

check-pin-order:
	$(PIN_ORDER) --layout $(FINAL_DIR)/jfe.def

# the routed layout with two pins of the east edge swapped, which must fail
check-pin-order-faults: | $(OWN_DIR)
	sed -f tests/cases/pin_order_swapped.sed $(FINAL_DIR)/jfe.def > $(OWN_DIR)/pin_order_swapped.def
	! cmp -s $(FINAL_DIR)/jfe.def $(OWN_DIR)/pin_order_swapped.def
	! $(PIN_ORDER) --layout $(OWN_DIR)/pin_order_swapped.def > $(OWN_DIR)/pin_order_faults.log 2>&1
	$(call EXPECT_FAILURE,$(OWN_DIR)/pin_order_faults.log,"east: place" "PIN ORDER FAIL")
endif

ifeq ($(GRADE),1g)

# every pin after the floorplan and after placement against jfe's routed DEF
PIN_CHECK = $(PYTHON) scripts/check_pins.py --reference $(PIN_DEF)
check-pins:
	$(call CHECK_VIEWS,2_floorplan,$(OWN_DIR)/floorplan)
	$(PIN_CHECK) --layout $(OWN_DIR)/floorplan/jfe.def
	$(PIN_CHECK) --layout $(PLACE_DIR)/jfe.def

# a placed DEF with one pin moved by a track, one on another layer and one taken out, which must fail
check-pins-faults:
	mkdir -p $(OWN_DIR)
	sed -f tests/cases/pins_moved.sed $(PLACE_DIR)/jfe.def > $(OWN_DIR)/pins_moved.def
	! $(PIN_CHECK) --layout $(OWN_DIR)/pins_moved.def > $(OWN_DIR)/pins_faults.log 2>&1
	for message in "cpl_id[3]: place" "flush_tdata[17]: layer" "reg_irq: missing" "PINS FAIL"; do \
	  grep -qF "$$message" $(OWN_DIR)/pins_faults.log || { echo "no failure '$$message'"; exit 1; }; \
	done
	grep -v PASS $(OWN_DIR)/pins_faults.log

endif

ifneq ($(filter 1g slots6,$(GRADE)),)
# cells by threshold voltage after each stage that has run, and the SLVT cells that each swap kept, by the register
# at the end of their worst path
VT_STAGES = 2_floorplan 3_3_place_gp 3_4_place_resized 3_place 4_cts 5_route 6_final
SLVT_REPORTS = $(FLOW_DIR)/reports/asap7/jfe/base
report-vt:
	for stage in $(VT_STAGES); do \
	  test -f $(ORFS_RESULTS)/$$stage.odb || continue; \
	  $(call CHECK_VIEWS,$$stage,$(OWN_DIR)/vt/$$stage) || exit 1; \
	  SLVT_DEF=$(OWN_DIR)/vt/$$stage/jfe.def $(OPENROAD_CHECK) scripts/check_slvt.tcl \
	    > $(OWN_DIR)/vt/$$stage/slvt.log 2>&1; \
	  echo "$$stage: $$(grep -e '^SLVT ' -e '^all ' -e 'SLVT seq' $(OWN_DIR)/vt/$$stage/slvt.log | tr -s ' ' | paste -sd,)"; \
	done
	for stage in place cts route; do \
	  test -f $(SLVT_REPORTS)/slvt_$$stage.rpt || continue; \
	  echo "kept at $$stage:"; sed -n '/^endpoint/,$$p' $(SLVT_REPORTS)/slvt_$$stage.rpt; \
	done
endif

# functional ECOs of releases 1.2 and 1.6
# The early-completion correction of jfe_eco2 and the core reset correction of jfe_eco3 are kept as patches in eco/,
# applied to copies of the RTL and the testbench, so rtl/ and tb/ stay as released and jfe and jfe_eco build as
# before. jfe_eco3's sources take both corrections in that order, and the grade and the derivative name them. The
# copies are made in a folder of their own, and a file replaces the one in the sources only where its content
# differs, so a change to a bench patch alone leaves the RTL's synthesis and layout as they are.
ECO2_PATCHES ?= eco/jfe_eco2_rtl.patch eco/jfe_eco2_tb.patch
ECO3_PATCHES = eco/jfe_core_reset_rtl.patch eco/jfe_core_reset_tb.patch
ECO2_NEXT = $(ECO2_DIR)/next
.PHONY: eco2-sources
eco2-sources: $(ECO2_SRC)/patched
$(ECO2_SRC)/patched: $(ECO2_PATCHES) $(wildcard rtl/*.sv tb/*.sv tb/models/*.sv)
	rm -rf $(ECO2_NEXT) && mkdir -p $(ECO2_NEXT)
	cp -r rtl tb $(ECO2_NEXT)/
	for patch in $(ECO2_PATCHES); do \
	  patch -s --fuzz=0 --no-backup-if-mismatch -d $(ECO2_NEXT) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	mkdir -p $(ECO2_SRC)
	cd $(ECO2_NEXT) && for file in $$(find rtl tb -type f); do \
	  cmp -s $$file $(abspath $(ECO2_SRC))/$$file || install -D -m 644 $$file $(abspath $(ECO2_SRC))/$$file || exit 1; \
	done
	cd $(ECO2_SRC) && for file in $$(find rtl tb -type f); do test -e $(abspath $(ECO2_NEXT))/$$file || rm $$file; done
	touch $@
$(ECO2_SRC)/rtl/%.sv: $(ECO2_SRC)/patched ;
$(ECO2_SRC)/tb/%.sv: $(ECO2_SRC)/patched ;

# derivative jfe_slots6 of release 1.3
# Its sources are the functional ECO's patched copies with the derivative's own bench patch applied after the
# correction's, and a copy of the package generated with SLOTS_DEFAULT = 6, which simulation, sign-off's design view
# and synthesis all read. rtl/, tb/ and the correction's patches stay as released.
SLOTS6_DIR = $(BUILD)/slots6
SLOTS6_SRC = $(SLOTS6_DIR)/src
SLOTS6_SLOTS = 6
SLOTS6_PATCHES = eco/jfe_slots6_tb.patch
.PHONY: slots6-sources
slots6-sources: $(SLOTS6_SRC)/patched
# The copies are made in a folder of their own, and a file replaces the one in the sources only where its content
# differs, so a change to the bench patch alone leaves the RTL's synthesis and layout as they are.
SLOTS6_NEXT = $(SLOTS6_DIR)/next
$(SLOTS6_SRC)/patched: $(ECO3_SRC)/patched $(SLOTS6_PATCHES)
	rm -rf $(SLOTS6_NEXT) && mkdir -p $(SLOTS6_NEXT)
	cp -r $(ECO3_SRC)/rtl $(ECO3_SRC)/tb $(SLOTS6_NEXT)/
	for patch in $(SLOTS6_PATCHES); do \
	  patch -s --fuzz=0 --no-backup-if-mismatch -d $(SLOTS6_NEXT) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	{ echo "// generated by make from rtl/jfe_pkg.sv with SLOTS_DEFAULT = $(SLOTS6_SLOTS) for jfe_slots6; do not edit"; \
	  sed 's/^\( *localparam int SLOTS_DEFAULT = \)8;/\1$(SLOTS6_SLOTS);/' $(ECO3_SRC)/rtl/jfe_pkg.sv; } > $(SLOTS6_NEXT)/rtl/jfe_pkg.sv
	grep -q '^ *localparam int SLOTS_DEFAULT = $(SLOTS6_SLOTS);' $(SLOTS6_NEXT)/rtl/jfe_pkg.sv \
	  || { echo "the package's SLOTS_DEFAULT was not set to $(SLOTS6_SLOTS)"; exit 1; }
	mkdir -p $(SLOTS6_SRC)
	cd $(SLOTS6_NEXT) && for file in $$(find rtl tb -type f); do \
	  cmp -s $$file $(abspath $(SLOTS6_SRC))/$$file || install -D -m 644 $$file $(abspath $(SLOTS6_SRC))/$$file || exit 1; \
	done
	cd $(SLOTS6_SRC) && for file in $$(find rtl tb -type f); do test -e $(abspath $(SLOTS6_NEXT))/$$file || rm $$file; done
	touch $@
$(SLOTS6_SRC)/rtl/%.sv: $(SLOTS6_SRC)/patched ;
$(SLOTS6_SRC)/tb/%.sv: $(SLOTS6_SRC)/patched ;

# metal-only ECO jfe_slots6_meco of release 1.4
# Its sources are copies of the derivative's generated sources with the CAPABILITY patches applied, so the
# derivative's sources, and its base layout, stay without the register. A file replaces the one in the sources only
# where its content differs.
MECO_NEXT = $(MECO_DIR)/next
MECO_PATCHES = $(wildcard eco/jfe_slots6_meco_rtl.patch eco/jfe_slots6_meco_tb.patch)
.PHONY: meco-sources
meco-sources: $(MECO_SRC)/patched
$(MECO_SRC)/patched: $(SLOTS6_SRC)/patched $(MECO_PATCHES)
	rm -rf $(MECO_NEXT) && mkdir -p $(MECO_NEXT)
	cp -r $(SLOTS6_SRC)/rtl $(SLOTS6_SRC)/tb $(MECO_NEXT)/
	for patch in $(MECO_PATCHES); do \
	  patch -s --fuzz=0 --no-backup-if-mismatch -d $(MECO_NEXT) -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	mkdir -p $(MECO_SRC)
	cd $(MECO_NEXT) && for file in $$(find rtl tb -type f); do \
	  cmp -s $$file $(abspath $(MECO_SRC))/$$file || install -D -m 644 $$file $(abspath $(MECO_SRC))/$$file || exit 1; \
	done
	cd $(MECO_SRC) && for file in $$(find rtl tb -type f); do test -e $(abspath $(MECO_NEXT))/$$file || rm $$file; done
	touch $@
$(MECO_SRC)/rtl/%.sv: $(MECO_SRC)/patched ;
$(MECO_SRC)/tb/%.sv: $(MECO_SRC)/patched ;

# the CAPABILITY bench patch at eight slots and on its mutants
include scripts/meco_bench.mk

# metal-only ECO: synthesis and patch
# The patched RTL is synthesized with the derivative's settings. The registers whose next state differs from the
# base's routed netlist get the smallest logic of spare cells on nets of the base, each spare the nearest free one
# of its type, and where nets are equal choices those whose base wiring stays on M5 and below are tapped. The
# generator proves each changed register with a solver, and the netlist that its operations make is proved equal
# to the new synthesis before the layout takes the patch.
.PHONY: meco-synth meco-patch meco-patch-equiv check-meco-patch-faults
MECO_BASE ?= $(BUILD)/flow_slots6/final
MECO_BASE_DB ?= $(BUILD)/flow_slots6/results/asap7/jfe/hold/6_final.odb
MECO_LIBS = $(foreach vt,LVT SLVT,$(foreach group,AO INVBUF OA SIMPLE,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib.gz))) $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)
MECO_PATCH = $(PYTHON) scripts/meco_patch.py --libs "$(MECO_LIBS)" --banned $(ECO_DIR)/banned_cells.txt \
  --lef $(FLOW_HOME)/platforms/asap7/lef/asap7_tech_1x_201209.lef
MECO_PATCH_FILES = $(addprefix $(MECO_DIR)/,patch.json patched.v patch_summary.txt)
meco-synth: $(MECO_SYNTH_DIR)/jfe.v
meco-patch: $(MECO_PATCH_FILES)

# the base is the derivative's final layout unless MECO_BASE names a folder with its jfe.v and jfe.def
ifeq ($(MECO_BASE),$(BUILD)/flow_slots6/final)
ifneq ($(GRADE),slots6)
$(MECO_BASE)/jfe.v $(MECO_BASE)/jfe.def $(MECO_BASE_DB): | final-slots6 ;
endif
endif

$(MECO_PATCH_FILES) &: $(MECO_SYNTH_DIR)/jfe.v $(MECO_BASE)/jfe.v $(MECO_BASE)/jfe.def $(ECO_DIR)/banned_cells.txt \
  scripts/meco_patch.py scripts/eco_cones.py scripts/banned_cells.py
	$(MECO_PATCH) --base $(MECO_BASE)/jfe.v --def $(MECO_BASE)/jfe.def --new $(MECO_SYNTH_DIR)/jfe.v \
	  --json $(MECO_DIR)/patch.json --verilog $(MECO_DIR)/patched.v --summary $(MECO_DIR)/patch_summary.txt
	grep -E "^(registers changed|form|of them)" $(MECO_DIR)/patch_summary.txt

# the patched netlist proved equal to the new synthesis
MECO_EQUIV_NET = $(MECO_DIR)/patched.v
MECO_EQUIV_DIR = $(MECO_DIR)/equiv
meco-patch-equiv: $(MECO_EQUIV_NET) $(MECO_SYNTH_DIR)/jfe.v
	$(call MECO_EQUIV_RUN,$(MECO_SYNTH_DIR)/jfe.v,$(MECO_EQUIV_NET),$(realpath $(dir $(MECO_EQUIV_DIR)))/$(notdir $(MECO_EQUIV_DIR)))

# the generator on a new netlist in which a register was renamed and on a base whose spares are all taken, and the
# proof on a patched netlist whose first two new nets are swapped, which must all fail
MECO_FAULTS = $(MECO_DIR)/faults
MECO_FAULT_OUTPUTS = --json $(MECO_FAULTS)/patch.json --verilog $(MECO_FAULTS)/patched.v --summary $(MECO_FAULTS)/summary.txt
check-meco-patch-faults: $(MECO_PATCH_FILES)
	rm -rf $(MECO_FAULTS) && mkdir -p $(MECO_FAULTS)
	sed -f tests/cases/meco_register_renamed.sed $(MECO_SYNTH_DIR)/jfe.v > $(MECO_FAULTS)/renamed.v
	! cmp -s $(MECO_SYNTH_DIR)/jfe.v $(MECO_FAULTS)/renamed.v
	! $(MECO_PATCH) --base $(MECO_BASE)/jfe.v --def $(MECO_BASE)/jfe.def --new $(MECO_FAULTS)/renamed.v \
	  $(MECO_FAULT_OUTPUTS) > $(MECO_FAULTS)/renamed.log 2>&1
	grep -F 'registers of the base are missing from the new netlist, first u_regs.reg_ack$$_DFFE_PP_' \
	  $(MECO_FAULTS)/renamed.log
	test ! -e $(MECO_FAULTS)/patch.json
	sed -f tests/cases/meco_spares_taken.sed $(MECO_BASE)/jfe.v > $(MECO_FAULTS)/taken.v
	! cmp -s $(MECO_BASE)/jfe.v $(MECO_FAULTS)/taken.v
	! $(MECO_PATCH) --base $(MECO_FAULTS)/taken.v --def $(MECO_BASE)/jfe.def --new $(MECO_SYNTH_DIR)/jfe.v \
	  $(MECO_FAULT_OUTPUTS) > $(MECO_FAULTS)/taken.log 2>&1
	grep -F 'no patch: the base has too few free spares of type' $(MECO_FAULTS)/taken.log
	test ! -e $(MECO_FAULTS)/patch.json
	sed -f tests/cases/meco_patched_nets_swapped.sed $(MECO_DIR)/patched.v > $(MECO_FAULTS)/swapped.v
	! cmp -s $(MECO_DIR)/patched.v $(MECO_FAULTS)/swapped.v
	! $(MAKE) --no-print-directory meco-patch-equiv MECO_EQUIV_NET=$(MECO_FAULTS)/swapped.v MECO_EQUIV_DIR=$(MECO_FAULTS)/equiv \
	  > $(MECO_FAULTS)/equiv.log 2>&1
	$(call ECO2_EQUIV_REFUTED,$(MECO_FAULTS)/equiv)

 # functional ECO: synthesis and cone copy
 # The patched RTL is synthesized with the kit's rules, and the registers whose next state differs from jfe_eco's
 # final netlist, or that are new, get their fan-in cones copied into it. Nets are matched on random patterns and


# functional ECO: synthesis and cone copy
# The patched RTL is synthesized with the kit's rules, and the registers whose next state differs from jfe_eco's
# final netlist, or that are new, get their fan-in cones copied into it. Nets are matched on random patterns and
# each match is proved by an SMT solver. The netlist that the patch file makes is then proved equal to the new
# synthesis before the layout takes the patch.
.PHONY: eco2-synth eco2-patch eco2-patch-equiv check-eco2-patch-faults
ECO2_PATCH_FILES = $(addprefix $(ECO2_DIR)/,patch.tcl patched.v patch_summary.txt)
ECO2_CONES = $(PYTHON) scripts/eco_cones.py --libs "$(SYNTH_LIBS)" --banned $(ECO_DIR)/banned_cells.txt
eco2-synth: $(ECO2_SYNTH_DIR)/jfe.v
eco2-patch: $(ECO2_DIR)/patch.tcl

$(ECO2_PATCH_FILES) &: $(ECO2_SYNTH_DIR)/jfe.v $(ECO2_BASE)/jfe.gds scripts/eco_cones.py scripts/banned_cells.py
	$(ECO2_CONES) --old $(ECO2_BASE)/jfe.v --new $(ECO2_SYNTH_DIR)/jfe.v \
	  --tcl $(ECO2_DIR)/patch.tcl --verilog $(ECO2_DIR)/patched.v --summary $(ECO2_DIR)/patch_summary.txt
	grep -E "^(registers|cells|nets)" $(ECO2_DIR)/patch_summary.txt

# the patched netlist proved equal to the new synthesis
ECO2_EQUIV_NET = $(ECO2_DIR)/patched.v
ECO2_EQUIV_DIR = $(ECO2_DIR)/equiv
eco2-patch-equiv: $(ECO2_EQUIV_NET) $(ECO2_SYNTH_DIR)/jfe.v
	$(call ECO2_EQUIV_RUN,$(ECO2_SYNTH_DIR)/jfe.v,$(ECO2_EQUIV_NET),$(realpath $(dir $(ECO2_EQUIV_DIR)))/$(notdir $(ECO2_EQUIV_DIR)))

# the generator on a new netlist in which a register was renamed and on a cell whose function can't be read, and the
# proof on a patched netlist with a register on the wrong data, which must all fail
ECO2_FAULTS = $(ECO2_DIR)/faults
check-eco2-patch-faults: $(ECO2_PATCH_FILES)
	rm -rf $(ECO2_FAULTS) && mkdir -p $(ECO2_FAULTS)
	sed -f tests/cases/eco2_register_renamed.sed $(ECO2_SYNTH_DIR)/jfe.v > $(ECO2_FAULTS)/renamed.v
	! $(ECO2_CONES) --old $(ECO_DIR)/jfe.v --new $(ECO2_FAULTS)/renamed.v --tcl $(ECO2_FAULTS)/patch.tcl \
	  --verilog $(ECO2_FAULTS)/patched.v --summary $(ECO2_FAULTS)/summary.txt > $(ECO2_FAULTS)/renamed.log 2>&1
	grep -F 'registers of the database are missing from the new netlist, first u_scoreboard.ckpt_done$$_SDFF_PP0_' \
	  $(ECO2_FAULTS)/renamed.log
	! $(PYTHON) scripts/eco_cones.py --libs "$(SYNTH_LIBS) tests/cases/banned_bad_function_LVT_SS.lib" \
	  --old $(ECO_DIR)/jfe.v --new $(ECO2_SYNTH_DIR)/jfe.v --tcl $(ECO2_FAULTS)/patch.tcl \
	  --verilog $(ECO2_FAULTS)/patched.v --summary $(ECO2_FAULTS)/summary.txt > $(ECO2_FAULTS)/function.log 2>&1
	grep -F "unknown symbol '#'" $(ECO2_FAULTS)/function.log
	test ! -e $(ECO2_FAULTS)/patch.tcl
	sed -f tests/cases/eco2_patched_wrong_data.sed $(ECO2_DIR)/patched.v > $(ECO2_FAULTS)/wrong_data.v
	! cmp -s $(ECO2_DIR)/patched.v $(ECO2_FAULTS)/wrong_data.v
	! $(MAKE) --no-print-directory eco2-patch-equiv ECO2_EQUIV_NET=$(ECO2_FAULTS)/wrong_data.v \
	  ECO2_EQUIV_DIR=$(ECO2_FAULTS)/equiv > $(ECO2_FAULTS)/equiv.log 2>&1
	$(call ECO2_EQUIV_REFUTED,$(ECO2_FAULTS)/equiv)

# functional ECO: layout
# The patched netlist is proved equal to the synthesis of the patched RTL before the layout takes the patch.
# The stage starts from a copy of the kit-update ECO's routed database taken when it runs. Each session loads one
# corner. The patch is placed and routed at FF, where the clock leaves of the new registers are chosen by hold,
# then repaired for slew and load at SS and for hold at FF, and the start and the final layout are timed at each
# corner. A hold margin of 11 ps at FF alone gave 10 ps at sign-off in run eco-3 on sign-off's extraction, and
# the router's own extraction reads up to 1 ps more there, so the margin is 12 ps.
.PHONY: eco2 eco2-route-image
ECO2_HOLD_MARGIN = 12
ECO2_PATCH ?= $(ECO2_DIR)/patch.tcl
ECO2_RESULTS = $(FLOW_DIR)/results/asap7/jfe/$(ECO2_NAME)
ECO2_LOGS = $(FLOW_DIR)/logs/asap7/jfe/$(ECO2_NAME)
ECO2_STEP = $(call ECO2_RUN,$(1),$(2),$(3),$(4)) > $(ECO2_DIR)/$(4)_$(2).log 2>&1 \
  || { tail -20 $(ECO2_DIR)/$(4)_$(2).log; exit 1; }; grep -e "^eco2" $(ECO2_DIR)/$(4)_$(2).log

eco2: $(ECO2_DIR)/jfe.gds
$(ECO2_DIR)/jfe.gds: $(ECO2_BASE)/jfe.gds $(ECO2_PATCH) $(ECO2_DIR)/patched.v tools/eco2_equiv.yaml $(addprefix $(ECO_DIR)/,banned_cells.txt layer_rc.tcl rcx_eco.rules) \
  flow/eco2.tcl flow/jfe_flow.sdc flow/jfe_func.sdc flow/fastroute.tcl
	$(call ECO2_EQUIV_RUN,$(ECO2_SYNTH_DIR)/jfe.v,$(ECO2_DIR)/patched.v,$(abspath $(ECO2_DIR))/equiv)
	cp $(ECO2_BASE)/jfe.odb $(ECO2_DIR)/start.odb
	cp $(ECO2_BASE)/jfe.def $(ECO2_DIR)/start.def
	rm -rf $(ECO2_RESULTS) $(ECO2_LOGS) && mkdir -p $(ECO2_RESULTS) $(ECO2_LOGS)
	rm -f $(ECO2_DIR)/timing*.txt $(ECO2_DIR)/route_drc_*.rpt $(ECO2_DIR)/*.log
	$(call ECO2_STEP,patch,fast,$(ECO2_DIR)/start.odb,patch)
	$(call ECO2_STEP,repair,slow,$(ECO2_RESULTS)/eco2_patched.odb,repair)
	$(call ECO2_STEP,repair,fast,$(ECO2_RESULTS)/eco2_repaired.odb,repair)
	$(call ECO2_STEP,report,slow,$(ECO2_DIR)/start.odb,start)
	$(call ECO2_STEP,report,fast,$(ECO2_DIR)/start.odb,start)
	$(call ECO2_STEP,report,slow,$(ECO2_RESULTS)/6_final.odb,final)
	$(call ECO2_STEP,report,fast,$(ECO2_RESULTS)/6_final.odb,final)
	$(ECO2_GDS) > $(ECO2_DIR)/gds.log 2>&1 || { tail -20 $(ECO2_DIR)/gds.log; exit 1; }
	cp $(ECO2_RESULTS)/6_final.odb $(ECO2_DIR)/jfe.odb
	cp $(ECO2_RESULTS)/6_final.def $(ECO2_DIR)/jfe.def
	cp $(ECO2_RESULTS)/6_final.v $(ECO2_DIR)/jfe.v
	cp $(ECO2_RESULTS)/6_final.sdc $(ECO2_DIR)/jfe.sdc
	cp $(ECO2_RESULTS)/6_final.gds $@

# the functional ECO's sources on every landing: lock, file list and the patched testbench on the patched RTL
.PHONY: signoff-ci-eco2
# The configuration names the scaled extraction rules on every corner, so they are derived first.
signoff-ci-eco2: eco2-sources $(ECO_DIR)/rcx_eco.rules
	signoff run signoff/jfe_eco2.toml --only lock,design,bench -j $(THREADS) --out $(ECO2_DIR)/signoff-ci

# functional ECO jfe_eco3 of release 1.6: the core reset correction by the same stage on jfe_eco2's routed database
ECO3_VARS = ECO2_NAME=eco3 ECO2_BASE=$(ECO2_DIR) ECO2_PATCHES="$(ECO2_PATCHES) $(ECO3_PATCHES)"
.PHONY: eco3 eco3-sources check-eco3-own signoff-ci-eco3
eco3: eco2
	$(MAKE) --no-print-directory $(ECO3_VARS) eco2

eco3-sources:
	$(MAKE) --no-print-directory $(ECO3_VARS) eco2-sources

# the leakage recovery names jfe_eco3's database, which its own make run keeps up to date
ifeq ($(ECO2_NAME),eco2)
$(ECO3_DIR)/jfe.gds $(ECO3_DIR)/jfe.odb $(ECO3_DIR)/jfe.def: $(ECO2_DIR)/jfe.gds FORCE
	$(MAKE) --no-print-directory $(ECO3_VARS) eco2
FORCE:
endif

check-eco3-own:
	$(MAKE) --no-print-directory $(ECO3_VARS) check-eco2-own

signoff-ci-eco3: eco3-sources $(ECO_DIR)/rcx_eco.rules
	signoff run signoff/jfe_eco3.toml --only lock,design,bench -j $(THREADS) --out $(ECO3_DIR)/signoff-ci

# the derivative's sources on every landing: lock, file list and its testbench on its six-slot RTL
.PHONY: signoff-ci-slots6
signoff-ci-slots6: slots6-sources $(ECO_DIR)/rcx_eco.rules
	signoff run signoff/jfe_slots6.toml --only lock,design,bench -j $(THREADS) --out $(SLOTS6_DIR)/signoff-ci

# metal-only ECO: layout
# The patch is applied to a copy of the base's routed database. Only the nets whose pins it changes lose their
# wire and are routed again, in a scratch design read from the patched DEF in which every other net is held as
# special wiring. Their new wires are spliced into the patched DEF and written into the database, and every other
# net keeps its wiring exactly. No cell is added, removed, moved or resized, no placement step runs, and antennas
# are mended with metal alone. The new wires stay on M2 to M5, so a mask from V5 up changes only where a changed
# net had wire there in the base.
# The base's final views are those in MECO_BASE, which the patch was made from, and its database is named apart.
# No rule here makes the database, because the base is frozen once it has passed sign-off.
MECO_PATCH_JSON ?= $(MECO_DIR)/patch.json
MECO_WORK = $(MECO_DIR)/layout
MECO_TIMING = $(MECO_WORK)/timing
MECO_FLOW = $(MECO_DIR)/flow
MECO_TOP_LAYER = M5
MECO_VTS = LVT SLVT
MECO_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef fakeregfile_64x64.lef)
MECO_MODES = func shift
MECO_CORNERS = SS TT FF
# The stage's own extraction read hold at FF 0.6 ps above sign-off on the base (12.3 against 11.7 ps, run
# slots6-4), so the stage holds the ECO to 12 ps for the 10 ps that sign-off must give, as the hold round does.
MECO_HOLD_MARGIN = 12
MECO_HELD_MASKS = V7 M8 V8 M9
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
MECO_STEP = $(1) > $(MECO_WORK)/$(2).log 2>&1 || { tail -20 $(MECO_WORK)/$(2).log; exit 1; }

.PHONY: meco
meco: $(MECO_DIR)/jfe.gds $(MECO_DIR)/masks.txt $(MECO_WORK)/route_check.txt $(MECO_DIR)/timing.txt
	grep -h -e "^spares rewired" -e "^other instances" -e "^nets changed" -e "^held nets" -e "in the wiring of changed" \
	  -e "^masks changed" -e "^held masks" $(MECO_DIR)/changes.txt $(MECO_DIR)/masks.txt
	cat $(MECO_WORK)/route_check.txt $(MECO_DIR)/timing.txt

$(MECO_DIR)/jfe.def: $(MECO_BASE_DB) $(MECO_PATCH_JSON) flow/meco.tcl flow/meco_route.tcl \
  scripts/meco_ops.py scripts/meco_def.py scripts/meco_netlist.py
	rm -rf $(MECO_WORK) $(MECO_FLOW) && mkdir -p $(MECO_WORK)
	rm -f $(addprefix $(MECO_DIR)/,jfe.odb jfe.v jfe.sdc jfe.gds changes.txt masks.txt timing.txt)
	cp $(MECO_BASE_DB) $(MECO_DIR)/start.odb
	cp $(MECO_BASE)/jfe.def $(MECO_DIR)/start.def
	cp $(MECO_BASE)/jfe.gds $(MECO_DIR)/start.gds
	cp $(MECO_BASE)/jfe.sdc $(MECO_DIR)/start.sdc
	cp $(MECO_BASE)/jfe.v $(MECO_DIR)/start.v
	$(PYTHON) scripts/meco_ops.py $(MECO_PATCH_JSON) --out $(MECO_WORK)/operations.tcl
	$(call MECO_STEP,$(call MECO_RUN,patch,$(MECO_DIR)/start.odb),patch)
	grep "^meco:" $(MECO_WORK)/patch.log
	$(call MECO_STEP,$(MECO_ROUTE_RUN),route)
	grep -e "^meco route:" -e "Number of violations" $(MECO_WORK)/route.log | tail -2
	$(PYTHON) scripts/meco_def.py splice --patched $(MECO_WORK)/patched.def --routed $(MECO_WORK)/routed_scratch.def \
	  --nets $(MECO_WORK)/changed_nets.txt --out $(MECO_WORK)/jfe.def
	$(PYTHON) scripts/meco_def.py compare --start $(MECO_DIR)/start.def --eco $(MECO_WORK)/jfe.def \
	  --nets $(MECO_WORK)/changed_nets.txt --tech-lef $(firstword $(MECO_LEFS)) --out $(MECO_WORK)/wiring.txt
	$(call MECO_STEP,$(call MECO_RUN,final,$(MECO_DIR)/start.odb),final)
	cmp $(MECO_WORK)/jfe.def $(MECO_WORK)/jfe_from_odb.def
	$(PYTHON) scripts/meco_netlist.py --base $(MECO_DIR)/start.v --patch $(MECO_PATCH_JSON) --layout $(MECO_WORK)/jfe.v
	cat $(MECO_WORK)/rewired.txt $(MECO_WORK)/wiring.txt > $(MECO_DIR)/changes.txt
	cp $(MECO_WORK)/jfe.odb $(MECO_WORK)/jfe.v $(MECO_DIR)/
	cp $(MECO_DIR)/start.sdc $(MECO_DIR)/jfe.sdc
	cp $(MECO_WORK)/jfe.def $@

$(MECO_DIR)/jfe.gds: $(MECO_DIR)/jfe.def
	rm -rf $(MECO_FLOW) && mkdir -p $(MECO_FLOW)/results/asap7/jfe/meco $(MECO_FLOW)/logs/asap7/jfe/meco
	cp $< $(MECO_FLOW)/results/asap7/jfe/meco/6_final.def
	$(MECO_GDS) > $(MECO_WORK)/gds.log 2>&1 || { tail -20 $(MECO_WORK)/gds.log; exit 1; }
	cp $(MECO_FLOW)/results/asap7/jfe/meco/6_final.gds $@

# every mask against the base's GDS, none of the held ones changed
$(MECO_DIR)/masks.txt: $(MECO_DIR)/jfe.gds scripts/meco_masks.py
	$(KLAYOUT_PYTHON) scripts/meco_masks.py --base $(MECO_DIR)/start.gds --eco $< \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --hold $(MECO_HELD_MASKS) --threads $(THREADS) \
	  --out $@.part > $(MECO_WORK)/masks.log 2>&1 || { tail -5 $(MECO_WORK)/masks.log; exit 1; }
	mv $@.part $@

# the router's own checks of wiring, antennas and rules on the ECO's database
$(MECO_WORK)/route_check.txt: $(MECO_DIR)/jfe.def
	$(call MECO_STEP,$(call MECO_RUN,check,$(MECO_DIR)/jfe.odb,MECO_OUT=$(abspath $@).part),check)
	mv $@.part $@

# Timing of the base and the ECO, each from the router's extraction with the scaled rules, in each mode at each
# corner in a session of its own.
$(MECO_TIMING)/%.spef: $(MECO_DIR)/jfe.def $(ECO_DIR)/rcx_eco.rules
	mkdir -p $(MECO_TIMING)
	$(call MECO_STEP,$(call MECO_RUN,extract,$(MECO_DIR)/$*.odb,MECO_SPEF=$(abspath $@)),extract_$*)

define MECO_REPORT_RULE
$(MECO_TIMING)/$(1)_$(2)_$(3).txt: $(MECO_TIMING)/$(1).spef flow/jfe_$(2).sdc flow/meco.tcl
	rm -f $$@
	$$(call MECO_REPORT_RUN,$(1),$(2),$(3)) > $(MECO_TIMING)/$(1)_$(2)_$(3).log 2>&1 \
	  || { tail -20 $(MECO_TIMING)/$(1)_$(2)_$(3).log; exit 1; }
endef
MECO_REPORTS = $(foreach label,start jfe,$(foreach mode,$(MECO_MODES),$(foreach corner,$(MECO_CORNERS),\
  $(MECO_TIMING)/$(label)_$(mode)_$(corner).txt)))
$(foreach label,start jfe,$(foreach mode,$(MECO_MODES),$(foreach corner,$(MECO_CORNERS),\
  $(eval $(call MECO_REPORT_RULE,$(label),$(mode),$(corner))))))

$(MECO_DIR)/timing.txt: $(MECO_REPORTS) scripts/meco_timing.py
	$(PYTHON) scripts/meco_timing.py $(MECO_REPORTS) --modes $(MECO_MODES) --corners $(MECO_CORNERS) \
	  --hold-margin $(MECO_HOLD_MARGIN) --out $@.part
	mv $@.part $@

# the metal-only ECO's layout checks, each on a broken input, which must fail with its messages: a patch with an
# operation that the layout does not take, a patch that creates a net of the base, the ECO's DEF with a held
# net's wire and a fill cell moved, the ECO's database with a changed net cut and another on a stray wire, the
# ECO's GDS with a square added on M8, the base's own netlist as the layout's, and timing lines with a setup and
# a hold miss
MECO_LAYOUT_FAULTS = $(MECO_DIR)/layout-faults
.PHONY: check-meco-layout-faults
check-meco-layout-faults: $(MECO_DIR)/jfe.gds
	rm -rf $(MECO_LAYOUT_FAULTS) && mkdir -p $(MECO_LAYOUT_FAULTS)
	! $(PYTHON) scripts/meco_ops.py tests/cases/meco_patch_bad.json --out $(MECO_LAYOUT_FAULTS)/operations.tcl \
	  > $(MECO_LAYOUT_FAULTS)/patch.log 2>&1
	$(call EXPECT_FAILURE,$(MECO_LAYOUT_FAULTS)/patch.log,"operation 2 is not one of disconnect" "MECO PATCH FAIL")
	! $(call MECO_RUN,patch,$(MECO_DIR)/start.odb,MECO_DIR=$(abspath $(MECO_LAYOUT_FAULTS)) \
	  MECO_OPS=$(CURDIR)/tests/cases/meco_operations_exists.tcl) > $(MECO_LAYOUT_FAULTS)/operations.log 2>&1
	$(call EXPECT_FAILURE,$(MECO_LAYOUT_FAULTS)/operations.log,"meco: net clk_core exists")
	test ! -e $(MECO_LAYOUT_FAULTS)/patched.def
	sed -f tests/cases/meco_held_wire_moved.sed $(MECO_DIR)/jfe.def > $(MECO_LAYOUT_FAULTS)/jfe.def
	! $(PYTHON) scripts/meco_def.py compare --start $(MECO_DIR)/start.def --eco $(MECO_LAYOUT_FAULTS)/jfe.def \
	  --nets $(MECO_WORK)/changed_nets.txt --tech-lef $(firstword $(MECO_LEFS)) > $(MECO_LAYOUT_FAULTS)/def.log 2>&1
	$(call EXPECT_FAILURE,$(MECO_LAYOUT_FAULTS)/def.log,"has other wiring than in the base" \
	  "the DEF before NETS differs from the base" "MECO DEF FAIL")
	cp $(MECO_WORK)/changed_nets.txt $(MECO_LAYOUT_FAULTS)/
	! $(call MECO_RUN,check,$(MECO_DIR)/jfe.odb,MECO_DIR=$(abspath $(MECO_LAYOUT_FAULTS)) \
	  MECO_EDIT_TCL=$(CURDIR)/tests/cases/meco_route_faults.tcl \
	  MECO_OUT=$(abspath $(MECO_LAYOUT_FAULTS))/route_check.txt) \
	  > $(MECO_LAYOUT_FAULTS)/route.log 2>&1
	$(call EXPECT_FAILURE,$(MECO_LAYOUT_FAULTS)/route.log,"has no wire" "wiring: DeadEnd" "routing rule violations" \
	  "MECO ROUTE FAIL")
	! grep -q "routing rule violations: 0" $(MECO_LAYOUT_FAULTS)/route.log
	$(KLAYOUT_PYTHON) tests/cases/meco_masks_planted.py $(MECO_DIR)/jfe.gds $(MECO_LAYOUT_FAULTS)/planted.gds
	! $(KLAYOUT_PYTHON) scripts/meco_masks.py --base $(MECO_DIR)/jfe.gds --eco $(MECO_LAYOUT_FAULTS)/planted.gds \
	  --tech $(FLOW_HOME)/platforms/asap7/KLayout/asap7.lyt --hold $(MECO_HELD_MASKS) --threads $(THREADS) \
	  > $(MECO_LAYOUT_FAULTS)/masks.log 2>&1
	$(call EXPECT_FAILURE,$(MECO_LAYOUT_FAULTS)/masks.log,"masks changed: M8" "held masks changed: M8" "MECO MASKS FAIL")
	! $(PYTHON) scripts/meco_netlist.py --base $(MECO_DIR)/start.v --patch $(MECO_PATCH_JSON) \
	  --layout $(MECO_DIR)/start.v \
	  > $(MECO_LAYOUT_FAULTS)/netlist.log 2>&1
	$(call EXPECT_FAILURE,$(MECO_LAYOUT_FAULTS)/netlist.log,"expected" "MECO NETLIST FAIL")
	! $(PYTHON) scripts/meco_timing.py tests/cases/meco_timing_hold_low.txt --hold-margin $(MECO_HOLD_MARGIN) \
	  > $(MECO_LAYOUT_FAULTS)/timing.log 2>&1
	$(call EXPECT_FAILURE,$(MECO_LAYOUT_FAULTS)/timing.log,"setup in func at SS is -3.0 ps" \
	  "hold in func at FF is 8.4 ps" "line not understood" "MECO TIMING FAIL")

# the layout's netlist and the patch generator's netlist, each against the base's netlist with the patch applied
MECO_PATCHED ?= $(MECO_DIR)/patched.v
.PHONY: check-meco-netlist
check-meco-netlist: $(MECO_DIR)/jfe.def $(MECO_PATCHED)
	$(PYTHON) scripts/meco_netlist.py --base $(MECO_DIR)/start.v --patch $(MECO_PATCH_JSON) --layout $(MECO_DIR)/jfe.v \
	  --patched $(MECO_PATCHED)

# the ECO's region: the layout dim, the changed nets that keep a wire bright, and the rewired spares boxed and named
.PHONY: meco-region-image
MECO_REGION = 112 118 160 143
meco-region-image: $(MECO_DIR)/jfe.def scripts/region_image.py
	$(KLAYOUT_PYTHON) scripts/region_image.py --def $(MECO_DIR)/jfe.def --lef $(MECO_LEFS) \
	  --nets $$(sed -n '/^wiring of the changed nets/,/^held/p' $(MECO_DIR)/changes.txt | awk 'NR > 2 && $$1 !~ /^held/ && $$3 > 0 {print $$1}') \
	  --insts $$(sed -n '/^spares rewired/,/^other instances/s/^  \(spare_[^ ]*\) .*/\1/p' $(MECO_DIR)/changes.txt) \
	  --area $(MECO_REGION) --out $(MECO_DIR)/region.png
	convert $(MECO_DIR)/region.png -colors 64 runs/jfe_slots6_meco_region.png

# the metal-only ECO's sources on every landing: lock, file list and its testbench on the patched RTL
.PHONY: signoff-ci-meco
signoff-ci-meco: meco-sources $(ECO_DIR)/rcx_eco.rules
	signoff run signoff/jfe_slots6_meco.toml --only lock,design,bench -j $(THREADS) --out $(MECO_DIR)/signoff-ci

# leakage recovery jfe_lp on a copy of the functional ECO's routed database
# Cells go from LVT to their RVT twins where timing allows: setup at SS at least LP_SETUP_BAR in both modes, hold
# at FF at least LP_HOLD_BAR, and capturing flops of ends within LP_CAPTURE_MARGIN of the hold bar stay LVT. The
# bars hold 2 ps and 1 ps over the targets of +50 and +10 ps, because sign-off extracts the wires by its own run.
# No cell moves and no wire changes; fill, taps and decaps follow their logic neighbours' flavour.
LP_WORK = $(LP_DIR)/work
LP_FLOW = $(LP_DIR)/flow
LP_SETUP_BAR = 52
LP_HOLD_BAR = 11
LP_CAPTURE_MARGIN = 3
LP_JOBS ?= 6
LP_CLOCK_PORTS = clk_core clk_reg
LP_BANNED = $(ECO_DIR)/banned_cells.txt
LP_SLVT = *_ASAP7_75t_SL
LP_RVT_LEF = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_R_1x_220121a.lef
LP_LEFS = $(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_L_1x_220121a.lef $(LP_RVT_LEF)
LP_ENV = LP_DB=$(abspath $(LP_DIR))/start.odb LP_RVT_LEF=$(LP_RVT_LEF) LP_BANNED=$(abspath $(LP_BANNED)) \
  LP_DONT_USE="$(FLOW_DONT_USE) $(LP_SLVT)" LP_CLOCK_PORTS="$(LP_CLOCK_PORTS)" \
  LP_RULES=$(abspath $(ECO_DIR))/rcx_eco.rules LP_SPEF=$(abspath $(LP_WORK))/jfe.spef
LP_MASTERS = $(PYTHON) scripts/lp_masters.py --def $(LP_DIR)/start.def --lefs '$(LP_LEFS)' \
  --tt-libs '$(LIB_DIR)/asap7sc7p5t_*_[LR]VT_TT_nldm_*.lib*' --ss-libs '$(LIB_DIR)/asap7sc7p5t_*_[LR]VT_SS_nldm_*.lib*' \
  --banned $(LP_BANNED) --dont-use $(FLOW_DONT_USE) $(LP_SLVT) --clock-tree $(LP_WORK)/clock_tree.txt

.PHONY: lp
lp: $(LP_DIR)/jfe.gds
	cat $(LP_DIR)/summary.txt

$(LP_DIR)/jfe.def: $(ECO3_DIR)/jfe.gds $(LP_BANNED) $(ECO_DIR)/rcx_eco.rules flow/lp.tcl flow/jfe_func.sdc \
  flow/jfe_shift.sdc scripts/lp_masters.py scripts/lp_recover.py
	rm -rf $(LP_WORK) && mkdir -p $(LP_WORK)
	rm -f $(addprefix $(LP_DIR)/,jfe.odb jfe.v jfe.sdc jfe.gds swaps.txt physical.txt summary.txt)
	cp $(ECO3_DIR)/jfe.odb $(LP_DIR)/start.odb
	cp $(ECO3_DIR)/jfe.def $(LP_DIR)/start.def
	cp $(ECO3_DIR)/jfe.sdc $(LP_DIR)/start.sdc
	$(LP_ENV) LP_PHASE=extract LP_TREE_OUT=$(abspath $(LP_WORK))/clock_tree.txt $(LP_RUN) > $(LP_WORK)/extract.log 2>&1 \
	  || { tail -20 $(LP_WORK)/extract.log; exit 1; }
	$(LP_ENV) $(PYTHON) scripts/lp_recover.py --run "$(LP_RUN)" --work $(LP_WORK) --start-def $(LP_DIR)/start.def \
	  --masters "$(LP_MASTERS)" --libs "$(call HANDOFF_LIBS,SS,jfe_lp)" "$(call HANDOFF_LIBS,TT,jfe_lp)" \
	  "$(call HANDOFF_LIBS,FF,jfe_lp)" --sdc $(CURDIR)/flow/jfe_MODE.sdc --setup-bar $(LP_SETUP_BAR) \
	  --hold-bar $(LP_HOLD_BAR) --capture-margin $(LP_CAPTURE_MARGIN) --jobs $(LP_JOBS) > $(LP_WORK)/passes.txt \
	  || { cat $(LP_WORK)/passes.txt; exit 1; }
	cat $(LP_WORK)/passes.txt
	$(LP_ENV) LP_PHASE=final LP_APPLY=$(abspath $(LP_WORK))/state.txt LP_OUT=$(abspath $(LP_WORK))/physical.txt \
	  LP_OUT_DB=$(abspath $(LP_WORK))/jfe.odb LP_OUT_DEF=$(abspath $(LP_WORK))/jfe.def LP_OUT_V=$(abspath $(LP_WORK))/jfe.v \
	  $(LP_RUN) > $(LP_WORK)/final.log 2>&1 || { tail -20 $(LP_WORK)/final.log; exit 1; }
	grep "^lp:" $(LP_WORK)/final.log
	cp $(LP_WORK)/swaps.txt $(LP_WORK)/physical.txt $(LP_DIR)/
	$(PYTHON) scripts/lp_compare.py $(LP_DIR)/start.def $(LP_WORK)/jfe.def > $(LP_WORK)/classes.txt \
	  || { cat $(LP_WORK)/classes.txt; exit 1; }
	cat $(LP_WORK)/passes.txt $(LP_WORK)/classes.txt > $(LP_DIR)/summary.txt
	cp $(LP_WORK)/jfe.odb $(LP_WORK)/jfe.v $(LP_DIR)/
	cp $(LP_DIR)/start.sdc $(LP_DIR)/jfe.sdc
	cp $(LP_WORK)/jfe.def $@

# The stage on swaps it must refuse, each of which must stop it with its message: a clock tree buffer, an SLVT
# master, a banned master, a don't-use master, a master of another outline and one of other pin shapes.
LP_REFUSALS = clock:"clkbuf_0__09641_ is a cell of the clock tree" \
  slvt:"would become INVx2_ASAP7_75t_SL, which is not LVT or RVT" \
  banned:"would become INVx1_ASAP7_75t_R, which is banned" \
  dont_use:"would become SDFLx1_ASAP7_75t_R, which is on the don't-use list" \
  outline:"would become INVx3_ASAP7_75t_R, whose outline differs from INVx2_ASAP7_75t_L" \
  pins:"would become OR2x2_ASAP7_75t_R, whose pin shapes differ from AND2x2_ASAP7_75t_L"
.PHONY: check-lp-refusals
check-lp-refusals: $(LP_DIR)/jfe.def
	rm -rf $(LP_DIR)/refusals && mkdir -p $(LP_DIR)/refusals
	for entry in $(LP_REFUSALS); do \
	  case=$${entry%%:*}; message=$${entry#*:}; log=$(LP_DIR)/refusals/$$case.log; \
	  ! $(LP_ENV) LP_PHASE=apply LP_APPLY=$(CURDIR)/tests/cases/lp_refuse_$$case.txt \
	    LP_OUT_DB=$(abspath $(LP_DIR))/refusals/$$case.odb $(LP_RUN) > $$log 2>&1 || { echo "$$case: not refused"; exit 1; }; \
	  grep "^Error: .*lp: refused: " $$log | grep -F "$$message" || { echo "$$case: no message '$$message'"; tail -3 $$log; exit 1; }; \
	  test ! -e $(LP_DIR)/refusals/$$case.odb || { echo "$$case: a database was written"; exit 1; }; \
	done

$(LP_DIR)/jfe.gds: $(LP_DIR)/jfe.def
	rm -rf $(LP_FLOW) && mkdir -p $(LP_FLOW)/results/asap7/jfe/lp $(LP_FLOW)/logs/asap7/jfe/lp
	cp $< $(LP_FLOW)/results/asap7/jfe/lp/6_final.def
	$(LP_GDS) > $(LP_DIR)/gds.log 2>&1 || { tail -20 $(LP_DIR)/gds.log; exit 1; }
	cp $(LP_FLOW)/results/asap7/jfe/lp/6_final.gds $@

# the recovered layout with every cell coloured by flavour: LVT orange, RVT blue, fill, taps and decaps darker,
# macros grey
.PHONY: lp-image
lp-image: $(LP_DIR)/jfe.def
	$(PYTHON) scripts/vt_image.py --def $< --lef $(LP_LEFS) $(foreach macro,fakeram_256x128 fakeram7_256x32 \
	  fakeregfile_64x64,$(FLOW_HOME)/platforms/asap7/lef/$(macro).lef) --out $(LP_DIR)/vt_full.png
	convert $(LP_DIR)/vt_full.png -resize 900x -colors 64 runs/jfe_lp_vt.png

# The leakage recovery's design and testbench are the functional ECO's, which signoff-ci-eco2 runs, so CI only
# reads its configuration.
.PHONY: signoff-ci-lp
signoff-ci-lp:
	signoff validate signoff/jfe_lp.toml

# what CI runs at every landing
test: tools-check signoff-ci signoff-ci-eco2 signoff-ci-eco3 signoff-ci-slots6 signoff-ci-meco signoff-ci-lp place check-floorplan check-floorplan-faults check-place-faults equiv early
ci: test

clean:
	rm -rf $(FLOW_DIR) $(HANDOFF_ROOT) $(HANDOFF_WORK)
