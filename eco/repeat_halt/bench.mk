# ============================================================================
# bench.mk  testbench runs on the patched sources
# ============================================================================

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------
# The patched copies and the runs are read from the change's design.json, as
# the testbench of the release reads its own. Runs are named as there.
ECO_BENCH_JSON    := $(ECO_SOURCE)/design.json
ECO_BENCH_DIR     ?= $(ECO_DIR)/bench
ECO_BENCH_RTL     := $(shell sed -n 's|^ *"\($(ECO_DIR)/rtl/[a-z_0-9]*\.sv\)".*|\1|p' $(ECO_BENCH_JSON) | awk '!seen[$$0]++')
ECO_BENCH_FILES   := $(shell sed -n 's|^ *"\($(ECO_DIR)/tb/[A-Za-z_0-9/]*\.sv\)".*|\1|p' $(ECO_BENCH_JSON) | awk '!seen[$$0]++')
ECO_BENCH_CHECKS  := $(ECO_DIR)/tb/snap_checks.sv
ECO_BENCH_RUNS    := $(shell sed -n 's/^ *"+test=\([a-z_]*\)\( +seed=\([0-9]*\)\)*\( +cases=[a-z_,]*\)*",*$$/\1-\3/p' $(ECO_BENCH_JSON) | sed 's/-$$//')
ECO_BENCH_PROGRAM := $(ECO_BENCH_DIR)/obj/V$(BENCH_TOP)

eco_bench_entry = $(shell grep -o '"$(call bench_test,$(1))\( +cases=[a-z_,]*\)*"' $(ECO_BENCH_JSON) | tr -d '"' | head -n 1)
eco_bench_args  = $(or $(call eco_bench_entry,$(1)),$(call bench_test,$(1))) +period_ns=$(BENCH_PERIOD)

# ----------------------------------------------------------------------------
# Two-state runs
# ----------------------------------------------------------------------------
$(ECO_BENCH_PROGRAM): $(ECO_DIR)/sources.done $(ECO_BENCH_JSON)
	$(call sim_build,$(BENCH_TOP),$(ECO_BENCH_RTL) $(ECO_BENCH_FILES),$(ECO_BENCH_DIR))

.PHONY: eco-bench eco-bench-list
eco-bench: $(addprefix eco-bench-,$(ECO_BENCH_RUNS))

eco-bench-list:
	@echo $(ECO_BENCH_RUNS)

eco-bench-%: $(ECO_BENCH_PROGRAM)
	@$(ECO_BENCH_PROGRAM) $(call eco_bench_args,$*) > $(ECO_BENCH_DIR)/$*.log 2>&1 || true
	@$(call bench_verdict,$(ECO_BENCH_DIR)/$*.log,$*)

# ----------------------------------------------------------------------------
# Internal assertions
# ----------------------------------------------------------------------------
ECO_CHECKS_DIR     ?= $(ECO_DIR)/bench_checks
ECO_CHECKS_PROGRAM := $(ECO_CHECKS_DIR)/obj/V$(BENCH_TOP)

$(ECO_CHECKS_PROGRAM): SIM_OPT := $(SIM_OPT_QUICK)
$(ECO_CHECKS_PROGRAM): $(ECO_DIR)/sources.done $(ECO_BENCH_JSON)
	$(call sim_build,$(BENCH_TOP),$(ECO_BENCH_RTL) $(ECO_BENCH_FILES) $(ECO_BENCH_CHECKS),$(ECO_CHECKS_DIR))

.PHONY: eco-bench-checks
eco-bench-checks: $(addprefix eco-bench-checks-,$(ECO_BENCH_RUNS))

eco-bench-checks-%: $(ECO_CHECKS_PROGRAM)
	@$(ECO_CHECKS_PROGRAM) $(call eco_bench_args,$*) > $(ECO_CHECKS_DIR)/$*.log 2>&1 || true
	@$(call bench_verdict,$(ECO_CHECKS_DIR)/$*.log,$*)

# ----------------------------------------------------------------------------
# Deliberately bad copies
# ----------------------------------------------------------------------------
# Each tests/cases/eco_repeat_NAME.patch breaks a copy of the patched RTL, and
# its header names the cases that must fail on it ("cases:"). A case counts
# as caught only when the testbench itself reports the fault, so the runs
# lift the simulator's stop at the first assertion.
ECO_BAD_DIR      ?= $(ECO_DIR)/bad
ECO_BAD_NAMES    := $(patsubst tests/cases/%.patch,%,$(sort $(wildcard tests/cases/eco_repeat_*.patch)))
ECO_BAD_PROGRAMS := $(foreach name,$(ECO_BAD_NAMES),$(ECO_BAD_DIR)/$(name)/obj/V$(BENCH_TOP))

$(ECO_BAD_PROGRAMS): SIM_OPT := $(SIM_OPT_QUICK)
$(ECO_BAD_PROGRAMS): $(ECO_BAD_DIR)/%/obj/V$(BENCH_TOP): tests/cases/%.patch $(ECO_DIR)/sources.done $(ECO_BENCH_JSON)
	@rm -rf $(ECO_BAD_DIR)/$*/rtl
	@mkdir -p $(ECO_BAD_DIR)/$*/rtl
	@cp $(ECO_BENCH_RTL) $(ECO_BAD_DIR)/$*/rtl/
	@patch -s -p1 -d $(ECO_BAD_DIR)/$* < $<
	$(call sim_build,$(BENCH_TOP),$(patsubst $(ECO_DIR)/rtl/%,$(ECO_BAD_DIR)/$*/rtl/%,$(ECO_BENCH_RTL)) $(ECO_BENCH_FILES) $(ECO_BENCH_CHECKS),$(ECO_BAD_DIR)/$*)

.PHONY: eco-bench-bad
eco-bench-bad: $(addprefix eco-bench-bad-,$(ECO_BAD_NAMES))

$(addprefix eco-bench-bad-,$(ECO_BAD_NAMES)): eco-bench-bad-%: $(ECO_BAD_DIR)/%/obj/V$(BENCH_TOP)
	@missed=0; \
	cases=$$(sed -n 's/^cases: *//p' tests/cases/$*.patch | tr ',' ' '); \
	if [ -z "$$cases" ]; then echo "$*: no cases named"; exit 1; fi; \
	for name in $$cases; do \
		log=$(ECO_BAD_DIR)/$*/$$name.log; \
		$< +test=$$name +seed=1 $(SIM_RUN_NO_STOP) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
		if grep -q -E '^ERROR|BENCH FAIL' $$log; then \
			echo "$*: $$name fails, $$(grep -m 1 -E '^ERROR|BENCH FAIL' $$log)"; \
		else \
			echo "$*: $$name NOT CAUGHT"; missed=1; \
		fi; \
	done; \
	exit $$missed
