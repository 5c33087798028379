# ============================================================================
# own.mk  checks of targets that sign-off does not measure
# ============================================================================

OWN_DIR       := build/own
OWN_SIGNOFF   := build/signoff
# The top's sign-off configuration and the files written to runs/, which a
# changed top of its own replaces
OWN_TOP_NAME  := snap_top
OWN_LANE_NAME := snap_lane
OWN_TOP_EXPORT = $(TOP_EXPORT)
OWN_SKEW_FILE := runs/skew_schedule.txt
OWN_SLACK_FILE := runs/slack_table.rst
OWN_JOBS      ?= 4
OWN_MACRO_LEF := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
OWN_LEF       := $(CELL_LEF) $(OWN_MACRO_LEF)
OWN_CASES     := tests/cases
# Spare cells are left out of the counts of logic. A spare flop that a change
# took and stitched into a chain is listed as used. The used list belongs to
# a changed layout that took the cells: a layout built from the RTL has none,
# and a change's own checks name flow/spares_used.txt.
OWN_SPARES    := --spare-prefix $(SPARE_PREFIX)
OWN_USED      ?=

# ----------------------------------------------------------------------------
# Step recipe
# ----------------------------------------------------------------------------
# $(call own_step,name,command) runs one check into its log and keeps its
# verdict line. A check that ends without a verdict, or passes with a failing
# exit status, counts as failed.
define own_step
	@mkdir -p $(OWN_DIR)
	@$(2) > $(OWN_DIR)/$(1).log 2>&1; status=$$?; \
	line=$$(grep -E '^$(1) +(PASS|FAIL) ' $(OWN_DIR)/$(1).log | tail -1); \
	if [ -z "$$line" ]; then line="$(1) FAIL  cannot run: no verdict, exit $$status, see $(OWN_DIR)/$(1).log"; \
	elif [ $$status -ne 0 ] && [[ "$$line" != *" FAIL "* ]]; then line="$(1) FAIL  exit $$status after: $$line"; fi; \
	echo "$$line" | tee $(OWN_DIR)/$(1).line
endef

# $(call own_bad,name,command,expected) passes only when the command fails
# with the expected message.
define own_bad
	@mkdir -p $(OWN_DIR)/bad
	@$(2) > $(OWN_DIR)/bad/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -F -- "$(3)" $(OWN_DIR)/bad/$(1).log; then \
		echo "$(1): failed as expected"; grep -h -F -- "$(3)" $(OWN_DIR)/bad/$(1).log | head -1; \
	else \
		echo "$(1): exit $$status without the expected message: $(3)"; tail -3 $(OWN_DIR)/bad/$(1).log; exit 1; \
	fi
endef

# ----------------------------------------------------------------------------
# Cells of each routed level
# ----------------------------------------------------------------------------
OWN_LEVEL_DEF = $(if $(filter lane,$(1)),$(LANE_EXPORT),$(OWN_TOP_EXPORT))/final.def
OWN_LEVEL_ARGS = --def $(OWN_LEVEL_DEF) --lef $(OWN_LEF) $(OWN_SPARES) $(if $(filter top,$(1)),--block snap_lane)

.PHONY: own-cells
own-cells:
	$(call own_step,own_hold_buffers_lane,python3 flow/scripts/own_hold_buffers.py --name own_hold_buffers_lane $(call OWN_LEVEL_ARGS,lane))
	$(call own_step,own_hold_buffers_top,python3 flow/scripts/own_hold_buffers.py --name own_hold_buffers_top $(call OWN_LEVEL_ARGS,top))
	$(call own_step,own_slvt_lane,python3 flow/scripts/own_slvt.py --name own_slvt_lane $(call OWN_LEVEL_ARGS,lane))
	$(call own_step,own_slvt_top,python3 flow/scripts/own_slvt.py --name own_slvt_top $(call OWN_LEVEL_ARGS,top))
	$(call own_step,own_utilization_lane,python3 flow/scripts/own_utilization.py --name own_utilization_lane \
		--def $(LANE_EXPORT)/final.def --lef $(OWN_LEF) $(OWN_SPARES) --plan 62)
	$(call own_step,own_utilization_top,python3 flow/scripts/own_utilization.py --name own_utilization_top \
		--def $(OWN_TOP_EXPORT)/final.def --partition-def $(LANE_EXPORT)/final.def --lef $(OWN_LEF) $(OWN_SPARES) --plan 56)

# ----------------------------------------------------------------------------
# Flat sessions
# ----------------------------------------------------------------------------
# Both levels are read from sign-off's own netlists and parasitics, each
# partition's by its instance path, one corner a session.
OWN_CORNER_FILE = $(if $(filter slow,$(1)),SS,FF)
OWN_FLAT_SPEF = {} $(2)/$(OWN_TOP_NAME)/parasitics/$(call OWN_CORNER_FILE,$(1)).spef \
	$(foreach lane,0 1 2 3,u_lane$(lane) $(2)/$(OWN_LANE_NAME)/parasitics/$(call OWN_CORNER_FILE,$(1)).spef)
OWN_FUNC_SDC  := constraints/snap_drivers.sdc constraints/snap_top_flat.sdc
OWN_SHIFT_SDC := constraints/snap_drivers.sdc constraints/snap_top_flat_shift.sdc

