# ============================================================================
# grade_survey.tcl  thin endpoints of a routed level at one corner
# ============================================================================

# SURVEY_LEVEL is lane, top or flat. The flat read is own_flat.tcl's; a level
# alone is read from its sign-off netlist and parasitics, the top with the
# partition's timing views.
set ::own_check grade_survey_$::env(SURVEY_LEVEL)_$::env(FLAT_CORNER)
source [file join [file dirname [info script]] grade_load.tcl]

# ----------------------------------------------------------------------------
# Thin endpoints
# ----------------------------------------------------------------------------
# One line an endpoint below SURVEY_SLACK ps: check, slack in ps, kind of
# check, capture clock, start point, its cell, end point, its cell.
proc cell_of {pin} {
  if {[catch {set cell [$pin instance]}] || $cell eq "NULL" || $cell eq ""} {
    return port
  }
  if {[catch {set name [get_property $cell ref_name]}]} {
    return port
  }
  return $name
}

set report [open $::env(FLAT_REPORT) w]
puts $report "# $::env(SURVEY_LEVEL) $::env(FLAT_CORNER) SNAP_PERIOD=$::env(SNAP_PERIOD) [join $::env(FLAT_SDC) { }]"
set count 0
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 \
               -slack_max $::env(SURVEY_SLACK) -sort_by_slack]
  foreach path $paths {
    set slack [sta::time_sta_ui [$path slack]]
    set kind [expr {[$path is_path_delay] ? "max_delay" : ([$path is_gated_clock] ? "gating" : \
                    ([$path is_output_delay] ? "output" : "check"))}]
    set clock [expr {[$path target_clk] eq "NULL" ? "none" : [get_name [$path target_clk]]}]
    set start [$path startpoint]
    set end   [$path pin]
    puts $report [format "%s %.1f %s %s %s %s %s %s" $check $slack $kind $clock \
                    [get_full_name $start] [cell_of $start] [get_full_name $end] [cell_of $end]]
    incr count
  }
}
close $report
puts "$::own_check done  $count endpoints below $::env(SURVEY_SLACK) ps"
