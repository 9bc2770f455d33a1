RUMUR ?= rumur
CC ?= cc
CFLAGS ?= -std=c11 -O2 -mcx16
THREADS ?= 4
TIME_LIMIT ?= 300
BUILD ?= $(CURDIR)/../build/model

# The pipeline runs three times: the first fill beat on the second edge of a
# window, on the first edge without a shadow reserve, and with one value a word
# for progress.
RUNS := jfe_messages jfe_pipeline jfe_pipeline_first jfe_pipeline_progress
MESSAGES_MUTANTS := 1 2 3 4 5 6 7 8 9 10
PIPELINE_MUTANTS := 1 2 3 4 5 6 7 8 9 10 11 12

.PHONY: all mutants clean
.SECONDARY:

all: $(RUNS:%=$(BUILD)/%.pass)

$(BUILD)/%.m: %.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/jfe_pipeline_first.m: jfe_pipeline.m
	mkdir -p $(BUILD)
	sed -e 's/^  FILL_EDGE : 1;/  FILL_EDGE : 0;/' -e 's/^  RESERVE_MAX : 1;/  RESERVE_MAX : 0;/' $< > $@
	grep -q '^  FILL_EDGE : 0;' $@
	grep -q '^  RESERVE_MAX : 0;' $@

$(BUILD)/jfe_pipeline_progress.m: jfe_pipeline.m
	mkdir -p $(BUILD)
	sed -e 's/^  VALUES : 2;/  VALUES : 1;/' -e 's/^  PROGRESS : 0;/  PROGRESS : 1;/' \
	  -e 's/^  FILL_EDGE : 1;/  FILL_EDGE : 2;/' $< > $@
	grep -q '^  VALUES : 1;' $@
	grep -q '^  PROGRESS : 1;' $@
	grep -q '^  FILL_EDGE : 2;' $@

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --quiet --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# a verifier that times out, crashes or reports an error fails the target
$(BUILD)/%.pass: $(BUILD)/%.bin
	rm -f $@
	/usr/bin/time -f '%e s' -o $(BUILD)/$*.time \
	  timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || { tail -40 $(BUILD)/$*.log; exit 1; }
	grep -q 'No error found' $(BUILD)/$*.log
	echo "$*: $$(grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'), $$(cat $(BUILD)/$*.time)" | tee $@

# every mutant must be caught within the time limit
mutants:
	mkdir -p $(BUILD)/mutants
	@set -e; \
	for entry in $(MESSAGES_MUTANTS:%=jfe_messages:%) $(PIPELINE_MUTANTS:%=jfe_pipeline:%); do \
	  model=$${entry%:*}; mutant=$${entry#*:}; name=$(BUILD)/mutants/$${model}_$$mutant; \
	  sed "s/^  MUTANT : 0;/  MUTANT : $$mutant;/" $$model.m > $$name.m; \
	  grep -q "^  MUTANT : $$mutant;" $$name.m; \
	  $(RUMUR) --quiet --threads $(THREADS) --output $$name.c $$name.m; \
	  $(CC) $(CFLAGS) -o $$name.bin $$name.c -lpthread; \
	  status=0; timeout $(TIME_LIMIT) $$name.bin > $$name.log 2>&1 || status=$$?; \
	  message=$$(grep -m1 -E 'Assertion failed|invariant .* failed|deadlock|violated' $$name.log || true); \
	  if [ $$status -ne 1 ] || [ -z "$$message" ]; then \
	    echo "$$model mutant $$mutant not caught (exit $$status)"; exit 1; \
	  fi; \
	  echo "$$model mutant $$mutant caught:$$message"; \
	done

clean:
	rm -rf $(BUILD)