# $(call own_flat,script,corner,report,hook,sign-off folder,mode)
own_flat = FLAT_LEF='$(OWN_LEF)' \
	FLAT_LIBERTY='$(if $(filter slow,$(2)),$(SLOW_LIBERTY),$(FAST_LIBERTY)) $(MACRO_LIBERTY)' \
	FLAT_NETLISTS='$(or $(5),$(OWN_SIGNOFF))/$(OWN_LANE_NAME)/layout/final.v $(or $(5),$(OWN_SIGNOFF))/$(OWN_TOP_NAME)/layout/final.v' \
	FLAT_SPEF='$(call OWN_FLAT_SPEF,$(2),$(or $(5),$(OWN_SIGNOFF)))' \
	FLAT_SDC='$(if $(filter shift,$(6)),$(OWN_SHIFT_SDC),$(OWN_FUNC_SDC))' \
	FLAT_MODE=$(or $(6),func) \
	FLAT_CORNER=$(2) \
	FLAT_REPORT=$(3) \
	FLAT_HOOK='$(4)' \
	$(PNR_RUN) flow/scripts/$(1)

OWN_SESSIONS := $(foreach corner,slow fast,clock_tree_$(corner) skew_offsets_$(corner) flat_timing_$(corner) \
	flat_timing_shift_$(corner))

.PHONY: own-flat
own-flat:
	@$(MAKE) --no-print-directory -j $(OWN_JOBS) $(addprefix own-session-,$(OWN_SESSIONS))

own-session-%: FORCE
	$(call own_step,own_$*,$(call own_flat,own_$(call own_script,$*).tcl,$(lastword $(subst _, ,$*)),$(OWN_DIR)/$*.rpt))

own-session-flat_timing_shift_%: FORCE
	$(call own_step,own_flat_timing_shift_$*,$(call own_flat,own_flat_timing.tcl,$*,$(OWN_DIR)/flat_timing_shift_$*.rpt,,,shift))

own_script = $(subst _$(lastword $(subst _, ,$(1))),,$(1))

# Register clock arrivals by clock port and the slack of each interface, for
# the integration notes. This is a report and judges nothing.
.PHONY: port-report
port-report:
	@mkdir -p $(OWN_DIR)
	@$(MAKE) --no-print-directory -j 2 own-session-ports_slow own-session-ports_fast
	@cat $(OWN_DIR)/ports_slow.rpt $(OWN_DIR)/ports_fast.rpt

# ----------------------------------------------------------------------------
# Skew schedule
# ----------------------------------------------------------------------------
# Written from both corners' routed offsets and kept in runs/.
.PHONY: own-skew-schedule
own-skew-schedule:
	$(call own_step,own_skew_schedule,python3 flow/scripts/own_skew_schedule.py \
		--measured $(OWN_DIR)/skew_offsets_slow.rpt $(OWN_DIR)/skew_offsets_fast.rpt --output $(OWN_SKEW_FILE))

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# The level with spares fails each bound on its logic alone, and would pass
# them all if its spares were counted as logic.
OWN_BAD_DEF        := $(OWN_CASES)/own_level_bad.def
OWN_BAD_SPARES_DEF := $(OWN_CASES)/own_level_spares_bad.def

.PHONY: own-bad own-cells-bad
own-bad: own-cells-bad
own-cells-bad:
	$(call own_bad,hold_buffers,python3 flow/scripts/own_hold_buffers.py --name own_hold_buffers_bad \
		--def $(OWN_BAD_DEF) --lef $(OWN_LEF) $(OWN_SPARES),$(shell cat $(OWN_CASES)/own_hold_buffers.expect))
	$(call own_bad,slvt,python3 flow/scripts/own_slvt.py --name own_slvt_bad \
		--def $(OWN_BAD_DEF) --lef $(OWN_LEF) $(OWN_SPARES),$(shell cat $(OWN_CASES)/own_slvt.expect))
	$(call own_bad,utilization,python3 flow/scripts/own_utilization.py --name own_utilization_bad \
		--def $(OWN_BAD_DEF) --lef $(OWN_LEF) $(OWN_SPARES) --plan 62,$(shell cat $(OWN_CASES)/own_utilization.expect))
	$(call own_bad,utilization_missing,python3 flow/scripts/own_utilization.py --name own_utilization_bad \
		--def $(OWN_DIR)/bad/no_such.def --lef $(OWN_LEF) $(OWN_SPARES) --plan 62,cannot run: cannot read DEF)
	$(call own_bad,hold_buffers_spares,python3 flow/scripts/own_hold_buffers.py --name own_hold_buffers_bad \
		--def $(OWN_BAD_SPARES_DEF) --lef $(OWN_LEF) $(OWN_SPARES),$(shell cat $(OWN_CASES)/own_hold_buffers.expect))
	$(call own_bad,slvt_spares,python3 flow/scripts/own_slvt.py --name own_slvt_bad \
		--def $(OWN_BAD_SPARES_DEF) --lef $(OWN_LEF) $(OWN_SPARES),$(shell cat $(OWN_CASES)/own_slvt.expect))
	$(call own_bad,utilization_spares,python3 flow/scripts/own_utilization.py --name own_utilization_bad \
		--def $(OWN_BAD_SPARES_DEF) --lef $(OWN_LEF) $(OWN_SPARES) --plan 62,$(shell cat $(OWN_CASES)/own_utilization.expect))

