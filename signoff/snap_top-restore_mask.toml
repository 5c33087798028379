# ============================================================================
# snap_top-restore_mask.toml  sign-off of the restore mask change
# ============================================================================

include = ["signoff/snap_top.limits.toml", "signoff/snap_top_power.toml"]
name    = "snap_top-restore_mask"
design  = "eco/restore_mask/design.json"

[files]
synth = "build/eco/restore_mask/synth/synth.v"
def   = "build/snap_top-restore_mask/final.def"
gds   = "build/snap_top-restore_mask/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/snap_drivers.sdc", "constraints/snap_top_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/snap_drivers.sdc", "constraints/snap_top_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[macro]]
name = "snap_lane"
lef  = "build/snap_lane/snap_lane.lef"
gds  = "build/snap_lane/final.gds"
lib  = { SS = "build/snap_lane/snap_lane_SS.lib", TT = "build/snap_lane/snap_lane_TT.lib", FF = "build/snap_lane/snap_lane_FF.lib" }
report = "build/signoff/snap_lane/report.json"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_core_n", "ring_rst_n"]
modes  = ["func"]
reason = "core and ring reset inputs, asserted asynchronously and released through their reset synchronizers"

[[crossing]]
scheme = "other"
from   = ["rst_core_n", "ring_rst_n"]
modes  = ["shift"]
reason = "test mode passes each reset port around its synchronizer, so that the tester controls it"

[[crossing]]
scheme = "other"
from   = ["rx_rst0_n", "rx_rst1_n", "rx_rst2_n", "rx_rst3_n"]
reason = "receive reset inputs, passed straight to each lane partition, whose own sign-off checks its receive reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.req_toggle", "u_regs.ack_toggle"]
reason = "request and acknowledge toggles of the ring handshake, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring.ring_in_reset", "u_regs.core_in_reset"]
reason = "reset state of the ring and core domains, each into a two-flop synchronizer of the other side"

[[crossing]]
scheme = "qualified"
from   = ["u_ring.req_write", "u_ring.req_space", "u_ring.req_address", "u_ring.req_write_data"]
reason = "request fields, held while the request toggle differs from the acknowledge and loaded after the synchronized toggle changes"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.ack_status", "u_regs.ack_read_data"]
reason = "acknowledge status and read data, held with the acknowledge toggle and loaded after the synchronized toggle changes"

# ----------------------------------------------------------------------------
# Inserted logic
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in", "scan_out"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and chains stitched after global placement"

# ----------------------------------------------------------------------------
# Coverage
# ----------------------------------------------------------------------------

[[coverage.exclude]]
module = "snap_seq"
text   = ["default: begin"]
reason = "the state register leaves reset at RUN and takes only the six state codes, so no input leads to codes 6 and 7"

[[coverage.exclude]]
module = "snap_ring_node"
text   = ["default: begin"]
reason = "the node state leaves reset at idle and takes only its six state codes, so no input leads to the two unused codes"

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------

# The bump-site feed points are written by flow/scripts/top_bumps.tcl in the
# top's floorplan and committed, so that sign-off reads them from the checkout.
[[rebuilt]]
committed = "signoff/snap_top_power.toml"
built     = "build/snap_top/power_sources.toml"

# ----------------------------------------------------------------------------
# Change on the routed top of release 1.1
# ----------------------------------------------------------------------------

[frozen]
start  = "build/snap_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "the restore mask is added to the routed top of release 1.1, whose placement, pins and clock tree stay"
except = [
    # Gates and buffers of the old fan-in cones of the changed registers that
    # drive nothing once the new cones are in, removed by the sweep (the
    # edit stage's removed_cells.txt lists them with their cells).
    "_15766_", "_15767_", "_15768_", "_15769_", "_15770_", "_15771_",
    "_15772_", "_15773_", "_15774_", "_15775_", "_15776_", "_15777_",
    "_15778_", "_15779_", "_15780_", "_15781_", "_15782_", "_15783_",
    "_15784_", "_15785_", "_15786_", "_15787_", "_15788_", "_15789_",
    "_15790_", "_15791_", "_15792_", "_15793_", "_15794_", "_15795_",
    "_15796_", "_15797_", "_17912_", "_20209_", "_20759_", "_20891_",
    "_20919_", "_21764_", "_21765_", "_21766_", "_22083_", "_22084_",
    "_22085_", "_22086_", "_22087_", "_22088_", "_22089_", "_22090_",
    "_22091_", "_22092_", "_22093_", "_22094_", "_22095_", "_22096_",
    "_22097_", "_22098_", "_22100_", "_22101_", "_22102_", "_22103_",
    "_22104_", "_22105_", "_22106_", "_22107_", "_22108_", "_22109_",
    "_22110_", "_22111_", "_22112_", "_22113_", "_22114_", "_22116_",
    "_22117_", "_22118_", "_22119_", "_22120_", "_22121_", "_22122_",
    "_22123_", "_22124_", "_22125_", "_22126_", "_22127_", "_22128_",
    "_22129_", "_22130_", "_22132_", "_22133_", "_22134_", "_22135_",
    "_22136_", "_22137_", "_22138_", "_22139_", "_22140_", "_22141_",
    "_22142_", "_22143_", "_22144_", "_22145_", "rebuffer2508",
    "rebuffer2509", "rebuffer2510", "rebuffer2568", "rebuffer2569",
    "rebuffer2570", "rebuffer2571", "rebuffer2572", "rebuffer2574",
    # The six new registers, added as sinks of existing clk_core leaf nets.
    "u_regs.read_select[11]$_DFFE_PP_",
    "u_regs.register_select[11]$_DFFE_PP_",
    "u_regs.restore_mask[0]$_SDFFE_PP0P_",
    "u_regs.restore_mask[1]$_SDFFE_PP0P_",
    "u_regs.restore_mask[2]$_SDFFE_PP0P_",
    "u_regs.restore_mask[3]$_SDFFE_PP0P_",
]

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------
# Only a resized cell may move.
[[goal]]
figure = "cells_moved_beyond_resized"
value  = "cells_moved - cells_resized"
max    = 0

# Twice the 289 cells of the changed registers' cones in the resynthesized
# netlist, counted by the cone script before the change was first laid out.
[[goal]]
figure = "cells_added"
max    = 578

# The nets whose pins change, 794 (289 cone nets, 202 nets at the cones'
# edges, 279 nets of the old cones and 4 for each of the 6 new registers),
# and half as many again for neighbours that the router moves.
[[goal]]
figure = "nets_rerouted"
max    = 1191
