# ============================================================================
# flow.mk  layout flow of each level
# ============================================================================

FLOW_HOME    ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7
LIBERTY_DIR  := $(PLATFORM_DIR)/lib/NLDM
FLOW_CORES   ?= 8

# ----------------------------------------------------------------------------
# Kit views
# ----------------------------------------------------------------------------
# $(call asap7_liberty,threshold,corner)
asap7_liberty = \
	$(LIBERTY_DIR)/asap7sc7p5t_AO_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_INVBUF_$(1)_$(2)_nldm_220122.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_OA_$(1)_$(2)_nldm_211120.lib.gz \
	$(LIBERTY_DIR)/asap7sc7p5t_SEQ_$(1)_$(2)_nldm_220123.lib \
	$(LIBERTY_DIR)/asap7sc7p5t_SIMPLE_$(1)_$(2)_nldm_211120.lib.gz

SLOW_LIBERTY  := $(call asap7_liberty,LVT,SS) $(call asap7_liberty,SLVT,SS)
FAST_LIBERTY  := $(call asap7_liberty,LVT,FF) $(call asap7_liberty,SLVT,FF)
MACRO_LIBERTY := $(LIBERTY_DIR)/fakeram_256x64.lib $(LIBERTY_DIR)/fakeram7_256x32.lib

# The smallest cells (xp, x1p) have poor pin access on M1. DFFHQx4 and the
# other Q-output flops have no scan twin.
CELL_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQx4*

# SLVT may make up at most this share of the cells, in percent.
SLVT_LIMIT    := 35

# Name prefix of the spare cells, as in each level's settings
SPARE_PREFIX  := spare

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp is rewritten only when the content of its inputs or its settings
# change, so a stage reruns on new content, never on a new date.
# $(call content_stamp,files,settings)
define content_stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "new inputs: $@"; fi
endef

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Layout flow
# ----------------------------------------------------------------------------
SHARED_FLOW_FILES := flow/flow.mk tools/tools.mk \
	$(wildcard flow/scripts/scan_*.tcl) flow/scripts/dont_use.tcl \
	flow/scripts/placement_report.tcl flow/scripts/spare_cells.tcl
LANE_ROUTE_FILES := flow/scripts/lane_cts.tcl flow/scripts/lane_post_cts.tcl \
	flow/scripts/clock_report.tcl flow/scripts/lane_global_route.tcl flow/scripts/lane_route.tcl \
	flow/scripts/lane_eco.tcl
LANE_FLOW_FILES := $(SHARED_FLOW_FILES) $(filter-out $(LANE_ROUTE_FILES),$(wildcard flow/scripts/lane_*.tcl))
TOP_FLOW_FILES  := $(SHARED_FLOW_FILES) $(wildcard flow/scripts/top_*.tcl)

# $(call layout_flow,design,work folder,netlist,constraints) runs the flow of
# one level from a clean work folder up to placement with timing repair.
define layout_flow
	@echo "layout of $(1) up to placement in $(2)"
	@rm -rf $(2)/results $(2)/logs $(2)/reports $(2)/objects
	@mkdir -p $(2)/results/asap7/$(1)/base
	@cp $(3) $(2)/results/asap7/$(1)/base/1_2_yosys.v
	@cp $(4) $(2)/results/asap7/$(1)/base/1_2_yosys.sdc
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
		WORK_HOME=$(abspath $(2)) \
		OPENROAD_EXE=$(PNR_EXE) \
		NUM_CORES=$(FLOW_CORES) \
		DONT_USE_CELLS='$(CELL_DONT_USE)' \
		FLOW_NETLIST=$(abspath $(3)) \
		FLOW_SDC=$(abspath $(4)) \
		-o $(abspath $(2))/results/asap7/$(1)/base/1_2_yosys.v \
		-o $(abspath $(2))/results/asap7/$(1)/base/1_2_yosys.sdc \
		place_repair_timing > $(2)/flow.log 2>&1 || { tail -40 $(2)/flow.log; exit 1; }
endef

