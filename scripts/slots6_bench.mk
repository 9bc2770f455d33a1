SLOTS6_BENCH_DIR = $(BUILD)/slots6/bench
SLOTS6_JSON = design_slots6.json
ECO2_JSON = design_eco3.json
BENCH_MODELS = $(wildcard tb/models/*.sv)

# file lists of the derivative and of the functional ECO: $(call JSON_FILES,DESIGN,KEYS)
JSON_FILES = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))$(2)))')
SLOTS6_RTL := $(call JSON_FILES,$(SLOTS6_JSON),["files"])
SLOTS6_TB := $(call JSON_FILES,$(SLOTS6_JSON),["bench"]["files"])
ECO2_RTL := $(call JSON_FILES,$(ECO2_JSON),["files"])
ECO2_TB := $(call JSON_FILES,$(ECO2_JSON),["bench"]["files"])
SLOTS6_RUNS := $(shell $(PYTHON) -c 'import json; print(" ".join(p.replace(" ", ",") for p in json.load(open("$(SLOTS6_JSON)"))["bench"]["plusargs"]))')
SLOTS6_SECONDS := $(shell $(PYTHON) -c 'import json; print(json.load(open("$(SLOTS6_JSON)"))["bench"]["seconds"])')

# Every run named, on the file list in FOLDER, with its verdict, exit code and time in FOLDER/times.txt. It fails
# when a run does not end in BENCH PASS with exit 0, and the bench exits 0 after a failure, so the last line of
# each log is read: $(call SLOTS6_RUN_ALL,FOLDER,RUNS)
define SLOTS6_RUN_ALL
test -n "$(strip $(2))" || { echo "no bench runs named in $(SLOTS6_JSON)"; exit 1; }; \
rm -f $(1)/times.txt; \
status=0; \
for run in $(2); do \
  name=$$(echo $$run | sed -e 's/^+test=//' -e 's/,.*//'); \
  plusargs=$$(echo $$run | tr '$(comma)' ' '); \
  start=$$(date +%s.%N); \
  $(call BENCH_PATCH_RUN,$(1),$$plusargs,$$name); \
  code=$$?; \
  seconds=$$(awk -v start=$$start -v end=$$(date +%s.%N) 'BEGIN { printf "%.2f", end - start }'); \
  result=$$(tail -n 1 $(1)/$$name.log); \
  echo "$$name $$seconds $$code $$result" >> $(1)/times.txt; \
  printf '%-11s %6s s  %s (exit %s)\n' $$name: $$seconds "$$result" $$code; \
  test $$code -eq 0 -a "$$result" = "BENCH PASS" || { grep -m 3 '^ERROR' $(1)/$$name.log; status=1; }; \
done; \
awk '{ total += $$2 } END { printf "%d runs in %.2f s\n", NR, total }' $(1)/times.txt; \
test $$status -eq 0
endef

.PHONY: check-slots6-bench check-slots6-bench-eight check-slots6-bench-eight-fault check-slots6-fill-mutant

# the derivative's runs on its six-slot sources, within the design file's time for all of them
SLOTS6_SIX_DIR = $(SLOTS6_BENCH_DIR)/six
check-slots6-bench: slots6-sources
	rm -rf $(SLOTS6_SIX_DIR) && mkdir -p $(SLOTS6_SIX_DIR)
	printf '%s\n' $(abspath $(SLOTS6_RTL) $(BENCH_MODELS) $(SLOTS6_TB)) > $(SLOTS6_SIX_DIR)/files.f
	( $(call SLOTS6_RUN_ALL,$(SLOTS6_SIX_DIR),$(SLOTS6_RUNS)) ) || { echo "SLOTS6 BENCH FAIL"; exit 1; }
	awk -v limit=$(SLOTS6_SECONDS) '{ total += $$2 } END { if (total > limit) { printf "runs took %.2f s, over %d s\n", total, limit; exit 1 } }' \
	  $(SLOTS6_SIX_DIR)/times.txt || { echo "SLOTS6 BENCH FAIL"; exit 1; }
	@echo "SLOTS6 BENCH PASS"

# At eight slots the derivative's bench must run as the correction's bench alone does. Both run on the corrected
# eight-slot RTL, and every line that the bench prints (notes, figures, errors, the end cycle count and the verdict)
# must be the same in each run. SLOTS6_EIGHT_SED edits the derivative's bench before it runs.
SLOTS6_EIGHT_DIR ?= $(SLOTS6_BENCH_DIR)/eight
SLOTS6_EIGHT_RUNS ?= $(SLOTS6_RUNS)
SLOTS6_EIGHT_SED ?=
SLOTS6_EIGHT_TB = $(addprefix $(SLOTS6_EIGHT_DIR)/patched/tb/,$(notdir $(SLOTS6_TB)))
check-slots6-bench-eight: slots6-sources
	rm -rf $(SLOTS6_EIGHT_DIR) && mkdir -p $(SLOTS6_EIGHT_DIR)/patched/tb $(SLOTS6_EIGHT_DIR)/eco2
	cp $(SLOTS6_TB) $(SLOTS6_EIGHT_DIR)/patched/tb/
	$(if $(SLOTS6_EIGHT_SED),sed -i -f $(SLOTS6_EIGHT_SED) $(SLOTS6_EIGHT_DIR)/patched/tb/jfe_tb.sv)
	printf '%s\n' $(abspath $(ECO2_RTL) $(BENCH_MODELS) $(SLOTS6_EIGHT_TB)) > $(SLOTS6_EIGHT_DIR)/patched/files.f
	printf '%s\n' $(abspath $(ECO2_RTL) $(BENCH_MODELS) $(ECO2_TB)) > $(SLOTS6_EIGHT_DIR)/eco2/files.f
	status=0; \
	echo "derivative's bench:"; \
	( $(call SLOTS6_RUN_ALL,$(SLOTS6_EIGHT_DIR)/patched,$(SLOTS6_EIGHT_RUNS)) ) || status=1; \
	echo "correction's bench:"; \
	( $(call SLOTS6_RUN_ALL,$(SLOTS6_EIGHT_DIR)/eco2,$(SLOTS6_EIGHT_RUNS)) ) || status=1; \
	for run in $(SLOTS6_EIGHT_RUNS); do \
	  name=$$(echo $$run | sed -e 's/^+test=//' -e 's/,.*//'); \
	  for side in patched eco2; do \
	    grep -E '^(note:|FIGURE|ERROR|BENCH) ' $(SLOTS6_EIGHT_DIR)/$$side/$$name.log > $(SLOTS6_EIGHT_DIR)/$$side/$$name.out; \
	    grep -q ', 8 slots$$' $(SLOTS6_EIGHT_DIR)/$$side/$$name.out || { echo "$$name: not run at eight slots"; status=1; }; \
	  done; \
	  if cmp -s $(SLOTS6_EIGHT_DIR)/patched/$$name.out $(SLOTS6_EIGHT_DIR)/eco2/$$name.out; then \
	    echo "$$name: same at eight slots, $$(wc -l < $(SLOTS6_EIGHT_DIR)/eco2/$$name.out) lines, $$(grep -o '^note: [0-9]* core cycles' $(SLOTS6_EIGHT_DIR)/eco2/$$name.out | cut -c7-), $$(grep -c '^FIGURE' $(SLOTS6_EIGHT_DIR)/eco2/$$name.out) FIGURE lines"; \
	  else \
	    echo "$$name: bench output differs at eight slots"; \
	    diff $(SLOTS6_EIGHT_DIR)/eco2/$$name.out $(SLOTS6_EIGHT_DIR)/patched/$$name.out | head -6; \
	    status=1; \
	  fi; \
	done; \
	test $$status -eq 0 || { echo "SLOTS6 BENCH EIGHT FAIL"; exit 1; }
	@echo "SLOTS6 BENCH EIGHT PASS"

# the same comparison of the latency run with the derivative's bench made to wait one cycle longer, which must fail
SLOTS6_EIGHT_FAULT_DIR = $(SLOTS6_BENCH_DIR)/eight_fault
check-slots6-bench-eight-fault: slots6-sources
	mkdir -p $(SLOTS6_BENCH_DIR)
	! $(MAKE) --no-print-directory check-slots6-bench-eight SLOTS6_EIGHT_DIR=$(SLOTS6_EIGHT_FAULT_DIR) \
	  SLOTS6_EIGHT_RUNS=+test=latency$(comma)+seed=1 SLOTS6_EIGHT_SED=tests/cases/slots6_bench_cycle_later.sed \
	  > $(SLOTS6_BENCH_DIR)/eight_fault.log 2>&1
	$(call EXPECT_FAILURE,$(SLOTS6_BENCH_DIR)/eight_fault.log,"latency: bench output differs at eight slots" \
	  "SLOTS6 BENCH EIGHT FAIL")

# The fill run on a copy of the six-slot RTL whose header check takes slot 6 as in range. The packet naming slot 6
# is then not counted, which the correction's bench alone does not see, because it names slot 7 only.
SLOTS6_MUTANT_DIR = $(SLOTS6_BENCH_DIR)/fill_mutant
check-slots6-fill-mutant: slots6-sources
	rm -rf $(SLOTS6_MUTANT_DIR) && mkdir -p $(SLOTS6_MUTANT_DIR)/rtl
	cp $(SLOTS6_RTL) $(SLOTS6_MUTANT_DIR)/rtl/
	patch -s --fuzz=0 -d $(SLOTS6_MUTANT_DIR) -p1 < tests/cases/mutant_fill_slot_range.patch
	printf '%s\n' $(abspath $(addprefix $(SLOTS6_MUTANT_DIR)/rtl/,$(notdir $(SLOTS6_RTL))) $(BENCH_MODELS) $(SLOTS6_TB)) \
	  > $(SLOTS6_MUTANT_DIR)/files.f
	$(call BENCH_PATCH_RUN,$(SLOTS6_MUTANT_DIR),+test=fill +seed=1,fill) || true
	$(call EXPECT_FAILURE,$(SLOTS6_MUTANT_DIR)/fill.log,"FILL_DROPS after a header naming slot 6" "BENCH FAIL")
	tail -n 1 $(SLOTS6_MUTANT_DIR)/fill.log | grep '^BENCH FAIL' || { echo "SLOTS6 FILL MUTANT FAIL"; exit 1; }
	grep -m 1 '^ERROR' $(SLOTS6_MUTANT_DIR)/fill.log
