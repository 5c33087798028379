# ============================================================================
# Makefile  Murphi protocol models
# ============================================================================

MODEL_DIR  := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
BUILD      ?= $(MODEL_DIR)/../build/model
RUMUR      ?= rumur
CC         ?= cc
CFLAGS     ?= -std=c11 -O2 -mcx16
THREADS    ?= 4
TIME_LIMIT ?= 300

MODELS := snap_messages snap_replay snap_halt

# Each entry switches one fix off, or bounds a case that must be reachable,
# and the run must then report an error.
COUNTEREXAMPLES := \
	snap_messages:FIX_R2_SIGNED_ORDER=0 \
	snap_messages:FIX_R5_SKID_FIRST=0 \
	snap_messages:FIX_S1_CHAIN_SHIFT=0 \
	snap_messages:FIX_S4_SAVED_STAMP=0 \
	snap_messages:FIX_S5_CREDITS_BACK=0 \
	snap_messages:FIX_S6_RELEASE_MARK=0 \
	snap_messages:DRAIN_TIME=6 \
	snap_replay:FIX_R2_SIGNED_ORDER=0 \
	snap_replay:FIX_R6_CREDITS=0 \
	snap_replay:RESTORED_RULE=0 \
	snap_replay:RESTORED_RULE=1 \
	snap_replay:REINJECT_DEPTH=6 \
	snap_replay:MASK_READS=0 \
	snap_halt:FIX_REPEAT_KEEP_ARM=0 \
	snap_halt:FIX_REPEAT_OUTSIDE_RUN=0 \
	snap_halt:PASSES_PER_ARM=1

.PHONY: model counterexamples clean FORCE

model: $(addprefix $(BUILD)/,$(addsuffix .pass,$(MODELS)))

# ============================================================================
# Build and run
# ============================================================================

$(BUILD)/%.c: $(MODEL_DIR)/%.m
	mkdir -p $(BUILD)
	$(RUMUR) --quiet --deadlock-detection stuck --threads $(THREADS) --output $@ $<

$(BUILD)/%.bin: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# The verifier exits non-zero on an error and timeout gives 124.
$(BUILD)/%.pass: $(BUILD)/%.bin FORCE
	rm -f $@
	timeout $(TIME_LIMIT) $< > $(BUILD)/$*.log 2>&1 || \
	  { echo "$*: failed or timed out, see $(BUILD)/$*.log"; exit 1; }
	grep -q "No error found" $(BUILD)/$*.log
	grep "states, .* rules fired" $(BUILD)/$*.log | tee $@

# ============================================================================
# Fixes switched off
# ============================================================================

counterexamples:
	mkdir -p $(BUILD)/off
	@set -e; for entry in $(COUNTEREXAMPLES); do \
	  model=$${entry%%:*}; setting=$${entry#*:}; \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  tag=$$model.$$name.$$value; \
	  grep -q "^ *$$name *:" $(MODEL_DIR)/$$model.m || { echo "$$tag: no such constant"; exit 1; }; \
	  sed "s/^\( *$$name *: *\)[-0-9]*;/\1$$value;/" $(MODEL_DIR)/$$model.m > $(BUILD)/off/$$tag.m; \
	  $(RUMUR) --quiet --deadlock-detection stuck --threads $(THREADS) \
	    --output $(BUILD)/off/$$tag.c $(BUILD)/off/$$tag.m; \
	  $(CC) $(CFLAGS) -o $(BUILD)/off/$$tag.bin $(BUILD)/off/$$tag.c -lpthread; \
	  status=0; timeout $(TIME_LIMIT) $(BUILD)/off/$$tag.bin > $(BUILD)/off/$$tag.log 2>&1 || status=$$?; \
	  if [ $$status -ne 1 ] || ! grep -q "error(s) found" $(BUILD)/off/$$tag.log; then \
	    echo "$$tag: no counterexample (exit $$status)"; exit 1; \
	  fi; \
	  echo "$$tag: $$(grep -A2 'trace for the error' $(BUILD)/off/$$tag.log | sed -n 3p | sed 's/^[[:space:]]*//')"; \
	done

clean:
	rm -rf $(BUILD)
