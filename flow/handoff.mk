# ============================================================================
# handoff.mk  hand-off views of both routed levels
# ============================================================================

HANDOFF_DIR     := build/handoff
HANDOFF_WORK    := build/handoff-work
HANDOFF_SIGNOFF := build/signoff
HANDOFF_RUN     ?= unrecorded
HANDOFF_JOBS    ?= 4
HANDOFF_CASES   := tests/cases

LANE_HANDOFF := $(HANDOFF_DIR)/snap_lane
TOP_HANDOFF  := $(HANDOFF_DIR)/snap_top

HANDOFF_CORNERS := SS TT FF
HANDOFF_VIEWS   := func_SS func_TT func_FF shift_SS shift_FF

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
# The partition's abstract is the one that the top was built and signed off
# with. The top's own abstract is written from its DEF, since the supply pins
# of the placed abstract span every layer of the grid.
# A changed top hands off its own layout, database, sign-off run and skew
# schedule in place of the release's.
HANDOFF_TOP_EXPORT  ?= $(TOP_EXPORT)
HANDOFF_TOP_DB      ?= $(TOP_RESULTS)/6_final.odb
HANDOFF_TOP_SIGNOFF ?= $(HANDOFF_SIGNOFF)/snap_top
HANDOFF_SKEW_FILE   ?= runs/skew_schedule.txt

HANDOFF_EXPORT_snap_lane  := $(LANE_EXPORT)
HANDOFF_EXPORT_snap_top   := $(HANDOFF_TOP_EXPORT)
HANDOFF_DB_snap_lane      := $(LANE_RESULTS)/6_final.odb
HANDOFF_DB_snap_top       := $(HANDOFF_TOP_DB)
HANDOFF_RUN_snap_lane     := $(HANDOFF_SIGNOFF)/snap_lane
HANDOFF_RUN_snap_top      := $(HANDOFF_TOP_SIGNOFF)
HANDOFF_SUPPLY_snap_lane  := M6
HANDOFF_SUPPLY_snap_top   := M8 M9
HANDOFF_LAYER_snap_lane   := M6
HANDOFF_LAYER_snap_top    := M7
HANDOFF_BLOCKS_snap_top   := --block snap_lane

handoff_liberty = $(call asap7_liberty,LVT,$(1)) $(call asap7_liberty,SLVT,$(1))
handoff_mode    = $(word 1,$(subst _, ,$(1)))
handoff_corner  = $(word 2,$(subst _, ,$(1)))
handoff_sdc     = constraints/snap_drivers.sdc $(foreach part,func shift crossings,constraints/$(1)_$(part).sdc)

# ----------------------------------------------------------------------------
# Layout, netlist, parasitics and constraints
# ----------------------------------------------------------------------------
# The netlist and parasitics are those of the level's last sign-off run, and
# are taken only if that run read the same DEF and GDS. The functional
# constraints read the period from SNAP_PERIOD, so each grade gets a file
# that sets it and reads them.
.PRECIOUS: $(HANDOFF_WORK)/%/layout.md5
$(HANDOFF_WORK)/%/layout.md5: FORCE
	$(call content_stamp,$(HANDOFF_EXPORT_$*)/final.def $(HANDOFF_EXPORT_$*)/final.gds \
		$(if $(filter snap_lane,$*),$(LANE_EXPORT)/snap_lane.lef) \
		$(HANDOFF_RUN_$*)/report.json $(call handoff_sdc,$*) \
		flow/scripts/handoff_signoff.py flow/scripts/handoff_lef.py,$(HANDOFF_SUPPLY_$*))

