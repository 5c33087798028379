# ============================================================================
# snap_top_flat_shift.sdc  top read flat in shift mode
# ============================================================================

source [file join [file dirname [info script]] snap_top_shift.sdc]
source [file join [file dirname [info script]] snap_top_flat_crossings.sdc]
