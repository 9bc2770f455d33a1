# synthesis gatesyn, place and route laypnr (OpenROAD's commands in the stock flow), equivalence eqcheck,
# simulation poppy

SYNTH_TOOL = gatesyn
PNR_TOOL = /usr/local/bin/laypnr
EQUIV_TOOL = eqcheck
THREADS ?= 4
VTS ?= LVT
SYNTH_VTS ?= $(VTS)

# synthesis
# The sources are copied first, so that the equivalence check reads the RTL that the netlist was made from.
# The grade names its constraints and the kit's banned cells to the script. The script's SLOTS is the package's
# SLOTS_DEFAULT in the copied sources, the value that simulation and sign-off's design view also take, so one
# value reaches all three.
PACKAGE_SLOTS = sed -n 's/^ *localparam int SLOTS_DEFAULT = \([0-9][0-9]*\);.*/\1/p' $(1) | grep -x '[0-9][0-9]*' \
  || { echo "no SLOTS_DEFAULT in $(1)" >&2; exit 1; }
SYNTH_RTL = $(addprefix $(SYNTH_DIR)/rtl/,$(notdir $(RTL_FILES)))
SYNTH_GRADE = $(if $(GRADE),JFE_FUNC_SDC=$(FUNC_SDC) KIT_BANNED_CELLS=$(KIT_BANNED) )
$(SYNTH_DIR)/jfe.v: tools/synth.tcl $(FUNC_SDC) $(RTL_FILES) $(KIT_BANNED) | $(SYNTH_DIR)
	rm -rf $(SYNTH_DIR)/rtl && mkdir -p $(SYNTH_DIR)/rtl && cp $(RTL_FILES) $(SYNTH_DIR)/rtl/
	slots=$$($(call PACKAGE_SLOTS,$(SYNTH_DIR)/rtl/jfe_pkg.sv)) || exit 1; \
	$(SYNTH_GRADE)$(SYNTH_TOOL) --run-record $(SYNTH_DIR)/record.json tools/synth.tcl $(SYNTH_DIR) $$slots "$(SYNTH_VTS)" $(SYNTH_RTL) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046" $(SYNTH_DIR)/synth.log

# synthesis of the functional ECO's patched sources, as the grade's: LVT at 800 MHz with the kit's banned cells barred
ECO2_SYNTH_DIR = $(BUILD)/$(ECO2_NAME)/synth
ECO2_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_$(ECO2_NAME).json"))["files"]))')
ECO2_SYNTH_RTL = $(addprefix $(ECO2_SYNTH_DIR)/rtl/,$(notdir $(ECO2_RTL_FILES)))
ECO2_SYNTH_SDC = flow/jfe_func.sdc
ECO2_BANNED = $(BUILD)/eco/banned_cells.txt
# The patched copies keep their dates while their content stays, so a change to a bench patch alone starts no
# synthesis.
$(ECO2_SYNTH_DIR)/jfe.v: tools/synth.tcl $(ECO2_SYNTH_SDC) $(ECO2_RTL_FILES) $(ECO2_BANNED)
	rm -rf $(ECO2_SYNTH_DIR) && mkdir -p $(ECO2_SYNTH_DIR)/rtl && cp $(ECO2_RTL_FILES) $(ECO2_SYNTH_DIR)/rtl/
	slots=$$($(call PACKAGE_SLOTS,$(ECO2_SYNTH_DIR)/rtl/jfe_pkg.sv)) || exit 1; \
	JFE_FUNC_SDC=$(ECO2_SYNTH_SDC) KIT_BANNED_CELLS=$(ECO2_BANNED) $(SYNTH_TOOL) --run-record $(ECO2_SYNTH_DIR)/record.json \
	  tools/synth.tcl $(ECO2_SYNTH_DIR) $$slots LVT $(ECO2_SYNTH_RTL) > $(ECO2_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(ECO2_SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046" $(ECO2_SYNTH_DIR)/synth.log

# synthesis of the metal-only ECO's sources with the derivative's settings: the same script and constraints, LVT,
# the kit's banned cells barred, SLOTS from the copied package
MECO_SYNTH_DIR = $(BUILD)/meco/synth
MECO_RTL_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("design_slots6_meco.json"))["files"]))')
MECO_SYNTH_RTL = $(addprefix $(MECO_SYNTH_DIR)/rtl/,$(notdir $(MECO_RTL_FILES)))
MECO_SYNTH_SDC = flow/jfe_func.sdc
MECO_BANNED = $(BUILD)/eco/banned_cells.txt
$(MECO_SYNTH_DIR)/jfe.v: tools/synth.tcl $(MECO_SYNTH_SDC) $(MECO_RTL_FILES) $(MECO_BANNED)
	rm -rf $(MECO_SYNTH_DIR) && mkdir -p $(MECO_SYNTH_DIR)/rtl && cp $(MECO_RTL_FILES) $(MECO_SYNTH_DIR)/rtl/
	slots=$$($(call PACKAGE_SLOTS,$(MECO_SYNTH_DIR)/rtl/jfe_pkg.sv)) || exit 1; \
	JFE_FUNC_SDC=$(MECO_SYNTH_SDC) KIT_BANNED_CELLS=$(MECO_BANNED) $(SYNTH_TOOL) --run-record $(MECO_SYNTH_DIR)/record.json \
	  tools/synth.tcl $(MECO_SYNTH_DIR) $$slots LVT $(MECO_SYNTH_RTL) > $(MECO_SYNTH_DIR)/synth.log 2>&1 \
	  || (tail -20 $(MECO_SYNTH_DIR)/synth.log; exit 1)
	grep -E "FLOW-040|FLOW-046" $(MECO_SYNTH_DIR)/synth.log