own-bad:
	$(call own_bad,skew_schedule,python3 flow/scripts/own_skew_schedule.py --name own_skew_schedule_bad \
		--measured $(OWN_CASES)/own_skew_offsets_slow.rpt $(OWN_CASES)/own_skew_offsets_fast.rpt \
		--output $(OWN_DIR)/bad/skew_schedule.txt,$(shell cat $(OWN_CASES)/own_skew_schedule.expect))
	$(call own_bad,clock_tree,$(call own_flat,own_clock_tree.tcl,slow,$(OWN_DIR)/bad/clock_tree.rpt,$(OWN_CASES)/own_clock_tree_late.tcl),$(shell cat $(OWN_CASES)/own_clock_tree.expect))
	$(call own_bad,flat_timing_missing,$(call own_flat,own_flat_timing.tcl,fast,$(OWN_DIR)/bad/flat_timing_missing.rpt,,$(OWN_DIR)/bad/no_such_run),cannot run: no file)
	$(call own_bad,flat_timing,$(call own_flat,own_flat_timing.tcl,slow,$(OWN_DIR)/bad/flat_timing.rpt,$(OWN_CASES)/own_flat_timing_tight.tcl),$(shell cat $(OWN_CASES)/own_flat_timing.expect))
	$(call own_bad,flat_timing_shift,$(call own_flat,own_flat_timing.tcl,fast,$(OWN_DIR)/bad/flat_timing_shift.rpt,$(OWN_CASES)/own_flat_timing_shift_tight.tcl,,shift),$(shell cat $(OWN_CASES)/own_flat_timing.expect))

# ----------------------------------------------------------------------------
# Slack by level, mode and corner
# ----------------------------------------------------------------------------
# The table in runs/ is written from sign-off's reports of both levels and the
# flat reports of both modes.
OWN_FLAT_REPORTS := $(foreach corner,slow fast,func:$(corner)=$(OWN_DIR)/flat_timing_$(corner).rpt) \
	$(foreach corner,slow fast,shift:$(corner)=$(OWN_DIR)/flat_timing_shift_$(corner).rpt)

.PHONY: slack-table
slack-table:
	$(call own_step,slack_table,python3 flow/scripts/slack_table.py \
		--signoff snap_lane=$(OWN_SIGNOFF)/$(OWN_LANE_NAME)/report.json --signoff snap_top=$(OWN_SIGNOFF)/$(OWN_TOP_NAME)/report.json \
		$(addprefix --flat ,$(OWN_FLAT_REPORTS)) --output $(OWN_SLACK_FILE))

own-bad: slack-table-bad
slack-table-bad:
	$(call own_bad,slack_table,python3 flow/scripts/slack_table.py --signoff snap_top=$(OWN_CASES)/slack_table_bad.json \
		--output $(OWN_DIR)/bad/slack_table.rst,cannot read item hold/func/SS)

# ----------------------------------------------------------------------------
# All checks
# ----------------------------------------------------------------------------
# Every check runs, so one failure does not hide the next, and the summary
# keeps one line a check.
OWN_CHECKS := own_hold_buffers_lane own_hold_buffers_top own_slvt_lane own_slvt_top \
	own_utilization_lane own_utilization_top own_clock_tree_slow own_clock_tree_fast \
	own_skew_offsets_slow own_skew_offsets_fast own_skew_schedule own_flat_timing_slow own_flat_timing_fast \
	own_flat_timing_shift_slow own_flat_timing_shift_fast \
	own_xcheck_rtl own_xcheck_netlist own_scan_shift risk_paths_slow risk_paths_fast slack_table

.PHONY: check-own
check-own:
	@rm -rf $(OWN_DIR) && mkdir -p $(OWN_DIR)
	@$(MAKE) --no-print-directory own-cells
	@$(MAKE) --no-print-directory own-flat
	@$(MAKE) --no-print-directory own-skew-schedule
	@$(MAKE) --no-print-directory own-xcheck
	@$(MAKE) --no-print-directory own-scan-shift
	@$(MAKE) --no-print-directory risk-paths || true
	@$(MAKE) --no-print-directory slack-table
	@if $(MAKE) --no-print-directory own-bad > $(OWN_DIR)/bad.log 2>&1; \
		then echo "own_bad_inputs PASS  every bad input failed with its expected message" > $(OWN_DIR)/own_bad_inputs.line; \
		else echo "own_bad_inputs FAIL  $$(grep -m 1 'without the expected' $(OWN_DIR)/bad.log)" > $(OWN_DIR)/own_bad_inputs.line; fi
	@cat $(OWN_DIR)/own_bad_inputs.line
	@for check in $(OWN_CHECKS) own_bad_inputs; do \
		cat $(OWN_DIR)/$$check.line 2> /dev/null || echo "$$check FAIL  did not run"; \
	done > $(OWN_DIR)/summary.txt
	@echo "=== summary in $(OWN_DIR)/summary.txt"
	@cat $(OWN_DIR)/summary.txt
	@! grep -q ' FAIL ' $(OWN_DIR)/summary.txt

# ----------------------------------------------------------------------------
# Unknown outputs after reset
# ----------------------------------------------------------------------------
# The testbench prints its own verdict, which is renamed for each run. The
# netlist runs on the synthesized levels with the cell models written to
# build/ at run time.
OWN_XCHECK_TOP     := snap_xcheck_tb
OWN_XCHECK_BENCH   := tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
	tb/models/ICGx1_ASAP7_75t_L.sv tb/snap_xcheck_tb.sv
