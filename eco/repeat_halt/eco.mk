# ============================================================================
# eco.mk  repeat halt on the routed top of release 1.3
# ============================================================================

ECO_NAME    := repeat_halt
ECO_SOURCE  := eco/repeat_halt
ECO_DIR     := build/eco/repeat_halt

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------
# The RTL and the testbench of release 1.3 stay as they are. Each patch is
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

-include $(ECO_SOURCE)/equivalence.mk
-include $(ECO_SOURCE)/bench.mk

# ----------------------------------------------------------------------------
# Start: the routed top of release 1.3
# ----------------------------------------------------------------------------
# The change starts from the top's routed DEF as make rebuilds it from the
# committed files of release 1.3, which must be that of the release's
# sign-off (runs 095 and 098).
ECO_VARIANT := repeat_halt
ECO_RESULTS := $(TOP_FLOW)/results/asap7/snap_top/$(ECO_VARIANT)
ECO_EXPORT  := build/snap_top-repeat_halt
ECO_LEFS     = $(CELL_LEF) $(TOP_LEF)

$(ECO_RESULTS)/eco_0_start.def: $(TOP_EXPORT)/final.def $(ECO_SOURCE)/start.md5
	@md5sum -c --quiet $(ECO_SOURCE)/start.md5 || { echo "the routed top is not that of release 1.3"; exit 1; }
	@echo "ECO start: $$(md5sum < $(TOP_EXPORT)/final.def | cut -c1-8), the DEF of release 1.3"
	@mkdir -p $(@D)
	@cp $(TOP_RESULTS)/6_1_fill.sdc $(@D)/6_1_fill.sdc
	@cp $(TOP_EXPORT)/final.def $@

.PHONY: eco-start
eco-start: $(ECO_RESULTS)/eco_0_start.def

# ----------------------------------------------------------------------------
# Connect the spares
# ----------------------------------------------------------------------------
# The cluster, the read term's gate and the chain neighbours are those of
# the change plan.
ECO_CONNECT := ECO_CLUSTER=spare_x10_y08 ECO_READ_GATE=_16071_ \
	ECO_CHAIN_BEFORE='u_cycle.count[22]$$_SDFFE_PP0P_' ECO_CHAIN_AFTER='u_cycle.count[24]$$_SDFFE_PP0P_'

$(ECO_DIR)/connect.md5: FORCE
	$(call content_stamp,$(ECO_SOURCE)/eco_connect.tcl $(ECO_RESULTS)/eco_0_start.def $(ECO_LEFS),$(ECO_CONNECT))

$(ECO_RESULTS)/eco_1_connect.def: $(ECO_DIR)/connect.md5 $(ECO_RESULTS)/eco_0_start.def
	@echo "ECO: connecting spares in $(@D)"
	@$(ECO_CONNECT) ECO_LEFS='$(ECO_LEFS)' ECO_START_DEF=$(ECO_RESULTS)/eco_0_start.def \
		ECO_CHANGED_NETS=$(ECO_RESULTS)/changed_nets.txt ECO_OUTPUT_DEF=$@.new \
		$(PNR_RUN) -threads $(THREADS) $(ECO_SOURCE)/eco_connect.tcl > $(ECO_RESULTS)/eco_1_connect.log 2>&1 \
		|| { tail -20 $(ECO_RESULTS)/eco_1_connect.log; exit 1; }
	@grep -h "^ECO:" $(ECO_RESULTS)/eco_1_connect.log | grep -v -- "->"
	@mv $@.new $@

.PHONY: eco-connect
eco-connect: $(ECO_RESULTS)/eco_1_connect.def

# ----------------------------------------------------------------------------
# Route the changed nets
# ----------------------------------------------------------------------------
# The router works on a copy in which every other net is held, and only the
# changed nets' wiring is spliced into the connected DEF.
ECO_ROUTE_LAYERS := M2 M3 M4 M5 M6 M7

$(ECO_DIR)/route.md5: FORCE
	$(call content_stamp,$(ECO_SOURCE)/eco_route.tcl $(ECO_SOURCE)/eco_patches.py $(ECO_SOURCE)/eco_splice.py $(ECO_RESULTS)/eco_1_connect.def,$(ECO_ROUTE_LAYERS) $(THREADS))