FLOW_DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDFL* ICG* DFF*_SL SDF*_SL DLL*_SL DHL*_SL

# laypnr's tree builder spends skew on timing unless bounded, and the registers on port paths must stay within
# 30 ps of the mean arrival
PNR_CTS_ARGS = -max_skew 30

# the stock flow, on the router's own executable
# The platform's settings overwrite the don't-use list, the wire values and the extraction rules, so the grade
# gives its kit rules and its bar on SLVT on the command line. The stock scripts read wire values from
# LAYER_PARASITICS_FILE alone, and SET_RC_TCL names the same file. The grade's floorplan hook sources the
# router's own settings from PNR_SETTINGS_TCL.
ORFS_GRADE = $(if $(GRADE), SET_RC_TCL=$(abspath $(KIT_LAYER_RC)) LAYER_PARASITICS_FILE=$(abspath $(KIT_LAYER_RC)) \
  RCX_RULES=$(abspath $(KIT_RULES)) JFE_PIN_DEF=$(abspath $(PIN_DEF)) SLVT_CELLS="$(SLVT_CELLS)" \
  PNR_SETTINGS_TCL=$(CURDIR)/tools/pnr_settings.tcl$(if $(filter slots6,$(GRADE)), SPARE_BANNED=$(abspath $(KIT_BANNED))))
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  PNR_CTS_ARGS="$(PNR_CTS_ARGS)" \
  DESIGN_CONFIG=$(CURDIR)/$(FLOW_CONFIG) \
  WORK_HOME=$(abspath $(FLOW_DIR)) \
  OPENROAD_EXE=$(PNR_TOOL) \
  NUM_CORES=$(THREADS) \
  JFE_SYNTH_NETLIST=$(abspath $(SYNTH_DIR)/jfe.v) \
  ASAP7_USE_VT="$(VTS)" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)$(if $(KIT_BANNED), $(shell cut -d ' ' -f 1 $(KIT_BANNED)))$(if $(SLVT_CELLS), $(SLVT_CELLS))"$(ORFS_GRADE)
ORFS_RESULTS = $(FLOW_DIR)/results/asap7/jfe/base
ORFS_KEEP = -o $(abspath $(ORFS_RESULTS))/1_2_yosys.v -o $(abspath $(ORFS_RESULTS))/1_2_yosys.sdc

