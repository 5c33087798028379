# ============================================================================
# spares.mk  spare clusters of the routed levels
# ============================================================================

# Every control register needs a full cluster whose farthest cell lies within
# the level's distance, along the axes, and every cluster needs this many free
# M3 and M4 tracks over it and 1 um round it, for the nets of one register
# field. Cells listed in flow/spares_used.txt are left out, and the cover that
# they took is reported, not failed.
SPARE_DISTANCE_snap_lane := 10.5
SPARE_DISTANCE_snap_top  := 17.0
SPARE_TRACKS             := 10
SPARE_LEF                 = $(CELL_LEF) $(OWN_MACRO_LEF) $(LANE_EXPORT)/snap_lane.lef

# $(call spare_check,design,routed DEF,spare list,options)
spare_check = python3 flow/scripts/spare_check.py --name spare_check_$(1) --def $(2) --lef $(SPARE_LEF) \
	--config flow/$(1)/config.mk --spares $(3) --distance $(SPARE_DISTANCE_$(1)) --tracks $(SPARE_TRACKS) $(4)

# ----------------------------------------------------------------------------
# Distance and free tracks
# ----------------------------------------------------------------------------
# Both levels are checked, so a failing lane does not hide the top. Each
# writes its report and the table of its spare cells for the hand-off, with
# the nearest ungated clock leaf of each spare flop.
.PHONY: spare-check spare-check-bad spare-pictures
spare-check:
	@status=0; \
	$(call spare_check,snap_lane,$(LANE_EXPORT)/final.def,$(LANE_SPARES),\
		--report $(LANE_EXPORT)/spare_check.rpt --list $(LANE_EXPORT)/spare_list.txt) || status=1; \
	$(call spare_check,snap_top,$(TOP_EXPORT)/final.def,$(TOP_SPARES),\
		--report $(TOP_EXPORT)/spare_check.rpt --list $(TOP_EXPORT)/spare_list.txt) || status=1; \
	exit $$status

# The routed lane without one cluster must fail. With a NAND2 input moved
# off its tie net and the cell listed as used, it must pass and report the
# registers that lost their cover.
SPARE_BAD_CASE  := tests/cases/floorplan_spare_missing
SPARE_GOOD_CASE := tests/cases/spare_used_listed

spare-check-bad:
	@awk -f $(SPARE_BAD_CASE).awk $(LANE_EXPORT)/final.def > $(LANE_EXPORT)/spare_check_bad.def
	@if $(call spare_check,snap_lane,$(LANE_EXPORT)/spare_check_bad.def,$(LANE_SPARES)) \
		> $(LANE_EXPORT)/spare_check_bad.log 2>&1; then \
		echo "spare check passed a lane without a cluster"; exit 1; \
	fi
	@grep -F -- "$$(cat $(SPARE_BAD_CASE).expect)" $(LANE_EXPORT)/spare_check_bad.log \
		|| { echo "spare check failed without the expected message"; tail -3 $(LANE_EXPORT)/spare_check_bad.log; exit 1; }
	@echo "spare check failed as expected"
	@awk -f $(SPARE_GOOD_CASE).awk $(LANE_EXPORT)/final.def > $(LANE_EXPORT)/spare_check_used.def
	@$(call spare_check,snap_lane,$(LANE_EXPORT)/spare_check_used.def,$(LANE_SPARES),--used $(SPARE_GOOD_CASE).txt) \
		> $(LANE_EXPORT)/spare_check_used.log 2>&1 \
		|| { echo "spare check failed a lane with a listed used spare"; tail -3 $(LANE_EXPORT)/spare_check_used.log; exit 1; }
	@grep -F -- "$$(cat $(SPARE_GOOD_CASE).expect)" $(LANE_EXPORT)/spare_check_used.log \
		&& grep -q "^coverage lost to used spares" $(LANE_EXPORT)/spare_check_used.log \
		|| { echo "spare check passed without reporting the used spare"; tail -3 $(LANE_EXPORT)/spare_check_used.log; exit 1; }
	@echo "spare check passed as expected, $$(grep -c '^coverage lost to used spares' \
		$(LANE_EXPORT)/spare_check_used.log) registers reported as lost to the used spare"

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# Control registers in grey and clusters in red, over the die and its blocks.
# A level is drawn whatever its verdict, so the picture can show a failure.
spare-pictures:
	@rm -f runs/snap_lane_spares.png runs/snap_top_spares.png
	@$(call spare_check,snap_lane,$(LANE_EXPORT)/final.def,$(LANE_SPARES),--picture runs/snap_lane_spares.png --width 380) \
		> $(LANE_EXPORT)/spare_picture.log 2>&1 || true
	@$(call spare_check,snap_top,$(TOP_EXPORT)/final.def,$(TOP_SPARES),--picture runs/snap_top_spares.png --width 760) \
		> $(TOP_EXPORT)/spare_picture.log 2>&1 || true
	@test -s runs/snap_lane_spares.png || { tail -3 $(LANE_EXPORT)/spare_picture.log; exit 1; }
	@test -s runs/snap_top_spares.png || { tail -3 $(TOP_EXPORT)/spare_picture.log; exit 1; }
	@ls -l runs/snap_lane_spares.png runs/snap_top_spares.png