$(ECO_RESULTS)/eco_2_route.def: $(ECO_DIR)/route.md5 $(ECO_RESULTS)/eco_1_connect.def
	@echo "ECO: routing $$(wc -l < $(ECO_RESULTS)/changed_nets.txt) nets in $(@D)"
	@python3 $(ECO_SOURCE)/eco_patches.py --def $(ECO_RESULTS)/eco_1_connect.def --nets $(ECO_RESULTS)/changed_nets.txt \
		--output $(ECO_RESULTS)/eco_2_patches.txt
	@ECO_LEFS='$(ECO_LEFS)' ECO_INPUT_DEF=$(ECO_RESULTS)/eco_1_connect.def ECO_CHANGED_NETS=$(ECO_RESULTS)/changed_nets.txt \
		ECO_OUTPUT_DEF=$(ECO_RESULTS)/eco_2_routed_nets.def ECO_GUIDES=$(ECO_RESULTS)/eco_2_route.guide ECO_PATCHES=$(ECO_RESULTS)/eco_2_patches.txt \
		ECO_DRC_REPORT=$(ECO_RESULTS)/eco_2_route_drc.rpt \
		ECO_BOTTOM_LAYER=$(firstword $(ECO_ROUTE_LAYERS)) ECO_TOP_LAYER=$(lastword $(ECO_ROUTE_LAYERS)) \
		$(PNR_RUN) -threads $(THREADS) $(ECO_SOURCE)/eco_route.tcl > $(ECO_RESULTS)/eco_2_route.log 2>&1 \
		|| { tail -20 $(ECO_RESULTS)/eco_2_route.log; exit 1; }
	@grep -h "^ECO:\|Number of violations" $(ECO_RESULTS)/eco_2_route.log | tail -2
	@if [ -s $(ECO_RESULTS)/eco_2_route_drc.rpt ]; then echo "ECO: routing left violations"; exit 1; fi
	@python3 $(ECO_SOURCE)/eco_splice.py --base $(ECO_RESULTS)/eco_1_connect.def --routed $(ECO_RESULTS)/eco_2_routed_nets.def \
		--nets $(ECO_RESULTS)/changed_nets.txt --layers '$(ECO_ROUTE_LAYERS)' --output $@.new
	@mv $@.new $@

.PHONY: eco-route
eco-route: $(ECO_RESULTS)/eco_2_route.def

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------
# The spliced DEF becomes the flow's filled database of a variant of its own,
# from which the flow's final report and GDS merge run. Release 1.3's filler
# cells stay, so no fill step runs.
ECO_STEPS = $(call layout_steps,snap_top,$(TOP_FLOW),$(TOP_NETLIST),$(TOP_SDC),$(1),$(2) FLOW_VARIANT=$(ECO_VARIANT))

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/eco_2_route.def
	@ECO_LEFS='$(ECO_LEFS)' ECO_INPUT_DEF=$< ECO_OUTPUT_DB=$@.new \
		$(PNR_RUN) $(ECO_SOURCE)/eco_database.tcl > $(ECO_RESULTS)/eco_3_database.log 2>&1 \
		|| { tail -20 $(ECO_RESULTS)/eco_3_database.log; exit 1; }
	@mv $@.new $@

# The routed report counts the router's markers of the changed nets.
$(ECO_DIR)/final.done: $(ECO_RESULTS)/6_1_fill.odb $(TOP_FLOW)/final.md5
	@mkdir -p $(TOP_FLOW)/reports/asap7/snap_top/$(ECO_VARIANT)
	@cp $(ECO_RESULTS)/eco_2_route_drc.rpt $(TOP_FLOW)/reports/asap7/snap_top/$(ECO_VARIANT)/5_route_drc.rpt
	$(call ECO_STEPS,eco_final,do-6_report do-gds)
	@touch $@

.PHONY: eco-final
eco-final: $(ECO_DIR)/final.done

