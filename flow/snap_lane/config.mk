# ============================================================================
# config.mk  lane partition layout settings
# ============================================================================

PROJECT_ROOT ?= $(abspath $(dir $(DESIGN_CONFIG))/../..)
FLOW_SCRIPTS  = $(PROJECT_ROOT)/flow/scripts

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
export DESIGN_NAME         = snap_lane
export DESIGN_NICKNAME     = snap_lane
export PLATFORM            = asap7
export SYNTH_NETLIST_FILES = $(FLOW_NETLIST)
export SDC_FILE            = $(FLOW_SDC)

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------
# Slow corner only until the tree is built. LVT is the primary threshold and
# gives flops, ties, taps and fill; SLVT serves the critical paths.
export CORNER              = WC
export ASAP7_USE_VT        = LVT SLVT

# ----------------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------------
# The core is sized at RTL freeze for 62% utilization of the cell area that
# the routed partition measured (run 027). Its height-to-width ratio is set
# so that four partitions and three channels fill the die's width, which
# leaves the top's band above them 47 um high. At the plan's first ratio of
# 1.37 the band kept only 3 um under the macros and the top's global route
# overflowed along the partitions' north edges (run 024).
export PRE_FLOORPLAN_TCL       = $(FLOW_SCRIPTS)/lane_floorplan.tcl
export PARTITION_UTILIZATION   = 62
export PARTITION_CELL_AREA     = 2062.4
export PARTITION_ASPECT        = 1.30
export PARTITION_MARGIN_SITES  = 20
export PARTITION_MARGIN_ROWS   = 4

# PHY pins on the south edge, all others on the north edge, on M5, the
# vertical layer under the partition's top layer.
export FOOTPRINT_TCL           = $(FLOW_SCRIPTS)/lane_pins.tcl
export PARTITION_PIN_LAYER     = M5
export PARTITION_PHY_PIN_PITCH = 0.240

# Taps every 25 um keep each cell within the kit's 30 um of a tap.
export TAPCELL_TCL             = $(FLOW_SCRIPTS)/lane_tapcell.tcl
export PARTITION_TAP_DISTANCE  = 25

# Straps every 20 rows on M5 and M6; the M6 straps are the supply pins.
export PDN_TCL                 = $(FLOW_SCRIPTS)/lane_pdn.tcl
export PARTITION_STRAP_PITCH   = 5.4

# The partition routes on M1 to M6 and leaves M7 to the top.
export MIN_ROUTING_LAYER       = M2
export MIN_CLK_ROUTING_LAYER   = M4
export MAX_ROUTING_LAYER       = M6

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# Chains 0 to 2 on clk_core and 3 on rx_clk. Reset synchronizers keep their
# asynchronous flops, which have no scan twin.
export POST_FLOORPLAN_TCL    = $(FLOW_SCRIPTS)/scan_swap.tcl
export SCAN_PLAIN_FLOP       = DFFHQNx*
export SCAN_SIZING_PLAIN     = DFFHQNx1_ASAP7_75t_L
export SCAN_SIZING_FLOP      = SDFHx1_ASAP7_75t_L
export SCAN_CELL_MAP         = DFFHQN SDFH
export SCAN_EXCLUDE          = *u_reset_sync.*