OWN_XCHECK_CELLS   := $(OWN_DIR)/xcheck_cells
OWN_XCHECK_NETLIST  = $(TOP_NETLIST) $(LANE_NETLIST) $(OWN_XCHECK_CELLS)/*.v

# $(call own_xcheck,name,design files,plusargs)
own_xcheck = ( $(call sim4_xcheck,$(OWN_XCHECK_TOP),$(2) $(OWN_XCHECK_BENCH),$(OWN_DIR)/$(1).sim.log,$(3)); \
	status=$$?; cat $(OWN_DIR)/$(1).sim.log; \
	line=$$(grep -E '^xcheck (PASS|FAIL) ' $(OWN_DIR)/$(1).sim.log | tail -1); \
	if [ -n "$$line" ]; then echo "$(1) $${line\#xcheck }"; fi; exit $$status )

.PHONY: own-xcheck own-xcheck-rtl own-xcheck-netlist own-xcheck-bad
own-xcheck: own-xcheck-rtl own-xcheck-netlist

own-xcheck-rtl:
	$(call own_step,own_xcheck_rtl,$(call own_xcheck,own_xcheck_rtl,$(BENCH_RTL)))

own-xcheck-netlist:
	$(call own_step,own_xcheck_netlist,( $(call sim4_cells,$(OWN_XCHECK_CELLS)) && \
		$(call own_xcheck,own_xcheck_netlist,$(OWN_XCHECK_NETLIST)) ))

# The bad case forces one ready output unknown through a plusarg
own-xcheck-bad:
	$(call own_bad,xcheck,$(call own_xcheck,own_xcheck_bad,$(BENCH_RTL),$(shell cat $(OWN_CASES)/xcheck_bad.args)),$(shell cat $(OWN_CASES)/xcheck_bad.expect))

own-bad: own-xcheck-bad

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------
# Every chain of the routed top shifts a known pattern, and its length is read
# from scan_out. The partitions run on the lane's routed netlist, and the bad
# cases damage a run-time copy of it or of its chain list.
OWN_SCAN_CELLS := $(OWN_DIR)/scan_cells
OWN_SCAN_BENCH := $(OWN_SCAN_CELLS)/*.v tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv \
	tb/models/ICGx1_ASAP7_75t_L.sv tb/snap_scan_tb.sv

# $(call own_scan,folder,lane netlist,options,lane chain list)
own_scan = ( $(call sim4_cells,$(OWN_SCAN_CELLS)) && python3 flow/scripts/own_scan_shift.py --name own_scan_shift \
	--lane-netlist $(2) --top-netlist $(OWN_TOP_EXPORT)/snap_top.v \
	--lane-chains $(or $(4),$(LANE_EXPORT)/scan_chains.txt) --top-chains $(OWN_TOP_EXPORT)/scan_chains.txt \
	$(OWN_SPARES) $(if $(OWN_USED),--spares-used $(OWN_USED)) \
	--work $(1) --simulate '$(call sim4_scan,snap_scan_tb,$(OWN_SCAN_BENCH))' $(3) )

.PHONY: own-scan-shift own-scan-shift-bad
own-scan-shift:
	$(call own_step,own_scan_shift,$(call own_scan,$(OWN_DIR)/scan_shift,$(LANE_EXPORT)/snap_lane.v))

own-scan-shift-bad:
	$(call own_bad,scan_broken,$(call own_scan,$(OWN_DIR)/bad/scan_broken,$(LANE_EXPORT)/snap_lane.v,$(shell cat $(OWN_CASES)/scan_broken.args)),$(shell cat $(OWN_CASES)/scan_broken.expect))
	$(call own_bad,scan_short,$(call own_scan,$(OWN_DIR)/bad/scan_short,$(LANE_EXPORT)/snap_lane.v,$(shell cat $(OWN_CASES)/scan_short.args)),$(shell cat $(OWN_CASES)/scan_short.expect))
	$(call own_bad,scan_missing,$(call own_scan,$(OWN_DIR)/bad/scan_missing,$(OWN_DIR)/bad/no_such_lane.v),cannot run: cannot read lane netlist)
	@awk -v prefix=$(SPARE_PREFIX) -f $(OWN_CASES)/scan_spare_chained.awk $(LANE_EXPORT)/snap_lane.v \
		$(LANE_EXPORT)/scan_chains.txt > $(OWN_DIR)/bad/spare_chained.txt
	$(call own_bad,scan_spare_chained,$(call own_scan,$(OWN_DIR)/bad/scan_spare_chained,$(LANE_EXPORT)/snap_lane.v,,$(OWN_DIR)/bad/spare_chained.txt),$(shell cat $(OWN_CASES)/scan_spare_chained.expect))

own-bad: own-scan-shift-bad

# ----------------------------------------------------------------------------
# DRC window coverage
# ----------------------------------------------------------------------------
# Sign-off checks a fifth of the die's 10 um windows per run. Further draws
# by seed, each in its own folder, are run until every window has been
# checked or DRC_SEEDS is used up, and the windows of every draw in the
# folder are read back from its clipped GDS. A draw is kept while its level's
# GDS is unchanged.
DRC_DIR   := build/signoff-drc
DRC_SEEDS ?= $(shell seq 1 30)
DRC_JOBS  ?= 4

drc_gds = $(if $(filter snap_lane,$(1)),$(LANE_EXPORT),$(TOP_EXPORT))/final.gds

$(DRC_DIR)/%/report.json: FORCE
	@mkdir -p $(DRC_DIR)
	@level=$(firstword $(subst -, ,$*)); seed=$(lastword $(subst -, ,$*)); \
	stamp=$$(md5sum < $(call drc_gds,$(firstword $(subst -, ,$*))) | cut -c1-32); \
	if [ -f $@ ] && [ "$$(cat $(DRC_DIR)/$*.gds.md5 2> /dev/null)" = "$$stamp" ]; then \
		echo "draw $* kept"; exit 0; fi; \
	signoff run signoff/$$level.toml --only drc --seed $$seed -j $(DRC_JOBS) --out $(DRC_DIR)/$* \
		> $(DRC_DIR)/$*.log 2>&1; \
	tail -1 $(DRC_DIR)/$*.log; \
	if [ -f $@ ]; then echo $$stamp > $(DRC_DIR)/$*.gds.md5; else exit 1; fi

drc-draws-%: FORCE
	@$(MAKE) --no-print-directory -k $(foreach seed,$(DRC_SEEDS),$(DRC_DIR)/$*-$(seed)/report.json) \
		$(if $(filter-out snap_lane snap_top,$*),$(error no level $*))

drc-coverage-%: FORCE
	$(call own_step,drc_windows_$*,python3 flow/scripts/drc_windows.py --name drc_windows_$* \
		--draw default=$(OWN_SIGNOFF)/$* \
		$(foreach draw,$(sort $(wildcard $(DRC_DIR)/$*-*/report.json)),--draw $(lastword $(subst -, ,$(patsubst %/report.json,%,$(draw))))=$(patsubst %/report.json,%,$(draw))) \
		--output runs/drc_windows_$*.txt)