# ----------------------------------------------------------------------------
# Routed views of the changed top
# ----------------------------------------------------------------------------
# The new flop joins scan chain 17 after count[22], as the change plan sets.
$(ECO_EXPORT)/final.def: $(ECO_DIR)/final.done flow/scripts/gds_pins.py flow/scripts/top_routed_report.tcl
	@mkdir -p $(@D)
	@python3 flow/scripts/gds_pins.py $(ECO_RESULTS)/6_final.gds $(@D)/final.gds
	@cp $(ECO_RESULTS)/6_final.v $(@D)/snap_top.v
	@awk -v after='u_cycle.count\\[22\\]$$_SDFFE_PP0P_' '{ print } $$2 == after { print $$1, "spare_x10_y08_flop"; found = 1 } \
		END { if (!found) { print "no chain flop " after > "/dev/stderr"; exit 1 } }' \
		$(TOP_EXPORT)/scan_chains.txt > $(@D)/scan_chains.txt
	@cp $(ECO_RESULTS)/changed_nets.txt $(@D)/changed_nets.txt
	$(call ECO_STEPS,eco_report,run RUN_SCRIPT=$(abspath flow/scripts/top_routed_report.tcl) RUN_LOG_NAME_STEM=6_routed_report ROUTED_EXPORT=$(abspath $(@D)))
	$(call ECO_STEPS,eco_report_func,run RUN_SCRIPT=$(abspath flow/scripts/top_routed_report.tcl) RUN_LOG_NAME_STEM=6_routed_report_func ROUTED_MODE=func ROUTED_EXPORT=$(abspath $(@D)))
	$(call ECO_STEPS,eco_report_shift,run RUN_SCRIPT=$(abspath flow/scripts/top_routed_report.tcl) RUN_LOG_NAME_STEM=6_routed_report_shift ROUTED_MODE=shift ROUTED_EXPORT=$(abspath $(@D)))
	@cp $(ECO_RESULTS)/6_final.def $@

.PHONY: eco route-eco
eco route-eco: $(ECO_EXPORT)/final.def $(ECO_NETLIST)
	@cat $(ECO_EXPORT)/routed.rpt $(ECO_EXPORT)/routed_func.rpt $(ECO_EXPORT)/routed_shift.rpt

# ----------------------------------------------------------------------------
# Floorplan, scan and spare checks of the changed top
# ----------------------------------------------------------------------------
# The routed DEF stands for the placed one, since the change has no placement
# of its own. The used spares come from flow/spares_used.txt, and both checks
# report the cover that they took.
.PHONY: eco-floorplan eco-spare-check
eco-floorplan: $(ECO_EXPORT)/final.def
	@$(FLOORPLAN_CHECK) \
		--lane-def $(LANE_EXPORT)/placed.def --lane-config flow/snap_lane/config.mk --lane-spares $(LANE_SPARES) \
		--top-def $(ECO_EXPORT)/final.def --top-config flow/snap_top/config.mk --top-spares $(TOP_SPARES)

eco-spare-check: $(ECO_EXPORT)/final.def
	@$(call spare_check,snap_top,$(ECO_EXPORT)/final.def,$(TOP_SPARES),\
		--report $(ECO_EXPORT)/spare_check.rpt --list $(ECO_EXPORT)/spare_list.txt)

# Each bad list must fail: a used cell left off, and the used flop out of
# its chain with the list complete.
ECO_BAD_DIR_LAYOUT := $(ECO_DIR)/checks_bad

.PHONY: eco-checks-bad
eco-checks-bad: $(ECO_EXPORT)/final.def
	@mkdir -p $(ECO_BAD_DIR_LAYOUT)
	@grep -v "spare_x10_y08_ao21" flow/spares_used.txt > $(ECO_BAD_DIR_LAYOUT)/used_missing.txt
	@if $(call spare_check,snap_top,$(ECO_EXPORT)/final.def,$(TOP_SPARES),--used $(ECO_BAD_DIR_LAYOUT)/used_missing.txt) \
		> $(ECO_BAD_DIR_LAYOUT)/spare_used_missing.log 2>&1; then \
		echo "spare check passed with a used cell left off the list"; exit 1; fi
	@echo "spare check failed as expected: $$(grep -m 1 -i 'fail' $(ECO_BAD_DIR_LAYOUT)/spare_used_missing.log)"
	@if $(FLOORPLAN_CHECK) --used $(ECO_BAD_DIR_LAYOUT)/used_missing.txt \
		--lane-def $(LANE_EXPORT)/placed.def --lane-config flow/snap_lane/config.mk --lane-spares $(LANE_SPARES) \
		--top-def $(ECO_EXPORT)/final.def --top-config flow/snap_top/config.mk --top-spares $(TOP_SPARES) \
		> $(ECO_BAD_DIR_LAYOUT)/floorplan_used_missing.log 2>&1; then \
		echo "floorplan check passed with a used cell left off the list"; exit 1; fi
	@echo "floorplan check failed as expected: $$(grep -m 1 -i 'fail' $(ECO_BAD_DIR_LAYOUT)/floorplan_used_missing.log)"
	@awk -f tests/cases/eco_flop_unchained.awk $(ECO_EXPORT)/final.def > $(ECO_BAD_DIR_LAYOUT)/flop_unchained.def
	@if $(FLOORPLAN_CHECK) \
		--lane-def $(LANE_EXPORT)/placed.def --lane-config flow/snap_lane/config.mk --lane-spares $(LANE_SPARES) \
		--top-def $(ECO_BAD_DIR_LAYOUT)/flop_unchained.def --top-config flow/snap_top/config.mk --top-spares $(TOP_SPARES) \
		> $(ECO_BAD_DIR_LAYOUT)/floorplan_flop_unchained.log 2>&1; then \
		echo "floorplan check passed with the used flop out of its chain"; exit 1; fi
	@echo "floorplan check failed as expected: $$(grep -m 1 -i 'fail' $(ECO_BAD_DIR_LAYOUT)/floorplan_flop_unchained.log)"