# the stock flow is told to keep the copied netlist, so a new one starts it afresh
$(ORFS_RESULTS)/1_2_yosys.v: $(SYNTH_DIR)/jfe.v $(FUNC_SDC) $(FLOW_SDC)
	rm -rf $(addprefix $(FLOW_DIR)/,results logs objects reports)
	mkdir -p $(ORFS_RESULTS)
	cp $(SYNTH_DIR)/jfe.v $(ORFS_RESULTS)/1_2_yosys.v
	cp $(FLOW_SDC) $(ORFS_RESULTS)/1_2_yosys.sdc

# placed views for the checks: laypnr's database is not OpenROAD's, so DEF and Verilog are written
PNR_VIEWS = VIEW_DB=$(abspath $(ORFS_RESULTS))/$(1).odb VIEW_DIR=$(abspath $(PLACE_DIR)) \
  $(PNR_TOOL) -exit -threads $(THREADS) tools/views.tcl > $(PLACE_DIR)/views.log 2>&1

# placed timing at the slow corner, with the grade's scaled wire values
PNR_REPORT = REPORT_DB=$(abspath $(ORFS_RESULTS))/$(1).odb REPORT_DIR=$(abspath $(2)) JFE_SDC=$(CURDIR)/$(FUNC_SDC) \
  PLATFORM_DIR=$(FLOW_HOME)/platforms/asap7 SLOW_LIB_FILES="$(SLOW_LIBS)"$(if $(GRADE), LAYER_PARASITICS_FILE=$(abspath $(KIT_LAYER_RC))) \
  $(PNR_TOOL) -exit -threads $(THREADS) flow/report_place.tcl > $(2)/report.log 2>&1

# equivalence of a placed netlist with the RTL, in functional mode
# eqcheck refuses paths through links and inputs in its own folder, so it runs in the real folder with the
# inputs one below. The scan outputs leave both designs.
EQUIV_LIBS = $(SYNTH_LIBS)
define EQUIV_RUN
rm -rf $(1) && mkdir -p $(1)/in
$(SYNTH_TOOL) ref --top jfe $(foreach lib,$(EQUIV_LIBS),--lib $(lib)) --remove-port scan_out \
  --findings $(1)/in/findings.txt -o $(1)/in/ref.v $(SYNTH_RTL) > $(1)/ref.log 2>&1
$(PYTHON) tools/strip_ports.py $(2) $(1)/in/net.v scan_out
cp -r $(SYNTH_DIR)/stages $(1)/in/stages
cp tools/equiv.yaml $(1)/job.yaml
echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(EQUIV_LIBS),'$(lib)'))]" >> $(1)/job.yaml
cd $(1) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; tail -5 run.log; exit $$status
endef

# equivalence of the functional ECO's patched netlist, $(2), with the patched RTL's synthesis, $(1), in functional
# mode, from the first cycle
# The database's scan lockup latch has no partner in the synthesis, and eqcheck pairs registers one to one only
# when every register has one, so registers are matched by the tool. The scan outputs leave both netlists.
# The folder is emptied first, so a path that did not resolve stops the run.
define ECO2_EQUIV_RUN
case '$(3)' in /*/*/*) ;; *) echo "equivalence folder '$(3)' is not an absolute path below the build"; exit 1;; esac
rm -rf $(3) && mkdir -p $(3)/in
$(PYTHON) tools/strip_ports.py $(1) $(3)/in/golden.v scan_out
$(PYTHON) tools/strip_ports.py $(2) $(3)/in/net.v scan_out
cp tools/eco2_equiv.yaml $(3)/job.yaml
echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(SYNTH_LIBS),'$(lib)'))]" >> $(3)/job.yaml
cd $(3) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; grep -v "search is at work" run.log | tail -3; exit $$status
endef

