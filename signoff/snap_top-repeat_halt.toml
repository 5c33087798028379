# ============================================================================
# snap_top-repeat_halt.toml  sign-off of the repeat halt change
# ============================================================================

include = ["signoff/snap_top.limits.toml", "signoff/snap_top_power.toml"]
name    = "snap_top-repeat_halt"
design  = "eco/repeat_halt/design.json"

[files]
synth = "build/eco/repeat_halt/synth/synth.v"
def   = "build/snap_top-repeat_halt/final.def"
gds   = "build/snap_top-repeat_halt/final.gds"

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
# Metal-only change on the routed top of release 1.3
# ----------------------------------------------------------------------------

[frozen]
start  = "build/snap_top/final.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M1", "V7", "M8", "V8", "M9"]
reason = "REPEAT is wired onto spare cells of the routed top of release 1.3 on M2 to M7 and their vias; cells, M1 and the upper supply layers stay"
except = [
    # The spare flop that holds REPEAT, a new sink of clknet_leaf_89_clk_core
    # where release 1.3 tied its clock low.
    "spare_x10_y08_flop",
    # The sixteen changed nets reach the cells' M1 pins through V1 vias, whose
    # M1 pads count as M1 shapes of the nets. Each pad lies inside its pin, so
    # the merged M1 mask is unchanged, and the splice stage fails any M1 wire
    # or patch of these nets.
    "_00527_", "_07582_", "_09039_", "_10292_", "_13440_",
    "clknet_leaf_89_clk_core", "eco_arm_term", "eco_read_term", "eco_repeat",
    "eco_repeat_d", "eco_repeat_n", "net1499", "net4310", "net7866",
    "scan_enable_branch186", "spare_x10_y08_lo",
]

# ----------------------------------------------------------------------------
# Targets of the change
# ----------------------------------------------------------------------------
# Spare cells only: nothing is added, removed, resized or moved.
[[goal]]
figure = "cells_added"
max    = 0

[[goal]]
figure = "cells_removed"
max    = 0

[[goal]]
figure = "cells_resized"
max    = 0

[[goal]]
figure = "cells_moved"
max    = 0

# The sixteen nets whose pins change, and none for neighbours, because every
# other net's wiring is held as fixed shapes while they are routed.
[[goal]]
figure = "nets_rerouted"
max    = 16
