# ============================================================================
# snap_top_flat.sdc  top read flat in func mode
# ============================================================================

source [file join [file dirname [info script]] snap_top_func.sdc]
source [file join [file dirname [info script]] snap_top_flat_crossings.sdc]
