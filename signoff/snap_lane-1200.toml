# ============================================================================
# snap_lane-1200.toml  partition sign-off, 1.2 GHz grade
# ============================================================================

include = ["signoff/snap_lane.limits.toml", "signoff/snap_lane_common.toml"]
# The design file sets the grade's timing target. The testbench runs at the
# 1.0 GHz grade's clocks, since at 0.833 ns its core clock rounds half a
# period to its 1 ps precision and its arm margins no longer hold.
design  = "designs/snap_lane-1200.json"

[files]
synth = "build/synth/snap_lane/synth.v"
def   = "build/snap_lane/final.def"
gds   = "build/snap_lane/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/snap_drivers.sdc", "constraints/snap_lane_func.sdc"]
vars = { SNAP_PERIOD = "833" }

[[mode]]
name = "shift"
sdc  = ["constraints/snap_drivers.sdc", "constraints/snap_lane_shift.sdc"]

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# functional period of the core and receive clocks, at most the grade's
[[goal]]
figure = "period_clk_core_ns"
max = 0.8334

[[goal]]
figure = "period_rx_clk_ns"
max = 0.8334

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "designs/snap_lane-1200.json"
built     = "build/designs/snap_lane-1200.json"