$(HANDOFF_WORK)/%/layout.done: $$(HANDOFF_EXPORT_$$*)/final.def $(HANDOFF_WORK)/%/layout.md5
	@echo "hand-off layout of $* in $(HANDOFF_DIR)/$*"
	@mkdir -p $(HANDOFF_DIR)/$*
	@python3 flow/scripts/handoff_signoff.py --design $* --signoff $(HANDOFF_RUN_$*) \
		--layout $(HANDOFF_EXPORT_$*)/final.def $(HANDOFF_EXPORT_$*)/final.gds \
		--corners $(HANDOFF_CORNERS) --output $(HANDOFF_DIR)/$*
	@cp $(HANDOFF_EXPORT_$*)/final.gds $(HANDOFF_DIR)/$*/$*.gds
	@$(if $(filter snap_top,$*),python3 flow/scripts/handoff_lef.py --def $(HANDOFF_EXPORT_$*)/final.def \
		--supply-layers $(HANDOFF_SUPPLY_$*) --output $(HANDOFF_DIR)/$*/$*.lef, \
		cp $(HANDOFF_EXPORT_$*)/$*.lef $(HANDOFF_DIR)/$*/$*.lef)
	@cp $(call handoff_sdc,$*) $(HANDOFF_DIR)/$*/
	@for period in 1000 833; do \
		{ echo "# $*_func_$$period.sdc  functional mode at $$period ps, written by the hand-off"; \
		  echo "set ::env(SNAP_PERIOD) $$period"; \
		  echo "source [file join [file dirname [info script]] $*_func.sdc]"; } > $(HANDOFF_DIR)/$*/$*_func_$$period.sdc; \
	done
	@touch $@

# ----------------------------------------------------------------------------
# Timing models
# ----------------------------------------------------------------------------
# One session for each mode and corner, from the mode's constraints, which
# set no port drivers. The top reads the partition's view of the same mode
# and corner.
.PRECIOUS: $(HANDOFF_WORK)/%/views.md5
$(HANDOFF_WORK)/%/views.md5: FORCE
	$(call content_stamp,$(HANDOFF_DB_$*) flow/scripts/handoff_views.tcl,$(HANDOFF_VIEWS))

# $(call handoff_view,design,view,block views)
define handoff_view
	@echo "timing model $(1)_$(2)"
	@VIEW_LIBERTY='$(call handoff_liberty,$(call handoff_corner,$(2))) $(3)' \
	VIEW_DB=$(HANDOFF_DB_$(1)) \
	VIEW_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(call handoff_corner,$(2)).spef \
	VIEW_SDC=constraints/$(1)_$(call handoff_mode,$(2)).sdc \
	VIEW_NAME=$(1)_$(2) \
	VIEW_FILE=$@.new \
	$(PNR_RUN) flow/scripts/handoff_views.tcl > $(HANDOFF_WORK)/$(1)/view_$(2).log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/$(1)/view_$(2).log; exit 1; }
	@mv $@.new $@
endef

$(LANE_HANDOFF)/snap_lane_%.lib: $(HANDOFF_WORK)/snap_lane/layout.done $(HANDOFF_WORK)/snap_lane/views.md5
	$(call handoff_view,snap_lane,$*,)

$(TOP_HANDOFF)/snap_top_%.lib: $(HANDOFF_WORK)/snap_top/layout.done $(HANDOFF_WORK)/snap_top/views.md5 \
		$(LANE_HANDOFF)/snap_lane_%.lib
	$(call handoff_view,snap_top,$*,$(MACRO_LIBERTY) $(LANE_HANDOFF)/snap_lane_$*.lib)

# ----------------------------------------------------------------------------
# Scan chains, hold buffers and skew schedule
# ----------------------------------------------------------------------------
# Chains are traced in the routed database. The top passes through each
# partition's chain as the partition's own list gives it.
.PRECIOUS: $(HANDOFF_WORK)/%/chains.md5
$(HANDOFF_WORK)/%/chains.md5: FORCE
	$(call content_stamp,$(HANDOFF_DB_$*) flow/scripts/handoff_chains.tcl,)

$(LANE_HANDOFF)/scan_chains.txt: $(HANDOFF_WORK)/snap_lane/chains.md5 $(HANDOFF_WORK)/snap_lane/layout.done
	@CHAIN_DB=$(HANDOFF_DB_snap_lane) CHAIN_OUTPUT=$@ \
		$(PNR_RUN) flow/scripts/handoff_chains.tcl > $(HANDOFF_WORK)/snap_lane/chains.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/snap_lane/chains.log; rm -f $@; exit 1; }
	@grep "^chain" $@

