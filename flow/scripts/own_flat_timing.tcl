# ============================================================================
# own_flat_timing.tcl  setup and hold across the hierarchy, one corner
# ============================================================================

set mode $::env(FLAT_MODE)
set own_check [expr {$mode eq "func" ? "own_flat_timing" : "own_flat_timing_$mode"}]_$::env(FLAT_CORNER)
source [file join [file dirname [info script]] own_flat.tcl]

# First start and end point of a path report
proc path_ends {text} {
  if {![regexp {Startpoint: (\S+)[^\n]*\n\s*(\([^\n]*\))?\s*Endpoint: (\S+)} $text -> start clocking end]} {
    own_fail "no path in the timing report"
  }
  return "$start to $end"
}

set report [open $::env(FLAT_REPORT) w]
puts $report "snap_top read flat, $mode mode, $::env(FLAT_CORNER) corner, [join $::env(FLAT_SDC) { + }]"
puts $report ""
set failed {}
set figures {}
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 100000 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    own_fail "no $check path"
  }
  set worst   [sta::time_sta_ui [[lindex $paths 0] slack]]
  set total   0.0
  set failing 0
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  with_output_to_variable text {report_checks -path_delay $delay -group_path_count 1 -digits 1 -format full_clock_expanded}
  puts $report [format "%-5s worst %8.1f ps, total %10.1f ps, %d failing ends" $check $worst $total $failing]
  puts $report [string trim $text]
  puts $report ""
  lappend figures [format "%s %.1f ps" $check $worst]
  if {$worst < 0} {
    lappend failed [format "%s %.1f ps at %d ends (worst %s)" $check $worst $failing [path_ends $text]]
  }
}
# Paths launched and captured by one clock are listed apart, so that a
# failure can be told from one on a crossing.
puts $report [format "%-10s %10s %10s" "one clock" setup hold]
foreach clock [all_clocks] {
  set worst {}
  foreach delay {max min} {
    set paths [find_timing_paths -path_delay $delay -from $clock -to $clock -group_path_count 1 -sort_by_slack]
    lappend worst [expr {[llength $paths] ? [format %.1f [sta::time_sta_ui [[lindex $paths 0] slack]]] : "none"}]
  }
  puts $report [format "%-10s %10s %10s" [get_name $clock] {*}$worst]
}
close $report

if {[llength $failed]} {
  puts "$own_check FAIL  [join $failed {; }]"
  exit 1
}
puts "$own_check PASS  worst [join $figures {, }]"
