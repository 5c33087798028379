# ============================================================================
# snap_lane.toml  partition sign-off, 1.0 GHz grade
# ============================================================================

include = ["signoff/snap_lane.limits.toml", "signoff/snap_lane_common.toml"]
design  = "designs/snap_lane.json"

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
vars = { SNAP_PERIOD = "1000" }

[[mode]]
name = "shift"
sdc  = ["constraints/snap_drivers.sdc", "constraints/snap_lane_shift.sdc"]
