# ============================================================================
# ci.mk  continuous integration steps
# ============================================================================

CI_DIR         := build/ci
CI_MACRO_LEF   := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
CI_LEF         := $(CELL_LEF) $(CI_MACRO_LEF) $(LANE_EXPORT)/snap_lane.lef
LANE_DB        := $(LANE_FLOW)/results/asap7/snap_lane/base/3_6_place_repair_timing.odb
LANE_CLOCKS    := clk_core rx_clk
LANE_CHECK_SDC ?= constraints/snap_drivers.sdc constraints/snap_lane_func.sdc

# Thread counts of the three groups that run side by side: the sign-off run
# of each level, and the layout flow followed by the bench with internal
# assertions. They add up to the 15 cores of the CI machine. Sign-off
# compiles each bench on four threads, so the top's eight let two of its
# three benches compile at once, which brings its mutant draw forward.
CI_TOP_THREADS  ?= 8
CI_LANE_THREADS ?= 4
CI_FLOW_THREADS ?= 3

CI_FLOW_STEPS  := synth place-lane placed-lane equivalence-lane early-lane early-top floorplan floorplan-bad \
                  reset-stages bench-checks
CI_STEPS       := bench-top bench-lane bench-checks synth place-lane placed-lane equivalence-lane \
                  early-lane early-top floorplan floorplan-bad reset-stages \
                  coverage-top coverage-lane mutants-top mutants-lane

# ----------------------------------------------------------------------------
# All steps
# ----------------------------------------------------------------------------
# Every step runs, so one failure does not hide the next, and a step that
# leaves no row in the summary counts as failed. Later steps that need a
# failed step's results fail with it. Each step writes its own log, which is
# printed whole when the step ends, so that the groups do not interleave.
.PHONY: ci
ci:
	@rm -rf $(CI_DIR)/steps && mkdir -p $(CI_DIR)/steps $(CI_DIR)/logs
	@$(MAKE) --no-print-directory ci-signoff-top THREADS=$(CI_TOP_THREADS) & \
	$(MAKE) --no-print-directory ci-signoff-lane THREADS=$(CI_LANE_THREADS) & \
	$(MAKE) --no-print-directory ci-flow THREADS=$(CI_FLOW_THREADS) FLOW_CORES=$(CI_FLOW_THREADS) & \
	wait
	@echo "=== summary"
	@for step in $(CI_STEPS); do \
		cat $(CI_DIR)/steps/$$step.txt 2> /dev/null || $(call ci_row,$$step,FAIL,0); \
	done > $(CI_DIR)/steps.txt
	@cat $(CI_DIR)/steps.txt
	@echo "$$(grep -c ' pass ' $(CI_DIR)/steps.txt) passed, $$(grep -c ' FAIL ' $(CI_DIR)/steps.txt) failed"
	@! grep -q ' FAIL ' $(CI_DIR)/steps.txt

# $(call ci_row,step,result,seconds) prints a step's row of the summary
ci_row = printf "%-18s %-5s %5d s\n" $(1) $(2) $(3)

# $(call ci_show,step) prints a step's log, one step at a time
ci_show = flock $(CI_DIR)/print.lock sh -c 'echo "=== $$1"; cat "$$2"' ci $(1) $(CI_DIR)/logs/$(1).log

# Layout flow and the bench with internal assertions
.PHONY: ci-flow
ci-flow:
	@for step in $(CI_FLOW_STEPS); do \
		start=$$(date +%s); \
		if $(MAKE) --no-print-directory ci-$$step > $(CI_DIR)/logs/$$step.log 2>&1; then result=pass; else result=FAIL; fi; \
		$(call ci_row,$$step,$$result,$$(( $$(date +%s) - start ))) > $(CI_DIR)/steps/$$step.txt; \
		$(call ci_show,$$step); \
	done

# ----------------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------------
# $(call signoff_partial,configuration,folder,options,checks) passes a run whose
# verdict is SIGNOFF PARTIAL with no failed check.
define signoff_partial
	@rm -rf $(2) && mkdir -p $(dir $(2))
	@signoff run $(1) $(3) -j $(THREADS) --out $(2) > $(2).log 2>&1 || true
	@tail -3 $(2).log
	@python3 flow/scripts/signoff_verdict.py $(2)/report.json $(4)
endef

# The checks that need only the sources share one run a level, in which
# sign-off builds a bench for each check and runs the checks side by side.
# The run's log is printed as signoff-LEVEL, and each group of checks is
# judged from the run's report as a step of its own. A step's time is when
# its last check ended, counted from the start of the run.
CI_SIGNOFF_CHECKS := lock,design,bench,coverage,mutants