# $(call export_views,design,work folder,export folder,constraints,slow views
# of blocks) writes the placement report, DEF, netlist and LEF of the placed
# level.
define export_views
	@echo "reports and views of $(1) in $(3)"
	@mkdir -p $(3)
	@cp $(2)/results/asap7/$(1)/base/scan_chains.txt $(3)/scan_chains.txt
	@DESIGN=$(1) \
	PLACED_DB=$(abspath $(2))/results/asap7/$(1)/base/3_6_place_repair_timing.odb \
	EXPORT_DIR=$(abspath $(3)) \
	REPORT_LIBERTY='$(SLOW_LIBERTY) $(5)' \
	REPORT_SDC=$(abspath $(4)) \
	SLVT_LIMIT=$(SLVT_LIMIT) \
	SPARE_PREFIX=$(SPARE_PREFIX) \
	PLATFORM_DIR=$(PLATFORM_DIR) \
	$(PNR_RUN) flow/scripts/placement_report.tcl > $(3)/report.log 2>&1 || { tail -20 $(3)/report.log; exit 1; }
endef

# $(call save_image,def,png,block LEF,resolution) draws a level with the open
# layout viewer, at 0.05 um a pixel unless told.
CELL_LEF := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
define save_image
	@echo "picture of $(1) in $(2)"
	@QT_QPA_PLATFORM=offscreen IMAGE_LEF='$(CELL_LEF) $(3)' IMAGE_DEF=$(1) IMAGE_FILE=$(2) IMAGE_RESOLUTION=$(or $(4),0.05) \
		openroad -exit flow/scripts/save_image.tcl > $(2:.png=.image.log) 2>&1 || { tail $(2:.png=.image.log); exit 1; }
endef

# $(call settings_before,config,title) hashes the settings of a config.mk
# above one section title, and $(call settings_of,config,title) those of that
# section alone.
settings_before = $(shell sed '/^. $(2)$$/,$$d' $(1) | md5sum | cut -c1-32)
settings_of     = $(shell awk -v title='$(2)' \
	'BEGIN { ruler = "^" sprintf("%c", 35) " -+$$" } \
	$$0 ~ ruler { opening = !titled; titled = 0; next } \
	opening { section = substr($$0, 3); opening = 0; titled = 1; next } \
	{ titled = 0 } section == title' $(1) | md5sum | cut -c1-32)

# $(call layout_steps,design,work folder,netlist,constraints,stage,steps) runs
# steps of the stock flow on the databases that earlier steps saved.
define layout_steps
	@echo "layout of $(1): $(5) in $(2)"
	@$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
		DESIGN_CONFIG=$(abspath flow/$(1)/config.mk) \
		WORK_HOME=$(abspath $(2)) \
		OPENROAD_EXE=$(PNR_EXE) \
		NUM_CORES=$(FLOW_CORES) \
		DONT_USE_CELLS='$(CELL_DONT_USE)' \
		FLOW_NETLIST=$(abspath $(3)) \
		FLOW_SDC=$(abspath $(4)) \
		LAYOUT_STAGE=$(5) \
		$(6) > $(2)/$(5).log 2>&1 || { tail -40 $(2)/$(5).log; exit 1; }
endef

# $(call routed_views,design,results folder,export folder,view constraints)
# copies the routed DEF, GDS, netlist and parasitics, and writes the abstract,
# a report and a timing view for each corner. The GDS is written again without
# time stamps, so that the same layout always gives the same file, which the
# top's sign-off compares with the one that the partition's sign-off read.
# Each view is written in a session of its own with one corner loaded, since
# with several the fast view would take the slow clock-to-output. The view
# constraints set no port drivers, or the view writer would add the clock
# port's driver to every arc. The drivers are read after the view is written,
# for the report of slack.
define routed_views
	@echo "routed views of $(1) in $(3)"
	@mkdir -p $(3)
	@cp $(2)/6_final.def $(3)/final.def.new
	@python3 flow/scripts/gds_pins.py $(2)/6_final.gds $(3)/final.gds $(1)
	@cp $(2)/6_final.v $(3)/$(1).v
	@cp $(2)/6_final.spef $(3)/$(1).spef
	@DESIGN=$(1) \
	VIEW_DB=$(abspath $(2))/6_final.odb \
	VIEW_SPEF=$(abspath $(3))/$(1).spef \
	VIEW_SDC=$(abspath $(4)) \
	VIEW_LIBERTY='$(SLOW_LIBERTY)' \
	SPARE_PREFIX=$(SPARE_PREFIX) \
	EXPORT_DIR=$(abspath $(3)) \
	$(PNR_RUN) flow/scripts/routed_report.tcl > $(3)/routed.log 2>&1 || { tail -20 $(3)/routed.log; exit 1; }
	@for corner in SS TT FF; do \
		DESIGN=$(1) \
		VIEW_DB=$(abspath $(2))/6_final.odb \
		VIEW_SPEF=$(abspath $(3))/$(1).spef \
		VIEW_SDC=$(abspath $(4)) \
		VIEW_DRIVERS=$(abspath constraints/snap_drivers.sdc) \
		VIEW_CORNER=$$corner \
		VIEW_LIBERTY="$(call asap7_liberty,LVT,$${corner}) $(call asap7_liberty,SLVT,$${corner})" \
		EXPORT_DIR=$(abspath $(3)) \
		$(PNR_RUN) flow/scripts/export_views.tcl > $(3)/views_$$corner.log 2>&1 \
			|| { tail -20 $(3)/views_$$corner.log; exit 1; }; \
	done
	@mv $(3)/final.def.new $(3)/final.def