$(TOP_HANDOFF)/scan_chains.txt: $(HANDOFF_WORK)/snap_top/chains.md5 $(HANDOFF_WORK)/snap_top/layout.done \
		$(LANE_HANDOFF)/scan_chains.txt
	@CHAIN_DB=$(HANDOFF_DB_snap_top) CHAIN_BLOCK_LIST=$(LANE_HANDOFF)/scan_chains.txt CHAIN_OUTPUT=$@ \
		$(PNR_RUN) flow/scripts/handoff_chains.tcl > $(HANDOFF_WORK)/snap_top/chains.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/snap_top/chains.log; rm -f $@; exit 1; }
	@grep "^chain" $@

# The figure is kept whatever its verdict, and only a missing verdict fails.
$(HANDOFF_DIR)/%/hold_buffers.txt: $$(HANDOFF_EXPORT_$$*)/final.def flow/scripts/own_hold_buffers.py \
		flow/scripts/own_layout.py $(HANDOFF_WORK)/%/layout.done
	@python3 flow/scripts/own_hold_buffers.py --name hold_buffers_$* --def $(HANDOFF_EXPORT_$*)/final.def \
		--lef $(OWN_LEF) $(OWN_SPARES) $(HANDOFF_BLOCKS_$*) > $@.new; \
		grep -q -E "^hold_buffers_$* +(PASS|FAIL) " $@.new || { cat $@.new; rm -f $@.new; exit 1; }
	@mv $@.new $@
	@cat $@

$(TOP_HANDOFF)/skew_schedule.txt: $(HANDOFF_SKEW_FILE) $(HANDOFF_WORK)/snap_top/layout.done
	@cp $< $@

# ----------------------------------------------------------------------------
# Check of the views
# ----------------------------------------------------------------------------
# Each level's abstract is held to its DEF, and each of its models to the
# routed timing of its ports in the same mode and corner, with the parasitics
# of every net.
CHECK_VIEWS := $(HANDOFF_VIEWS)
CHECK_SLEW  := 20
CHECK_LOAD  := 5

.PRECIOUS: $(HANDOFF_WORK)/%/check.md5
$(HANDOFF_WORK)/%/check.md5: FORCE
	$(call content_stamp,$(wildcard flow/scripts/check_views*),$(CHECK_VIEWS) $(CHECK_SLEW) $(CHECK_LOAD))

# $(call check_session,design,view,report,block views)
define check_session
	@CHECK_LIBERTY="$(call handoff_liberty,$(call handoff_corner,$(2))) $(4)" \
	CHECK_DB=$(HANDOFF_DB_$(1)) \
	CHECK_SPEF=$(HANDOFF_DIR)/$(1)/$(1)_$(call handoff_corner,$(2)).spef \
	CHECK_SDC=constraints/$(1)_$(call handoff_mode,$(2)).sdc \
	CHECK_SLEW=$(CHECK_SLEW) CHECK_LOAD=$(CHECK_LOAD) \
	CHECK_DESIGN=$(1) CHECK_MODE=$(call handoff_mode,$(2)) CHECK_CORNER=$(call handoff_corner,$(2)) \
	CHECK_REPORT=$(3).new \
	$(PNR_RUN) flow/scripts/check_views_timing.tcl > $(3:.txt=.log) 2>&1 || { tail -20 $(3:.txt=.log); exit 1; }
	@mv $(3).new $(3)
endef

# $(call check_views,design,port reports,name,LEF,Liberty of each view)
check_views = python3 flow/scripts/check_views.py --name $(3) \
	--def $(HANDOFF_EXPORT_$(1))/final.def --lef $(4) \
	--supply-layers $(HANDOFF_SUPPLY_$(1)) --top-signal-layer $(HANDOFF_LAYER_$(1)) \
	--liberty $(or $(5),$(foreach view,$(CHECK_VIEWS),$(view)=$(HANDOFF_DIR)/$(1)/$(1)_$(view).lib)) \
	--ports $(foreach view,$(CHECK_VIEWS),$(view)=$(2)/ports_$(view).txt) \
	--sdc $(foreach mode,func shift,$(mode)=constraints/$(1)_$(mode).sdc)

CHECK_PORTS_snap_lane := $(foreach view,$(CHECK_VIEWS),$(HANDOFF_WORK)/snap_lane/ports_$(view).txt)
CHECK_PORTS_snap_top  := $(foreach view,$(CHECK_VIEWS),$(HANDOFF_WORK)/snap_top/ports_$(view).txt)