# $(call ci_signoff_step,step,report,checks)
define ci_signoff_step
	@if python3 flow/scripts/signoff_verdict.py --named $(2) $(3) > $(CI_DIR)/logs/$(1).log 2>&1; \
		then result=pass; else result=FAIL; fi; \
	seconds=$$(python3 flow/scripts/signoff_verdict.py --seconds $(2) $(3) 2> /dev/null) || seconds=0; \
	$(call ci_row,$(1),$$result,$$seconds) > $(CI_DIR)/steps/$(1).txt; \
	$(call ci_show,$(1))
endef

.PHONY: ci-signoff-top ci-signoff-lane
ci-signoff-top ci-signoff-lane: ci-signoff-%:
	@rm -rf $(CI_DIR)/signoff_$* && mkdir -p $(CI_DIR)/steps $(CI_DIR)/logs
	@signoff run signoff/snap_$*.toml --only $(CI_SIGNOFF_CHECKS) -j $(THREADS) --out $(CI_DIR)/signoff_$* \
		> $(CI_DIR)/logs/signoff-$*.log 2>&1 || true
	@$(call ci_show,signoff-$*)
	$(call ci_signoff_step,bench-$*,$(CI_DIR)/signoff_$*/report.json,lock design bench)
	$(call ci_signoff_step,coverage-$*,$(CI_DIR)/signoff_$*/report.json,coverage)
	$(call ci_signoff_step,mutants-$*,$(CI_DIR)/signoff_$*/report.json,mutants)

# ----------------------------------------------------------------------------
# Internal assertions
# ----------------------------------------------------------------------------
# Every run passes with the assertions bound into the lane and ring node.
.PHONY: ci-bench-checks
ci-bench-checks:
	@$(MAKE) --no-print-directory -j $(THREADS) bench-checks

# ----------------------------------------------------------------------------
# Synthesis and lane placement
# ----------------------------------------------------------------------------
.PHONY: ci-synth ci-place-lane ci-placed-lane
ci-synth:
	@$(MAKE) --no-print-directory synth

