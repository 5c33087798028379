# ============================================================================
# snap_top-1200.toml  top sign-off, 1.2 GHz grade
# ============================================================================

include = ["signoff/snap_top.limits.toml", "signoff/snap_top_power.toml", "signoff/snap_top_common.toml"]
# The design file sets the grade's timing target. The testbench runs at the
# 1.0 GHz grade's clocks, since at 0.833 ns its core clock rounds half a
# period to its 1 ps precision and its arm margins no longer hold.
design  = "designs/snap_top-1200.json"

[files]
synth = "build/synth/snap_top/synth.v"
def   = "build/snap_top/final.def"
gds   = "build/snap_top/final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/snap_drivers.sdc", "constraints/snap_top_func.sdc"]
vars = { SNAP_PERIOD = "833" }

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
report = "build/signoff/snap_lane-1200/report.json"

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

# functional period of the core and receive clocks, at most the grade's
[[goal]]
figure = "period_clk_core_ns"
max = 0.8334

[[goal]]
figure = "period_rx_clk0_ns"
max = 0.8334

[[goal]]
figure = "period_rx_clk1_ns"
max = 0.8334

[[goal]]
figure = "period_rx_clk2_ns"
max = 0.8334

[[goal]]
figure = "period_rx_clk3_ns"
max = 0.8334

# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------

[[rebuilt]]
committed = "designs/snap_top-1200.json"
built     = "build/designs/snap_top-1200.json"

# The bump-site feed points are written by flow/scripts/top_bumps.tcl in the
# top's floorplan and committed, so that sign-off reads them from the checkout.
[[rebuilt]]
committed = "signoff/snap_top_power.toml"
built     = "build/snap_top/power_sources.toml"