$(CHECK_PORTS_snap_lane): $(HANDOFF_WORK)/snap_lane/ports_%.txt: $(HANDOFF_WORK)/snap_lane/check.md5 \
		$(HANDOFF_WORK)/snap_lane/layout.done
	@echo "routed port timing of snap_lane_$*"
	$(call check_session,snap_lane,$*,$@,)

$(CHECK_PORTS_snap_top): $(HANDOFF_WORK)/snap_top/ports_%.txt: $(HANDOFF_WORK)/snap_top/check.md5 \
		$(HANDOFF_WORK)/snap_top/layout.done $(LANE_HANDOFF)/snap_lane_%.lib
	@echo "routed port timing of snap_top_$*"
	$(call check_session,snap_top,$*,$@,$(MACRO_LIBERTY) $(LANE_HANDOFF)/snap_lane_$*.lib)

$(HANDOFF_DIR)/%/check_views.txt: $$(CHECK_PORTS_$$*) \
		$$(foreach view,$$(CHECK_VIEWS),$(HANDOFF_DIR)/$$*/$$*_$$(view).lib)
	@$(call check_views,$*,$(HANDOFF_WORK)/$*,check_views_$*,$(HANDOFF_DIR)/$*/$*.lef) > $@.new; \
		status=$$?; cat $@.new; \
		if [ $$status -ne 0 ] || ! grep -q -E "^check_views_$* +PASS " $@.new; then rm -f $@.new; exit 1; fi
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Each spare cell with its cell, place, cluster and tie net, and the nearest
# ungated clock leaf of each spare flop, read from the routed DEF by the spare
# check, which must pass.
HANDOFF_SPARES_snap_lane = $(LANE_SPARES)
HANDOFF_SPARES_snap_top  = $(TOP_SPARES)

$(HANDOFF_DIR)/%/spare_list.txt: $$(HANDOFF_EXPORT_$$*)/final.def flow/scripts/spare_check.py
	@mkdir -p $(@D) $(HANDOFF_WORK)/$*
	@$(call spare_check,$*,$(HANDOFF_EXPORT_$*)/final.def,$(HANDOFF_SPARES_$*),--list $@.new \
		--report $(HANDOFF_WORK)/$*/spare_check.rpt) > $(HANDOFF_WORK)/$*/spare_check.log 2>&1 \
		|| { tail -5 $(HANDOFF_WORK)/$*/spare_check.log; rm -f $@.new; exit 1; }
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Manifest and target
# ----------------------------------------------------------------------------
HANDOFF_LEVEL_FILES = $(foreach view,$(HANDOFF_VIEWS),$(HANDOFF_DIR)/$(1)/$(1)_$(view).lib) \
	$(HANDOFF_DIR)/$(1)/scan_chains.txt $(HANDOFF_DIR)/$(1)/hold_buffers.txt $(HANDOFF_DIR)/$(1)/check_views.txt \
	$(HANDOFF_DIR)/$(1)/spare_list.txt
HANDOFF_FILES := $(call HANDOFF_LEVEL_FILES,snap_lane) $(call HANDOFF_LEVEL_FILES,snap_top) \
	$(TOP_HANDOFF)/skew_schedule.txt

# The manifest is written afresh on every call, since the run and the state
# of the checkout can change while the views do not.
.PHONY: handoff handoff-files handoff-manifest handoff-bad
handoff:
	@$(MAKE) --no-print-directory -j $(HANDOFF_JOBS) handoff-files
	@$(MAKE) --no-print-directory handoff-bad
	@$(MAKE) --no-print-directory handoff-manifest

handoff-files: $(HANDOFF_FILES)

handoff-manifest: $(HANDOFF_FILES)
	@python3 flow/scripts/handoff_manifest.py --folder $(HANDOFF_DIR) --run '$(HANDOFF_RUN)' \
		--output $(HANDOFF_DIR)/manifest.txt
	@grep -h -E "^check_views_snap_(lane|top) " $(LANE_HANDOFF)/check_views.txt $(TOP_HANDOFF)/check_views.txt

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case damages a copy of one of the lane's views and passes only when
# the check fails with the expected message.
HANDOFF_BAD := $(HANDOFF_WORK)/bad
HANDOFF_BAD_LIBERTY = $(foreach view,$(CHECK_VIEWS),$(view)=$(if $(filter func_SS,$(view)),$(1),$(LANE_HANDOFF)/snap_lane_$(view).lib))

