# ============================================================================
# lane_post_cts.tcl  constraints on the built tree, then repair
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints again
# ----------------------------------------------------------------------------
# With the tree built, every port delay takes a reference register near the
# mean clock arrival.
set ::clock_tree_built 1
source $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock gates behind fabric inputs
# ----------------------------------------------------------------------------
# Their clock pins arrive a stage ahead of the registers, and in LVT their
# enable setup is about 85 ps, more than the grade leaves after the fabric's
# 550 ps. Repair does not change a gate's threshold, so they take their SLVT
# twin here.
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  foreach pattern $::env(SLVT_CLOCK_GATES) {
    if {[string match $pattern $name]} {
      set master_name [regsub {_ASAP7_75t_[LR]$} [[$inst getMaster] getName] {_ASAP7_75t_SL}]
      set master [[ord::get_db] findMaster $master_name]
      if {$master eq "NULL"} {
        utl::error FLW 9420 "no SLVT twin $master_name for $name"
      }
      if {[$inst swapMaster $master]} {
        incr swapped
      }
    }
  }
}
if {$swapped != $::env(SLVT_CLOCK_GATE_COUNT)} {
  utl::error FLW 9421 "$swapped clock gates took SLVT, [set ::env(SLVT_CLOCK_GATE_COUNT)] expected"
}
utl::info FLW 9422 "$swapped clock gates behind fabric inputs in SLVT"

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

source [file join [file dirname [info script]] clock_report.tcl]
clock_report $::env(REPORTS_DIR)/4_clock_tree.rpt $::env(CORNERS)

report_worst_slack -max
report_worst_slack -min
report_tns