# ----------------------------------------------------------------------------
# Sign-off and own checks of the changed top
# ----------------------------------------------------------------------------
# The own checks read the change's sign-off run, its routed views and its
# patched sources, and write their reports beside those of the release.
ECO_SIGNOFF := signoff/snap_top-repeat_halt.toml
ECO_OWN_DIR := build/own-repeat_halt

.PHONY: check-own-eco
ECO_OWN_VARIABLES = OWN_DIR=$(ECO_OWN_DIR) OWN_TOP_EXPORT=$(ECO_EXPORT) OWN_USED=flow/spares_used.txt \
	OWN_TOP_NAME=snap_top-repeat_halt OWN_SKEW_FILE=runs/skew_schedule_repeat_halt.txt \
	OWN_SLACK_FILE=runs/slack_table_repeat_halt.rst \
	BENCH_RTL='$(ECO_BENCH_RTL)' TOP_NETLIST=$(ECO_NETLIST) \
	OWN_XCHECK_BENCH='tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv tb/models/ICGx1_ASAP7_75t_L.sv $(ECO_DIR)/tb/snap_xcheck_tb.sv'

# The own checks, then the port report (clock arrivals by port and interface
# slack), which judges nothing and is read against release 1.3's.
check-own-eco:
	@$(MAKE) --no-print-directory check-own $(ECO_OWN_VARIABLES)
	@$(MAKE) --no-print-directory port-report $(ECO_OWN_VARIABLES) > $(ECO_OWN_DIR)/port_report.txt
	@echo "port report in $(ECO_OWN_DIR)/port_report.txt"

# The sign-off reads the patched sources and their netlist as well as the
# layout.
.PHONY: signoff-eco
signoff-eco: route-lane route-eco eco-sources eco-synth
	signoff run $(ECO_SIGNOFF)
	$(MAKE) --no-print-directory eco-floorplan eco-spare-check
	$(MAKE) --no-print-directory check-own-eco

# ----------------------------------------------------------------------------
# Hand-off views of the changed top
# ----------------------------------------------------------------------------
# The partition's views are built as for release 1.3 and must come out equal
# to them. The mask list names the layers whose shapes differ from the GDS of
# release 1.3.
ECO_HANDOFF := build/handoff-repeat_halt

.PHONY: handoff-eco
handoff-eco: $(ECO_EXPORT)/final.def
	@$(MAKE) --no-print-directory handoff HANDOFF_DIR=$(ECO_HANDOFF) HANDOFF_WORK=build/handoff-work-repeat_halt \
		HANDOFF_TOP_EXPORT=$(ECO_EXPORT) HANDOFF_TOP_DB=$(ECO_RESULTS)/6_final.odb \
		HANDOFF_TOP_SIGNOFF=build/signoff/snap_top-repeat_halt \
		HANDOFF_SKEW_FILE=runs/skew_schedule_repeat_halt.txt HANDOFF_RUN=$(HANDOFF_RUN)
	@$(MAKE) --no-print-directory eco-mask-list

.PHONY: eco-mask-list
eco-mask-list: $(ECO_EXPORT)/final.def
	@mkdir -p $(ECO_HANDOFF)/snap_top
	@python3 $(ECO_SOURCE)/mask_list.py --before $(TOP_EXPORT)/final.gds --after $(ECO_EXPORT)/final.gds \
		--top snap_top --tech $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(ECO_HANDOFF)/snap_top/mask_list.txt
	@cat $(ECO_HANDOFF)/snap_top/mask_list.txt

