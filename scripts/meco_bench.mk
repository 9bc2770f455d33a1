MECO_BENCH_DIR = $(BUILD)/meco/bench
MECO_JSON = design_slots6_meco.json
MECO_RTL := $(call JSON_FILES,$(MECO_JSON),["files"])
MECO_TB := $(call JSON_FILES,$(MECO_JSON),["bench"]["files"])
MECO_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("$(MECO_JSON)"))["bench"]["plusargs"]))')

.PHONY: check-meco-bench-eight check-meco-bench-eight-faults check-meco-mutants check-meco-mutants-fault

# At eight slots the bench with the CAPABILITY patch runs on the corrected RTL with the CAPABILITY RTL patch, and the
# correction's bench on the corrected RTL alone. Every run must pass on each. Every run but regs must print the same
# lines on each (notes, figures, errors, the end cycle count and the verdict). regs is left out of the comparison,
# because the correction's bench reads 0x003C as an unmapped address. MECO_EIGHT_SED edits the CAPABILITY bench
# before it runs.
MECO_EIGHT_DIR ?= $(MECO_BENCH_DIR)/eight
MECO_EIGHT_RUNS ?= $(MECO_RUNS)
MECO_EIGHT_SED ?=
MECO_EIGHT_RTL_PATCHES ?= eco/jfe_slots6_meco_rtl.patch
MECO_EIGHT_TB = $(addprefix $(MECO_EIGHT_DIR)/patched/tb/,$(notdir $(MECO_TB)))
check-meco-bench-eight: eco3-sources meco-sources
	rm -rf $(MECO_EIGHT_DIR) && mkdir -p $(MECO_EIGHT_DIR)/patched/rtl $(MECO_EIGHT_DIR)/patched/tb $(MECO_EIGHT_DIR)/eco2
	cp $(ECO2_RTL) $(MECO_EIGHT_DIR)/patched/rtl/
	for patch in $(MECO_EIGHT_RTL_PATCHES); do \
	  patch -s --fuzz=0 --no-backup-if-mismatch -d $(MECO_EIGHT_DIR)/patched -p1 < $$patch || { echo "$$patch does not apply"; exit 1; }; \
	done
	grep -q '^ *localparam int SLOTS_DEFAULT = 8;' $(MECO_EIGHT_DIR)/patched/rtl/jfe_pkg.sv \
	  || { echo "the corrected package does not set SLOTS_DEFAULT to 8"; exit 1; }
	cp $(MECO_TB) $(MECO_EIGHT_DIR)/patched/tb/
	$(if $(MECO_EIGHT_SED),sed -i -f $(MECO_EIGHT_SED) $(MECO_EIGHT_DIR)/patched/tb/jfe_tb.sv)
	printf '%s\n' $(abspath $(addprefix $(MECO_EIGHT_DIR)/patched/rtl/,$(notdir $(ECO2_RTL))) $(BENCH_MODELS) $(MECO_EIGHT_TB)) \
	  > $(MECO_EIGHT_DIR)/patched/files.f
	printf '%s\n' $(abspath $(ECO2_RTL) $(BENCH_MODELS) $(ECO2_TB)) > $(MECO_EIGHT_DIR)/eco2/files.f
	status=0; \
	echo "CAPABILITY bench on the corrected RTL with CAPABILITY:"; \
	( $(call SLOTS6_RUN_ALL,$(MECO_EIGHT_DIR)/patched,$(MECO_EIGHT_RUNS)) ) || status=1; \
	echo "correction's bench on the corrected RTL:"; \
	( $(call SLOTS6_RUN_ALL,$(MECO_EIGHT_DIR)/eco2,$(MECO_EIGHT_RUNS)) ) || status=1; \
	compared=0; \
	for run in $(MECO_EIGHT_RUNS); do \
	  name=$$(echo $$run | sed -e 's/^+test=//' -e 's/,.*//'); \
	  for side in patched eco2; do \
	    grep -E '^(note:|FIGURE|ERROR|BENCH) ' $(MECO_EIGHT_DIR)/$$side/$$name.log > $(MECO_EIGHT_DIR)/$$side/$$name.out; \
	    grep -q ', 8 slots$$' $(MECO_EIGHT_DIR)/$$side/$$name.out || { echo "$$name: not run at eight slots"; status=1; }; \
	  done; \
	  if [ $$name = regs ]; then \
	    echo "regs: not compared, 0x003C is CAPABILITY in one bench and unmapped in the other"; \
	  elif cmp -s $(MECO_EIGHT_DIR)/patched/$$name.out $(MECO_EIGHT_DIR)/eco2/$$name.out; then \
	    compared=$$((compared + 1)); \
	    echo "$$name: same at eight slots, $$(wc -l < $(MECO_EIGHT_DIR)/eco2/$$name.out) lines, $$(grep -o '^note: [0-9]* core cycles' $(MECO_EIGHT_DIR)/eco2/$$name.out | cut -c7-), $$(grep -c '^FIGURE' $(MECO_EIGHT_DIR)/eco2/$$name.out) FIGURE lines"; \
	  else \
	    echo "$$name: bench output differs at eight slots"; \
	    diff $(MECO_EIGHT_DIR)/eco2/$$name.out $(MECO_EIGHT_DIR)/patched/$$name.out | head -6; \
	    status=1; \
	  fi; \
	done; \
	test $$compared -gt 0 || { echo "no run compared"; status=1; }; \
	test $$status -eq 0 || { echo "MECO BENCH EIGHT FAIL"; exit 1; }
	@echo "MECO BENCH EIGHT PASS"