# ----------------------------------------------------------------------------
# Known risks as built
# ----------------------------------------------------------------------------
# The restore, halt and capture paths of both routed levels read flat at each
# corner, with the top's global route congestion around the banks.
RISK_ROUTE_REPORTS := $(TOP_FLOW)/reports/asap7/snap_top/base

# $(call risk_paths,corner,report,hook,sign-off folder)
risk_paths = RISK_TOP_DEF=$(or $(4),$(OWN_SIGNOFF))/$(OWN_TOP_NAME)/layout/final.def \
	RISK_LANE_DEF=$(or $(4),$(OWN_SIGNOFF))/$(OWN_LANE_NAME)/layout/final.def \
	RISK_CONGESTION='$(RISK_ROUTE_REPORTS)/congestion.rpt $(RISK_ROUTE_REPORTS)/congestion_post_repair.rpt' \
	$(call own_flat,risk_paths.tcl,$(1),$(2),$(3),$(4),func)

.PHONY: risk-paths risk-paths-bad
risk-paths:
	$(call own_step,risk_paths_slow,$(call risk_paths,slow,$(OWN_DIR)/risk_paths_slow.rpt))
	$(call own_step,risk_paths_fast,$(call risk_paths,fast,$(OWN_DIR)/risk_paths_fast.rpt))
	@cat $(OWN_DIR)/risk_paths_slow.rpt $(OWN_DIR)/risk_paths_fast.rpt > $(OWN_DIR)/risk_paths.rpt
	@! grep -h ' FAIL ' $(OWN_DIR)/risk_paths_slow.line $(OWN_DIR)/risk_paths_fast.line

risk-paths-bad:
	$(call own_bad,risk_paths,$(call risk_paths,slow,$(OWN_DIR)/bad/risk_paths.rpt,$(OWN_CASES)/own_flat_timing_tight.tcl),FAIL  bank read data to registers)
	$(call own_bad,risk_paths_forbidden,$(call risk_paths,slow,$(OWN_DIR)/bad/risk_paths_forbidden.rpt,$(OWN_CASES)/risk_paths_forbidden.tcl),head stamp to the prefetch registers: a path exists)
	$(call own_bad,risk_paths_missing,$(call risk_paths,fast,$(OWN_DIR)/bad/risk_paths_missing.rpt,,$(OWN_DIR)/bad/no_such_run),cannot run: no file)

own-bad: risk-paths-bad

# ----------------------------------------------------------------------------
# Equivalence against releases 1.1 and 1.3
# ----------------------------------------------------------------------------
# The replay and the registers are proven equal from reset to those of
# release 1.1 wherever the restore mask and REPEAT leave the function as it
# was, and the sequencer and the registers to those of release 1.3 wherever
# REPEAT does. The replay of 1.1 was proven equal to that of 156a5c3 in run
# 067. Release 1.3's RTL is read from 9126dc9, the commit from which
# releases 1.3 and 1.4 are rebuilt.
EQUIVALENCE_RELEASE_11 := ac29e4d
EQUIVALENCE_RELEASE_13 := 9126dc9
EQUIVALENCE_DIR        := build/equivalence
EQUIVALENCE_WRAPPERS   := tb/equivalence
EQUIVALENCE_GOLDEN_11  := $(EQUIVALENCE_DIR)/release_1.1
EQUIVALENCE_GOLDEN_13  := $(EQUIVALENCE_DIR)/release_1.3

# $(call equivalence_golden,commit) writes a unit of that commit's RTL
define equivalence_golden
	@mkdir -p $(@D)
	@git show $(1):rtl/$*.sv > $@.new || { rm -f $@.new; echo "no RTL of $(1) in this checkout"; exit 1; }
	@mv $@.new $@
endef

$(EQUIVALENCE_GOLDEN_11)/%.sv:
	$(call equivalence_golden,$(EQUIVALENCE_RELEASE_11))