# ----------------------------------------------------------------------------
# DRC draws of the changed top
# ----------------------------------------------------------------------------
# Further seeds of sign-off's DRC, each in its own folder. With the default
# draw, seeds 1 and 64 reach all eleven windows that the changed nets cross
# (212, 237, 261 to 264, 287 to 289, 312 and 313). A probe of seed 1 on the
# changed GDS drew the windows of its draw on release 1.3's, so seed 64's are
# taken from release 1.3's record. A draw is kept while the GDS is unchanged.
ECO_DRC_DIR   := build/signoff-drc-repeat_halt
ECO_DRC_SEEDS ?= 1 64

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
	$(call own_step,drc_windows_snap_top-repeat_halt,python3 flow/scripts/drc_windows.py --name drc_windows_snap_top-repeat_halt \
		--draw default=$(OWN_SIGNOFF)/snap_top-repeat_halt \
		$(foreach draw,$(sort $(wildcard $(ECO_DRC_DIR)/*/report.json)),--draw $(notdir $(patsubst %/report.json,%,$(draw)))=$(patsubst %/report.json,%,$(draw))) \
		--output runs/drc_windows_snap_top-repeat_halt.txt)

# ----------------------------------------------------------------------------
# Paths of the change
# ----------------------------------------------------------------------------
# Slack of each path that the change made or joined, on sign-off's netlist
# and parasitics, one corner a session.
ECO_PATHS_RUN ?= $(OWN_SIGNOFF)/snap_top-repeat_halt

.PHONY: eco-paths
eco-paths:
	@for run in func:SS func:FF shift:SS shift:FF; do \
		mode=$${run%%:*}; corner=$${run#*:}; \
		if [ $$corner = SS ]; then liberty='$(SLOW_LIBERTY) $(MACRO_LIBERTY) $(LANE_EXPORT)/snap_lane_SS.lib'; \
		else liberty='$(FAST_LIBERTY) $(MACRO_LIBERTY) $(LANE_EXPORT)/snap_lane_FF.lib'; fi; \
		ECO_LEFS='$(ECO_LEFS)' ECO_LIBERTY="$$liberty" ECO_DEF=$(ECO_PATHS_RUN)/layout/final.def \
		ECO_SPEF=$(ECO_PATHS_RUN)/parasitics/$$corner.spef ECO_CORNER=$$corner ECO_MODE=$$mode \
		ECO_SDC="constraints/snap_drivers.sdc constraints/snap_top_$$mode.sdc" \
		ECO_PATHS_REPORT=$(ECO_EXPORT)/eco_paths_$${mode}_$$corner.rpt \
		$(PNR_RUN) $(ECO_SOURCE)/eco_paths.tcl > $(ECO_EXPORT)/eco_paths_$${mode}_$$corner.log 2>&1 \
		|| { tail -5 $(ECO_EXPORT)/eco_paths_$${mode}_$$corner.log; exit 1; }; \
		cat $(ECO_EXPORT)/eco_paths_$${mode}_$$corner.rpt; \
	done
	@{ echo "# generated by make eco-paths from $(ECO_PATHS_RUN), commit $$(git rev-parse --short HEAD)"; \
	   for run in func_SS func_FF shift_SS shift_FF; do cat $(ECO_EXPORT)/eco_paths_$$run.rpt; done; } \
		> runs/eco_paths_repeat_halt.txt

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The routed top as for release 1.3, and the used spares and changed nets
# over the placed cells around the cluster.
runs/snap_top-repeat_halt_routed.png: $(ECO_EXPORT)/final.def
	QT_QPA_PLATFORM=offscreen \
	TECH_LEF=$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	SC_LEF=$(PLATFORM_DIR)/lef/asap7sc7p5t_28_L_1x_220121a.lef \
	ADDITIONAL_LEFS='$(PLATFORM_DIR)/lef/asap7sc7p5t_28_SL_1x_220121a.lef $(TOP_LEF)' \
	PLACED_DEF=$< PLACED_IMAGE=$@ IMAGE_WIDTH=760 \
		openroad -exit flow/scripts/top_image.tcl > $(ECO_EXPORT)/routed.image.log 2>&1 || { tail $(ECO_EXPORT)/routed.image.log; exit 1; }

runs/snap_top-repeat_halt_change.png: $(ECO_EXPORT)/final.def $(ECO_SOURCE)/eco_image.py
	QT_QPA_PLATFORM=offscreen python3 $(ECO_SOURCE)/eco_image.py --def $< --lef $(CELL_LEF) $(TOP_LEF) \
		--used flow/spares_used.txt --nets $(ECO_EXPORT)/changed_nets.txt --output $@ --width 900

.PHONY: pictures-eco
pictures-eco: runs/snap_top-repeat_halt_routed.png runs/snap_top-repeat_halt_change.png
