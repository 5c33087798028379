# ============================================================================
# bench.mk  testbench runs
# ============================================================================

# ----------------------------------------------------------------------------
# Sources and runs
# ----------------------------------------------------------------------------
# The design's files and the runs are read from design.json, so that the
# bench runs here as it does at sign-off. A run is named after its test and
# seed (resets-4 for +test=resets +seed=4) and takes the plusargs of its
# entry, directed cases included. A directed case also runs alone under its
# own name (bench-stamp_ahead).
BENCH_TOP     := snap_tb
BENCH_DIR     ?= build/bench
BENCH_FILES   := $(shell cat tb/tb.f)
BENCH_RTL     := $(shell sed -n '/"files"/,/\]/s/^ *"\(rtl\/[a-z_0-9]*\.sv\)".*/\1/p' design.json | head -n 100 | awk '!seen[$$0]++')
BENCH_RUNS    := $(shell sed -n 's/^ *"+test=\([a-z_]*\)\( +seed=\([0-9]*\)\)*\( +cases=[a-z_,]*\)*",*$$/\1-\3/p' design.json | sed 's/-$$//')
BENCH_PERIOD  := 1
BENCH_PROGRAM := $(BENCH_DIR)/obj/V$(BENCH_TOP)

bench_test  = +test=$(word 1,$(subst -, ,$(1)))$(if $(word 2,$(subst -, ,$(1))), +seed=$(word 2,$(subst -, ,$(1))))
bench_entry = $(shell grep -o '"$(call bench_test,$(1))\( +cases=[a-z_,]*\)*"' design.json | tr -d '"' | head -n 1)
bench_args  = $(or $(call bench_entry,$(1)),$(call bench_test,$(1))) +period_ns=$(BENCH_PERIOD)

# A run passes when its last printed line is BENCH PASS
bench_verdict = if grep -q '^BENCH PASS' $(1) && ! grep -q 'BENCH FAIL' $(1); then echo "$(2): pass $$(grep '^FIGURE' $(1) | tr '\n' ' ')"; \
	else echo "$(2): FAIL"; grep -m 8 -E '^ERROR|BENCH FAIL|%Error' $(1); exit 1; fi

# ----------------------------------------------------------------------------
# Two-state runs, as at sign-off
# ----------------------------------------------------------------------------
$(BENCH_PROGRAM): $(BENCH_RTL) $(BENCH_FILES) design.json
	$(call sim_build,$(BENCH_TOP),$(BENCH_RTL) $(BENCH_FILES),$(BENCH_DIR))

.PHONY: bench bench-list
bench: $(addprefix bench-,$(BENCH_RUNS))

bench-list:
	@echo $(BENCH_RUNS)

bench-%: $(BENCH_PROGRAM)
	@$(BENCH_PROGRAM) $(call bench_args,$*) > $(BENCH_DIR)/$*.log 2>&1 || true
	@$(call bench_verdict,$(BENCH_DIR)/$*.log,$*)

# ----------------------------------------------------------------------------
# Four-state runs
# ----------------------------------------------------------------------------
.PHONY: bench4
bench4: $(addprefix bench4-,$(BENCH_RUNS))

bench4-%:
	@mkdir -p $(BENCH_DIR)/four_state
	@$(call sim4_run,$(BENCH_TOP),$(BENCH_RTL) $(BENCH_FILES),$(call bench_args,$*),$(BENCH_DIR)/four_state/$*.log) || true
	@$(call bench_verdict,$(BENCH_DIR)/four_state/$*.log,$*)

# ----------------------------------------------------------------------------
# Internal assertions
# ----------------------------------------------------------------------------
# Two-state runs with assertions bound into lane and ring node internals
# that the ports cannot show. BENCH_RTL_DIR points them at another copy of
# the RTL.
BENCH_CHECKS_DIR ?= build/bench_checks
BENCH_RTL_DIR    ?= rtl
BENCH_CHECKS     := tb/snap_checks.sv
BENCH_CHECKS_RTL := $(patsubst rtl/%,$(BENCH_RTL_DIR)/%,$(BENCH_RTL))

$(BENCH_CHECKS_DIR)/obj/V$(BENCH_TOP): SIM_OPT := $(SIM_OPT_QUICK)
$(BENCH_CHECKS_DIR)/obj/V$(BENCH_TOP): $(BENCH_CHECKS_RTL) $(BENCH_FILES) $(BENCH_CHECKS) design.json
	$(call sim_build,$(BENCH_TOP),$(BENCH_CHECKS_RTL) $(BENCH_FILES) $(BENCH_CHECKS),$(BENCH_CHECKS_DIR))

