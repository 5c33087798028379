# ============================================================================
# eco.mk  restore mask change on the routed top of release 1.1
# ============================================================================

ECO_NAME    := restore_mask
ECO_SOURCE  := eco/restore_mask
ECO_DIR     := build/eco/restore_mask

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The RTL and the testbench of release 1.1 stay as they are. Each patch is
# applied to a fresh copy whenever the patch or the files under it change.
ECO_RTL_FILES := $(wildcard rtl/*.sv)
ECO_TB_FILES  := $(wildcard tb/*.sv tb/*.f tb/models/*.sv)

$(ECO_DIR)/sources.md5: FORCE
	$(call content_stamp,$(ECO_RTL_FILES) $(ECO_TB_FILES) $(ECO_SOURCE)/rtl.patch $(wildcard $(ECO_SOURCE)/tb.patch),)

$(ECO_DIR)/sources.done: $(ECO_DIR)/sources.md5
	@rm -rf $(ECO_DIR)/rtl $(ECO_DIR)/tb
	@mkdir -p $(ECO_DIR)/rtl $(ECO_DIR)/tb
	@cp $(ECO_RTL_FILES) $(ECO_DIR)/rtl/
	@cp -r tb/. $(ECO_DIR)/tb/
	@patch -s -p1 -d $(ECO_DIR) < $(ECO_SOURCE)/rtl.patch
	@if [ -f $(ECO_SOURCE)/tb.patch ]; then patch -s -p1 -d $(ECO_DIR) < $(ECO_SOURCE)/tb.patch; fi
	@echo "patched sources in $(ECO_DIR)"
	@touch $@

.PHONY: eco-sources
eco-sources: $(ECO_DIR)/sources.done

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------
ECO_TOP_SOURCES = $(patsubst rtl/%,$(ECO_DIR)/rtl/%,$(TOP_SOURCES))
ECO_NETLIST     := $(ECO_DIR)/synth/synth.v

$(ECO_DIR)/synth/inputs.md5: FORCE | $(ECO_DIR)/sources.done
	$(call content_stamp,$(ECO_TOP_SOURCES) $(TOP_SDC) $(TOP_SDC_FILES) $(SYNTH_SCRIPT),$(SYNTH_DONT_USE) $(MACRO_LIBERTY))

$(ECO_NETLIST): SYNTH_LIBERTY = $(SLOW_LIBERTY) $(MACRO_LIBERTY)
$(ECO_NETLIST): $(ECO_DIR)/synth/inputs.md5
	$(call synthesize,snap_top,$(ECO_TOP_SOURCES),$(TOP_SDC),,snap_lane,$(@D))
	@python3 flow/scripts/cell_count.py --slvt-limit $(SLVT_LIMIT) $@ $(SYNTH_LIBERTY) | tee $(@D)/cell_count.rpt

.PHONY: eco-synth
eco-synth: $(ECO_NETLIST)

include $(ECO_SOURCE)/equivalence.mk
include $(ECO_SOURCE)/bench.mk

# ----------------------------------------------------------------------------
# Start: the routed top of release 1.1
# ----------------------------------------------------------------------------
# The change starts from the top's routed database as make rebuilds it from
# the committed files of release 1.1, which must give the DEF of the
# release's sign-off.
ECO_VARIANT := restore_mask
ECO_RESULTS := $(TOP_FLOW)/results/asap7/snap_top/$(ECO_VARIANT)
ECO_EXPORT  := build/snap_top-restore_mask

$(ECO_RESULTS)/eco_0_start.odb: $(TOP_EXPORT)/final.def $(ECO_SOURCE)/start.md5
	@md5sum -c --quiet $(ECO_SOURCE)/start.md5 || { echo "the routed top is not that of release 1.1"; exit 1; }
	@echo "ECO start: $$(md5sum < $(TOP_EXPORT)/final.def | cut -c1-8), the DEF of release 1.1"
	@mkdir -p $(@D)
	@cp $(TOP_RESULTS)/6_final.odb $@.new
	@cp $(TOP_RESULTS)/6_1_fill.sdc $(@D)/eco_0_start.sdc
	@cp $(TOP_RESULTS)/scan_chains.txt $(@D)/eco_0_scan_chains.txt
	@mv $@.new $@

.PHONY: eco-start
eco-start: $(ECO_RESULTS)/eco_0_start.odb

# ----------------------------------------------------------------------------
# Cones
# ----------------------------------------------------------------------------
ECO_CONES := $(ECO_DIR)/cones/cones.tcl

$(ECO_CONES): $(ECO_NETLIST) $(TOP_NETLIST) $(ECO_SOURCE)/changed_registers.txt flow/scripts/eco_cones.py
	@mkdir -p $(@D)
	@python3 flow/scripts/eco_cones.py --old $(TOP_NETLIST) --new $(ECO_NETLIST) \
		--liberty $(SLOW_LIBERTY) $(MACRO_LIBERTY) $(LANE_EXPORT)/snap_lane_SS.lib \
		--registers $(ECO_SOURCE)/changed_registers.txt \
		--tcl $@.new --report $(@D)/cones.rpt
	@mv $@.new $@

.PHONY: eco-cones
eco-cones: $(ECO_CONES)

# ----------------------------------------------------------------------------
# Layout stages
# ----------------------------------------------------------------------------
# Each stage starts from the database that the stage before it saved.
ECO_STEPS = $(call layout_steps,snap_top,$(TOP_FLOW),$(TOP_NETLIST),$(TOP_SDC),$(1),$(2) FLOW_VARIANT=$(ECO_VARIANT) \
	ROUTED_EXPORT=$(abspath $(ECO_EXPORT)) CLOCK_REPORT_ROUTED=$(abspath $(ECO_EXPORT))/clock_tree_routed.rpt)

$(ECO_DIR)/edit.md5: FORCE
	$(call content_stamp,$(ECO_SOURCE)/eco_edit.tcl flow/scripts/eco_procs.tcl $(ECO_CONES) $(ECO_RESULTS)/eco_0_start.odb,)

$(ECO_DIR)/edit.done: $(ECO_DIR)/edit.md5 $(ECO_CONES) $(ECO_RESULTS)/eco_0_start.odb
	@mkdir -p $(ECO_DIR)/reports
	$(call ECO_STEPS,eco_edit,run RUN_SCRIPT=$(abspath $(ECO_SOURCE)/eco_edit.tcl) RUN_LOG_NAME_STEM=eco_edit \
		ECO_PROCS=$(abspath flow/scripts/eco_procs.tcl) ECO_CONES=$(abspath $(ECO_CONES)) \
		ECO_REPORT_DIR=$(abspath $(ECO_DIR)/reports) ECO_CHAINS_IN=$(abspath $(ECO_RESULTS))/eco_0_scan_chains.txt \
		ECO_CHAIN_DOMAINS='16 17 18')
	@grep -h "^ECO:" $(TOP_FLOW)/eco_edit.log
	@touch $@

$(ECO_DIR)/route.md5: FORCE
	$(call content_stamp,$(ECO_SOURCE)/eco_route.tcl,)

$(ECO_DIR)/route.done: $(ECO_DIR)/edit.done $(ECO_DIR)/route.md5
	$(call ECO_STEPS,eco_route,run RUN_SCRIPT=$(abspath $(ECO_SOURCE)/eco_route.tcl) RUN_LOG_NAME_STEM=eco_route)
	@touch $@

$(ECO_DIR)/final.done: $(ECO_DIR)/route.done $(TOP_FLOW)/final.md5
	$(call ECO_STEPS,eco_final,do-finish do-gds)
	@touch $@

.PHONY: eco-edit eco-route eco-final
eco-edit: $(ECO_DIR)/edit.done
eco-route: $(ECO_DIR)/route.done
eco-final: $(ECO_DIR)/final.done

# ----------------------------------------------------------------------------
# Routed views of the changed top
# ----------------------------------------------------------------------------
$(ECO_EXPORT)/final.def: $(ECO_DIR)/final.done flow/scripts/gds_pins.py flow/scripts/top_routed_report.tcl
	@mkdir -p $(@D)
	@python3 flow/scripts/gds_pins.py $(ECO_RESULTS)/6_final.gds $(@D)/final.gds
	@cp $(ECO_RESULTS)/6_final.v $(@D)/snap_top.v
	@cp $(ECO_RESULTS)/scan_chains.txt $(@D)/scan_chains.txt
	@cp $(ECO_DIR)/reports/*.txt $(ECO_DIR)/cones/cones.rpt $(@D)/
	$(call ECO_STEPS,eco_report,run RUN_SCRIPT=$(abspath flow/scripts/top_routed_report.tcl) RUN_LOG_NAME_STEM=6_routed_report)
	$(call ECO_STEPS,eco_report_func,run RUN_SCRIPT=$(abspath flow/scripts/top_routed_report.tcl) RUN_LOG_NAME_STEM=6_routed_report_func ROUTED_MODE=func)
	$(call ECO_STEPS,eco_report_shift,run RUN_SCRIPT=$(abspath flow/scripts/top_routed_report.tcl) RUN_LOG_NAME_STEM=6_routed_report_shift ROUTED_MODE=shift)
	@cp $(ECO_RESULTS)/6_final.def $@

.PHONY: eco route-eco
eco route-eco: $(ECO_EXPORT)/final.def
	@cat $(ECO_EXPORT)/routed.rpt $(ECO_EXPORT)/routed_func.rpt $(ECO_EXPORT)/routed_shift.rpt

# ----------------------------------------------------------------------------
# Floorplan and scan targets of the changed top
# ----------------------------------------------------------------------------
# The routed DEF stands for the placed one, since the change has no placement
# of its own, and its chains now hold the new registers.
.PHONY: eco-floorplan
eco-floorplan: $(ECO_EXPORT)/final.def
	@$(FLOORPLAN_CHECK) \
		--lane-def $(LANE_EXPORT)/placed.def --lane-config flow/snap_lane/config.mk \
		--top-def $(ECO_EXPORT)/final.def --top-config flow/snap_top/config.mk

# ----------------------------------------------------------------------------
# Sign-off and own checks of the changed top
# ----------------------------------------------------------------------------
# The own checks read the change's sign-off run, its routed views and its
# patched sources, and write their reports beside those of the release.
ECO_SIGNOFF := signoff/snap_top-restore_mask.toml
ECO_OWN_DIR := build/own-restore_mask

.PHONY: check-own-eco
check-own-eco:
	@$(MAKE) --no-print-directory check-own OWN_DIR=$(ECO_OWN_DIR) OWN_TOP_EXPORT=$(ECO_EXPORT) \
		OWN_TOP_NAME=snap_top-restore_mask OWN_SKEW_FILE=runs/skew_schedule_restore_mask.txt \
		OWN_SLACK_FILE=runs/slack_table_restore_mask.rst \
		BENCH_RTL='$(ECO_BENCH_RTL)' TOP_NETLIST=$(ECO_NETLIST) \
		OWN_XCHECK_BENCH='tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_L.sv $(ECO_DIR)/tb/snap_xcheck_tb.sv'

.PHONY: signoff-eco
signoff-eco: route-lane route-eco
	signoff run $(ECO_SIGNOFF)
	$(MAKE) --no-print-directory eco-floorplan
	$(MAKE) --no-print-directory check-own-eco

# ----------------------------------------------------------------------------
# Hand-off views of the changed top
# ----------------------------------------------------------------------------
# The partition's views are built as for release 1.1 and must come out equal
# to them.
ECO_HANDOFF := build/handoff-restore_mask

.PHONY: handoff-eco
handoff-eco: $(ECO_EXPORT)/final.def
	@$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_WORK=build/handoff-work-restore_mask \
		HANDOFF_TOP_EXPORT=$(ECO_EXPORT) HANDOFF_TOP_DB=$(ECO_RESULTS)/6_final.odb \
		HANDOFF_TOP_SIGNOFF=build/signoff/snap_top-restore_mask \
		HANDOFF_SKEW_FILE=runs/skew_schedule_restore_mask.txt HANDOFF_RUN=$(HANDOFF_RUN)

# ----------------------------------------------------------------------------
# DRC draws of the changed top
# ----------------------------------------------------------------------------
# Further seeds of sign-off's DRC, each in its own folder. The seeds that
# reach the windows holding the new cells come first (22 and 1, found from
# the draws of release 1.1), and the coverage is read back from each draw's
# clipped GDS. A draw is kept while the GDS is unchanged.
ECO_DRC_DIR   := build/signoff-drc-restore_mask
ECO_DRC_SEEDS ?= 22 1 2 7 10 11 18 19 27 32

$(ECO_DRC_DIR)/%/report.json: FORCE
	@mkdir -p $(ECO_DRC_DIR)
	@stamp=$$(md5sum < $(ECO_EXPORT)/final.gds | cut -c1-32); \
	if [ -f $@ ] && [ "$$(cat $(ECO_DRC_DIR)/$*.gds.md5 2> /dev/null)" = "$$stamp" ]; then \
		echo "draw $* kept"; exit 0; fi; \
	signoff run $(ECO_SIGNOFF) --only drc --seed $* -j $(DRC_JOBS) --out $(ECO_DRC_DIR)/$* \
		> $(ECO_DRC_DIR)/$*.log 2>&1; \
	tail -1 $(ECO_DRC_DIR)/$*.log; \
	if [ -f $@ ]; then echo $$stamp > $(ECO_DRC_DIR)/$*.gds.md5; else exit 1; fi

.PHONY: eco-drc-draws eco-drc-coverage
eco-drc-draws:
	@$(MAKE) --no-print-directory -k $(foreach seed,$(ECO_DRC_SEEDS),$(ECO_DRC_DIR)/$(seed)/report.json)

eco-drc-coverage:
	$(call own_step,drc_windows_snap_top-restore_mask,python3 flow/scripts/drc_windows.py --name drc_windows_snap_top-restore_mask \
		--draw default=$(OWN_SIGNOFF)/snap_top-restore_mask \
		$(foreach draw,$(sort $(wildcard $(ECO_DRC_DIR)/*/report.json)),--draw $(notdir $(patsubst %/report.json,%,$(draw)))=$(patsubst %/report.json,%,$(draw))) \
		--output runs/drc_windows_snap_top-restore_mask.txt)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The routed top as for release 1.1, and the cells added (red) and removed
