# ============================================================================
# top_routed_report.tcl  routed snap_top: timing, tree, cells, markers
# ============================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb
source [file join [file dirname [info script]] top_skew.tcl]

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set folder $::env(ROUTED_EXPORT)
file mkdir $folder

# ----------------------------------------------------------------------------
# Extracted wires, every corner
# ----------------------------------------------------------------------------

# The kit has one set of extraction rules, so one file serves both corners,
# and it is read for each, since a single read leaves the fast corner's
# hold a few picoseconds off.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow's constraints by default, or one sign-off mode a session, named
# in ROUTED_MODE, from that mode's own files.
set ::clock_tree_built 1
set constraints [file dirname $::env(TREE_SDC_FILE)]
if {[info exists ::env(ROUTED_MODE)]} {
  read_sdc [file join $constraints snap_drivers.sdc]
  read_sdc [file join $constraints snap_top_$::env(ROUTED_MODE).sdc]
} else {
  read_sdc $::env(TREE_SDC_FILE)
}
set_propagated_clock [all_clocks]

# worst slack, total negative slack and failing ends at one corner
proc corner_slack {corner delay} {
  set worst ""
  set total 0.0
  set failing 0
  foreach path [find_timing_paths -path_delay $delay -scene $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -sort_by_slack] {
    set slack [$path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  return [list [sta::time_sta_ui $worst] [sta::time_sta_ui $total] $failing]
}

# ----------------------------------------------------------------------------
# Timing of one mode
# ----------------------------------------------------------------------------

if {[info exists ::env(ROUTED_MODE)]} {
  set report [open $folder/routed_$::env(ROUTED_MODE).rpt w]
  foreach corner $::env(CORNERS) {
    lassign [corner_slack $corner max] setup setup_total setup_failing
    lassign [corner_slack $corner min] hold hold_total hold_failing
    puts $report [format "%-5s %-6s setup WNS %7.1f ps, TNS %8.1f ps, hold WNS %7.1f ps, TNS %8.1f ps" \
      $::env(ROUTED_MODE) $corner $setup $setup_total $hold $hold_total]
  }
  close $report
  report_checks -path_delay min_max -group_path_count 5 -format full_clock_expanded -digits 1 \
    > $folder/routed_paths_$::env(ROUTED_MODE).rpt
  exit
}

# ----------------------------------------------------------------------------
# Cells
# ----------------------------------------------------------------------------

set counts  {logic 0 hold 0 fill 0 tap 0 spare 0}
set areas   {logic 0.0 hold 0.0 spare 0.0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  switch -glob -- [$master getType]/[$inst getName] {
    CORE_SPACER/* - CORE_ANTENNACELL/* {
      dict incr counts fill
    }
    CORE_WELLTAP/* - ENDCAP*/* {
      dict incr counts tap
    }
    default {
      if {[string match FILLER* [$master getName]] || [string match DECAP* [$master getName]]} {
        dict incr counts fill
        continue
      }
      if {[string match "$::env(SPARE_PREFIX)_*" [$inst getName]]} {
        dict incr counts spare
        dict set areas spare [expr {[dict get $areas spare] + $area}]
        continue
      }
      dict incr counts logic
      dict set areas logic [expr {[dict get $areas logic] + $area}]
      if {[string match hold* [$inst getName]]} {
        dict incr counts hold
        dict set areas hold [expr {[dict get $areas hold] + $area}]
      }
    }
  }
}

set report [open $folder/routed.rpt w]
puts $report "snap_top after routing"
puts $report ""
puts $report [format "%-26s %d" "logic cells" [dict get $counts logic]]
puts $report [format "%-26s %d" "tap cells" [dict get $counts tap]]
puts $report [format "%-26s %d (%.1f um2)" "spare cells" [dict get $counts spare] [dict get $areas spare]]
puts $report [format "%-26s %d" "fill and decap cells" [dict get $counts fill]]
puts $report [format "%-26s %.1f um2" "logic cell area" [dict get $areas logic]]
puts $report [format "%-26s %d (%.1f um2, %.1f%% of logic cell area)" "hold buffers" \
  [dict get $counts hold] [dict get $areas hold] [expr {100.0 * [dict get $areas hold] / [dict get $areas logic]}]]

# ----------------------------------------------------------------------------
# Timing by corner
# ----------------------------------------------------------------------------

puts $report ""
foreach corner $::env(CORNERS) {
  lassign [corner_slack $corner max] setup setup_total setup_failing
  lassign [corner_slack $corner min] hold hold_total hold_failing
  puts $report [format "%-6s setup WNS %7.1f ps, TNS %8.1f ps (%d ends), hold WNS %7.1f ps, TNS %8.1f ps (%d ends)" \
    $corner $setup $setup_total $setup_failing $hold $hold_total $hold_failing]
}
report_checks -path_delay max -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $folder/routed_setup.rpt
report_checks -path_delay min -group_path_count 10 -format full_clock_expanded -digits 1 \
  > $folder/routed_hold.rpt
set markers 0
set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
foreach line [split [read $drc] "\n"] {
  if {[string match "violation type:*" $line]} {
    incr markers
  }
}
close $drc
puts $report "router violations: $markers"
with_output_to_variable electrical {report_check_types -max_slew -max_capacitance -max_fanout -violators}
puts $report "electrical violators: [expr {[string trim $electrical] eq {} ? {none} : {see routed_electrical.rpt}}]"
set file [open $folder/routed_electrical.rpt w]
puts $file $electrical
close $file
close $report

tree_report $folder/clock_tree_final.rpt $::env(CORNERS) $::env(PARTITION_VIEWS) $::env(BANK_MACROS)
