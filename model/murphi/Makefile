RUMUR ?= rumur
THREADS ?= 4
TIME_LIMIT ?= 300

HERE := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD ?= $(abspath $(HERE)/../../build/murphi)
MODELS := miss_messages miss_pipeline

.PHONY: all run clean
.SECONDARY:
all: $(MODELS:%=$(BUILD)/%.log)
run: all

$(BUILD):
	mkdir -p $@

# VERIFIERS
$(BUILD)/%.c: $(HERE)/%.m | $(BUILD)
	$(RUMUR) --threads $(THREADS) --output $@ $<

$(BUILD)/%_verifier: $(BUILD)/%.c
	$(CC) -O2 -mcx16 -o $@ $< -lpthread

# RUNS
# The verifier exits 1 on a failed property and on a cover that is never hit.
# A run that passes the time limit counts as a failure, since the model must
# then be cut down.
$(BUILD)/%.log: $(BUILD)/%_verifier
	timeout $(TIME_LIMIT) $< > $@.partial; status=$$?; \
	  grep -v '^$$' $@.partial | grep -v 'thread [0-9]*:\|liveness constraints\|constraints remaining' | tail -n 30; \
	  grep -A 2 'trace for the error' $@.partial; \
	  grep 'violated' $@.partial; \
	  test $$status -eq 0 || { echo "$< failed with status $$status (124 is the time limit)"; exit 1; }
	grep -q 'No error found' $@.partial
	mv $@.partial $@

clean:
	rm -rf $(BUILD)
