# ============================================================================
# top_global_route.tcl  constraints on global routes, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints again
# ----------------------------------------------------------------------------

# Port delays count from the register nearest the mean clock arrival, which
# moves once the tree is routed, so the constraints are read again on the
# global routes before timing is repaired.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Slew and load are not repaired here: on global routes that buffered about
# 4,000 nets into and over the partitions that broke no limit, and the
# routes then overflowed. The check at the end lists any real violator.
#
# Hold is left to the repair on extracted wires. On global routes the tree's
# estimate put the top's latest registers about 35 ps later than extraction
# did, and hold repair there added 1,687 buffers, 736 of them on capture
# inputs that needed none after the tree (run 025).
repair_timing_helper -setup

global_route -start_incremental
detailed_placement
global_route -end_incremental \
  -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
estimate_parasitics -global_routing

source [file join [file dirname [info script]] top_skew.tcl]
tree_report $::env(CLOCK_REPORT_ROUTED) $::env(CORNERS) $::env(PARTITION_VIEWS) $::env(BANK_MACROS)
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
