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

# The message model with done at the completion alone, as released, must fail: without
# a core reset on the dirty list under its checkpoint, with one on the retired write that
# the reset cuts. One thread keeps each counterexample the shortest and the same.
FAILS := jfe_messages_released jfe_messages_released_cut
jfe_messages_released_EXPECT := checkpoint payload read from a reused dirty list
jfe_messages_released_cut_EXPECT := retired write cut by a core reset
MESSAGES_MUTANTS := 1 2 3 4 5 6 7 8 9 10 11 12
PIPELINE_MUTANTS := 1 2 3 4 5 6 7 8 9 10 11 12

.PHONY: all mutants clean
.SECONDARY:

all: $(RUNS:%=$(BUILD)/%.pass) $(FAILS:%=$(BUILD)/%.fail)

$(BUILD)/%.m: %.m
	mkdir -p $(BUILD)
	cp $< $@

$(BUILD)/jfe_messages_released.m: jfe_messages.m
	mkdir -p $(BUILD)
	sed -e 's/^  DONE_RULE : 1;/  DONE_RULE : 0;/' -e 's/^  RESETS : 1;/  RESETS : 0;/' $< > $@
	grep -q '^  DONE_RULE : 0;' $@
	grep -q '^  RESETS : 0;' $@

$(BUILD)/jfe_messages_released_cut.m: jfe_messages.m
	mkdir -p $(BUILD)
	sed -e 's/^  DONE_RULE : 1;/  DONE_RULE : 0;/' $< > $@
	grep -q '^  DONE_RULE : 0;' $@
	grep -q '^  RESETS : 1;' $@

$(FAILS:%=$(BUILD)/%.c): THREADS = 1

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

# the verifier must stop on its expected error, with a trace, within the time limit
$(BUILD)/%.fail: $(BUILD)/%.bin
	rm -f $@
	status=0; /usr/bin/time -f '%e s' -o $(BUILD)/$*.time \
	  timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || status=$$?; \
	if [ $$status -ne 1 ] || [ -z '$($*_EXPECT)' ] || ! grep -qF '$($*_EXPECT)' $(BUILD)/$*.log \
	   || ! grep -q 'End of the error trace' $(BUILD)/$*.log; then \
	  tail -40 $(BUILD)/$*.log; echo "$*: expected error '$($*_EXPECT)' not found (exit $$status)"; exit 1; \
	fi
	echo "$*: failed as expected, $($*_EXPECT), $$(grep -c '^Rule' $(BUILD)/$*.log) steps, $$(grep -A2 'State Space Explored' $(BUILD)/$*.log | tail -1 | sed 's/^[[:space:]]*//'), $$(tail -1 $(BUILD)/$*.time)" | tee $@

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
