# ============================================================================
# own_ports.tcl  clock arrivals and interface slack, flat, one corner
# ============================================================================

set own_check own_ports_$::env(FLAT_CORNER)
source [file join [file dirname [info script]] own_flat.tcl]

# ----------------------------------------------------------------------------
# Register clock arrivals by clock port
# ----------------------------------------------------------------------------
proc arrival_row {label clock pins} {
  if {![llength $pins]} {
    own_fail "no $label register clocked by $clock"
  }
  set arrivals [lmap pin $pins {own_arrival $pin $clock}]
  set sorted   [lsort -real $arrivals]
  set mean     [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [format "%-10s %-10s %9d %9.1f %9.1f %9.1f" $clock $label [llength $pins] \
    [lindex $sorted 0] $mean [lindex $sorted end]]
}

set report [open $::env(FLAT_REPORT) w]
puts $report "snap_top read flat, $::env(FLAT_MODE) mode, $::env(FLAT_CORNER) corner"
puts $report ""
puts $report "Register clock arrivals in ps, midway between early and late"
puts $report [format "%-10s %-10s %9s %9s %9s %9s" clock registers count min mean max]

set top_pins {}
set lane_pins {}
foreach pin [own_register_pins clk_core] {
  if {[string match u_lane* [get_full_name $pin]]} {
    lappend lane_pins $pin
  } else {
    lappend top_pins $pin
  }
}
puts $report [arrival_row top clk_core $top_pins]
puts $report [arrival_row partitions clk_core $lane_pins]
foreach clock {rx_clk0 rx_clk1 rx_clk2 rx_clk3 ring_clk} {
  puts $report [arrival_row all $clock [own_register_pins $clock]]
}

# ----------------------------------------------------------------------------
# Worst slack of each interface
# ----------------------------------------------------------------------------
# Inputs are judged on the paths from their ports, outputs on the paths to
# theirs.
set interfaces {
  "PHY receive"  from {phy_rx*_data* phy_rx*_valid}
  "PHY transmit" to   {phy_tx*_data* phy_tx*_valid}
  "fabric in"    from {fab_tx*_data* fab_tx*_valid fab_rx*_ready}
  "fabric out"   to   {fab_rx*_data* fab_rx*_valid fab_tx*_ready}
  "cycle sync"   from {sync_run sync_load}
  "ring in"      from {ring_in_data* ring_in_frame}
  "ring out"     to   {ring_out_data* ring_out_frame}
}

proc worst_slack {side ports delay} {
  set ends [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    own_fail "no $delay path $side [llength $ports] ports"
  }
  return [tcl::mathfunc::min {*}[lmap end $ends {get_property $end slack}]]
}

puts $report ""
puts $report "Interface slack in ps"
puts $report [format "%-14s %6s %9s %9s" interface ports setup hold]
foreach {name side patterns} $interfaces {
  set ports [get_ports $patterns]
  if {![llength $ports]} {
    own_fail "no port of $name"
  }
  puts $report [format "%-14s %6d %9.1f %9.1f" $name [llength $ports] \
    [worst_slack $side $ports max] [worst_slack $side $ports min]]
}
close $report
puts "$own_check PASS  arrivals and interface slack written to $::env(FLAT_REPORT)"