.PHONY: bench-checks
bench-checks: $(addprefix bench-checks-,$(BENCH_RUNS))

bench-checks-%: $(BENCH_CHECKS_DIR)/obj/V$(BENCH_TOP)
	@$(BENCH_CHECKS_DIR)/obj/V$(BENCH_TOP) $(call bench_args,$*) > $(BENCH_CHECKS_DIR)/$*.log 2>&1 || true
	@$(call bench_verdict,$(BENCH_CHECKS_DIR)/$*.log,$*)

# ----------------------------------------------------------------------------
# Deliberately bad copies
# ----------------------------------------------------------------------------
# Each tests/cases/mask_NAME.patch and repeat_NAME.patch breaks a copy of the
# RTL. Its header names the cases that must fail on it ("cases:") and, with
# "assertion: yes", asks for the restore mask assertion to fire as well. A
# case counts as caught only when the testbench itself reports the fault, so
# the runs lift the simulator's stop at the first assertion.
BENCH_BAD_DIR      ?= build/bench_bad
BENCH_BAD_NAMES    := $(patsubst tests/cases/%.patch,%,$(sort $(wildcard tests/cases/mask_*.patch tests/cases/repeat_*.patch)))
BENCH_BAD_PROGRAMS := $(foreach name,$(BENCH_BAD_NAMES),$(BENCH_BAD_DIR)/$(name)/obj/V$(BENCH_TOP))
BENCH_BAD_MESSAGE  := masked at restore start

$(BENCH_BAD_PROGRAMS): SIM_OPT := $(SIM_OPT_QUICK)
$(BENCH_BAD_PROGRAMS): $(BENCH_BAD_DIR)/%/obj/V$(BENCH_TOP): tests/cases/%.patch $(BENCH_RTL) $(BENCH_FILES) $(BENCH_CHECKS) design.json
	@rm -rf $(BENCH_BAD_DIR)/$*/rtl
	@mkdir -p $(BENCH_BAD_DIR)/$*/rtl
	@cp $(BENCH_RTL) $(BENCH_BAD_DIR)/$*/rtl/
	@patch -s -p1 -d $(BENCH_BAD_DIR)/$* < $<
	$(call sim_build,$(BENCH_TOP),$(patsubst rtl/%,$(BENCH_BAD_DIR)/$*/rtl/%,$(BENCH_RTL)) $(BENCH_FILES) $(BENCH_CHECKS),$(BENCH_BAD_DIR)/$*)

.PHONY: bench-bad
bench-bad: $(addprefix bench-bad-,$(BENCH_BAD_NAMES))

$(addprefix bench-bad-,$(BENCH_BAD_NAMES)): bench-bad-%: $(BENCH_BAD_DIR)/%/obj/V$(BENCH_TOP)
	@missed=0; fired=0; \
	cases=$$(sed -n 's/^cases: *//p' tests/cases/$*.patch | tr ',' ' '); \
	assertion=$$(sed -n 's/^assertion: *//p' tests/cases/$*.patch); \
	if [ -z "$$cases" ]; then echo "$*: no cases named"; exit 1; fi; \
	for name in $$cases; do \
		log=$(BENCH_BAD_DIR)/$*/$$name.log; \
		$< +test=$$name +seed=1 $(SIM_RUN_NO_STOP) +period_ns=$(BENCH_PERIOD) > $$log 2>&1 || true; \
		if grep -q -E '^ERROR|BENCH FAIL' $$log; then \
			echo "$*: $$name fails, $$(grep -m 1 -E '^ERROR|BENCH FAIL' $$log)"; \
		else \
			echo "$*: $$name NOT CAUGHT"; missed=1; \
		fi; \
		if grep -q '$(BENCH_BAD_MESSAGE)' $$log; then \
			fired=1; echo "$*: $$name fires the assertion, $$(grep -m 1 '$(BENCH_BAD_MESSAGE)' $$log)"; \
		fi; \
	done; \
	if [ "$$assertion" = yes ] && [ $$fired = 0 ]; then echo "$*: assertion NOT FIRED"; missed=1; fi; \
	exit $$missed
