# ============================================================================
# grade.mk  timing survey of routed levels at a faster grade
# ============================================================================

# Each level alone and both read flat, on sign-off's netlists and parasitics
# in SURVEY_SIGNOFF, timed at SURVEY_PERIOD ps. SURVEY_TOP names the top's
# sign-off folder there.
SURVEY_SIGNOFF ?= build/signoff
SURVEY_TOP     ?= snap_top
SURVEY_PERIOD  ?= 833
SURVEY_DIR     ?= build/survey
SURVEY_SLACK   ?= 150
SURVEY_CORNER_FILE = $(if $(filter slow,$(1)),SS,FF)
SURVEY_LIBERTY = $(if $(filter slow,$(1)),$(SLOW_LIBERTY),$(FAST_LIBERTY))

# $(call grade_survey,level,corner,design,netlists,liberty,spef pairs,constraints)
define grade_survey
	@mkdir -p $(SURVEY_DIR)
	@for file in $(4); do test -r $$file || { echo "grade_survey FAIL  cannot run: no file $$file"; exit 1; }; done
	SURVEY_LEVEL=$(1) SURVEY_DESIGN=$(3) SURVEY_SLACK=$(SURVEY_SLACK) SNAP_PERIOD=$(SURVEY_PERIOD) \
	FLAT_LEF='$(OWN_LEF) $(LANE_EXPORT)/snap_lane.lef' \
	FLAT_LIBERTY='$(5)' \
	FLAT_NETLISTS='$(4)' \
	FLAT_SPEF='$(6)' \
	FLAT_SDC='$(7)' \
	FLAT_MODE=func \
	FLAT_CORNER=$(2) \
	FLAT_REPORT=$(SURVEY_DIR)/$(1)_$(2).txt \
	$(PNR_RUN) flow/scripts/grade_survey.tcl > $(SURVEY_DIR)/$(1)_$(2).log 2>&1 || { tail -5 $(SURVEY_DIR)/$(1)_$(2).log; exit 1; }
	@tail -1 $(SURVEY_DIR)/$(1)_$(2).log
endef

.PHONY: grade-survey
grade-survey:
	@$(MAKE) --no-print-directory -j 6 $(foreach level,lane top flat,$(foreach corner,slow fast,survey-$(level)-$(corner)))
	python3 flow/scripts/grade_survey.py $(foreach level,lane top flat,$(foreach corner,slow fast,$(SURVEY_DIR)/$(level)_$(corner).txt)) \
		| tee $(SURVEY_DIR)/survey.txt

survey-lane-%: FORCE
	$(call grade_survey,lane,$*,snap_lane,$(SURVEY_SIGNOFF)/snap_lane/layout/final.v,$(call SURVEY_LIBERTY,$*),\
		{} $(SURVEY_SIGNOFF)/snap_lane/parasitics/$(call SURVEY_CORNER_FILE,$*).spef,\
		constraints/snap_drivers.sdc constraints/snap_lane_func.sdc)

survey-top-%: FORCE
	$(call grade_survey,top,$*,snap_top,$(SURVEY_SIGNOFF)/$(SURVEY_TOP)/layout/final.v,\
		$(call SURVEY_LIBERTY,$*) $(MACRO_LIBERTY) $(LANE_EXPORT)/snap_lane_$(call SURVEY_CORNER_FILE,$*).lib,\
		{} $(SURVEY_SIGNOFF)/$(SURVEY_TOP)/parasitics/$(call SURVEY_CORNER_FILE,$*).spef,\
		constraints/snap_drivers.sdc constraints/snap_top_func.sdc)

survey-flat-%: FORCE
	$(call grade_survey,flat,$*,snap_top,\
		$(SURVEY_SIGNOFF)/snap_lane/layout/final.v $(SURVEY_SIGNOFF)/$(SURVEY_TOP)/layout/final.v,\
		$(call SURVEY_LIBERTY,$*) $(MACRO_LIBERTY),\
		{} $(SURVEY_SIGNOFF)/$(SURVEY_TOP)/parasitics/$(call SURVEY_CORNER_FILE,$*).spef \
		$(foreach lane,0 1 2 3,u_lane$(lane) $(SURVEY_SIGNOFF)/snap_lane/parasitics/$(call SURVEY_CORNER_FILE,$*).spef),\
		$(OWN_FUNC_SDC))

# Top's share of each interface's budget, on the top alone at SS
.PHONY: grade-port-share
grade-port-share:
	@mkdir -p $(SURVEY_DIR)
	SURVEY_LEVEL=top SURVEY_DESIGN=snap_top SNAP_PERIOD=$(SURVEY_PERIOD) \
	FLAT_LEF='$(OWN_LEF) $(LANE_EXPORT)/snap_lane.lef' \
	FLAT_LIBERTY='$(SLOW_LIBERTY) $(MACRO_LIBERTY) $(LANE_EXPORT)/snap_lane_SS.lib' \
	FLAT_NETLISTS='$(SURVEY_SIGNOFF)/$(SURVEY_TOP)/layout/final.v' \
	FLAT_SPEF='{} $(SURVEY_SIGNOFF)/$(SURVEY_TOP)/parasitics/SS.spef' \
	FLAT_SDC='constraints/snap_drivers.sdc constraints/snap_top_func.sdc' \
	FLAT_CORNER=slow \
	SHARE_REPORT=$(SURVEY_DIR)/port_share.txt \
	$(PNR_RUN) flow/scripts/grade_port_share.tcl > $(SURVEY_DIR)/port_share.log 2>&1 || { tail -5 $(SURVEY_DIR)/port_share.log; exit 1; }
	@cat $(SURVEY_DIR)/port_share.txt

# ----------------------------------------------------------------------------
# Design files of the 1.2 GHz grade
# ----------------------------------------------------------------------------
# Written from the 1.0 GHz design files with the grade's period on the core
# and receive clocks. The copies in designs/ are committed, and each grade's
# sign-off compares them with these ([[rebuilt]]).
GRADE_PERIOD_NS := 0.833

build/designs/snap_top-1200.json: design.json flow/scripts/grade_design.py
	@mkdir -p $(@D)
	python3 flow/scripts/grade_design.py $< $@ --period-ns $(GRADE_PERIOD_NS) --clocks clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3

build/designs/snap_lane-1200.json: designs/snap_lane.json flow/scripts/grade_design.py
	@mkdir -p $(@D)
	python3 flow/scripts/grade_design.py $< $@ --period-ns $(GRADE_PERIOD_NS) --clocks clk_core rx_clk

.PHONY: grade-designs
grade-designs: build/designs/snap_top-1200.json build/designs/snap_lane-1200.json