endef

# ----------------------------------------------------------------------------
# Lane partition
# ----------------------------------------------------------------------------
LANE_FLOW   := build/flow/snap_lane
LANE_EXPORT := build/snap_lane
LANE_CONFIG := flow/snap_lane/config.mk
LANE_VIEW_SDC ?= constraints/snap_lane_func.sdc

# The placement stamp reads the lane's settings only up to the clock tree, so
# that a later stage reruns alone when its own settings change. The Makefile
# names the netlist after this file is read, so that prerequisite is expanded
# a second time.
.SECONDEXPANSION:
$(LANE_FLOW)/inputs.md5: FORCE | $$(LANE_NETLIST)
	$(call content_stamp,$(LANE_NETLIST) $(LANE_SDC) $(LANE_SDC_FILES) $(LANE_FLOW_FILES),$(CELL_DONT_USE) $(FLOW_CORES) SNAP_PERIOD=$(SNAP_PERIOD) $(call settings_before,$(LANE_CONFIG),Clock tree))

$(LANE_FLOW)/placed.done: $(LANE_FLOW)/inputs.md5
	$(call layout_flow,snap_lane,$(LANE_FLOW),$(LANE_NETLIST),$(LANE_SDC))
	@touch $@

$(LANE_EXPORT)/placed.def: $(LANE_FLOW)/placed.done
	$(call export_views,snap_lane,$(LANE_FLOW),$(LANE_EXPORT),$(LANE_SDC))

.PHONY: place-lane
place-lane: $(LANE_EXPORT)/placed.def $(LANE_EXPORT)/placed.png
	@cat $(LANE_EXPORT)/placement.rpt

$(LANE_EXPORT)/placed.png: $(LANE_EXPORT)/placed.def
	$(call save_image,$<,$@)

.PHONY: picture-lane
picture-lane: $(LANE_EXPORT)/placed.png

# ----------------------------------------------------------------------------
# Lane partition: clock tree, routing and views
# ----------------------------------------------------------------------------
# Each stage starts from the database that the stage before it saved, and has
# its own stamp over its scripts and its own section of the settings.
LANE_RESULTS := $(LANE_FLOW)/results/asap7/snap_lane/base

$(LANE_FLOW)/cts.md5: FORCE
	$(call content_stamp,$(FLOW_HOME)/scripts/cts.tcl flow/scripts/lane_cts.tcl flow/scripts/lane_post_cts.tcl flow/scripts/clock_report.tcl,$(call settings_of,$(LANE_CONFIG),Clock tree))

$(LANE_FLOW)/cts.done: $(LANE_FLOW)/placed.done $(LANE_FLOW)/cts.md5
	@cp $(LANE_RESULTS)/3_6_place_repair_timing.odb $(LANE_RESULTS)/3_place.odb
	$(call layout_steps,snap_lane,$(LANE_FLOW),$(LANE_NETLIST),$(LANE_SDC),cts,do-cts)
	@touch $@

$(LANE_FLOW)/grt.md5: FORCE
	$(call content_stamp,$(FLOW_HOME)/scripts/global_route.tcl flow/scripts/lane_global_route.tcl,$(call settings_of,$(LANE_CONFIG),Global route))

$(LANE_FLOW)/grt.done: $(LANE_FLOW)/cts.done $(LANE_FLOW)/grt.md5
	$(call layout_steps,snap_lane,$(LANE_FLOW),$(LANE_NETLIST),$(LANE_SDC),grt,do-5_1_grt)
	@touch $@

