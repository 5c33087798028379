# ============================================================================
# config.mk  snap_top layout settings
# ============================================================================

TOP_ROOT    := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
TOP_BUILD   ?= $(TOP_ROOT)/build
TOP_SCRIPTS := $(TOP_ROOT)/flow/scripts
LANE_VIEWS  ?= $(TOP_BUILD)/snap_lane

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

export DESIGN_NAME         = snap_top
export DESIGN_NICKNAME     = snap_top
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES = $(or $(FLOW_NETLIST),$(TOP_BUILD)/synth/snap_top/synth.v)
export SDC_FILE            = $(or $(FLOW_SDC),$(TOP_ROOT)/constraints/snap_top_flow.sdc)

# ----------------------------------------------------------------------------
# Cells and views
# ----------------------------------------------------------------------------

# The partition is a hardened block with a view for each corner. Both bank
# macros have a typical view only, which serves every corner.
export CORNER              = WC
export CORNERS             = slow fast
export ASAP7_USE_VT        = LVT SLVT

MEMORY_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef \
              $(PLATFORM_DIR)/lef/fakeram7_256x32.lef
MEMORY_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib \
              $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x32.lib

export ADDITIONAL_LEFS     = $(LANE_VIEWS)/snap_lane.lef $(MEMORY_LEFS)
export ADDITIONAL_LIBS     = $(LANE_VIEWS)/snap_lane_SS.lib $(MEMORY_LIBS)
export SLOW_LIB_FILES      = $(WC_NLDM_LIB_FILES) $(LANE_VIEWS)/snap_lane_SS.lib $(MEMORY_LIBS)
export FAST_LIB_FILES      = $(BC_NLDM_LIB_FILES) $(LANE_VIEWS)/snap_lane_FF.lib $(MEMORY_LIBS)

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------

# The 2:1 outline is sized at RTL freeze from the routed cell area, at 56%
# counted flat, with a core of whole rows and sites.
export DIE_AREA            = 0 0 241.38 120.69
export CORE_AREA           = 1.08 1.08 240.30 119.61

# Partitions and macros are placed by script. The macro placer would still
# put soft blockages of the platform's 10 um halo round them, which close the
# strip and the channels to the top's cells; the rows keep their own 0.5 um
# keep-out instead.
export MACRO_PLACE_HALO    = 0 0

export FOOTPRINT_TCL       = $(TOP_SCRIPTS)/top_floorplan.tcl
export TAPCELL_TCL         = $(TOP_SCRIPTS)/top_tapcell.tcl
export PDN_TCL             = $(TOP_SCRIPTS)/top_pdn.tcl
export POST_PDN_TCL        = $(TOP_SCRIPTS)/top_bumps.tcl
export BUMP_SOURCES        = $(TOP_BUILD)/snap_top/power_sources.toml
export LANE_REPORT         = $(firstword $(wildcard $(LANE_VIEWS)/routed.rpt) $(LANE_VIEWS)/placement.rpt)

export MIN_ROUTING_LAYER   = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER   = M7
export PRE_FINAL_REPORT_TCL = $(TOP_SCRIPTS)/top_layer_rc.tcl

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

# The top's own chains are 16 to 18 on clk_core and 19 on ring_clk. The reset
# synchronizers keep their asynchronous flops.
export POST_FLOORPLAN_TCL  = $(TOP_SCRIPTS)/scan_swap.tcl
export SCAN_PLAIN_FLOP     = DFFHQNx*
export SCAN_CELL_MAP       = DFFHQN SDFH
export SCAN_EXCLUDE        = u_rst_core.* u_rst_ring.*

export POST_GLOBAL_PLACE_TCL = $(TOP_SCRIPTS)/scan_stitch.tcl
export SCAN_FLOP           = SDFHx*
export SCAN_CLOCK_GATE     = ICG*
export SCAN_CHAINS         = 16:clk_core 17:clk_core 18:clk_core 19:ring_clk
export SCAN_IN_PORT        = scan_in
export SCAN_OUT_PORT       = scan_out
export SCAN_ENABLE_PORT    = scan_en
export SCAN_NO_CHAIN_END   = *_sync.meta*
export SCAN_BUFFER_PATTERN = BUF*
export SCAN_PORT_BUFFER    = BUFx2_ASAP7_75t_L
export SCAN_ENABLE_BUFFER  = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_BIN     = 8.0
export SCAN_ENABLE_FANOUT  = 32
export SCAN_STRIP_HEIGHT   = 1.08

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters of spare gates and one spare flop go in at the end of placement,
# after timing repair and before the clock tree, on a lattice whose pitch
# follows from the wire that a later change may afford at the slow corner.
# Gates and ties may not be touched, their inputs are tied and their outputs
# left open. The flop keeps its clock tied low and stays out of the chains.
# Anchors keep 3 um from the bank macros and 6 um from their pin edges,
# where global routing already overflows. A register left farther than the
# distance less the cell reach from every anchor gets a cluster of its own.
export SPARE_PREFIX            = spare
export SPARE_PLACES            = registers
export SPARE_PITCH             = 12.5
export SPARE_REGISTER_CELLS    = SDFH*
export SPARE_REGISTERS         = u_seq.* u_cycle.* u_regs.* u_ring.* u_capture* u_replay.* \
                         slice_halt* slice_restore* slice_cycle_run* slice_cycle_load* \
                         slice_status* slice_drained* slice_rei_credit* slice_rei_valid* \
                         slice_cap_valid*