# $(call handoff_bad,name,command,expected)
define handoff_bad
	@mkdir -p $(HANDOFF_BAD)
	@$(2) > $(HANDOFF_BAD)/$(1).log 2>&1; status=$$?; \
	if [ $$status -ne 0 ] && grep -q -F -- "$(3)" $(HANDOFF_BAD)/$(1).log; then \
		echo "$(1): failed as expected"; grep -h -F -- "$(3)" $(HANDOFF_BAD)/$(1).log | head -1; \
	else \
		echo "$(1): exit $$status without the expected message: $(3)"; tail -3 $(HANDOFF_BAD)/$(1).log; exit 1; \
	fi
endef

handoff-bad: $(LANE_HANDOFF)/check_views.txt
	@mkdir -p $(HANDOFF_BAD)
	@awk -f $(HANDOFF_CASES)/views_lef_moved_pin.awk $(LANE_HANDOFF)/snap_lane.lef > $(HANDOFF_BAD)/moved_pin.lef
	$(call handoff_bad,views_lef_moved_pin,$(call check_views,snap_lane,$(HANDOFF_WORK)/snap_lane,check_views_bad,$(HANDOFF_BAD)/moved_pin.lef),$(shell cat $(HANDOFF_CASES)/views_lef_moved_pin.expect))
	@awk -f $(HANDOFF_CASES)/views_lib_changed_arc.awk $(LANE_HANDOFF)/snap_lane_func_SS.lib > $(HANDOFF_BAD)/changed_arc.lib
	$(call handoff_bad,views_lib_changed_arc,$(call check_views,snap_lane,$(HANDOFF_WORK)/snap_lane,check_views_bad,$(LANE_HANDOFF)/snap_lane.lef,$(call HANDOFF_BAD_LIBERTY,$(HANDOFF_BAD)/changed_arc.lib)),$(shell cat $(HANDOFF_CASES)/views_lib_changed_arc.expect))
	@awk -f $(HANDOFF_CASES)/views_lib_unparsed.awk $(LANE_HANDOFF)/snap_lane_func_SS.lib > $(HANDOFF_BAD)/unparsed.lib
	$(call handoff_bad,views_lib_unparsed,$(call check_views,snap_lane,$(HANDOFF_WORK)/snap_lane,check_views_bad,$(LANE_HANDOFF)/snap_lane.lef,$(call HANDOFF_BAD_LIBERTY,$(HANDOFF_BAD)/unparsed.lib)),$(shell cat $(HANDOFF_CASES)/views_lib_unparsed.expect))
	@awk -f $(HANDOFF_CASES)/views_lib_missing_pin.awk $(LANE_HANDOFF)/snap_lane_func_SS.lib > $(HANDOFF_BAD)/missing_pin.lib
	$(call handoff_bad,views_lib_missing_pin,$(call check_views,snap_lane,$(HANDOFF_WORK)/snap_lane,check_views_bad,$(LANE_HANDOFF)/snap_lane.lef,$(call HANDOFF_BAD_LIBERTY,$(HANDOFF_BAD)/missing_pin.lib)),$(shell cat $(HANDOFF_CASES)/views_lib_missing_pin.expect))
	@awk -f $(HANDOFF_CASES)/views_lib_no_wire.awk $(LANE_HANDOFF)/snap_lane_func_SS.lib > $(HANDOFF_BAD)/no_wire.lib
	$(call handoff_bad,views_lib_no_wire,$(call check_views,snap_lane,$(HANDOFF_WORK)/snap_lane,check_views_bad,$(LANE_HANDOFF)/snap_lane.lef,$(call HANDOFF_BAD_LIBERTY,$(HANDOFF_BAD)/no_wire.lib)),$(shell cat $(HANDOFF_CASES)/views_lib_no_wire.expect))
	$(call handoff_bad,views_missing,$(call check_views,snap_lane,$(HANDOFF_WORK)/snap_lane,check_views_bad,$(HANDOFF_BAD)/no_such.lef),cannot run: cannot read)