# equivalence of the metal-only ECO's patched netlist, $(2), with the synthesis of its patched RTL, $(1), in folder
# $(3), with the functional ECO's job settings; the libraries hold both Vts, since the base may carry SLVT cells
define MECO_EQUIV_RUN
case '$(3)' in /*/*/*) ;; *) echo "equivalence folder '$(3)' is not an absolute path below the build"; exit 1;; esac
rm -rf $(3) && mkdir -p $(3)/in
$(PYTHON) tools/strip_ports.py $(1) $(3)/in/golden.v scan_out
$(PYTHON) tools/strip_ports.py $(2) $(3)/in/net.v scan_out
cp tools/eco2_equiv.yaml $(3)/job.yaml
echo "liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(MECO_LIBS),'$(lib)'))]" >> $(3)/job.yaml
cd $(3) && start=$$(date +%s) && $(EQUIV_TOOL) --config job.yaml > run.log 2>&1; status=$$?; \
  grep -v "search is at work" run.log | tail -3; echo "equivalence: exit $$status after $$(( $$(date +%s) - start )) s"; \
  exit $$status
endef

# a run in folder $(1) that ended on a difference or without an answer, not on its setup
ECO2_EQUIV_REFUTED = grep -E "Verdict: .*\(exit [12]\)" $(1)/run.log

# the placement checks on tests/cases' broken copy of the global placement
PNR_PLACE_FAULTS = REPORT_DB=$(abspath $(ORFS_RESULTS))/3_3_place_gp.odb JFE_SDC=$(CURDIR)/tests/cases/place_unmatched.sdc \
  FAULTS_TCL=tests/cases/place_faults.tcl SLOW_LIB_FILES="$(SLOW_LIBS)" \
  $(PNR_TOOL) -exit -threads $(THREADS) tools/place_faults.tcl > $(1) 2>&1

# the spare step alone on the derivative's first global placement, with the mix $(1), logged to $(2)
SPARES_RUN = SPARE_DB=$(abspath $(ORFS_RESULTS))/3_2_place_iop.odb SPARE_BANNED=$(abspath $(KIT_BANNED)) SPARE_MIX="$(1)" \
  DONT_USE_CELLS="$(FLOW_DONT_USE)$(if $(KIT_BANNED), $(shell cut -d ' ' -f 1 $(KIT_BANNED)))$(if $(SLVT_CELLS), $(SLVT_CELLS))" \
  $(PNR_TOOL) -exit -threads $(THREADS) scripts/spares_check.tcl > $(2) 2>&1

# the tools that the flow needs
tools-check:
	@for tool in $(SYNTH_TOOL) $(PNR_TOOL) $(EQUIV_TOOL) openroad signoff $(PYTHON); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; exit 1; }; \
	done
	@test -d "$(FLOW_HOME)/platforms/asap7" || { echo "FLOW_HOME does not hold the asap7 platform"; exit 1; }

# hand-off views of one routed database, $(1) being its configuration (jfe, jfe_eco, jfe_eco2, jfe_1g or jfe_slots6)
# Each corner's SPEF is extracted in a session of its own. Each mode's timing view at each corner is then written
# in a session of its own, with that corner alone loaded, because with several corners loaded the fast view takes
# the slow corner's clock to output. Each mode's stand-alone SDC is written in a further session from that SPEF.
HANDOFF_CORNERS = SS TT FF
HANDOFF_MODES = func shift
# libraries of a corner, $(1), for a configuration, $(2), in the Vts that it names or else in this run's
HANDOFF_VTS = LVT $(filter SLVT,$(VTS))
HANDOFF_LIBS = $(foreach vt,$(or $(HANDOFF_VTS_$(2)),$(HANDOFF_VTS)),$(foreach group,AO INVBUF OA SIMPLE,\
  $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz)) $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib) \
  $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)
HANDOFF_FILES = $(addprefix $(HANDOFF_ROOT)/$(1)/,jfe.gds jfe.lef jfe.v $(foreach corner,$(HANDOFF_CORNERS),jfe_$(corner).spef \
  $(foreach mode,$(HANDOFF_MODES),jfe_$(mode)_$(corner).lib jfe_$(mode)_$(corner).sdc)))
# a configuration's constraints of one mode, $(2) (its own functional SDC, the shared shift SDC), and their copy
# for the timing views
HANDOFF_MODE_SDC = $(if $(filter func,$(2)),$(HANDOFF_FUNC_SDC_$(1)),flow/jfe_$(2).sdc)
HANDOFF_VIEWS_SDC = $(HANDOFF_WORK)/$(basename $(notdir $(call HANDOFF_MODE_SDC,$(1),$(2))))_views.sdc
HANDOFF_RUN = HANDOFF_NAME=$(1) HANDOFF_DB=$(abspath $(HANDOFF_DB_$(1))) HANDOFF_DIR=$(abspath $(HANDOFF_ROOT)/$(1)) \
  $(PNR_TOOL) -exit -threads $(THREADS)

