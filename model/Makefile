# Protocol models and reference model self-test

BUILD := $(abspath $(CURDIR)/../build/model)
RUMUR := rumur
THREADS := 4
CC := cc
CFLAGS := -O2 -mcx16 -pthread
PYTHON := python3
TIME_LIMIT := 300
SHELL := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

PASSING := aggregation pipeline
FAILING := aggregation_lag pipeline_no_write_back

.PHONY: all clean
.SECONDARY:

all: $(PASSING:%=$(BUILD)/%.passed) $(FAILING:%=$(BUILD)/%.failed) $(BUILD)/self_test.passed

$(BUILD):
	mkdir -p $@

# Expected-failure configurations
$(BUILD)/aggregation_lag.m: aggregation.m | $(BUILD)
	sed 's/^  MAX_LAG: 0;$$/  MAX_LAG: 1;/' $< > $@
	grep -q '^  MAX_LAG: 1;$$' $@

$(BUILD)/pipeline_no_write_back.m: pipeline.m | $(BUILD)
	sed 's/^  FORWARD_TWO_BEHIND: true;$$/  FORWARD_TWO_BEHIND: false;/' $< > $@
	grep -q '^  FORWARD_TWO_BEHIND: false;$$' $@

$(BUILD)/%.m: %.m | $(BUILD)
	cp $< $@

# Verifiers. The expected failures run on one thread, so that their
# counterexample is the same shortest trace in every run.
$(FAILING:%=$(BUILD)/%.c): THREADS := 1

$(BUILD)/%.c: $(BUILD)/%.m
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%.verifier: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $<

# A passing model must end with no error, within the time limit
$(BUILD)/%.passed: $(BUILD)/%.verifier
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q 'No error found' $(BUILD)/$*.log
	grep -h 'states, .* rules fired' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: /' | tee $@

# An expected failure must stop on its own property, not on a time-out or another error
$(BUILD)/aggregation_lag.failed: EXPECTED_ERROR := Assertion failed: .*contribution counted exactly once, in round order
$(BUILD)/pipeline_no_write_back.failed: EXPECTED_ERROR := read of undefined value in word\[stage1.pool\]\[stage1.worker\]

$(BUILD)/%.failed: $(BUILD)/%.verifier
	rm -f $@
	! timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1
	grep -q '$(EXPECTED_ERROR)' $(BUILD)/$*.log
	grep -h '$(EXPECTED_ERROR)' $(BUILD)/$*.log | sed 's/^[[:space:]]*/$*: fails as expected: /' | tee $@

$(BUILD)/self_test.passed: duckweed_model.py ../rtl/duckweed_pkg.sv | $(BUILD)
	rm -f $@
	$(PYTHON) duckweed_model.py --self-test | tee $(BUILD)/self_test.log
	touch $@

clean:
	rm -rf $(BUILD)
