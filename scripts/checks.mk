CHECK_THREADS = 4
-include tools/checks.mk

OWN_DIR = $(BUILD)/checks
BENCH_JSON = design.json

# The speed grade (make GRADE=1g) and the derivative (make GRADE=slots6) are checked on their final layouts and
# netlists. Their wires are estimated and extracted with the scaled values of the kit update, and their netlists
# must hold no banned cell. The grade's outline is jfe's routed outline; the derivative's is its own, sized by
# the utilisation of its first synthesis, and its pins keep jfe's edges and order.
ifneq ($(filter 1g slots6,$(GRADE)),)
OWN_DIR = $(BUILD)/checks_$(GRADE)
BENCH_JSON = $(DESIGN_JSON)
OUTLINE_DEF ?= $(FINAL_DIR)/jfe.def
ifeq ($(GRADE),1g)
OUTLINE_REFERENCE ?= $(BUILD)/flow/final/jfe.def
endif
SCAN_NETLIST ?= $(FINAL_DIR)/jfe.v
INSERTION_SDC ?= $(FUNC_SDC)
INSERTION_RULES ?= $(ECO_DIR)/rcx_eco.rules
INSERTION_LAYER_RC ?= $(ECO_DIR)/layer_rc.tcl
BANNED_NETLIST ?= $(FINAL_DIR)/jfe.v
LAYER_CAP_DEF ?= $(FINAL_DIR)/jfe.def
LAYER_CAP_DIR ?= $(OWN_DIR)
endif
GRADE_OWN_CHECKS = check-insertion check-slvt check-outline check-xprop check-scan-shift check-shadow-release \
  check-shadow-release-fault check-banned check-banned-list check-eco-rc
SLOTS6_OWN_CHECKS = $(GRADE_OWN_CHECKS) check-pin-order check-pin-order-faults check-macro-count check-macro-count-faults \
  check-slots6-bench-eight check-slots6-bench-eight-fault check-slots6-fill-mutant check-spares check-spares-faults

# layout for the insertion delay and Vt checks: cts, route or final, or a DEF named by CHECK_DEF
CHECK_STAGE ?= final
CHECK_DEF ?=
OPENROAD_CHECK = openroad -exit -no_init -threads $(CHECK_THREADS)
MACRO_MODELS = $(wildcard tb/models/fake*.sv)
BENCH_FILES := $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(BENCH_JSON)"))["bench"]["files"]))')

ifneq ($(CHECK_DEF),)
STAGE_DEF = $(CHECK_DEF)
else ifeq ($(CHECK_STAGE),final)
STAGE_DEF = $(FINAL_DIR)/jfe.def
else
STAGE_DEF = $(OWN_DIR)/$(CHECK_STAGE)/jfe.def
endif
OUTLINE_DEF ?= $(PLACE_DIR)/jfe.def
OUTLINE_NETLIST ?= $(ORFS_RESULTS)/1_2_yosys.v
SCAN_NETLIST ?= $(PLACE_DIR)/jfe.v
# constraints, extraction rules and wire values of the insertion check; the kit's rules and values unless named
INSERTION_SDC ?= flow/jfe_func.sdc
INSERTION_RULES ?=
INSERTION_LAYER_RC ?=

.PHONY: check-own check-own-faults check-insertion check-slvt check-outline check-xprop check-scan-shift check-shadow-release \
  check-insertion-faults check-slvt-faults check-outline-faults check-xprop-faults check-scan-shift-faults \
  check-shadow-release-fault

check-own: check-insertion check-slvt check-outline check-xprop check-scan-shift check-shadow-release
check-own-faults: check-insertion-faults check-slvt-faults check-outline-faults check-xprop-faults \
  check-scan-shift-faults check-shadow-release-fault
ifeq ($(GRADE),slots6)
check-own: $(SLOTS6_OWN_CHECKS)
check-own-faults: check-banned-faults check-eco-rc-faults
else ifeq ($(GRADE),1g)
check-own: $(GRADE_OWN_CHECKS)
check-own-faults: check-banned-faults check-eco-rc-faults
endif

$(OWN_DIR):
	mkdir -p $@

# Views of the clock tree and routing databases are written when missing or older than the database. No check
# names a flow file as a prerequisite, so that no check can start the flow.
ifneq ($(CHECK_DEF),)
else ifeq ($(CHECK_STAGE),cts)
STAGE_DB = $(ORFS_RESULTS)/4_cts.odb
else ifeq ($(CHECK_STAGE),route)
STAGE_DB = $(ORFS_RESULTS)/5_route.odb
endif
define STAGE_VIEWS
$(if $(STAGE_DB),test -f $(STAGE_DB) || { echo "no database $(STAGE_DB)"; exit 1; }; \
  test $(STAGE_DEF) -nt $(STAGE_DB) || { $(call CHECK_VIEWS,$(basename $(notdir $(STAGE_DB))),$(OWN_DIR)/$(CHECK_STAGE)); })
endef

# openroad's banner and messages stay in the log
SHOW_LOG = grep -v -e '^\[INFO' -e '^\[WARNING' -e '^OpenROAD ' -e '^Features included' -e '^This program is' \
  -e '^Components of this' -e '^  [A-Za-z0-9]*_ASAP7_75t_[A-Z]*$$' $(1)

# a check run on a broken input passes only if it failed with every message named
define EXPECT_FAILURE
for message in $(2); do \
  grep -qF "$$message" $(1) || { echo "$(1): no failure '$$message'"; exit 1; }; \
done
grep -h -e ' FAIL$$' -e '^[a-z ]*: ' $(1) | grep -v '^\[' | tail -8
endef

# insertion delay from clk_core to every clock sink
check-insertion: | $(OWN_DIR)
	$(STAGE_VIEWS)
	INSERTION_DEF=$(STAGE_DEF) INSERTION_SDC=$(INSERTION_SDC) INSERTION_RULES=$(INSERTION_RULES) \
	  INSERTION_LAYER_RC=$(INSERTION_LAYER_RC) $(OPENROAD_CHECK) scripts/check_insertion.tcl > $(OWN_DIR)/insertion.log 2>&1; \
	  status=$$?; $(call SHOW_LOG,$(OWN_DIR)/insertion.log); exit $$status

check-insertion-faults: | $(OWN_DIR)
	$(STAGE_VIEWS)
	! INSERTION_DEF=$(STAGE_DEF) INSERTION_SDC=$(INSERTION_SDC) EDIT_TCL=tests/cases/insertion_faults.tcl \
	  $(OPENROAD_CHECK) scripts/check_insertion.tcl > $(OWN_DIR)/insertion_faults.log 2>&1
	$(call EXPECT_FAILURE,$(OWN_DIR)/insertion_faults.log,"(missing)" "(over)" "INSERTION FAIL")

