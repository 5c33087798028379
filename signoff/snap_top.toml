# ============================================================================
# snap_top.toml  top sign-off, 1.0 GHz grade
# ============================================================================

include = ["signoff/snap_top.limits.toml", "signoff/snap_top_power.toml", "signoff/snap_top_common.toml"]
design  = "design.json"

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
vars = { SNAP_PERIOD = "1000" }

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
# Generated files
# ----------------------------------------------------------------------------

# The bump-site feed points are written by flow/scripts/top_bumps.tcl in the
# top's floorplan and committed, so that sign-off reads them from the checkout.
[[rebuilt]]
committed = "signoff/snap_top_power.toml"
built     = "build/snap_top/power_sources.toml"