$(EQUIVALENCE_GOLDEN_13)/%.sv:
	$(call equivalence_golden,$(EQUIVALENCE_RELEASE_13))

# In the proofs of the registers, the golden's registers that the reset
# leaves unset may start in whatever state serves. Synthesis drops such a
# register where the RTL never sets it to one, as bit 2 of the registers'
# ack_status, and a compare from every start state then fails even on two
# copies of one release.

# replay with the mask at zero, against release 1.1
REPLAY_GOLDEN    := $(EQUIVALENCE_WRAPPERS)/equivalence_replay_release.sv $(EQUIVALENCE_GOLDEN_11)/snap_replay.sv rtl/snap_clock_gate.sv
REPLAY_CANDIDATE := $(EQUIVALENCE_WRAPPERS)/equivalence_replay.sv rtl/snap_replay.sv rtl/snap_clock_gate.sv
REPLAY_RUN       := $(EQUIVALENCE_DIR)/replay

.PHONY: equivalence-replay
equivalence-replay: $(EQUIVALENCE_GOLDEN_11)/snap_replay.sv
	$(call rtl_equivalence,equivalence_replay,$(REPLAY_GOLDEN),$(REPLAY_CANDIDATE),clk,rst,$(REPLAY_RUN),golden_free)

# The registers answer at 0x000B by design, so both designs get the same
# wrapper, which sends register-space requests for 0x000B to 0x000C and
# clears bit 48 of HALT_CYCLE writes. The wrapper of release 1.1 drives the
# restore mask and REPEAT at zero, so both are proven to stay zero.
REGS_GOLDEN    := $(EQUIVALENCE_WRAPPERS)/equivalence_regs_release.sv $(EQUIVALENCE_GOLDEN_11)/snap_regs.sv rtl/snap_sync.sv
REGS_CANDIDATE := $(EQUIVALENCE_WRAPPERS)/equivalence_regs.sv rtl/snap_regs.sv rtl/snap_sync.sv
REGS_RUN       := $(EQUIVALENCE_DIR)/regs

.PHONY: equivalence-regs
equivalence-regs: $(EQUIVALENCE_GOLDEN_11)/snap_regs.sv
	$(call rtl_equivalence,equivalence_regs,$(REGS_GOLDEN),$(REGS_CANDIDATE),clk,rst,$(REGS_RUN),golden_free)

# The recipe reads its golden as RTL and synthesizes its candidate, and
# where the golden starts free the claim goes one way. The units against
# release 1.3 are therefore proven twice: the targets that end in -rtl
# synthesize the unit of rtl/, and those that end in -release the unit of
# release 1.3.

# sequencer with REPEAT at zero, against release 1.3; every register of the
# sequencer is reset, so both designs start from reset
SEQ_RTL     := $(EQUIVALENCE_WRAPPERS)/equivalence_seq.sv rtl/snap_seq.sv
SEQ_RELEASE := $(EQUIVALENCE_WRAPPERS)/equivalence_seq_release.sv $(EQUIVALENCE_GOLDEN_13)/snap_seq.sv
SEQ_RUN     := $(EQUIVALENCE_DIR)/seq

.PHONY: equivalence-seq equivalence-seq-rtl equivalence-seq-release
equivalence-seq-rtl: $(EQUIVALENCE_GOLDEN_13)/snap_seq.sv
	$(call rtl_equivalence,equivalence_seq,$(SEQ_RELEASE),$(SEQ_RTL),clk,rst,$(SEQ_RUN)/rtl)

equivalence-seq-release: $(EQUIVALENCE_GOLDEN_13)/snap_seq.sv
	$(call rtl_equivalence,equivalence_seq,$(SEQ_RTL),$(SEQ_RELEASE),clk,rst,$(SEQ_RUN)/release)

equivalence-seq:
	@status=0; \
	$(MAKE) --no-print-directory equivalence-seq-rtl || status=1; \
	$(MAKE) --no-print-directory equivalence-seq-release || status=1; \
	exit $$status

# registers with REPEAT written as zero, against release 1.3
REPEAT_RTL     := $(EQUIVALENCE_WRAPPERS)/equivalence_regs_repeat.sv rtl/snap_regs.sv rtl/snap_sync.sv
REPEAT_RELEASE := $(EQUIVALENCE_WRAPPERS)/equivalence_regs_repeat_release.sv $(EQUIVALENCE_GOLDEN_13)/snap_regs.sv rtl/snap_sync.sv
REPEAT_RUN     := $(EQUIVALENCE_DIR)/regs_repeat

.PHONY: equivalence-regs-repeat equivalence-regs-repeat-rtl equivalence-regs-repeat-release
equivalence-regs-repeat-rtl: $(EQUIVALENCE_GOLDEN_13)/snap_regs.sv
	$(call rtl_equivalence,equivalence_regs_repeat,$(REPEAT_RELEASE),$(REPEAT_RTL),clk,rst,$(REPEAT_RUN)/rtl,golden_free)

equivalence-regs-repeat-release: $(EQUIVALENCE_GOLDEN_13)/snap_regs.sv
	$(call rtl_equivalence,equivalence_regs_repeat,$(REPEAT_RTL),$(REPEAT_RELEASE),clk,rst,$(REPEAT_RUN)/release,golden_free)

equivalence-regs-repeat:
	@status=0; \
	$(MAKE) --no-print-directory equivalence-regs-repeat-rtl || status=1; \
	$(MAKE) --no-print-directory equivalence-regs-repeat-release || status=1; \
	exit $$status

