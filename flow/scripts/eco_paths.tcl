# ============================================================================
# eco_paths.tcl  slack of the paths through an ECO's registers
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Worst path into and out of each register group
# ----------------------------------------------------------------------------
set report [open $::env(ECO_PATHS_REPORT) w]
foreach pattern $::env(ECO_PATH_REGISTERS) {
  set pins_d  [get_pins -quiet "$pattern/D"]
  set pins_q  [get_pins -quiet "$pattern/QN"]
  if {[llength $pins_d] == 0} {
    puts $report "FAIL  no register matches $pattern"
    continue
  }
  foreach {label delay corner} {setup max slow hold min fast} {
    foreach {side pins} [list into $pins_d from $pins_q] {
      if {$side eq "into"} {
        set paths [find_timing_paths -to $pins_d -path_delay $delay -scene $corner -sort_by_slack]
      } else {
        set paths [find_timing_paths -from $pins_q -path_delay $delay -scene $corner -sort_by_slack]
      }
      if {[llength $paths] == 0} {
        puts $report [format "%-36s %-5s %-4s %s" $pattern $label $side "no path"]
        continue
      }
      set path [lindex $paths 0]
      puts $report [format "%-36s %-5s %-4s %8.1f ps  %s" $pattern $label $side \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path endpoint]]]
    }
  }
}
close $report
