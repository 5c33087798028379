# ============================================================================
# export_views.tcl  timing view of the routed partition at one corner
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
set view $::env(DESIGN)_$::env(VIEW_CORNER)
write_timing_model -library_name $view $::env(EXPORT_DIR)/$view.lib

# ----------------------------------------------------------------------------
# Slack at this corner
# ----------------------------------------------------------------------------
# Slack is reported with the port drivers that sign-off reads too.
read_sdc $::env(VIEW_DRIVERS)

set report [open $::env(EXPORT_DIR)/$view.rpt w]
puts $report "$::env(DESIGN) routed, $::env(VIEW_CORNER) corner, functional mode"
puts $report ""
puts $report [format "worst setup slack      %.1f ps" [sta::worst_slack -max]]
puts $report [format "total negative slack   %.1f ps" [sta::total_negative_slack -max]]
puts $report [format "worst hold slack       %.1f ps" [sta::worst_slack -min]]
puts $report [format "total negative hold    %.1f ps" [sta::total_negative_slack -min]]
close $report

report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $::env(EXPORT_DIR)/${view}_setup.rpt
report_checks -path_delay min -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $::env(EXPORT_DIR)/${view}_hold.rpt

source [file join [file dirname [info script]] clock_report.tcl]
clock_report $::env(EXPORT_DIR)/${view}_clock.rpt
