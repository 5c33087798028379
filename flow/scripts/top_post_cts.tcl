# ============================================================================
# top_post_cts.tcl  bank clocks, constraints on the tree, repair
# ============================================================================

source [file join [file dirname [info script]] top_skew.tcl]

# ----------------------------------------------------------------------------
# Bank clocks
# ----------------------------------------------------------------------------

estimate_parasitics -placement
chain_bank_clocks $::env(BANK_MACROS) \
  [dict create slow $::env(BANK_CLOCK_OFFSET) fast $::env(BANK_CLOCK_OFFSET_FAST)] \
  $::env(BANK_CHAIN_CELLS) $::env(BANK_CHAIN_STAGES)

# ----------------------------------------------------------------------------
# Constraints again
# ----------------------------------------------------------------------------

# With the tree built and the bank clocks on it, every port delay takes a
# reference register near the mean clock arrival.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

# Hold buffers are bound by area at this level, so the delay cell that gives
# the most delay per area is let back for repair, although the smallest
# cells stay barred for their pin access.
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

tree_report $::env(CLOCK_REPORT) $::env(CORNERS) $::env(PARTITION_VIEWS) $::env(BANK_MACROS)
report_worst_slack -max
report_worst_slack -min
report_tns