# Chains are stitched by location after global placement, balanced within
# each clock, with the flops behind each clock gate kept together, and none
# ends on a synchronizer's first stage. Scan enable gets a leaf buffer for
# every 8 um bin of up to 32 flops.
export POST_GLOBAL_PLACE_TCL = $(FLOW_SCRIPTS)/scan_stitch.tcl
export SCAN_FLOP             = SDFHx*
export SCAN_CLOCK_GATE       = ICG*
export SCAN_CHAINS           = 0:clk_core 1:clk_core 2:clk_core 3:rx_clk
export SCAN_IN_PORT          = scan_in
export SCAN_OUT_PORT         = scan_out
export SCAN_ENABLE_PORT      = scan_en
export SCAN_NO_CHAIN_END     = *_sync.meta*
export SCAN_BUFFER_PATTERN   = BUF*
export SCAN_PORT_BUFFER      = BUFx2_ASAP7_75t_L
export SCAN_ENABLE_BUFFER    = BUFx4_ASAP7_75t_L
export SCAN_ENABLE_BIN       = 8.0
export SCAN_ENABLE_FANOUT    = 32
export SCAN_STRIP_HEIGHT     = 1.08

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Clusters of spare gates and one spare flop go in at the end of placement,
# after timing repair and before the clock tree, on a lattice whose pitch
# follows from the wire that a later change may afford at the slow corner.
# Gates and ties may not be touched, their inputs are tied and their outputs
# left open. The flop keeps its clock tied low and stays out of the chains.
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/spare_cells.tcl
export SPARE_PREFIX            = spare
export SPARE_PLACES            = core
export SPARE_PITCH             = 8.5
export SPARE_EXTENT            = 1.0
export SPARE_BLOCK_KEEPOUT     = 1.0
export SPARE_KEEPOUT_MASTERS   = none
export SPARE_REACH             = 0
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
# Target density a little above the starting utilization of 56%, so that
# cells spread evenly and leave room for repair.
export PLACE_DENSITY         = 0.66
export GPL_TIMING_DRIVEN     = 1
export GPL_ROUTABILITY_DRIVEN = 1
export TNS_END_PERCENT       = 100
export SKIP_REPORT_METRICS   = 1

# Timing repair after detailed placement sets no barred cells itself.
export PRE_REPAIR_TIMING_POST_PLACE_TCL = $(FLOW_SCRIPTS)/dont_use.tcl

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------
# The stages after placement are run with LAYOUT_STAGE set. They time both
# corners, so that hold is repaired at the fast one as well, while placement
# stays at the slow corner alone.
ifneq ($(LAYOUT_STAGE),)
export CORNERS                 = slow fast
export SLOW_LIB_FILES          = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES          = $(BC_NLDM_LIB_FILES)
endif

# One strong buffer for the whole tree, estimated on M5, keeps insertion
# within 350 ps and the tree's levels alike.
export PRE_CTS_TCL             = $(FLOW_SCRIPTS)/lane_cts.tcl
export CTS_BUF_LIST            = BUFx12_ASAP7_75t_L
export CLOCK_WIRE_LAYER        = M5

# Port budgets count from the mean clock arrival, so the constraints are read
# again once the tree stands, and timing is repaired after that.
export SKIP_CTS_REPAIR_TIMING  = 1
export POST_CTS_TCL            = $(FLOW_SCRIPTS)/lane_post_cts.tcl
export TREE_SDC_FILE           = $(FLOW_SDC)

# The skid and output gates and the two transmit entry gates have a fabric
# input on their enable, so they take SLVT before repair.
export SLVT_CLOCK_GATES        = u_rx_out.u_skid_gate.u_icg u_rx_out.u_out_gate.u_icg \
                                 u_tx_pipe.g_entry*.u_entry_gate.u_icg
export SLVT_CLOCK_GATE_COUNT   = 4

# Most hold paths are scan links straight from one flop to the next, which
# meet hold by 1 to 4 ps on the placement's estimate. Any margin here would
# buffer a thousand of them, so hold gets its margin after global routing.
export SETUP_SLACK_MARGIN      = 25
export HOLD_SLACK_MARGIN       = 0

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
# The stock repair after global routing is replaced by one that reads the
# constraints again first. Hold gets a margin there for the difference to
# extracted wires.
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_SCRIPTS)/lane_global_route.tcl
ifeq ($(LAYOUT_STAGE),grt)
export HOLD_SLACK_MARGIN       = 2
endif

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------
# Fill goes in before detailed routing, because decap cells placed over
# finished wires can break M1 spacing. The stock fill step after routing then
# finds no free site.
export PRE_DETAIL_ROUTE_TCL    = $(FLOW_SCRIPTS)/lane_route.tcl

# ----------------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------------
# Hold is checked again on extracted wires, where port delays count from the
# register that sign-off finds nearest the mean arrival. The few ends that
# miss are buffered and their nets routed again.
ifeq ($(LAYOUT_STAGE),eco)
export HOLD_SLACK_MARGIN       = 3
endif
