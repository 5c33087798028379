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

# Each output pin carries the capacitance of its own routed net, and its
# clock-to-output is tabled against a total load that includes it. The next
# level adds that capacitance to its net, which counts the output wire.
write_timing_model -library_name $::env(VIEW_NAME) $::env(VIEW_FILE)