# Every flow log and the check below are read for constraints that match
# nothing.
ci-place-lane:
	@$(MAKE) --no-print-directory place-lane
	$(call unmatched_constraints,$(LANE_FLOW)/logs/asap7/snap_lane/base/*.log $(LANE_EXPORT)/report.log)

ci-placed-lane:
	@mkdir -p $(CI_DIR)/placed_lane
	@CHECK_LIBERTY='$(SLOW_LIBERTY)' \
	PLACED_DB=$(abspath $(LANE_DB)) \
	CHECK_SDC='$(LANE_CHECK_SDC)' \
	CHECK_DIR=$(CI_DIR)/placed_lane \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR_RUN) flow/scripts/check_placed.tcl > $(CI_DIR)/placed_lane/check.log 2>&1; \
		status=$$?; grep -E "^FAIL|^check_placed|^Warning" $(CI_DIR)/placed_lane/check.log || tail -20 $(CI_DIR)/placed_lane/check.log; \
		exit $$status
	$(call unmatched_constraints,$(CI_DIR)/placed_lane/check.log)

# ----------------------------------------------------------------------------
# Equivalence of the placed lane
# ----------------------------------------------------------------------------
.PHONY: ci-equivalence-lane
ci-equivalence-lane:
	$(call equivalence,snap_lane,$(LANE_SOURCES),$(LANE_EXPORT)/placed.v,$(LANE_CLOCKS),$(CI_DIR)/equivalence_lane)

# ----------------------------------------------------------------------------
# Early sign-off of both levels
# ----------------------------------------------------------------------------
.PHONY: ci-early-lane ci-early-top
# The layout is built at the 1.2 GHz grade, so its early run is the grade's.
ci-early-lane:
	$(call signoff_partial,signoff/snap_lane-1200.toml,$(CI_DIR)/early_lane,--early $(LANE_EXPORT)/placed.def)

ci-early-top:
	$(call signoff_partial,signoff/snap_top-1200.toml,$(CI_DIR)/early_top,--early $(TOP_NETLIST))

# ----------------------------------------------------------------------------
# Floorplan and scan targets
# ----------------------------------------------------------------------------
# The top is held to its targets once it is placed; CI places the lane only.
# Each level's spares are checked against the list that the spare stage wrote.
FLOORPLAN_CHECK = python3 flow/scripts/check_floorplan.py --lef $(CI_LEF)
LANE_SPARES     = $(LANE_RESULTS)/spares.txt
TOP_SPARES      = $(TOP_RESULTS)/spares.txt

.PHONY: ci-floorplan check-floorplan ci-floorplan-bad check-floorplan-bad
ci-floorplan check-floorplan:
	@$(FLOORPLAN_CHECK) \
		--lane-def $(LANE_EXPORT)/placed.def --lane-config flow/snap_lane/config.mk --lane-spares $(LANE_SPARES) \
		$(if $(wildcard $(TOP_EXPORT)/placed.def),--top-def $(TOP_EXPORT)/placed.def --top-config flow/snap_top/config.mk \
			--top-spares $(TOP_SPARES))

# Each bad case edits the placed lane, its settings or its list of used
# spares, and passes only when the check fails with the expected message.
# Each good case must pass with it.
FLOORPLAN_CASES      := $(basename $(notdir $(wildcard tests/cases/floorplan_*.expect)))
FLOORPLAN_GOOD_CASES := spare_used_listed

ci-floorplan-bad check-floorplan-bad:
	@mkdir -p $(CI_DIR)/floorplan_bad
	@test -n "$(FLOORPLAN_CASES)" || { echo "no bad floorplan cases found"; exit 1; }
	@for case in $(FLOORPLAN_CASES) $(FLOORPLAN_GOOD_CASES); do \
		definition=$(LANE_EXPORT)/placed.def; \
		settings=flow/snap_lane/config.mk; \
		used=flow/spares_used.txt; \
		if [ -f tests/cases/$$case.awk ]; then \
			definition=$(CI_DIR)/floorplan_bad/$$case.def; \
			awk -f tests/cases/$$case.awk $(LANE_EXPORT)/placed.def > $$definition || exit 1; \
		fi; \
		if [ -f tests/cases/$$case.mk ]; then settings="$$settings tests/cases/$$case.mk"; fi; \
		if [ -f tests/cases/$$case.txt ]; then used=tests/cases/$$case.txt; fi; \
		$(FLOORPLAN_CHECK) --lane-def $$definition --lane-config $$settings --lane-spares $(LANE_SPARES) \
			--used $$used > $(CI_DIR)/floorplan_bad/$$case.log 2>&1; \
		status=$$?; \
		want=1; outcome=failed; \
		case " $(FLOORPLAN_GOOD_CASES) " in *" $$case "*) want=0; outcome=passed;; esac; \
		expected=$$(cat tests/cases/$$case.expect); \
		if [ $$status -eq $$want ] && grep -q -F -- "$$expected" $(CI_DIR)/floorplan_bad/$$case.log; then \
			echo "$$case: $$outcome as expected"; grep -F -- "$$expected" $(CI_DIR)/floorplan_bad/$$case.log; \
		else \
			echo "$$case: exit $$status without the expected message: $$expected"; \
			tail -5 $(CI_DIR)/floorplan_bad/$$case.log; exit 1; \
		fi; \
	done

# ----------------------------------------------------------------------------
# Reset assertion in the rx and ring domains
# ----------------------------------------------------------------------------
# Each reset synchronizer of the rx and ring domains must pass two plain
# registers before any logic, so that reset also asserts synchronously. The
# bad case drives logic from the synchronizer directly and must fail.
RESET_CHECK = CHECK_LIBERTY='$(SLOW_LIBERTY) $(MACRO_LIBERTY)' $(PNR_RUN) flow/scripts/check_reset_stages.tcl

.PHONY: ci-reset-stages
ci-reset-stages:
	@mkdir -p $(CI_DIR)/reset_stages
	@CHECK_NETLIST=$(LANE_NETLIST) CHECK_TOP=snap_lane RESET_SYNC_PATTERNS='u_rx_port.u_reset_sync.stage*/QN' \
		CHECK_LEF='$(CELL_LEF)' $(RESET_CHECK) > $(CI_DIR)/reset_stages/lane.log 2>&1 || { tail -5 $(CI_DIR)/reset_stages/lane.log; exit 1; }
	@grep -E "^ok|^reset stages" $(CI_DIR)/reset_stages/lane.log
	@CHECK_NETLIST=$(TOP_NETLIST) CHECK_TOP=snap_top RESET_SYNC_PATTERNS='u_rst_ring.stage*/QN' \
		CHECK_LEF='$(CELL_LEF) $(CI_MACRO_LEF) $(LANE_EXPORT)/snap_lane.lef' $(RESET_CHECK) > $(CI_DIR)/reset_stages/top.log 2>&1 || { tail -5 $(CI_DIR)/reset_stages/top.log; exit 1; }
	@grep -E "^ok|^reset stages" $(CI_DIR)/reset_stages/top.log
	@if CHECK_NETLIST=tests/cases/reset_direct.v CHECK_TOP=reset_direct RESET_SYNC_PATTERNS='*u_reset_sync.stage*/QN' \
		CHECK_LEF='$(CELL_LEF)' $(RESET_CHECK) > $(CI_DIR)/reset_stages/bad.log 2>&1; then \
		echo "the reset check passed a synchronizer that drives logic directly"; exit 1; fi
	@grep -q "does not pass two plain registers" $(CI_DIR)/reset_stages/bad.log
	@echo "bad case: failed as expected"

# Commands that CI needs from the machine
.PHONY: ci-tools
ci-tools:
	@echo $(SYNTH) $(PNR) $(EQUIV) $(SIM) $(SIM4)