# (blue) over the placed cells.
runs/snap_top-restore_mask_routed.png: $(ECO_EXPORT)/final.def
	QT_QPA_PLATFORM=offscreen \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SC_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	ADDITIONAL_LEFS='$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_LEF)' \
	PLACED_DEF=$< PLACED_IMAGE=$@ IMAGE_WIDTH=760 \
		openroad -exit flow/scripts/top_image.tcl > $(ECO_EXPORT)/routed.image.log 2>&1 || { tail $(ECO_EXPORT)/routed.image.log; exit 1; }

runs/snap_top-restore_mask_cells.png: $(ECO_EXPORT)/final.def flow/scripts/eco_image.py
	QT_QPA_PLATFORM=offscreen python3 flow/scripts/eco_image.py --def $< --start $(TOP_EXPORT)/final.def \
		--lef $(CELL_LEF) $(TOP_LEF) --added $(ECO_EXPORT)/added_cells.txt --removed $(ECO_EXPORT)/removed_cells.txt \
		--output $@ --width 1200

.PHONY: pictures-eco
pictures-eco: runs/snap_top-restore_mask_routed.png runs/snap_top-restore_mask_cells.png

# ----------------------------------------------------------------------------
# Paths of the changed registers
# ----------------------------------------------------------------------------
ECO_PATH_REGISTERS := u_regs.restore_mask* u_regs.read_select\\\[11* u_regs.register_select\\\[11* \
	u_regs.register_valid* $(foreach bit,0 1 2 3,u_regs.ack_read_data\\\[$(bit)\\\]*) u_replay.g_lane*.read_more*

.PHONY: eco-paths
eco-paths: $(ECO_EXPORT)/final.def
	$(call ECO_STEPS,eco_paths,run RUN_SCRIPT=$(abspath flow/scripts/eco_paths.tcl) RUN_LOG_NAME_STEM=eco_paths \
		ECO_PATHS_REPORT=$(abspath $(ECO_EXPORT))/eco_paths.rpt ECO_PATH_REGISTERS='$(ECO_PATH_REGISTERS)')
	@cat $(ECO_EXPORT)/eco_paths.rpt

# The same paths on the routed top of release 1.1, where the new registers
# are missing and fail.
.PHONY: eco-paths-start
eco-paths-start: $(TOP_EXPORT)/final.def
	$(call layout_steps,snap_top,$(TOP_FLOW),$(TOP_NETLIST),$(TOP_SDC),eco_paths_start,run RUN_SCRIPT=$(abspath flow/scripts/eco_paths.tcl) \
		RUN_LOG_NAME_STEM=eco_paths ECO_PATHS_REPORT=$(abspath $(ECO_EXPORT))/eco_paths_start.rpt ECO_PATH_REGISTERS='$(ECO_PATH_REGISTERS)')
	@cat $(ECO_EXPORT)/eco_paths_start.rpt