# share of SLVT cells, and no SLVT sequential cell
check-slvt: | $(OWN_DIR)
	$(STAGE_VIEWS)
	SLVT_DEF=$(STAGE_DEF) $(OPENROAD_CHECK) scripts/check_slvt.tcl > $(OWN_DIR)/slvt.log 2>&1; \
	  status=$$?; $(call SHOW_LOG,$(OWN_DIR)/slvt.log); exit $$status

check-slvt-faults: | $(OWN_DIR)
	$(STAGE_VIEWS)
	! SLVT_DEF=$(STAGE_DEF) EDIT_TCL=tests/cases/slvt_faults.tcl \
	  $(OPENROAD_CHECK) scripts/check_slvt.tcl > $(OWN_DIR)/slvt_faults.log 2>&1
	$(call EXPECT_FAILURE,$(OWN_DIR)/slvt_faults.log,"SLVT share" "SLVT sequential" "SLVT FAIL")

ifeq ($(GRADE),1g)
# die and core equal to jfe's routed layout, and the same check on a copy with both moved
check-outline: | $(OWN_DIR)
	OUTLINE_DEF=$(OUTLINE_DEF) OUTLINE_NETLIST=$(OUTLINE_NETLIST) OUTLINE_REFERENCE=$(OUTLINE_REFERENCE) \
	  $(OPENROAD_CHECK) scripts/check_outline.tcl > $(OWN_DIR)/outline.log 2>&1; \
	  status=$$?; $(call SHOW_LOG,$(OWN_DIR)/outline.log); exit $$status

check-outline-faults: | $(OWN_DIR)
	! OUTLINE_DEF=$(OUTLINE_DEF) OUTLINE_NETLIST=$(OUTLINE_NETLIST) OUTLINE_REFERENCE=$(OUTLINE_REFERENCE) \
	  EDIT_TCL=tests/cases/outline_moved.tcl \
	  $(OPENROAD_CHECK) scripts/check_outline.tcl > $(OWN_DIR)/outline_faults.log 2>&1
	$(call EXPECT_FAILURE,$(OWN_DIR)/outline_faults.log,"die differs from the reference" \
	  "core differs from the reference" "OUTLINE FAIL")
else
# outline and the utilisation that sized it
check-outline: | $(OWN_DIR)
	OUTLINE_DEF=$(OUTLINE_DEF) OUTLINE_NETLIST=$(OUTLINE_NETLIST) \
	  $(OPENROAD_CHECK) scripts/check_outline.tcl > $(OWN_DIR)/outline.log 2>&1; \
	  status=$$?; $(call SHOW_LOG,$(OWN_DIR)/outline.log); exit $$status

check-outline-faults: | $(OWN_DIR)
	! OUTLINE_DEF=$(PLACE_DIR)/jfe.def OUTLINE_NETLIST=$(OUTLINE_NETLIST) EDIT_TCL=tests/cases/outline_faults.tcl \
	  $(OPENROAD_CHECK) scripts/check_outline.tcl > $(OWN_DIR)/outline_faults.log 2>&1
	$(call EXPECT_FAILURE,$(OWN_DIR)/outline_faults.log,"core aspect" "utilisation at placement start" "OUTLINE FAIL")
endif

# four-state simulation of the RTL from reset
check-xprop: | $(OWN_DIR)
	scripts/check_xprop $(abspath $(OWN_DIR))/xprop $(RTL_FILES)

# The grade's and the derivative's RTL have files of their own, so a fault's patch is applied to the one file of the list that holds the
# patched module, in a copy that keeps the list's paths: $(call PATCHED_RTL,FOLDER,MODULE,PATCH)
define PATCHED_RTL
rm -rf $(1) && mkdir -p $(1)
for file in $(RTL_FILES); do mkdir -p $(1)/$$(dirname $$file) && cp $$file $(1)/$$file || exit 1; done
found=$$(grep -l -E '^\s*module\s+$(2)\b' $(addprefix $(1)/,$(RTL_FILES))); \
  test $$(echo $$found | wc -w) -eq 1 || { echo "module $(2) is not in exactly one RTL file: $$found"; exit 1; }; \
  patch -s $$found < $(3)
endef

# the same on a copy of the RTL with the reset of the ingest's window phase taken out
check-xprop-faults: | $(OWN_DIR)
ifneq ($(filter 1g slots6,$(GRADE)),)
	$(call PATCHED_RTL,$(OWN_DIR)/xprop_faults,jfe_ingest,tests/cases/xprop_phase_reset_removed.patch)
else
	rm -rf $(OWN_DIR)/xprop_faults && mkdir -p $(OWN_DIR)/xprop_faults/rtl
	cp $(RTL_FILES) $(OWN_DIR)/xprop_faults/rtl/
	patch -s -d $(OWN_DIR)/xprop_faults -p1 < tests/cases/xprop_phase_reset_removed.patch
endif
	! scripts/check_xprop $(abspath $(OWN_DIR))/xprop_faults $(addprefix $(OWN_DIR)/xprop_faults/,$(RTL_FILES)) \
	  > $(OWN_DIR)/xprop_faults.log 2>&1
	$(call EXPECT_FAILURE,$(OWN_DIR)/xprop_faults.log,"control output unknown" "XPROP FAIL")

# scan shift through every chain of the stitched netlist
check-scan-shift: | $(OWN_DIR)
	scripts/check_scan_shift $(abspath $(OWN_DIR))/scan_shift $(SCAN_NETLIST) $(MACRO_MODELS)

check-scan-shift-faults: | $(OWN_DIR)
	mkdir -p $(OWN_DIR)/scan_shift_faults
	tclsh tests/cases/scan_cut.tcl $(SCAN_NETLIST) $(OWN_DIR)/scan_shift_faults/jfe_cut.v
	! scripts/check_scan_shift $(abspath $(OWN_DIR))/scan_shift_faults $(OWN_DIR)/scan_shift_faults/jfe_cut.v \
	  $(MACRO_MODELS) > $(OWN_DIR)/scan_shift_faults.log 2>&1
	$(call EXPECT_FAILURE,$(OWN_DIR)/scan_shift_faults.log,"is cut after" "chains do not shift their pattern" \
	  "SCAN SHIFT FAIL")