define HANDOFF_VIEW_RULES
handoff-$(1): $(call HANDOFF_FILES,$(1))

$(HANDOFF_ROOT)/$(1) $(HANDOFF_WORK)/$(1):
	mkdir -p $$@

$(HANDOFF_ROOT)/$(1)/jfe.gds: $(HANDOFF_GDS_$(1)) | $(HANDOFF_ROOT)/$(1)
	cp $$< $$@

$(HANDOFF_ROOT)/$(1)/jfe.lef $(HANDOFF_ROOT)/$(1)/jfe.v &: $(HANDOFF_GDS_$(1)) flow/handoff.tcl | $(HANDOFF_ROOT)/$(1) $(HANDOFF_WORK)/$(1)
	rm -f $(HANDOFF_ROOT)/$(1)/jfe.lef $(HANDOFF_ROOT)/$(1)/jfe.v
	HANDOFF_VIEW=abstract HANDOFF_LIBS= $(call HANDOFF_RUN,$(1)) flow/handoff.tcl > $(HANDOFF_WORK)/$(1)/abstract.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/abstract.log; exit 1; }

$(HANDOFF_ROOT)/$(1)/jfe_%.spef: $(HANDOFF_GDS_$(1)) $(HANDOFF_RULES_$(1)) flow/handoff.tcl | $(HANDOFF_ROOT)/$(1) $(HANDOFF_WORK)/$(1)
	rm -f $$@
	HANDOFF_VIEW=parasitics HANDOFF_CORNER=$$* HANDOFF_LIBS= HANDOFF_RULES=$(abspath $(HANDOFF_RULES_$(1))) \
	  $(call HANDOFF_RUN,$(1)) flow/handoff.tcl > $(HANDOFF_WORK)/$(1)/spef_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/spef_$$*.log; exit 1; }

$(call HANDOFF_TIMING_RULE,$(1),func)

$(call HANDOFF_TIMING_RULE,$(1),shift)

# the stem is the mode and the corner, as in func_SS
$(HANDOFF_ROOT)/$(1)/jfe_%.sdc: $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_ROOT)/$(1)/jfe_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(call HANDOFF_MODE_SDC,$(1),$(mode))) flow/handoff_sdc.tcl | $(HANDOFF_WORK)/$(1)
	rm -f $$@
	HANDOFF_MODE_SDC=$$(call HANDOFF_MODE_SDC,$(1),$$(firstword $$(subst _, ,$$*))) HANDOFF_CORNER=$$(lastword $$(subst _, ,$$*)) \
	  HANDOFF_LIBS="$$(call HANDOFF_LIBS,$$(lastword $$(subst _, ,$$*)),$(1))" \
	  HANDOFF_SPEF=$(abspath $(HANDOFF_ROOT)/$(1))/jfe_$$(lastword $$(subst _, ,$$*)).spef HANDOFF_OUT=$$(abspath $$@) \
	  $(call HANDOFF_RUN,$(1)) flow/handoff_sdc.tcl > $(HANDOFF_WORK)/$(1)/sdc_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/sdc_$$*.log; exit 1; }
endef