# The comparison must fail when a CAPABILITY read is added to the start of every run, which shifts each run by the
# access, and when the CAPABILITY RTL patch is left out, so that the regs run reads zero at 0x003C.
MECO_EIGHT_FAULT_DIR = $(MECO_BENCH_DIR)/eight_faults
check-meco-bench-eight-faults: eco3-sources meco-sources
	rm -rf $(MECO_EIGHT_FAULT_DIR) && mkdir -p $(MECO_EIGHT_FAULT_DIR)
	! $(MAKE) --no-print-directory check-meco-bench-eight MECO_EIGHT_DIR=$(MECO_EIGHT_FAULT_DIR)/start_read \
	  MECO_EIGHT_RUNS=+test=latency$(comma)+seed=1 MECO_EIGHT_SED=tests/cases/meco_bench_start_read.sed \
	  > $(MECO_EIGHT_FAULT_DIR)/start_read.log 2>&1
	$(call EXPECT_FAILURE,$(MECO_EIGHT_FAULT_DIR)/start_read.log,"latency: bench output differs at eight slots" \
	  "MECO BENCH EIGHT FAIL")
	! $(MAKE) --no-print-directory check-meco-bench-eight MECO_EIGHT_DIR=$(MECO_EIGHT_FAULT_DIR)/no_register \
	  MECO_EIGHT_RUNS="+test=latency$(comma)+seed=1 +test=regs$(comma)+seed=1" MECO_EIGHT_RTL_PATCHES= \
	  > $(MECO_EIGHT_FAULT_DIR)/no_register.log 2>&1
	$(call EXPECT_FAILURE,$(MECO_EIGHT_FAULT_DIR)/no_register.log,"CAPABILITY: register 003c reads 00000000$(comma) expected 00000008" \
	  "MECO BENCH EIGHT FAIL")

# The regs run on copies of the CAPABILITY sources with one mutant each, and every run on an unmutated copy made the
# same way. A mutant counts as caught only if its regs run fails with the error named beside it. MECO_MUTANT_SED
# edits the bench before it runs.
MECO_MUTANT_DIR ?= $(MECO_BENCH_DIR)/mutants
MECO_MUTANT_SED ?=
MECO_MUTANT_TB = $(addprefix $(MECO_MUTANT_DIR)/tb/,$(notdir $(MECO_TB)))
MECO_MUTANT_COPY = rm -rf $(1) && mkdir -p $(1)/rtl && cp $(MECO_RTL) $(1)/rtl/ \
  && printf '%s\n' $(abspath $(addprefix $(1)/rtl/,$(notdir $(MECO_RTL))) $(BENCH_MODELS) $(MECO_MUTANT_TB)) > $(1)/files.f
define MECO_MUTANT_RUN
$(call MECO_MUTANT_COPY,$(MECO_MUTANT_DIR)/$(1))
patch -s --fuzz=0 -d $(MECO_MUTANT_DIR)/$(1) -p1 < tests/cases/meco_mutant_$(1).patch
$(call BENCH_PATCH_RUN,$(MECO_MUTANT_DIR)/$(1),+test=regs +seed=1,regs) || true
tail -n 1 $(MECO_MUTANT_DIR)/$(1)/regs.log | grep '^BENCH FAIL' || { echo "$(1): regs run not failed"; echo "MECO MUTANTS FAIL"; exit 1; }
$(call EXPECT_FAILURE,$(MECO_MUTANT_DIR)/$(1)/regs.log,"$(2)")
echo "$(1): $$(grep -m 1 '^ERROR' $(MECO_MUTANT_DIR)/$(1)/regs.log)"
endef
check-meco-mutants: meco-sources
	rm -rf $(MECO_MUTANT_DIR) && mkdir -p $(MECO_MUTANT_DIR)/tb
	cp $(MECO_TB) $(MECO_MUTANT_DIR)/tb/
	$(if $(MECO_MUTANT_SED),sed -i -f $(MECO_MUTANT_SED) $(MECO_MUTANT_DIR)/tb/jfe_tb.sv)
	$(call MECO_MUTANT_COPY,$(MECO_MUTANT_DIR)/unmutated)
	( $(call SLOTS6_RUN_ALL,$(MECO_MUTANT_DIR)/unmutated,$(MECO_RUNS)) ) || { echo "MECO MUTANTS FAIL"; exit 1; }
	$(call MECO_MUTANT_RUN,address_moved,CAPABILITY: register 003c reads 00000000$(comma) expected 00000006)
	$(call MECO_MUTANT_RUN,address_alias,unmapped address beside CAPABILITY: register 013c reads 00000006$(comma) expected 00000000)
	$(call MECO_MUTANT_RUN,value_eight,CAPABILITY: register 003c reads 00000008$(comma) expected 00000006)
	$(call MECO_MUTANT_RUN,value_less_one,CAPABILITY: register 003c reads 00000005$(comma) expected 00000006)
	@echo "MECO MUTANTS PASS"

# the same with a bench that checks only the low byte's neighbours of 0x003C, on which the alias mutant survives
MECO_MUTANT_FAULT_DIR = $(MECO_BENCH_DIR)/mutants_fault
check-meco-mutants-fault: meco-sources
	mkdir -p $(MECO_BENCH_DIR)
	! $(MAKE) --no-print-directory check-meco-mutants MECO_MUTANT_DIR=$(MECO_MUTANT_FAULT_DIR) \
	  MECO_MUTANT_SED=tests/cases/meco_bench_low_byte_only.sed > $(MECO_BENCH_DIR)/mutants_fault.log 2>&1
	$(call EXPECT_FAILURE,$(MECO_BENCH_DIR)/mutants_fault.log,"address_alias: regs run not failed" "MECO MUTANTS FAIL")