$(LANE_FLOW)/route.md5: FORCE
	$(call content_stamp,$(FLOW_HOME)/scripts/detail_route.tcl flow/scripts/lane_route.tcl,$(call settings_of,$(LANE_CONFIG),Detailed route))

$(LANE_FLOW)/route.done: $(LANE_FLOW)/grt.done $(LANE_FLOW)/route.md5
	$(call layout_steps,snap_lane,$(LANE_FLOW),$(LANE_NETLIST),$(LANE_SDC),route,do-5_2_route do-5_3_fillcell)
	@touch $@

# The repair on the routed database writes the stock flow's 5_route.odb, from
# which the final steps go on.
$(LANE_FLOW)/eco.md5: FORCE
	$(call content_stamp,flow/scripts/eco_hold.tcl,$(call settings_of,$(LANE_CONFIG),Repair after routing))

$(LANE_FLOW)/eco.done: $(LANE_FLOW)/route.done $(LANE_FLOW)/eco.md5
	$(call layout_steps,snap_lane,$(LANE_FLOW),$(LANE_NETLIST),$(LANE_SDC),eco,run RUN_SCRIPT=$(abspath flow/scripts/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco)
	@touch $@

$(LANE_FLOW)/final.md5: FORCE
	$(call content_stamp,$(FLOW_HOME)/scripts/final_report.tcl,)

$(LANE_FLOW)/final.done: $(LANE_FLOW)/eco.done $(LANE_FLOW)/final.md5
	$(call layout_steps,snap_lane,$(LANE_FLOW),$(LANE_NETLIST),$(LANE_SDC),final,do-finish do-gds)
	@touch $@

$(LANE_FLOW)/views.md5: FORCE
	$(call content_stamp,flow/scripts/routed_report.tcl flow/scripts/export_views.tcl flow/scripts/clock_report.tcl flow/scripts/gds_pins.py $(LANE_VIEW_SDC) constraints/snap_lane_crossings.sdc constraints/snap_drivers.sdc,SNAP_PERIOD=$(SNAP_PERIOD))

$(LANE_EXPORT)/final.def: $(LANE_FLOW)/final.done $(LANE_FLOW)/views.md5 $(LANE_EXPORT)/placed.def
	$(call routed_views,snap_lane,$(LANE_RESULTS),$(LANE_EXPORT),$(LANE_VIEW_SDC))

.PHONY: route-lane
route-lane: $(LANE_EXPORT)/final.def
	@cat $(LANE_EXPORT)/routed.rpt

$(LANE_EXPORT)/routed.png: $(LANE_EXPORT)/final.def
	$(call save_image,$<,$@,,0.2)

.PHONY: picture-lane-routed
picture-lane-routed: $(LANE_EXPORT)/routed.png

# ----------------------------------------------------------------------------
# Top
# ----------------------------------------------------------------------------
# The top is placed with the placed lane partition's views, once its own
# layout settings are in flow/snap_top/config.mk.
TOP_FLOW      := build/flow/snap_top
TOP_EXPORT    := build/snap_top
TOP_SLOW_VIEWS = $(MACRO_LIBERTY) $(LANE_EXPORT)/snap_lane_SS.lib

# The top is placed with the routed partition's abstract and timing views.
$(TOP_FLOW)/inputs.md5: FORCE | $$(TOP_NETLIST) $(LANE_EXPORT)/final.def
	$(call content_stamp,$(TOP_NETLIST) $(TOP_SDC) $(TOP_SDC_FILES) flow/snap_top/config.mk $(TOP_FLOW_FILES) $(LANE_EXPORT)/snap_lane.lef $(LANE_EXPORT)/snap_lane_SS.lib $(LANE_EXPORT)/snap_lane_FF.lib,$(CELL_DONT_USE) $(FLOW_CORES) SNAP_PERIOD=$(SNAP_PERIOD))

$(TOP_FLOW)/placed.done: $(TOP_FLOW)/inputs.md5
	$(call layout_flow,snap_top,$(TOP_FLOW),$(TOP_NETLIST),$(TOP_SDC))
	@touch $@

$(TOP_EXPORT)/placed.def: $(TOP_FLOW)/placed.done
	$(call export_views,snap_top,$(TOP_FLOW),$(TOP_EXPORT),$(TOP_SDC),$(TOP_SLOW_VIEWS))

.PHONY: place-top
place-top: $(TOP_EXPORT)/placed.def
	@cat $(TOP_EXPORT)/placement.rpt

# ----------------------------------------------------------------------------
# Top picture
# ----------------------------------------------------------------------------
# The top is drawn with its bank macros and the partition's abstract.
$(TOP_EXPORT)/placed.png: $(TOP_EXPORT)/placed.def
	QT_QPA_PLATFORM=offscreen \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SC_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	ADDITIONAL_LEFS='$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef $(LANE_EXPORT)/snap_lane.lef' \
	PLACED_DEF=$< PLACED_IMAGE=$@ \
		openroad -exit flow/scripts/top_image.tcl > $(@:.png=.image.log) 2>&1 || { tail $(@:.png=.image.log); exit 1; }

.PHONY: picture-top
picture-top: $(TOP_EXPORT)/placed.png

# ----------------------------------------------------------------------------
# Top after placement
# ----------------------------------------------------------------------------
# Clock tree, routing and views of the top. Each stage starts from the
# database that the stage before it saved, and has its own stamp over its
# scripts and its own section of the settings.
TOP_CONFIG  := flow/snap_top/config.mk
TOP_RESULTS := $(TOP_FLOW)/results/asap7/snap_top/base
TOP_LEF     := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
	$(LANE_EXPORT)/snap_lane.lef

$(TOP_FLOW)/cts.md5: FORCE
	$(call content_stamp,$(FLOW_HOME)/scripts/cts.tcl flow/scripts/top_cts.tcl flow/scripts/top_post_cts.tcl flow/scripts/top_skew.tcl,$(call settings_of,$(TOP_CONFIG),Clock tree))

$(TOP_FLOW)/cts.done: $(TOP_FLOW)/placed.done $(TOP_FLOW)/cts.md5
	@cp $(TOP_RESULTS)/3_6_place_repair_timing.odb $(TOP_RESULTS)/3_place.odb
	$(call layout_steps,snap_top,$(TOP_FLOW),$(TOP_NETLIST),$(TOP_SDC),cts,do-cts)
	@touch $@

$(TOP_FLOW)/grt.md5: FORCE
	$(call content_stamp,$(FLOW_HOME)/scripts/global_route.tcl flow/scripts/top_global_route.tcl flow/scripts/spare_routing.tcl,$(call settings_of,$(TOP_CONFIG),Global route))

$(TOP_FLOW)/grt.done: $(TOP_FLOW)/cts.done $(TOP_FLOW)/grt.md5
	$(call layout_steps,snap_top,$(TOP_FLOW),$(TOP_NETLIST),$(TOP_SDC),grt,do-5_1_grt)
	@touch $@

$(TOP_FLOW)/route.md5: FORCE
	$(call content_stamp,$(FLOW_HOME)/scripts/detail_route.tcl flow/scripts/top_route.tcl,$(call settings_of,$(TOP_CONFIG),Detailed route))

$(TOP_FLOW)/route.done: $(TOP_FLOW)/grt.done $(TOP_FLOW)/route.md5
	$(call layout_steps,snap_top,$(TOP_FLOW),$(TOP_NETLIST),$(TOP_SDC),route,do-5_2_route do-5_3_fillcell)
	@touch $@

# The hold repair on the routed database writes the stock flow's 5_route.odb,
# from which the final steps go on.
$(TOP_FLOW)/eco.md5: FORCE
	$(call content_stamp,flow/scripts/eco_hold.tcl,$(call settings_of,$(TOP_CONFIG),Repair after routing))

$(TOP_FLOW)/eco.done: $(TOP_FLOW)/route.done $(TOP_FLOW)/eco.md5
	$(call layout_steps,snap_top,$(TOP_FLOW),$(TOP_NETLIST),$(TOP_SDC),eco,run RUN_SCRIPT=$(abspath flow/scripts/eco_hold.tcl) RUN_LOG_NAME_STEM=5_4_eco)
	@touch $@

$(TOP_FLOW)/final.md5: FORCE
	$(call content_stamp,$(FLOW_HOME)/scripts/final_report.tcl $(LANE_EXPORT)/final.gds,$(call settings_of,$(TOP_CONFIG),Final views))

$(TOP_FLOW)/final.done: $(TOP_FLOW)/eco.done $(TOP_FLOW)/final.md5
	$(call layout_steps,snap_top,$(TOP_FLOW),$(TOP_NETLIST),$(TOP_SDC),final,do-finish do-gds)
	@touch $@

$(TOP_EXPORT)/final.def: $(TOP_FLOW)/final.done flow/scripts/gds_pins.py flow/scripts/top_routed_report.tcl
	@mkdir -p $(@D)
	@python3 flow/scripts/gds_pins.py $(TOP_RESULTS)/6_final.gds $(@D)/final.gds
	@cp $(TOP_RESULTS)/6_final.v $(@D)/snap_top.v
	@cp $(TOP_RESULTS)/scan_chains.txt $(@D)/scan_chains.txt
	$(call layout_steps,snap_top,$(TOP_FLOW),$(TOP_NETLIST),$(TOP_SDC),report,run RUN_SCRIPT=$(abspath flow/scripts/top_routed_report.tcl) RUN_LOG_NAME_STEM=6_routed_report)
	$(call layout_steps,snap_top,$(TOP_FLOW),$(TOP_NETLIST),$(TOP_SDC),report_func,run RUN_SCRIPT=$(abspath flow/scripts/top_routed_report.tcl) RUN_LOG_NAME_STEM=6_routed_report_func ROUTED_MODE=func)
	$(call layout_steps,snap_top,$(TOP_FLOW),$(TOP_NETLIST),$(TOP_SDC),report_shift,run RUN_SCRIPT=$(abspath flow/scripts/top_routed_report.tcl) RUN_LOG_NAME_STEM=6_routed_report_shift ROUTED_MODE=shift)
	@cp $(TOP_RESULTS)/6_final.def $@

.PHONY: route-top
route-top: $(TOP_EXPORT)/final.def
	@cat $(TOP_EXPORT)/routed.rpt $(TOP_EXPORT)/routed_func.rpt $(TOP_EXPORT)/routed_shift.rpt \
		$(TOP_EXPORT)/clock_tree_final.rpt

# Drawn without the supply grid, 760 pixels wide to stay under 300 kB.
runs/snap_top_routed.png: $(TOP_EXPORT)/final.def
	QT_QPA_PLATFORM=offscreen \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SC_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	ADDITIONAL_LEFS='$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_LEF)' \
	PLACED_DEF=$< PLACED_IMAGE=$@ IMAGE_WIDTH=760 \
		openroad -exit flow/scripts/top_image.tcl > $(TOP_EXPORT)/routed.image.log 2>&1 || { tail $(TOP_EXPORT)/routed.image.log; exit 1; }

.PHONY: picture-top-routed
picture-top-routed: runs/snap_top_routed.png

# Global route overflow after repair, the last global route of the flow
runs/snap_top_congestion.png: $(TOP_EXPORT)/final.def
	python3 flow/scripts/congestion_image.py --def $< \
		--lef $(LANE_EXPORT)/snap_lane.lef $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram7_256x32.lef \
		--report $(TOP_FLOW)/reports/asap7/snap_top/base/congestion_post_repair.rpt --width 1200 --output $@

.PHONY: picture-top-congestion
picture-top-congestion: runs/snap_top_congestion.png

# Routing supply and demand across the band at the last global route, by
# stretch, layer and unit. The bad case reads a database without a route.
.PHONY: band-count band-count-bad
band-count: $(TOP_FLOW)/grt.done
	@BAND_DB=$(abspath $(TOP_RESULTS))/5_1_grt.odb BAND_REPORT=$(abspath $(TOP_EXPORT))/band_count.rpt \
		$(PNR_RUN) flow/scripts/band_count.tcl > $(TOP_EXPORT)/band_count.log 2>&1; status=$$?; \
		grep -h "^band_count" $(TOP_EXPORT)/band_count.log || tail -5 $(TOP_EXPORT)/band_count.log; exit $$status

band-count-bad: $(TOP_FLOW)/cts.done
	@BAND_DB=$(abspath $(TOP_RESULTS))/4_cts.odb BAND_REPORT=$(abspath $(TOP_EXPORT))/band_count_bad.rpt \
		$(PNR_RUN) flow/scripts/band_count.tcl > $(TOP_EXPORT)/band_count_bad.log 2>&1; \
		if grep -q "^band_count FAIL" $(TOP_EXPORT)/band_count_bad.log; then \
			grep -h "^band_count FAIL" $(TOP_EXPORT)/band_count_bad.log; echo "band_count failed on a database without a route, as it must"; \
		else echo "band_count passed a database without a route"; exit 1; fi