# timing views of one configuration, $(1), in one mode, $(2), the stem being the corner; the same view without
# derates goes to the work folder for the check
define HANDOFF_TIMING_RULE
$(HANDOFF_ROOT)/$(1)/jfe_$(2)_%.lib $(HANDOFF_WORK)/$(1)/underated_$(2)_%.lib: $(HANDOFF_ROOT)/$(1)/jfe_%.spef \
  $(call HANDOFF_VIEWS_SDC,$(1),$(2)) flow/handoff.tcl | $(HANDOFF_WORK)/$(1)
	rm -f $(HANDOFF_ROOT)/$(1)/jfe_$(2)_$$*.lib $(HANDOFF_WORK)/$(1)/underated_$(2)_$$*.lib
	HANDOFF_VIEW=timing HANDOFF_MODE=$(2) HANDOFF_CORNER=$$* HANDOFF_LIBS="$$(call HANDOFF_LIBS,$$*,$(1))" \
	  HANDOFF_SDC=$(abspath $(call HANDOFF_VIEWS_SDC,$(1),$(2))) \
	  HANDOFF_UNDERATED=$(abspath $(HANDOFF_WORK)/$(1))/underated_$(2)_$$*.lib \
	  $(call HANDOFF_RUN,$(1)) flow/handoff.tcl > $(HANDOFF_WORK)/$(1)/$(2)_$$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_WORK)/$(1)/$(2)_$$*.log; exit 1; }
endef