# every proof in turn within THREADS, each even when one before it fails
.PHONY: equivalence
equivalence:
	@status=0; \
	$(MAKE) --no-print-directory equivalence-replay || status=1; \
	$(MAKE) --no-print-directory equivalence-regs || status=1; \
	$(MAKE) --no-print-directory equivalence-seq || status=1; \
	$(MAKE) --no-print-directory equivalence-regs-repeat || status=1; \
	exit $$status

# ----------------------------------------------------------------------------
# Equivalence bad cases
# ----------------------------------------------------------------------------
# Each must end as a proven difference (exit 1). A run that gives no answer
# or cannot start does not count as a failure found. Each direction of the
# proofs against release 1.3 is seen to fail once per unit.
EQUIVALENCE_BAD := $(EQUIVALENCE_DIR)/bad

# $(call equivalence_bad,target,variable overrides,folder,what it is)
define equivalence_bad
	@$(MAKE) --no-print-directory $(1) $(2) > $(3).log 2>&1; status=$$?; \
	if [ $$status -eq 0 ]; then cat $(3).log; echo "equivalence passed $(4)"; exit 1; fi; \
	if ! grep -q "failed with exit 1$$" $(3).log; then cat $(3).log; echo "equivalence of $(4) ended without a proven difference"; exit 1; fi; \
	grep -h "Verdict" $(3).log; echo "equivalence failed on $(4), as it must"
endef

# mask read inverted, so a lane with the mask at zero never reads its bank
$(EQUIVALENCE_BAD)/replay_inverted/snap_replay.sv: rtl/snap_replay.sv
	@mkdir -p $(@D)
	@sed 's/!restore_mask\[i\]/restore_mask[i]/' $< > $@
	@! cmp -s $< $@ || { echo "the inverted copy of the replay is unchanged"; exit 1; }

# read_more loaded without the capture count, so an empty lane reads its bank
$(EQUIVALENCE_BAD)/replay_count/snap_replay.sv: rtl/snap_replay.sv
	@mkdir -p $(@D)
	@sed 's/read_more    <= capture_count\[i\] != 9.d0 \&\& !restore_mask\[i\];/read_more    <= !restore_mask[i];/' $< > $@
	@! cmp -s $< $@ || { echo "the copy of the replay without the capture count is unchanged"; exit 1; }

# mask reset to lane 0 alone
$(EQUIVALENCE_BAD)/regs_reset/snap_regs.sv: rtl/snap_regs.sv
	@mkdir -p $(@D)
	@sed "s/restore_mask <= 4'd0;/restore_mask <= 4'd1;/" $< > $@
	@! cmp -s $< $@ || { echo "the copy of the registers with a set mask is unchanged"; exit 1; }

# sequencer with REPEAT tied to one, so a halt keeps the arm
$(EQUIVALENCE_BAD)/seq_repeat/equivalence_seq.sv: $(EQUIVALENCE_WRAPPERS)/equivalence_seq.sv
	@mkdir -p $(@D)
	@sed "/\.halt_repeat/s/1'b0/1'b1/" $< > $@
	@! cmp -s $< $@ || { echo "the copy of the sequencer wrapper with REPEAT set is unchanged"; exit 1; }

# REPEAT taken from bit 49, which the wrapper leaves as written
$(EQUIVALENCE_BAD)/repeat_bit/snap_regs.sv: rtl/snap_regs.sv
	@mkdir -p $(@D)
	@sed 's/halt_repeat <= held_data\[48\];/halt_repeat <= held_data[49];/' $< > $@
	@! cmp -s $< $@ || { echo "the copy of the registers with REPEAT on bit 49 is unchanged"; exit 1; }

# REPEAT read back inverted
$(EQUIVALENCE_BAD)/repeat_read/snap_regs.sv: rtl/snap_regs.sv
	@mkdir -p $(@D)
	@sed 's/\(read_source\[ADDRESS_HALT_CYCLE\]\[48\] *= \)halt_repeat;/\1!halt_repeat;/' $< > $@
	@! cmp -s $< $@ || { echo "the copy of the registers that reads REPEAT inverted is unchanged"; exit 1; }

# REPEAT reset to one
$(EQUIVALENCE_BAD)/repeat_reset/snap_regs.sv: rtl/snap_regs.sv
	@mkdir -p $(@D)
	@sed "s/halt_repeat <= 1'b0;/halt_repeat <= 1'b1;/" $< > $@
	@! cmp -s $< $@ || { echo "the copy of the registers with REPEAT reset to one is unchanged"; exit 1; }

BAD_SEQ_REPEAT   := $(EQUIVALENCE_BAD)/seq_repeat/equivalence_seq.sv rtl/snap_seq.sv
BAD_REPEAT_BIT   := $(EQUIVALENCE_WRAPPERS)/equivalence_regs_repeat.sv $(EQUIVALENCE_BAD)/repeat_bit/snap_regs.sv rtl/snap_sync.sv
BAD_REPEAT_READ  := $(EQUIVALENCE_WRAPPERS)/equivalence_regs_repeat.sv $(EQUIVALENCE_BAD)/repeat_read/snap_regs.sv rtl/snap_sync.sv
BAD_REPEAT_RESET := $(EQUIVALENCE_WRAPPERS)/equivalence_regs_repeat.sv $(EQUIVALENCE_BAD)/repeat_reset/snap_regs.sv rtl/snap_sync.sv

