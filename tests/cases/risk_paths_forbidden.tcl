# ============================================================================
# risk_paths_forbidden.tcl  a forbidden path that the design has
# ============================================================================
set ::risk_forbidden {{head stamp to the prefetch registers} {-through read_data -to head_stamp}}
