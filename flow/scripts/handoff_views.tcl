# ============================================================================
# handoff_views.tcl  timing model of one routed level, mode and corner
# ============================================================================

foreach file $::env(VIEW_LIBERTY) {
    read_liberty $file
}
read_db $::env(VIEW_DB)

# Port delays count from the register nearest the mean clock arrival, which
# is found from the routed wires, so the parasitics come first. They are read
# again after the constraints, whose port loads they would otherwise miss.
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)

write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_FILE)