.PHONY: equivalence-bad equivalence-replay-bad equivalence-regs-bad equivalence-seq-bad equivalence-regs-repeat-bad
equivalence-bad:
	@status=0; \
	$(MAKE) --no-print-directory equivalence-replay-bad || status=1; \
	$(MAKE) --no-print-directory equivalence-regs-bad || status=1; \
	$(MAKE) --no-print-directory equivalence-seq-bad || status=1; \
	$(MAKE) --no-print-directory equivalence-regs-repeat-bad || status=1; \
	exit $$status

equivalence-replay-bad: $(EQUIVALENCE_BAD)/replay_inverted/snap_replay.sv $(EQUIVALENCE_BAD)/replay_count/snap_replay.sv
	$(call equivalence_bad,equivalence-replay,REPLAY_CANDIDATE='$(EQUIVALENCE_WRAPPERS)/equivalence_replay.sv $(EQUIVALENCE_BAD)/replay_inverted/snap_replay.sv rtl/snap_clock_gate.sv' \
		REPLAY_RUN=$(EQUIVALENCE_BAD)/replay_inverted/run,$(EQUIVALENCE_BAD)/replay_inverted,a replay that reads the mask inverted)
	$(call equivalence_bad,equivalence-replay,REPLAY_CANDIDATE='$(EQUIVALENCE_WRAPPERS)/equivalence_replay.sv $(EQUIVALENCE_BAD)/replay_count/snap_replay.sv rtl/snap_clock_gate.sv' \
		REPLAY_RUN=$(EQUIVALENCE_BAD)/replay_count/run,$(EQUIVALENCE_BAD)/replay_count,a replay that starts every lane without its capture count)

equivalence-regs-bad: $(EQUIVALENCE_BAD)/regs_reset/snap_regs.sv
	$(call equivalence_bad,equivalence-regs,REGS_CANDIDATE='$(EQUIVALENCE_WRAPPERS)/equivalence_regs.sv $(EQUIVALENCE_BAD)/regs_reset/snap_regs.sv rtl/snap_sync.sv' \
		REGS_RUN=$(EQUIVALENCE_BAD)/regs_reset/run,$(EQUIVALENCE_BAD)/regs_reset,registers whose mask leaves reset at one)

equivalence-seq-bad: $(EQUIVALENCE_BAD)/seq_repeat/equivalence_seq.sv
	$(call equivalence_bad,equivalence-seq-rtl,SEQ_RTL='$(BAD_SEQ_REPEAT)' \
		SEQ_RUN=$(EQUIVALENCE_BAD)/seq_repeat,$(EQUIVALENCE_BAD)/seq_repeat/rtl,a sequencer with REPEAT set as candidate)
	$(call equivalence_bad,equivalence-seq-release,SEQ_RTL='$(BAD_SEQ_REPEAT)' \
		SEQ_RUN=$(EQUIVALENCE_BAD)/seq_repeat,$(EQUIVALENCE_BAD)/seq_repeat/release,a sequencer with REPEAT set as golden)

equivalence-regs-repeat-bad: $(EQUIVALENCE_BAD)/repeat_bit/snap_regs.sv $(EQUIVALENCE_BAD)/repeat_read/snap_regs.sv \
		$(EQUIVALENCE_BAD)/repeat_reset/snap_regs.sv
	$(call equivalence_bad,equivalence-regs-repeat-rtl,REPEAT_RTL='$(BAD_REPEAT_BIT)' \
		REPEAT_RUN=$(EQUIVALENCE_BAD)/repeat_bit,$(EQUIVALENCE_BAD)/repeat_bit/rtl,registers with REPEAT on bit 49 as candidate)
	$(call equivalence_bad,equivalence-regs-repeat-release,REPEAT_RTL='$(BAD_REPEAT_BIT)' \
		REPEAT_RUN=$(EQUIVALENCE_BAD)/repeat_bit,$(EQUIVALENCE_BAD)/repeat_bit/release,registers with REPEAT on bit 49 as golden)
	$(call equivalence_bad,equivalence-regs-repeat-rtl,REPEAT_RTL='$(BAD_REPEAT_RESET)' \
		REPEAT_RUN=$(EQUIVALENCE_BAD)/repeat_reset,$(EQUIVALENCE_BAD)/repeat_reset/rtl,registers with REPEAT reset to one as candidate)
	$(call equivalence_bad,equivalence-regs-repeat-rtl,REPEAT_RTL='$(BAD_REPEAT_READ)' \
		REPEAT_RUN=$(EQUIVALENCE_BAD)/repeat_read,$(EQUIVALENCE_BAD)/repeat_read/rtl,registers that read REPEAT inverted as candidate)

# ----------------------------------------------------------------------------
# Both grades
# ----------------------------------------------------------------------------
# The own checks run once at each grade on the one layout, each grade with
# its own sign-off folders, report folder and tables in runs/.
.PHONY: check-own-grades
check-own-grades:
	@status=0; \
	$(MAKE) --no-print-directory check-own SNAP_PERIOD=1000 || status=1; \
	$(MAKE) --no-print-directory check-own SNAP_PERIOD=833 OWN_DIR=build/own-1200 \
		OWN_LANE_NAME=snap_lane-1200 OWN_TOP_NAME=snap_top-1200 \
		OWN_SKEW_FILE=runs/skew_schedule_1200.txt OWN_SLACK_FILE=runs/slack_table_1200.rst || status=1; \
	exit $$status
