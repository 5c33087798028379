# ============================================================================
# Makefile  Tojil-SNAP build
# ============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
THREADS      ?= 8

.PHONY: all
all: synth place

include tools/tools.mk
-include tools/sim.mk
-include tb/bench.mk
include flow/flow.mk
include flow/ci.mk
include flow/own.mk
include flow/spares.mk
include flow/handoff.mk
include flow/grade.mk

# ----------------------------------------------------------------------------
# Sources and constraints
# ----------------------------------------------------------------------------
CELL_WRAPPERS := rtl/snap_sync.sv rtl/snap_reset_sync.sv rtl/snap_clock_gate.sv
LANE_SOURCES  := $(CELL_WRAPPERS) $(sort $(wildcard rtl/lane_*.sv)) rtl/snap_lane.sv
TOP_SOURCES   := $(sort $(filter-out $(LANE_SOURCES),$(wildcard rtl/snap_*.sv))) $(CELL_WRAPPERS) rtl/snap_lane.sv

LANE_SDC      := constraints/snap_lane_flow.sdc
TOP_SDC       := constraints/snap_top_flow.sdc
LANE_SDC_FILES := constraints/snap_drivers.sdc $(wildcard constraints/snap_lane_*.sdc)
# The flat top's constraints serve only the own checks, so they are no input
# of synthesis or layout.
TOP_SDC_FILES  := constraints/snap_drivers.sdc $(filter-out constraints/snap_top_flat%,$(wildcard constraints/snap_top_*.sdc))
SDC_HELPER_DIR := /opt/signoff
export SNAP_CONSTRAINTS := $(abspath constraints)

# Functional period of the core and receive clocks, in ps. Synthesis and
# layout work at the 1.2 GHz grade, and each grade's sign-off sets its own.
SNAP_PERIOD ?= 833
export SNAP_PERIOD

LANE_NETLIST  := build/synth/snap_lane/synth.v
TOP_NETLIST   := build/synth/snap_top/synth.v

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
# Both levels are built at the slow corner from LVT, with SLVT where timing
# needs it. The top is built with the lane partition as a black box.
SYNTH_LIBERTY  = $(SLOW_LIBERTY)
SYNTH_DONT_USE = $(CELL_DONT_USE) SDF*

build/synth/snap_lane/inputs.md5: FORCE
	$(call content_stamp,$(LANE_SOURCES) $(LANE_SDC) $(LANE_SDC_FILES) $(SYNTH_SCRIPT),$(SYNTH_DONT_USE) SNAP_PERIOD=$(SNAP_PERIOD))

build/synth/snap_lane/synth.v: build/synth/snap_lane/inputs.md5
	$(call synthesize,snap_lane,$(LANE_SOURCES),$(LANE_SDC),,,$(@D))
	@python3 flow/scripts/cell_count.py --slvt-limit $(SLVT_LIMIT) $@ $(SYNTH_LIBERTY) | tee $(@D)/cell_count.rpt

build/synth/snap_top/inputs.md5: FORCE
	$(call content_stamp,$(TOP_SOURCES) $(TOP_SDC) $(TOP_SDC_FILES) $(SYNTH_SCRIPT),$(SYNTH_DONT_USE) $(MACRO_LIBERTY) SNAP_PERIOD=$(SNAP_PERIOD))

build/synth/snap_top/synth.v: SYNTH_LIBERTY = $(SLOW_LIBERTY) $(MACRO_LIBERTY)
build/synth/snap_top/synth.v: build/synth/snap_top/inputs.md5
	$(call synthesize,snap_top,$(TOP_SOURCES),$(TOP_SDC),,snap_lane,$(@D))
	@python3 flow/scripts/cell_count.py --slvt-limit $(SLVT_LIMIT) $@ $(SYNTH_LIBERTY) | tee $(@D)/cell_count.rpt

# Deskew depth sweep: the lane at other depths, set in the synthesis command only
DESKEW_DEPTHS := 16 24
DESKEW_NETLISTS := $(foreach depth,$(DESKEW_DEPTHS),build/synth/snap_lane_depth$(depth)/synth.v)

.PRECIOUS: build/synth/snap_lane_depth%/inputs.md5
build/synth/snap_lane_depth%/inputs.md5: FORCE
	$(call content_stamp,$(LANE_SOURCES) $(LANE_SDC) $(LANE_SDC_FILES) $(SYNTH_SCRIPT),$(SYNTH_DONT_USE) DESKEW_DEPTH=$* SNAP_PERIOD=$(SNAP_PERIOD))

build/synth/snap_lane_depth%/synth.v: build/synth/snap_lane_depth%/inputs.md5
	$(call synthesize,snap_lane,$(LANE_SOURCES),$(LANE_SDC),DESKEW_DEPTH=$*,,$(@D))
	@python3 flow/scripts/cell_count.py $@ $(SYNTH_LIBERTY) > $(@D)/cell_count.rpt

.PHONY: synth synth-lane synth-top synth-depths
synth: synth-lane synth-top
synth-lane: $(LANE_NETLIST)
synth-top: $(TOP_NETLIST)
synth-depths: $(LANE_NETLIST) $(DESKEW_NETLISTS)
	@for netlist in $^; do echo "$$netlist"; grep -E "^(cells|area)" $$(dirname $$netlist)/cell_count.rpt; done

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------
.PHONY: place
place: place-lane $(if $(wildcard flow/snap_top/config.mk),place-top)

# ----------------------------------------------------------------------------
# Models
# ----------------------------------------------------------------------------
.PHONY: model
model:
	$(MAKE) -C model model

.PHONY: clean
clean:
	rm -rf build/synth build/flow build/snap_lane build/snap_top

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Each level from its RTL to GDS, then the whole sign-off of the lane and of
# the top, which reads the lane's passing run, at each grade, and the
# project's own checks at each grade. The top's placed views let the
# floorplan check hold it too.
.PHONY: signoff
signoff: route-lane route-top $(TOP_EXPORT)/placed.def grade-designs
	signoff run signoff/snap_lane.toml
	signoff run signoff/snap_top.toml
	signoff run signoff/snap_lane-1200.toml
	signoff run signoff/snap_top-1200.toml
	$(MAKE) --no-print-directory ci-floorplan ci-reset-stages spare-check
	$(MAKE) --no-print-directory check-own-grades

# A release is the same sequence, the 1.0 GHz grade under the release bars,
# which fail on any open item, followed by the hand-off views and their
# check. The 1.2 GHz grade runs without them, since its workload power is
# open in signoff/pending. RELEASE_RUN names the run in the hand-off
# manifest.
RELEASE_RUN ?= unrecorded

.PHONY: release
release: route-lane route-top $(TOP_EXPORT)/placed.def grade-designs
	signoff run signoff/snap_lane.toml --release
	signoff run signoff/snap_top.toml --release
	signoff run signoff/snap_lane-1200.toml
	signoff run signoff/snap_top-1200.toml
	$(MAKE) --no-print-directory ci-floorplan ci-reset-stages spare-check
	$(MAKE) --no-print-directory check-own-grades
	$(MAKE) --no-print-directory handoff HANDOFF_RUN=$(RELEASE_RUN)
	@echo "release built from $$(git rev-parse --short HEAD)$$(git diff --quiet HEAD || echo ' with local changes')"