# The cow run with the shadow check bound into every slot, on the RTL and on a copy whose shadow release does not
# wait for the pre-image saves in the pipeline. The check reaches inside the design, which the sign-off bench must
# not, so it runs here. A bind whose module is missing is only a warning, so the grade, whose RTL is not jfe's,
# also runs the broken copy, which shows that the check is bound.
# The bench's own top (the patched copy for the grade and the derivative) comes after the bound check.
SHADOW_FILES = $(abspath $(wildcard tb/models/*.sv) $(filter-out %jfe_tb.sv,$(BENCH_FILES)) tb/jfe_shadow_check.sv \
  $(filter %jfe_tb.sv,$(BENCH_FILES)))
SHADOW_RUN = $(subst {top},jfe_tb,$(subst {files},$(1)/files.f,$(SIMULATE_RTL))) +test=cow +seed=1 > $(1)/simulation.log 2>&1

check-shadow-release: | $(OWN_DIR)
	rm -rf $(OWN_DIR)/shadow_release && mkdir -p $(OWN_DIR)/shadow_release
	printf '%s\n' $(abspath $(RTL_FILES)) $(SHADOW_FILES) > $(OWN_DIR)/shadow_release/files.f
	$(call SHADOW_RUN,$(OWN_DIR)/shadow_release) || { grep -F 'shadow check:' $(OWN_DIR)/shadow_release/simulation.log; \
	  echo "SHADOW RELEASE FAIL"; exit 1; }
	tail -n 1 $(OWN_DIR)/shadow_release/simulation.log | grep -x 'BENCH PASS' || { echo "SHADOW RELEASE FAIL"; exit 1; }
	@echo "SHADOW RELEASE PASS"

SHADOW_FAULT_DIR = $(OWN_DIR)/shadow_release_fault
check-shadow-release-fault: | $(OWN_DIR)
ifneq ($(filter 1g slots6,$(GRADE)),)
	$(call PATCHED_RTL,$(SHADOW_FAULT_DIR),jfe_segment_slot,tests/cases/shadow_release_save_wait_removed.patch)
else
	rm -rf $(SHADOW_FAULT_DIR) && mkdir -p $(SHADOW_FAULT_DIR)/rtl
	cp $(RTL_FILES) $(SHADOW_FAULT_DIR)/rtl/
	patch -s -d $(SHADOW_FAULT_DIR) -p1 < tests/cases/shadow_release_save_wait_removed.patch
endif
	printf '%s\n' $(abspath $(addprefix $(SHADOW_FAULT_DIR)/,$(RTL_FILES))) $(SHADOW_FILES) > $(SHADOW_FAULT_DIR)/files.f
	! $(call SHADOW_RUN,$(SHADOW_FAULT_DIR))
	$(call EXPECT_FAILURE,$(SHADOW_FAULT_DIR)/simulation.log,"shadow check: pre-image save written into slot")
	grep -m 1 -F 'shadow check:' $(SHADOW_FAULT_DIR)/simulation.log

# The shadowfill run is kept as a patch for the next renewal of the locked bench, so it runs on a patched copy. It
# must pass on the RTL, as must every run of the bench, and fail at the fill into slot 6 on a copy of the RTL whose
# slot 6 ignores the release of slot 5. The bench gives its verdict in its last line and exits 0 after a failure.
BENCH_PATCH_DIR = $(OWN_DIR)/bench_patch
BENCH_PATCH_TB = $(abspath $(addprefix $(BENCH_PATCH_DIR)/,$(wildcard tb/models/*.sv) $(BENCH_FILES)))
BENCH_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("$(BENCH_JSON)"))["bench"]["plusargs"]))')
BENCH_PATCH_RUN = $(subst {top},jfe_tb,$(subst {files},$(1)/files.f,$(SIMULATE_RTL))) $(2) > $(1)/$(3).log 2>&1

.PHONY: check-bench-patch
check-bench-patch: | $(OWN_DIR)
	rm -rf $(BENCH_PATCH_DIR) && mkdir -p $(BENCH_PATCH_DIR)/rtl
	cp -r tb $(BENCH_PATCH_DIR)/
	patch -s --fuzz=0 -d $(BENCH_PATCH_DIR) -p1 < tests/cases/tb_shadow_release_fill.patch
	printf '%s\n' $(abspath $(RTL_FILES)) $(BENCH_PATCH_TB) > $(BENCH_PATCH_DIR)/rtl/files.f
	status=0; \
	for run in +test=shadowfill,+seed=1 $(BENCH_RUNS); do \
	  name=$$(echo $$run | sed -e 's/^+test=//' -e 's/,.*//'); \
	  plusargs=$$(echo $$run | tr '$(comma)' ' '); \
	  $(call BENCH_PATCH_RUN,$(BENCH_PATCH_DIR)/rtl,$$plusargs,$$name); \
	  code=$$?; \
	  result=$$(tail -n 1 $(BENCH_PATCH_DIR)/rtl/$$name.log); \
	  echo "$$name: $$result (exit $$code)"; \
	  test $$code -eq 0 -a "$$result" = "BENCH PASS" || { grep -m 3 '^ERROR' $(BENCH_PATCH_DIR)/rtl/$$name.log; status=1; }; \
	done; \
	test $$status -eq 0 || { echo "BENCH PATCH FAIL"; exit 1; }
ifneq ($(filter 1g slots6,$(GRADE)),)
	$(call PATCHED_RTL,$(BENCH_PATCH_DIR)/mutant,jfe_segment_slot,tests/cases/mutant_shadow_free_release.patch)
else
	mkdir -p $(BENCH_PATCH_DIR)/mutant/rtl
	cp $(RTL_FILES) $(BENCH_PATCH_DIR)/mutant/rtl/
	patch -s --fuzz=0 -d $(BENCH_PATCH_DIR)/mutant -p1 < tests/cases/mutant_shadow_free_release.patch
endif
	printf '%s\n' $(abspath $(addprefix $(BENCH_PATCH_DIR)/mutant/,$(RTL_FILES))) $(BENCH_PATCH_TB) > $(BENCH_PATCH_DIR)/mutant/files.f
	$(call BENCH_PATCH_RUN,$(BENCH_PATCH_DIR)/mutant,+test=shadowfill +seed=1,shadowfill) || true
	$(call EXPECT_FAILURE,$(BENCH_PATCH_DIR)/mutant/shadowfill.log,"fill into slot 6$(comma) the shadow of frozen slot 5$(comma) not taken" \
	  "BENCH FAIL")
	tail -n 1 $(BENCH_PATCH_DIR)/mutant/shadowfill.log | grep '^BENCH FAIL' || { echo "BENCH PATCH FAIL"; exit 1; }
	grep -m 1 '^ERROR' $(BENCH_PATCH_DIR)/mutant/shadowfill.log
	@echo "BENCH PATCH PASS"

# kit-update ECO: banned cells in the ECO netlist (in the grade's, with GRADE=1g), the derived list against the
# specification's families, and the macros against the frozen start
.PHONY: check-banned check-banned-list check-banned-faults check-macros-frozen check-macros-frozen-faults check-eco-own
ECO_NETLIST ?= $(ECO_DIR)/jfe.v
BANNED_NETLIST ?= $(ECO_NETLIST)
ECO_DEF ?= $(ECO_DIR)/jfe.def
MACRO_LEFS = $(FLOW_HOME)/platforms/asap7/lef/fake*.lef

check-banned:
	$(PYTHON) scripts/check_banned.py netlist --banned $(ECO_DIR)/banned_cells.txt --netlist $(BANNED_NETLIST)

check-banned-list:
	$(PYTHON) scripts/check_banned.py list --banned $(ECO_DIR)/banned_cells.txt --expected tests/cases/banned_expected.txt

# the netlist with an INVx1 and a hold buffer put back, and a list that misses OAI211
check-banned-faults: | $(OWN_DIR)
	sed -f tests/cases/banned_put_back.sed $(BANNED_NETLIST) > $(OWN_DIR)/banned_put_back.v
	! $(PYTHON) scripts/check_banned.py netlist --banned $(ECO_DIR)/banned_cells.txt \
	  --netlist $(OWN_DIR)/banned_put_back.v > $(OWN_DIR)/banned_faults.log 2>&1
	grep -v '^OAI211xp5_' $(ECO_DIR)/banned_cells.txt > $(OWN_DIR)/banned_short.txt
	! $(PYTHON) scripts/check_banned.py list --banned $(OWN_DIR)/banned_short.txt \
	  --expected tests/cases/banned_expected.txt >> $(OWN_DIR)/banned_faults.log 2>&1
	$(call EXPECT_FAILURE,$(OWN_DIR)/banned_faults.log,"INVx1_ASAP7_75t_L (smallest_drive)" \
	  "HB1xp67_ASAP7_75t_L (smallest_drive)" "BANNED FAIL" "OAI211xp5_ASAP7_75t_L (series_stack) is not banned" \
	  "BANNED LIST FAIL")

MACROS_START ?= $(ECO_DIR)/frozen.def
check-macros-frozen:
	$(PYTHON) scripts/check_macros_frozen.py $(MACROS_START) $(ECO_DEF) --lef "$(MACRO_LEFS)"

# an ECO layout with one macro moved and another turned
check-macros-frozen-faults: | $(OWN_DIR)
	sed -f tests/cases/macro_moved.sed $(ECO_DEF) > $(OWN_DIR)/macro_moved.def
	! $(PYTHON) scripts/check_macros_frozen.py $(ECO_DIR)/frozen.def $(OWN_DIR)/macro_moved.def \
	  --lef "$(MACRO_LEFS)" > $(OWN_DIR)/macros_faults.log 2>&1
	$(call EXPECT_FAILURE,$(OWN_DIR)/macros_faults.log,"fakeram_256x128 999" "fakeram7_256x32 187212 114048 FN" \
	  "MACROS FAIL")

# the project's own checks on the ECO layout, insertion delay with the scaled rules; all run after a failure
ECO_OWN_DIR = $(BUILD)/checks-eco
check-eco-own:
	status=0; \
	$(MAKE) --no-print-directory -k check-banned check-banned-list check-macros-frozen || status=1; \
	$(MAKE) --no-print-directory -k check-insertion check-slvt check-outline check-scan-shift check-xprop \
	  OWN_DIR=$(ECO_OWN_DIR) CHECK_DEF=$(ECO_DEF) OUTLINE_DEF=$(ECO_DEF) SCAN_NETLIST=$(ECO_NETLIST) \
	  INSERTION_RULES=$(ECO_DIR)/rcx_eco.rules INSERTION_LAYER_RC=$(ECO_DIR)/layer_rc.tcl || status=1; \
	exit $$status

# each layer's capacitance on one long net of the frozen layout (of the grade's layout, with GRADE=1g), kit rules
# against scaled rules
LAYER_CAP_DEF ?= $(ECO_DIR)/frozen.def
LAYER_CAP_DIR ?= $(ECO_OWN_DIR)
ECO_RC_LEFS = $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef \
  asap7sc7p5t_28_R_1x_220121a.lef asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram7_256x32.lef \
  fakeregfile_64x64.lef)
LAYER_CAP = $(PYTHON) scripts/layer_cap.py --def $(LAYER_CAP_DEF) --lefs $(ECO_RC_LEFS) \
  --kit-rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules --threads $(CHECK_THREADS)
.PHONY: check-eco-rc check-eco-rc-faults
check-eco-rc:
	$(LAYER_CAP) --eco-rules $(ECO_DIR)/rcx_eco.rules --work $(LAYER_CAP_DIR)/layer_cap

# the kit's rules named as the scaled ones, which must fail on every layer
check-eco-rc-faults:
	mkdir -p $(LAYER_CAP_DIR)
	! $(LAYER_CAP) --eco-rules $(FLOW_HOME)/platforms/asap7/rcx_patterns.rules --work $(LAYER_CAP_DIR)/layer_cap_faults \
	  > $(LAYER_CAP_DIR)/layer_cap_faults.log 2>&1
	$(call EXPECT_FAILURE,$(LAYER_CAP_DIR)/layer_cap_faults.log,"M4: scaled over kit 1.0000" \
	  "M6: scaled over kit 1.0000" "LAYER CAP FAIL")

# The functional ECO's layout and netlist get the same checks, the macros against its own start, the four-state run
# on the patched RTL, the layer capacitance on its layout, its [frozen] exceptions and the hold of the patch's
# endpoints, which reads sign-off's output and so runs after it; all run after a failure. With ECO2_NAME=eco3 the
# same checks take jfe_eco3's files.
ECO2_OWN_DIR = $(BUILD)/checks-$(ECO2_NAME)
.PHONY: check-eco2-own
check-eco2-own:
	status=0; \
	$(MAKE) --no-print-directory -k check-banned check-banned-list check-macros-frozen BANNED_NETLIST=$(ECO2_DIR)/jfe.v \
	  MACROS_START=$(ECO2_DIR)/start.def ECO_DEF=$(ECO2_DIR)/jfe.def || status=1; \
	$(MAKE) --no-print-directory -k check-insertion check-slvt check-outline check-scan-shift check-eco-rc \
	  OWN_DIR=$(ECO2_OWN_DIR) CHECK_DEF=$(ECO2_DIR)/jfe.def OUTLINE_DEF=$(ECO2_DIR)/jfe.def SCAN_NETLIST=$(ECO2_DIR)/jfe.v \
	  INSERTION_RULES=$(ECO_DIR)/rcx_eco.rules INSERTION_LAYER_RC=$(ECO_DIR)/layer_rc.tcl \
	  LAYER_CAP_DEF=$(ECO2_DIR)/jfe.def LAYER_CAP_DIR=$(ECO2_OWN_DIR) || status=1; \
	$(MAKE) --no-print-directory eco2-sources && \
	  $(MAKE) --no-print-directory check-xprop OWN_DIR=$(ECO2_OWN_DIR) DESIGN_JSON=design_$(ECO2_NAME).json || status=1; \
	$(MAKE) --no-print-directory -k check-eco2-except check-eco2-except-faults check-patch-hold check-patch-hold-faults \
	  || status=1; \
	exit $$status

# The metal-only ECO's layout and netlist get the derivative's checks on its own files and RTL, the macros against
# the base, jfe's pin edges and order, and the spares in use against the stage's list, then the ECO's own checks;
# all run after a failure.
MECO_OWN_DIR = $(BUILD)/checks-meco
MECO_CHECK_FILES = OWN_DIR=$(MECO_OWN_DIR) DESIGN_JSON=design_slots6_meco.json CHECK_DEF=$(MECO_DIR)/jfe.def \
  OUTLINE_DEF=$(MECO_DIR)/jfe.def SCAN_NETLIST=$(MECO_DIR)/jfe.v BANNED_NETLIST=$(MECO_DIR)/jfe.v \
  MACROS_START=$(MECO_DIR)/start.def ECO_DEF=$(MECO_DIR)/jfe.def LAYER_CAP_DEF=$(MECO_DIR)/jfe.def \
  LAYER_CAP_DIR=$(MECO_OWN_DIR) INSERTION_SDC=flow/jfe_func.sdc
MECO_OWN_CHECKS = check-insertion check-slvt check-outline check-xprop check-scan-shift check-shadow-release \
  check-shadow-release-fault check-banned check-banned-list check-eco-rc check-macros-frozen
MECO_ECO_CHECKS = meco-patch-equiv check-meco-patch-faults check-meco-netlist check-meco-layout-faults \
  check-meco-bench-eight check-meco-bench-eight-faults check-meco-mutants check-meco-mutants-fault
.PHONY: check-meco-own
check-meco-own:
	status=0; \
	$(MAKE) --no-print-directory GRADE=slots6 meco-sources || status=1; \
	$(MAKE) --no-print-directory GRADE=slots6 -k $(MECO_CHECK_FILES) $(MECO_OWN_CHECKS) || status=1; \
	$(MAKE) --no-print-directory GRADE=slots6 -k check-pin-order FINAL_DIR=$(MECO_DIR) || status=1; \
	$(MAKE) --no-print-directory GRADE=slots6 -k check-meco-spares || status=1; \
	$(MAKE) --no-print-directory GRADE= -k $(MECO_ECO_CHECKS) || status=1; \
	exit $$status

# hold at FF of every endpoint of the functional ECO's patch, on sign-off's netlist, parasitics and constraints of
# the ECO at FF, against the 10 ps bar; and the same with the worst hold end of jfe_eco added, which must fail
PATCH_HOLD_NAME ?= jfe_$(ECO2_NAME)
PATCH_HOLD_LIBS ?= $(FAST_LIBS)
PATCH_HOLD_RUN = PATCH_HOLD_LIBS="$(PATCH_HOLD_LIBS)" PATCH_HOLD_NETLIST=$(BUILD)/signoff/$(PATCH_HOLD_NAME)/layout/final.v \
  PATCH_HOLD_SPEF=$(BUILD)/signoff/$(PATCH_HOLD_NAME)/parasitics/FF.spef \
  PATCH_HOLD_SDC=$(BUILD)/signoff/$(PATCH_HOLD_NAME)/timing/func/FF/effective.sdc PATCH_HOLD_BAR_PS=10 \
  sta -no_init -exit -threads $(CHECK_THREADS) scripts/check_patch_hold.tcl
.PHONY: check-patch-hold check-patch-hold-faults
PATCH_HOLD_DIR ?= $(ECO2_OWN_DIR)
check-patch-hold:
	mkdir -p $(PATCH_HOLD_DIR)
	PATCH_HOLD_ENDPOINTS=$(ECO2_DIR)/endpoints.txt $(PATCH_HOLD_RUN) > $(PATCH_HOLD_DIR)/patch_hold.log 2>&1 \
	  || { grep "^patch hold\|FAIL" $(PATCH_HOLD_DIR)/patch_hold.log; tail -3 $(PATCH_HOLD_DIR)/patch_hold.log; exit 1; }
	grep "^patch hold\|PASS" $(PATCH_HOLD_DIR)/patch_hold.log

check-patch-hold-faults:
	mkdir -p $(ECO2_OWN_DIR)
	! PATCH_HOLD_ENDPOINTS="$(ECO2_DIR)/endpoints.txt tests/cases/patch_hold_worst_end.txt" $(PATCH_HOLD_RUN) \
	  > $(ECO2_OWN_DIR)/patch_hold_faults.log 2>&1
	$(call EXPECT_FAILURE,$(ECO2_OWN_DIR)/patch_hold_faults.log,"u_journal.g_buffer[1].u_sram.u_ram/wd_in[114] at" \
	  "PATCH HOLD FAIL")

# the [frozen] exceptions of the ECO against the stage's list of changes, and a list with one more removed cell,
# which must fail
FROZEN_EXCEPT = $(PYTHON) scripts/frozen_except.py --check signoff/jfe_$(ECO2_NAME).toml
.PHONY: check-eco2-except check-eco2-except-faults
check-eco2-except:
	$(FROZEN_EXCEPT) --changes $(ECO2_DIR)/changes.csv

check-eco2-except-faults:
	mkdir -p $(ECO2_OWN_DIR)
	sed -f tests/cases/eco2_changes_extra.sed $(ECO2_DIR)/changes.csv > $(ECO2_OWN_DIR)/changes_extra.csv
	! $(FROZEN_EXCEPT) --changes $(ECO2_OWN_DIR)/changes_extra.csv > $(ECO2_OWN_DIR)/except_faults.log 2>&1
	$(call EXPECT_FAILURE,$(ECO2_OWN_DIR)/except_faults.log,"except: _99999_ is changed by the ECO but not listed" \
	  "EXCEPT FAIL")

# threshold runs on the leakage recovery's layout, and its components against the functional ECO's layout
LP_OWN_DIR = $(BUILD)/checks-lp
open_paren := (
close_paren := )
LP_DEF ?= $(BUILD)/lp/jfe.def
LP_BASE_DEF ?= $(ECO3_DIR)/jfe.def
VT_RUNS_DEF ?= $(LP_DEF)
VT_RUNS_LEFS = $(foreach flavour,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef)
VT_RUNS = $(PYTHON) scripts/vt_runs.py --lef $(VT_RUNS_LEFS) --
LP_COMPARE = $(PYTHON) scripts/lp_compare.py $(LP_BASE_DEF)
.PHONY: check-vt-runs check-vt-runs-faults check-lp-components check-lp-components-faults
$(LP_OWN_DIR):
	mkdir -p $@

check-vt-runs:
	$(VT_RUNS) $(VT_RUNS_DEF)

check-lp-components:
	$(LP_COMPARE) $(LP_DEF)

# The broken copies are made from jfe_eco3's layout, so that both fault targets run before the recovery
# exists. A copy with a band of rows swapped whole to RVT must pass both checks and count a swap in every class.
# One row in RVT but for its FILLERxp5 cells leaves one-site LVT islands.
check-vt-runs-faults: | $(LP_OWN_DIR)
	sed -f tests/cases/lp_rows_rvt.sed $(LP_BASE_DEF) > $(LP_OWN_DIR)/rows_rvt_vt.def
	$(VT_RUNS) $(LP_OWN_DIR)/rows_rvt_vt.def > $(LP_OWN_DIR)/vt_runs_rows.log 2>&1 \
	  || { tail -5 $(LP_OWN_DIR)/vt_runs_rows.log; exit 1; }
	sed -f tests/cases/vt_runs_island.sed $(LP_BASE_DEF) > $(LP_OWN_DIR)/vt_island.def
	! $(VT_RUNS) $(LP_OWN_DIR)/vt_island.def > $(LP_OWN_DIR)/vt_runs_faults.log 2>&1
	$(call EXPECT_FAILURE,$(LP_OWN_DIR)/vt_runs_faults.log,"vt runs: L run 0.054 um wide at" \
	  "100.440$(close_paren) in ROW_" "(FILLERxp5_ASAP7_75t_L)" "VT RUNS FAIL")

LP_FAULTS = fill_moved decap_removed drive_changed other_changes
check-lp-components-faults: | $(LP_OWN_DIR)
	sed -f tests/cases/lp_rows_rvt.sed $(LP_BASE_DEF) > $(LP_OWN_DIR)/rows_rvt.def
	$(LP_COMPARE) $(LP_OWN_DIR)/rows_rvt.def > $(LP_OWN_DIR)/lp_rows.log 2>&1 \
	  || { tail -5 $(LP_OWN_DIR)/lp_rows.log; exit 1; }
	test $$(grep -c -E '^  (combinational|sequential|physical) +[1-9]' $(LP_OWN_DIR)/lp_rows.log) -eq 3 \
	  || { cat $(LP_OWN_DIR)/lp_rows.log; echo "a class has no swap"; exit 1; }
	for fault in $(LP_FAULTS); do \
	  sed -f tests/cases/lp_rows_rvt.sed -f tests/cases/lp_$$fault.sed $(LP_BASE_DEF) > $(LP_OWN_DIR)/$$fault.def; \
	  ! $(LP_COMPARE) $(LP_OWN_DIR)/$$fault.def > $(LP_OWN_DIR)/lp_$$fault.log 2>&1 \
	    || { echo "$$fault passed"; exit 1; }; \
	done
	$(call EXPECT_FAILURE,$(LP_OWN_DIR)/lp_fill_moved.log,"(FILLER_ASAP7_75t_L) moved from PLACED" \
	  "to PLACED $(open_paren)0.999$(comma) ")
	$(call EXPECT_FAILURE,$(LP_OWN_DIR)/lp_decap_removed.log,"(DECAPx4_ASAP7_75t_L) removed from")
	$(call EXPECT_FAILURE,$(LP_OWN_DIR)/lp_drive_changed.log,"changed in drive: INVx2_ASAP7_75t_L to INVx3_ASAP7_75t_L")
	$(call EXPECT_FAILURE,$(LP_OWN_DIR)/lp_other_changes.log,"(DECAPx1_ASAP7_75t_L) added at" \
	  "(TAPCELL_ASAP7_75t_L) turned from N to FN" "changed in function: AND2x2_ASAP7_75t_L to OR2x2_ASAP7_75t_L" \
	  "changed in flavour from L to SL: AO221x1_ASAP7_75t_L to AO221x1_ASAP7_75t_SL" "LP COMPONENTS FAIL")

# setup and hold of the scan chain's pass through the lockup latch in shift, at SS and FF, on sign-off's
# extracted parasitics of the named configuration (a report for the run record, not a check)
LOCKUP_NAME ?= jfe
LOCKUP_NETLIST ?= $(FINAL_DIR)/jfe.v
LOCKUP_LIBS = $(foreach group,AO INVBUF OA SIMPLE,$(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_LVT_$(1)_nldm_*.lib.gz)) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_LVT_$(1)_nldm_220123.lib $(foreach macro,fakeram_256x128 fakeram7_256x32 fakeregfile_64x64,$(LIB_DIR)/$(macro).lib)
LOCKUP_RUN = LOCKUP_CORNER=$(1) LOCKUP_DIR=$(OWN_DIR) LOCKUP_LIBS="$(call LOCKUP_LIBS,$(1))" LOCKUP_NETLIST=$(LOCKUP_NETLIST) \
  LOCKUP_SPEF=$(BUILD)/signoff/$(LOCKUP_NAME)/parasitics/$(1).spef LOCKUP_SDC=flow/jfe_shift.sdc \
  sta -no_init -exit -threads $(CHECK_THREADS) scripts/report_lockup.tcl > $(OWN_DIR)/lockup_$(LOCKUP_NAME)_$(1).log 2>&1 \
  || { tail -5 $(OWN_DIR)/lockup_$(LOCKUP_NAME)_$(1).log; exit 1; }
.PHONY: report-lockup
report-lockup: | $(OWN_DIR)
	$(call LOCKUP_RUN,SS)
	$(call LOCKUP_RUN,FF)
	grep -h '^lockup ' $(OWN_DIR)/lockup_$(LOCKUP_NAME)_SS.log $(OWN_DIR)/lockup_$(LOCKUP_NAME)_FF.log

# the derivative's testbench patch at eight slots and on the fill mutant
include scripts/slots6_bench.mk

# Leakage recovery: jfe_lp against jfe_eco3, whose routed database it starts from. Each database is extracted with
# the scaled rules in a session of its own, and each mode is then timed at one corner in a session of its own. A
# sign-off folder holds a run with the clocks and power checks, the whole run or one with --only clocks,power.
LP_BEFORE_NAME ?= jfe_eco3
LP_AFTER_NAME ?= jfe_lp
LP_BEFORE_DB ?= $(ECO3_DIR)/jfe.odb
LP_AFTER_DB ?= $(BUILD)/lp/jfe.odb
LP_BEFORE_DEF ?= $(ECO3_DIR)/jfe.def
LP_AFTER_DEF ?= $(BUILD)/lp/jfe.def
LP_BEFORE_SIGNOFF ?= $(BUILD)/signoff/$(LP_BEFORE_NAME)
LP_AFTER_SIGNOFF ?= $(BUILD)/signoff/$(LP_AFTER_NAME)
LP_CHECK_DIR ?= $(BUILD)/checks-lp
LP_MACROS = fakeram_256x128 fakeram7_256x32 fakeregfile_64x64
LP_HOLD_BAR_PS = 10
LP_HOLD_LIST_PS = 12
LP_CLOCK_TOLERANCE_PS = 1
LP_INSERTION_CAP_PS = 350
LP_LEAKAGE_RATIO = 0.5
LP_CLOCK = $(PYTHON) scripts/lp_clock.py
LP_HOLD = $(PYTHON) scripts/lp_hold.py --bar $(LP_HOLD_BAR_PS) --list $(LP_HOLD_LIST_PS)
LP_LEAKAGE = $(PYTHON) scripts/lp_leakage.py

# the cells' libraries of a corner, $(1), in both flavours or those named in $(2), and the same with the macros'
# typical-only views
# The kit ships the RVT cells of the SIMPLE group at FF in two equal files, so one file a group is read.
LP_CELL_LIBS = $(foreach vt,$(or $(2),LVT RVT),$(foreach group,AO INVBUF OA SIMPLE,\
  $(firstword $(sort $(wildcard $(LIB_DIR)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib.gz)))) \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
LP_LIBS = $(call LP_CELL_LIBS,$(1)) $(foreach macro,$(LP_MACROS),$(LIB_DIR)/$(macro).lib)

# a session, $(1), logged as $(2); the extraction of a side, $(1) (before or after), from its database, $(2); and a
# timing session of a side, $(1), on its database, $(2), in the phase $(3), mode $(4) and corner $(5), with the
# settings $(6)
LP_STEP = $(1) > $(LP_CHECK_DIR)/$(2).log 2>&1 || { tail -20 $(LP_CHECK_DIR)/$(2).log; exit 1; }
LP_EXTRACT = test -f $(2) || { echo "no database $(2)"; exit 1; }; \
  $(call LP_STEP,$(call LP_CHECK_RUN,extract,$(2),LP_RULES=$(abspath $(ECO_DIR))/rcx_eco.rules \
  LP_OUT=$(abspath $(LP_CHECK_DIR))/$(1).spef),$(1)_extract)
LP_SESSION = $(call LP_STEP,$(call LP_CHECK_RUN,$(3),$(2),LP_SPEF=$(abspath $(LP_CHECK_DIR))/$(1).spef LP_LIBS="$(call LP_LIBS,$(5))" \
  LP_SDC=$(CURDIR)/flow/jfe_$(4).sdc LP_MODE=$(4) LP_CORNER=$(5) LP_OUT=$(abspath $(LP_CHECK_DIR))/$(1)_$(3)_$(4)_$(5).txt \
  $(6)),$(1)_$(3)_$(4)_$(5))
LP_HOLD_SESSION = $(call LP_SESSION,after,$(LP_AFTER_DB),hold,$(1),FF,LP_LIST_PS=$(LP_HOLD_LIST_PS))
LP_POWER_SESSION = $(call LP_SESSION,$(1),$(2),power,func,SS,LP_CELLS=$(abspath $(LP_CHECK_DIR))/$(1)_cells_func_SS.txt)

.PHONY: check-lp check-lp-faults check-lp-clock check-lp-clock-faults check-lp-hold check-lp-hold-faults \
  check-lp-leakage check-lp-leakage-faults
check-lp:
	status=0; \
	$(MAKE) --no-print-directory -k check-lp-clock check-lp-hold check-lp-leakage || status=1; \
	exit $$status

check-lp-faults: check-lp-clock-faults check-lp-hold-faults check-lp-leakage-faults

# insertion delay, clock skew and port register skew after within the tolerance of those before, and insertion
# under the cap; the insertion check runs on each DEF with the scaled rules
LP_INSERTION = $(MAKE) --no-print-directory check-insertion INSERTION_SDC=flow/jfe_func.sdc \
  INSERTION_RULES=$(ECO_DIR)/rcx_eco.rules INSERTION_LAYER_RC=$(ECO_DIR)/layer_rc.tcl
check-lp-clock:
	mkdir -p $(LP_CHECK_DIR)
	$(LP_INSERTION) OWN_DIR=$(LP_CHECK_DIR)/insertion_before CHECK_DEF=$(LP_BEFORE_DEF)
	$(LP_INSERTION) OWN_DIR=$(LP_CHECK_DIR)/insertion_after CHECK_DEF=$(LP_AFTER_DEF)
	$(LP_CLOCK) collect --insertion $(LP_CHECK_DIR)/insertion_before/insertion.log --signoff $(LP_BEFORE_SIGNOFF)/report.json \
	  --name $(LP_BEFORE_NAME) --out $(LP_CHECK_DIR)/clock_before.txt
	$(LP_CLOCK) collect --insertion $(LP_CHECK_DIR)/insertion_after/insertion.log --signoff $(LP_AFTER_SIGNOFF)/report.json \
	  --name $(LP_AFTER_NAME) --out $(LP_CHECK_DIR)/clock_after.txt
	$(LP_CLOCK) compare --before $(LP_CHECK_DIR)/clock_before.txt --after $(LP_CHECK_DIR)/clock_after.txt \
	  --before-name $(LP_BEFORE_NAME) --after-name $(LP_AFTER_NAME) --tolerance $(LP_CLOCK_TOLERANCE_PS) \
	  --cap $(LP_INSERTION_CAP_PS)

# figures whose port register skew moved by 1.6 ps and whose insertion delay is 352 ps
check-lp-clock-faults:
	mkdir -p $(LP_CHECK_DIR)
	! $(LP_CLOCK) compare --before tests/cases/lp_clock_before.txt --after tests/cases/lp_clock_after.txt \
	  --tolerance $(LP_CLOCK_TOLERANCE_PS) --cap $(LP_INSERTION_CAP_PS) > $(LP_CHECK_DIR)/clock_faults.log 2>&1
	$(call EXPECT_FAILURE,$(LP_CHECK_DIR)/clock_faults.log,"port_skew_ps moved by +1.60 ps" \
	  "insertion_latest_ps moved by +67.90 ps" "insertion delay of after is 352.00 ps" "CLOCK CHECK FAIL")

# hold at FF of every endpoint after, in both modes
check-lp-hold:
	mkdir -p $(LP_CHECK_DIR)
	$(call LP_EXTRACT,after,$(LP_AFTER_DB))
	$(call LP_HOLD_SESSION,func)
	$(call LP_HOLD_SESSION,shift)
	$(LP_HOLD) $(LP_CHECK_DIR)/after_hold_func_FF.txt $(LP_CHECK_DIR)/after_hold_shift_FF.txt --name $(LP_AFTER_NAME) \
	  --out $(LP_CHECK_DIR)/hold_ends.txt

# lists with an end at 8.41 ps in shift and a line cut short, and a session on the database before without the
# LVT cells' libraries
check-lp-hold-faults:
	mkdir -p $(LP_CHECK_DIR)
	! $(LP_HOLD) tests/cases/lp_hold_func.txt tests/cases/lp_hold_shift_low.txt --out $(LP_CHECK_DIR)/hold_faults.txt \
	  > $(LP_CHECK_DIR)/hold_faults.log 2>&1
	$(call EXPECT_FAILURE,$(LP_CHECK_DIR)/hold_faults.log,"at 8.41 ps in shift$(comma) below 10 ps" "line not understood" \
	  "HOLD ENDS FAIL")
	$(call LP_EXTRACT,before,$(LP_BEFORE_DB))
	! $(call LP_CHECK_RUN,hold,$(LP_BEFORE_DB),LP_SPEF=$(abspath $(LP_CHECK_DIR))/before.spef \
	  LP_LIBS="$(call LP_CELL_LIBS,FF,RVT) $(foreach macro,$(LP_MACROS),$(LIB_DIR)/$(macro).lib)" \
	  LP_SDC=$(CURDIR)/flow/jfe_func.sdc LP_MODE=func LP_CORNER=FF LP_LIST_PS=$(LP_HOLD_LIST_PS) \
	  LP_OUT=$(abspath $(LP_CHECK_DIR))/hold_faults_unviewed.txt) > $(LP_CHECK_DIR)/hold_faults_unviewed.log 2>&1
	test ! -e $(LP_CHECK_DIR)/hold_faults_unviewed.txt
	$(call EXPECT_FAILURE,$(LP_CHECK_DIR)/hold_faults_unviewed.log,"cells have no Liberty view at FF")

# leakage of the standard cells and macros before and after, at TT from sign-off and at SS and 100 C from a
# session of each database in functional mode
check-lp-leakage:
	mkdir -p $(LP_CHECK_DIR)
	$(call LP_EXTRACT,before,$(LP_BEFORE_DB))
	$(call LP_EXTRACT,after,$(LP_AFTER_DB))
	$(call LP_POWER_SESSION,before,$(LP_BEFORE_DB))
	$(call LP_POWER_SESSION,after,$(LP_AFTER_DB))
	$(LP_LEAKAGE) table --power $(LP_CHECK_DIR)/before_power_func_SS.txt --cells $(LP_CHECK_DIR)/before_cells_func_SS.txt \
	  --out $(LP_CHECK_DIR)/before_instances_SS.tsv
	$(LP_LEAKAGE) table --power $(LP_CHECK_DIR)/after_power_func_SS.txt --cells $(LP_CHECK_DIR)/after_cells_func_SS.txt \
	  --out $(LP_CHECK_DIR)/after_instances_SS.tsv
	$(LP_LEAKAGE) report --before-name $(LP_BEFORE_NAME) --after-name $(LP_AFTER_NAME) \
	  --tt-before $(LP_BEFORE_SIGNOFF)/power/instances.tsv --tt-after $(LP_AFTER_SIGNOFF)/power/instances.tsv \
	  --tt-before-report $(LP_BEFORE_SIGNOFF)/report.json --tt-after-report $(LP_AFTER_SIGNOFF)/report.json \
	  --ss-before $(LP_CHECK_DIR)/before_instances_SS.tsv --ss-after $(LP_CHECK_DIR)/after_instances_SS.tsv \
	  --ss-libs $(call LP_CELL_LIBS,SS) --ss-temperature 100 --macros $(LP_MACROS) --most $(LP_LEAKAGE_RATIO) \
	  --out $(LP_CHECK_DIR)/leakage.txt

# a pair whose cells leak 0.6 times as much after and whose total power rises, and a library at 25 C given as SS
LP_TT_LIB = $(firstword $(wildcard $(LIB_DIR)/asap7sc7p5t_INVBUF_LVT_TT_nldm_*.lib.gz))
check-lp-leakage-faults:
	mkdir -p $(LP_CHECK_DIR)
	! $(LP_LEAKAGE) report --before-name before --after-name after \
	  --tt-before tests/cases/lp_leakage_before.tsv --tt-after tests/cases/lp_leakage_after.tsv \
	  --tt-before-report tests/cases/lp_leakage_before.json --tt-after-report tests/cases/lp_leakage_after.json \
	  --ss-before tests/cases/lp_leakage_before.tsv --ss-after tests/cases/lp_leakage_after.tsv \
	  --ss-libs $(call LP_CELL_LIBS,SS) $(LP_TT_LIB) --ss-temperature 100 --macros $(LP_MACROS) \
	  --most $(LP_LEAKAGE_RATIO) --out $(LP_CHECK_DIR)/leakage_faults.txt > $(LP_CHECK_DIR)/leakage_faults.log 2>&1
	$(call EXPECT_FAILURE,$(LP_CHECK_DIR)/leakage_faults.log,"standard cells leak 0.6000 times as much after at TT" \
	  "standard cells leak 0.6000 times as much after at SS" "total power at TT is 80.1000 mW after" \
	  "is at 25 C$(comma) not 100 C" "LEAKAGE FAIL")

# The leakage recovery's layout and netlist get the functional ECO's checks on its own files, the macros against
# its start, the endpoints of both functional patches from its own sign-off run, then the recovery's own checks;
# all run after a failure. The functional ECO's [frozen] exceptions belong to that configuration and are not run here, nor is the
# patch hold's fault case, whose end at +3.7 ps the recovery lifts.
LP_LAYOUT_DIR = $(BUILD)/lp
LP_OWN_CHECKS = check-vt-runs check-vt-runs-faults check-lp-components check-lp-components-faults check-lp-refusals \
  check-lp check-lp-faults
.PHONY: check-lp-own
check-lp-own:
	status=0; \
	$(MAKE) --no-print-directory -k check-banned check-banned-list check-macros-frozen \
	  BANNED_NETLIST=$(LP_LAYOUT_DIR)/jfe.v MACROS_START=$(LP_LAYOUT_DIR)/start.def ECO_DEF=$(LP_LAYOUT_DIR)/jfe.def \
	  || status=1; \
	$(MAKE) --no-print-directory -k check-insertion check-slvt check-outline check-scan-shift check-eco-rc \
	  OWN_DIR=$(LP_OWN_DIR) CHECK_DEF=$(LP_LAYOUT_DIR)/jfe.def OUTLINE_DEF=$(LP_LAYOUT_DIR)/jfe.def \
	  SCAN_NETLIST=$(LP_LAYOUT_DIR)/jfe.v INSERTION_RULES=$(ECO_DIR)/rcx_eco.rules \
	  INSERTION_LAYER_RC=$(ECO_DIR)/layer_rc.tcl LAYER_CAP_DEF=$(LP_LAYOUT_DIR)/jfe.def LAYER_CAP_DIR=$(LP_OWN_DIR) \
	  || status=1; \
	$(MAKE) --no-print-directory eco3-sources && \
	  $(MAKE) --no-print-directory check-xprop OWN_DIR=$(LP_OWN_DIR) DESIGN_JSON=design_eco3.json || status=1; \
	$(MAKE) --no-print-directory -k check-patch-hold PATCH_HOLD_NAME=jfe_lp \
	  PATCH_HOLD_LIBS="$(call LP_LIBS,FF)" PATCH_HOLD_DIR=$(LP_OWN_DIR) || status=1; \
	$(MAKE) --no-print-directory -k check-patch-hold ECO2_NAME=eco3 PATCH_HOLD_NAME=jfe_lp \
	  PATCH_HOLD_LIBS="$(call LP_LIBS,FF)" PATCH_HOLD_DIR=$(LP_OWN_DIR)/eco3 || status=1; \
	$(MAKE) --no-print-directory -k $(LP_OWN_CHECKS) || status=1; \
	exit $$status