export SPARE_EXTENT            = 1.0
export SPARE_BLOCK_KEEPOUT     = 3.0
export SPARE_PIN_KEEPOUT       = 6.0
export SPARE_KEEPOUT_MASTERS   = fakeram*
export SPARE_REACH             = 2
export SPARE_DISTANCE          = 17.0
export SPARE_CELL_REACH        = 2.5
# A register's own cluster is searched for within 6 um. At 4 um a control
# register beside a macro's pin edge found no spot outside the keepouts.
export SPARE_OWN_SEARCH        = 6.0
export SPARE_TIE_LOW_CELL      = TIELOx1_ASAP7_75t_L
export SPARE_TIE_HIGH_CELL     = TIEHIx1_ASAP7_75t_L
export SPARE_TIE_HIGH          = nand2_*
export SPARE_CLUSTER           = nand2_0:NAND2x1_ASAP7_75t_L nand2_1:NAND2x1_ASAP7_75t_L \
                         nor2_0:NOR2x1_ASAP7_75t_L nor2_1:NOR2x1_ASAP7_75t_L \
                         inv_0:INVx1_ASAP7_75t_L inv_1:INVx1_ASAP7_75t_L \
                         inv_2:INVx1_ASAP7_75t_L ao21:AO21x1_ASAP7_75t_L \
                         oa21:OA21x2_ASAP7_75t_L ao22_0:AO22x1_ASAP7_75t_L \
                         ao22_1:AO22x1_ASAP7_75t_L xor2:XOR2x2_ASAP7_75t_L \
                         buf:BUFx2_ASAP7_75t_L hold:HB4xp67_ASAP7_75t_L \
                         flop:SDFHx1_ASAP7_75t_L
export SPARE_LIST              = $(RESULTS_DIR)/spares.txt

# ----------------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------------

export PRE_GLOBAL_PLACE_TCL   = $(TOP_SCRIPTS)/top_regions.tcl
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT        = 100
export SKIP_REPORT_METRICS    = 1

# Timing repair after detailed placement sets no barred cells itself.
export PRE_REPAIR_TIMING_POST_PLACE_TCL  = $(TOP_SCRIPTS)/dont_use.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(TOP_SCRIPTS)/top_post_place.tcl
export UTILIZATION_REPORT     = $(TOP_BUILD)/snap_top/utilization.rpt

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

# One strong buffer for the tree, estimated on M5. The partitions' clock
# pins carry their own insertion in their timing views, which the tree
# builder balances, so the top's registers come out delayed to match the
# partitions' registers.
export PRE_CTS_TCL            = $(TOP_SCRIPTS)/top_cts.tcl
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_L
export CLOCK_WIRE_LAYER       = M5

# The bank clock pins are taken off before the tree is built and driven
# after it from the tree's root net, each through a chain of its own, 80 ps
# ahead of the top's registers at the slow corner and 50 ps at the fast one.
# Each chain is tried at one to five stages of the cells below and kept at
# the length and cells that come nearest the plan at both corners. The
# lengths are chosen again once all chains stand, since they move the
# registers' mean.
export BANK_MACROS            = fakeram*
export BANK_CLOCK_OFFSET      = 80
export BANK_CLOCK_OFFSET_FAST = 50
export BANK_CHAIN_CELLS       = BUFx12_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx2_ASAP7_75t_L
export BANK_CHAIN_STAGES      = 5

# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree stands and the bank clocks hang on it, and timing is
# repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(TOP_SCRIPTS)/top_post_cts.tcl
export TREE_SDC_FILE          = $(TOP_ROOT)/constraints/snap_top_flow.sdc
export PARTITION_VIEWS        = $(LANE_VIEWS)
export CLOCK_REPORT           = $(TOP_BUILD)/snap_top/clock_tree.rpt

# Hold buffers are bound by area at this level, and the slowest delay cell
# gives nearly twice the delay per area of the smallest buffer.
export SETUP_SLACK_MARGIN     = 10
export HOLD_SLACK_MARGIN      = 0
export HOLD_DELAY_CELLS       = HB4xp67_ASAP7_75t_L

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------

# The stock repair after global routing is replaced by one that reads the
# constraints again first and repairs setup alone.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(TOP_SCRIPTS)/top_global_route.tcl

# Half the M3 and M4 capacity over each spare cluster is kept from global
# routing, since clusters in the control gap were left with three free
# tracks where a register change needs ten.
export PRE_GLOBAL_ROUTE_TCL    = $(TOP_SCRIPTS)/spare_routing.tcl
export SPARE_ROUTE_LAYERS      = M3 M4
export SPARE_ROUTE_ADJUSTMENT  = 0.5
export CLOCK_REPORT_ROUTED     = $(TOP_BUILD)/snap_top/clock_tree_routed.rpt

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

# Fill goes in before detailed routing, because decap cells placed over
# finished wires can break M1 spacing. M4 is kept out over the spare
# clusters during detailed routing alone.
export PRE_DETAIL_ROUTE_TCL    = $(TOP_SCRIPTS)/top_route.tcl
export SPARE_KEEPOUT_LAYERS    = M4

# ----------------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------------
# Hold is repaired on extracted wires, where port delays count from the
# register that sign-off finds nearest the mean arrival, with a margin for
# the difference to sign-off's extraction.
ifeq ($(LAYOUT_STAGE),eco)
export HOLD_SLACK_MARGIN       = 3
endif

# ----------------------------------------------------------------------------
# Final views
# ----------------------------------------------------------------------------

# The partitions' layout comes from their routed GDS. The bank macros have
# no layout in the kit and stay as their abstracts.
export ADDITIONAL_GDS          = $(LANE_VIEWS)/final.gds
export ROUTED_EXPORT           = $(TOP_BUILD)/snap_top
