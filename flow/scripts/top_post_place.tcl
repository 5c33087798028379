# ============================================================================
# top_post_place.tcl  placed snap_top: spare cells, then export
# ============================================================================

source [file join [file dirname [info script]] spare_cells.tcl]
source [file join [file dirname [info script]] top_export.tcl]