# kit-update ECO
# Each banned complex gate is synthesized alone from its Liberty function, in its own Vt, with the banned cells
# and the flow's don't-use list as don't-use.
$(ECO_DIR)/remap.tcl: $(ECO_DIR)/banned_cells.txt scripts/remap_cells.py scripts/banned_cells.py
	rm -rf $(ECO_DIR)/remap && mkdir -p $(ECO_DIR)/remap
	$(PYTHON) scripts/remap_cells.py modules --banned $< --libs "$(ECO_KIT_LIBS)" --out-dir $(ECO_DIR)/remap
	for module in $(ECO_DIR)/remap/*.v; do \
	  master=$$(basename $$module .v); vt=$$(cat $(ECO_DIR)/remap/$$master.vt); \
	  libs=""; for group in AO INVBUF OA SIMPLE; do libs="$$libs $$(ls $(LIB_DIR)/asap7sc7p5t_$${group}_$${vt}_SS_nldm_*.lib.gz | head -1)"; done; \
	  $(SYNTH_TOOL) --top remap_$$master $$(for lib in $$libs; do echo --lib $$lib; done) \
	    $$(awk '{print "--dont-use", $$1}' $<) $(foreach pattern,$(FLOW_DONT_USE),--dont-use '$(pattern)') \
	    -o $(ECO_DIR)/remap/$${master}_net.v $$module > $(ECO_DIR)/remap/$$master.log 2>&1 \
	    || { tail -5 $(ECO_DIR)/remap/$$master.log; exit 1; }; \
	done
	$(PYTHON) scripts/remap_cells.py templates --banned $< --libs "$(ECO_KIT_LIBS)" --dir $(ECO_DIR)/remap --out $@

# the ECO stage on a copy of the frozen routed database, then the GDS merge of the stock flow's final stage
# laypnr's repair would otherwise move placed cells for shorter wires, which the ECO holds in place.
ECO_REPAIR_ARGS = -skip_cell_moves
ECO_RESULTS = $(FLOW_DIR)/results/asap7/jfe/eco
ECO_LOGS = $(FLOW_DIR)/logs/asap7/jfe/eco
ECO_RUN = ECO_START=$(abspath $(ECO_DIR))/frozen.odb ECO_DIR=$(abspath $(ECO_DIR)) ECO_RESULTS=$(abspath $(ECO_RESULTS)) \
  ECO_ROUNDS=$(ECO_ROUNDS) ECO_SLOW_LIBS="$(SLOW_LIBS)" ECO_FAST_LIBS="$(FAST_LIBS)" \
  JFE_SDC=$(CURDIR)/flow/jfe_flow.sdc JFE_FUNC_SDC=$(CURDIR)/flow/jfe_func.sdc \
  ECO_LAYER_RC=$(abspath $(ECO_DIR))/layer_rc.tcl ECO_RULES=$(abspath $(ECO_DIR))/rcx_eco.rules \
  ECO_KIT_RULES=$(FLOW_HOME)/platforms/asap7/rcx_patterns.rules ECO_FASTROUTE=$(CURDIR)/flow/fastroute.tcl \
  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(call flow_setting,MIN_CLK_ROUTING_LAYER) \
  ECO_SETUP_MARGIN=$(call flow_setting,SETUP_SLACK_MARGIN) ECO_HOLD_MARGIN=$(call flow_setting,HOLD_SLACK_MARGIN) \
  ECO_BANNED=$(abspath $(ECO_DIR))/banned_cells.txt ECO_SWAP=$(abspath $(ECO_DIR))/swap.tcl \
  ECO_REMAP=$(abspath $(ECO_DIR))/remap.tcl ECO_DONT_USE="$(FLOW_DONT_USE)" ECO_REPAIR_ARGS="$(ECO_REPAIR_ARGS)" \
  $(PNR_TOOL) -exit -threads $(THREADS) flow/eco.tcl
ECO_GDS = $(ORFS) FLOW_VARIANT=eco do-gds

# functional ECO: one session of the stage, $(1) the phase (patch, report or repair), $(2) the corner (slow or
# fast) whose libraries alone are loaded, $(3) the database that it reads, $(4) the label of a report
ECO2_RUN = ECO2_PHASE=$(1) ECO2_CORNER=$(2) ECO2_LIBS="$(if $(filter slow,$(2)),$(SLOW_LIBS),$(FAST_LIBS))" \
  ECO2_DB=$(abspath $(3)) ECO2_LABEL=$(4) ECO2_PATCH=$(abspath $(ECO2_PATCH)) \
  ECO2_DIR=$(abspath $(ECO2_DIR)) ECO2_RESULTS=$(abspath $(ECO2_RESULTS)) \
  JFE_SDC=$(CURDIR)/flow/jfe_flow.sdc JFE_FUNC_SDC=$(CURDIR)/flow/jfe_func.sdc \
  ECO2_LAYER_RC=$(abspath $(ECO_DIR))/layer_rc.tcl ECO2_RULES=$(abspath $(ECO_DIR))/rcx_eco.rules \
  ECO2_FASTROUTE=$(CURDIR)/flow/fastroute.tcl \
  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(call flow_setting,MIN_CLK_ROUTING_LAYER) \
  ECO2_SETUP_MARGIN=$(call flow_setting,SETUP_SLACK_MARGIN) ECO2_HOLD_MARGIN=$(ECO2_HOLD_MARGIN) \
  ECO2_BANNED=$(abspath $(ECO_DIR))/banned_cells.txt ECO2_DONT_USE="$(FLOW_DONT_USE)" \
  $(PNR_TOOL) -exit -threads $(THREADS) flow/eco2.tcl
ECO2_GDS = $(ORFS) FLOW_VARIANT=$(ECO2_NAME) do-gds

# derivative's hold round: one session of the stage, $(1) the phase (list, setup, repair or report), $(2) the corner
# (slow or fast) whose libraries alone are loaded, $(3) the database that it reads, $(4) the label of a report
HOLD_RUN = HOLD_PHASE=$(1) HOLD_CORNER=$(2) HOLD_LIBS="$(if $(filter slow,$(2)),$(SLOW_LIBS),$(FAST_LIBS))" \
  HOLD_DB=$(abspath $(3)) HOLD_LABEL=$(4) HOLD_DIR=$(abspath $(HOLD_DIR)) HOLD_RESULTS=$(abspath $(HOLD_RESULTS)) \
  JFE_SDC=$(CURDIR)/$(FLOW_SDC) JFE_FUNC_SDC=$(CURDIR)/$(FUNC_SDC) HOLD_LAYER_RC=$(abspath $(KIT_LAYER_RC)) HOLD_RULES=$(abspath $(KIT_RULES)) \
  HOLD_FASTROUTE=$(CURDIR)/flow/fastroute.tcl HOLD_MARGIN=$(HOLD_MARGIN) \
  MIN_ROUTING_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MAX_ROUTING_LAYER=$(call flow_setting,MAX_ROUTING_LAYER) \
  MIN_CLK_ROUTING_LAYER=$(call flow_setting,MIN_CLK_ROUTING_LAYER) \
  HOLD_SETUP_MARGIN=$(call flow_setting,SETUP_SLACK_MARGIN) HOLD_BANNED=$(abspath $(KIT_BANNED)) \
  HOLD_DONT_USE="$(FLOW_DONT_USE) $(SLVT_CELLS)" \
  $(PNR_TOOL) -exit -threads $(THREADS) flow/hold_eco.tcl
HOLD_GDS = $(ORFS) FLOW_VARIANT=hold do-gds

# metal-only ECO: one session of the stage, $(1) the phase (patch, final, check or extract), $(2) the database that
# it reads and $(3) more settings of the session; the check takes laypnr's own wiring check from a hook
MECO_RUN = MECO_PHASE=$(1) MECO_DB=$(abspath $(2)) MECO_DIR=$(abspath $(MECO_WORK)) \
  MECO_OPS=$(abspath $(MECO_WORK))/operations.tcl MECO_DEF=$(abspath $(MECO_WORK))/jfe.def \
  MECO_RULES=$(abspath $(ECO_DIR))/rcx_eco.rules MECO_WIRING_TCL=$(CURDIR)/tools/meco_wiring.tcl $(3) \
  $(PNR_TOOL) -exit -threads $(THREADS) flow/meco.tcl
# the timing of one database, $(1) (start or jfe), in one mode, $(2), at one corner, $(3), with that corner's
# libraries alone loaded
MECO_REPORT_RUN = MECO_PHASE=report MECO_DB=$(abspath $(MECO_DIR))/$(1).odb MECO_DIR=$(abspath $(MECO_WORK)) \
  MECO_CORNER_LIBS="$(call HANDOFF_LIBS,$(3),jfe_slots6)" MECO_SPEF=$(abspath $(MECO_TIMING))/$(1).spef \
  MECO_SDC=$(CURDIR)/flow/jfe_$(2).sdc MECO_LABEL=$(1) MECO_MODE=$(2) MECO_CORNER=$(3) \
  MECO_OUT=$(abspath $(MECO_TIMING))/$(1)_$(2)_$(3).txt MECO_HOLD_MARGIN=$(MECO_HOLD_MARGIN) \
  $(PNR_TOOL) -exit -threads $(THREADS) flow/meco.tcl
# the route of the changed nets in a scratch design read from the patched DEF
# laypnr's detailed router may cure an antenna with a repeater; these keep the cure to metal bridges.
MECO_ROUTE_ARGS = -bridge_antennas -no_timing
MECO_ROUTE_RUN = MECO_DIR=$(abspath $(MECO_WORK)) MECO_LEFS="$(MECO_LEFS)" MECO_ROUTE_ARGS="$(MECO_ROUTE_ARGS)" \
  MECO_BOTTOM_LAYER=$(call flow_setting,MIN_ROUTING_LAYER) MECO_TOP_LAYER=$(MECO_TOP_LAYER) \
  $(PNR_TOOL) -exit -threads $(THREADS) flow/meco_route.tcl
# the GDS merge of the stock flow's final stage, with the derivative's configuration and Vts, on the ECO's DEF as
# 6_final.def of the flow variant meco
MECO_GDS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config_slots6.mk \
  WORK_HOME=$(abspath $(MECO_FLOW)) OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) ASAP7_USE_VT="$(MECO_VTS)" \
  FLOW_VARIANT=meco do-gds

# leakage recovery: one session of the stage; the phase and its files come from the environment
LP_SESSION_THREADS ?= 2
LP_RUN = $(PNR_TOOL) -exit -threads $(LP_SESSION_THREADS) $(CURDIR)/flow/lp.tcl
# the GDS merge of the stock flow's final stage with both flavours' layouts, on the recovered DEF as 6_final.def of
# the flow variant lp
LP_GDS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(abspath $(LP_FLOW)) OPENROAD_EXE=$(PNR_TOOL) NUM_CORES=$(THREADS) ASAP7_USE_VT="LVT RVT" \
  FLOW_VARIANT=lp do-gds
# leakage recovery checks: one session of scripts/lp_timing.tcl on the database $(2), $(1) being the phase
# (extract, hold or power) and $(3) the session's other settings
LP_CHECK_RUN = LP_PHASE=$(1) LP_DB=$(abspath $(2)) $(3) $(PNR_TOOL) -exit -threads $(THREADS) scripts/lp_timing.tcl
