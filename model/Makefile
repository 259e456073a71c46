# Protocol models

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c

BUILD := $(CURDIR)/../build/model
THREADS := 4
TIME_LIMIT := 300
RUMUR_FLAGS := --threads $(THREADS) --deadlock-detection off
CFLAGS := -O2 -mcx16

MODELS := messages pipeline

# Each variant turns one design decision off and must fail on the named property
VARIANTS := \
  messages-STATUS_AFTER_CANCEL \
  messages-CANCEL_AFTER_DOWN \
  pipeline-FIX_REUSE \
  pipeline-FIX_INDEX \
  pipeline-FIX_MERGE \
  pipeline-FIX_SUMMARY

EXPECT_messages-STATUS_AFTER_CANCEL := liveness property "every queued frame leaves when input stops" violated
EXPECT_messages-CANCEL_AFTER_DOWN := invariant "no OPEN is pending at the link of an idle manager" failed
EXPECT_pipeline-FIX_REUSE := invariant "ownership: each descriptor is free, appending, queued or dispatching, once" failed
EXPECT_pipeline-FIX_INDEX := deadlock: the decision stage waits for an index that only a decision can free
EXPECT_pipeline-FIX_MERGE := invariant "summary consistency: a summary bit is set wherever a row bit is set" failed
EXPECT_pipeline-FIX_SUMMARY := summary exactness: a grant leaves a summary bit without a row bit

.PHONY: all model check variants clean
.SECONDARY:
.SECONDEXPANSION:
all: model
model: check variants
check: $(MODELS:%=$(BUILD)/%.pass)
variants: $(VARIANTS:%=$(BUILD)/%.fail)

$(BUILD):
	mkdir -p $@

# Generate and compile a verifier
$(BUILD)/%.c: murphi/%.m | $(BUILD)
	@echo "model: generating $@"
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m
	@echo "model: generating $@"
	rumur $(RUMUR_FLAGS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	@echo "model: compiling $@"
	cc $(CFLAGS) -o $@ $< -lpthread

# Run a model, which must finish in time with no error and every cover point hit
$(BUILD)/%.pass: $(BUILD)/%.bin
	@echo "model: checking $* (limit $(TIME_LIMIT) s, $(THREADS) threads)"
	@rm -f $@
	@start=$$(date +%s); \
	timeout $(TIME_LIMIT) $< 2>&1 | tee $(BUILD)/$*.log; \
	status=$$?; \
	echo "model: $* ran $$(( $$(date +%s) - start )) s, exit $$status"; \
	if [ $$status -eq 124 ]; then echo "model: FAIL $* timed out"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model: FAIL $*"; exit 1; fi; \
	grep -q 'No error found' $(BUILD)/$*.log || { echo "model: FAIL $* gave no verdict"; exit 1; }
	@grep -E '^[[:space:]]*[0-9]+ states,' $(BUILD)/$*.log | sed 's/^[[:space:]]*/model: PASS $*: /'
	@touch $@

# Build a variant with one decision turned off
$(BUILD)/variant-%.m: murphi/$$(firstword $$(subst -, ,$$*)).m | $(BUILD)
	sed 's/^  $(lastword $(subst -, ,$*)): true;/  $(lastword $(subst -, ,$*)): false;/' $< > $@
	grep -q '^  $(lastword $(subst -, ,$*)): false;' $@

$(BUILD)/%.fail: $(BUILD)/variant-%.bin
	@echo "model: checking that $* fails"
	@rm -f $@
	@timeout $(TIME_LIMIT) $< > $(BUILD)/variant-$*.log 2>&1; \
	status=$$?; \
	if [ $$status -eq 124 ]; then echo "model: FAIL $* timed out"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "model: FAIL $* passed with the decision off"; exit 1; fi; \
	grep -qF '$(EXPECT_$*)' $(BUILD)/variant-$*.log || { echo "model: FAIL $* failed for another reason"; tail -20 $(BUILD)/variant-$*.log; exit 1; }
	@echo 'model: PASS $* fails as expected: $(EXPECT_$*)'
	@touch $@

clean:
	rm -rf $(BUILD)
