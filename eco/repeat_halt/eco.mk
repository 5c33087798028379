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
