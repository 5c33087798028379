# ============================================================================
# grade_port_share.tcl  top's delay between its ports and the partitions
# ============================================================================

# Read as the top alone, with the partition's timing views, at one corner.
# For each interface the longest delay from a top port to a partition pin,
# or from a partition pin to a top port, is the top's share of the budget.
set ::own_check grade_port_share
source [file join [file dirname [info script]] grade_load.tcl]

# Arrival in a path report from the line of a pin (or the input's external
# delay) to the last line
proc path_span {text from} {
  set times {}
  foreach line [split $text "\n"] {
    if {[regexp {([-0-9.]+)\s+([-0-9.]+)\s+[\^v]\s+(\S+)} $line -> delay time pin]} {
      lappend times [list $time $pin]
    }
    if {[regexp {data arrival time} $line]} {
      break
    }
  }
  set first [lsearch -index 1 -exact $times $from]
  if {$first < 0 || [llength $times] < 2} {
    own_fail "no line of $from in the path report"
  }
  return [list [lindex $times $first 0] [lindex $times end 0] [lindex $times end 1]]
}

set report [open $::env(SHARE_REPORT) w]
puts $report [format "%-22s %-4s %9s  %s" interface way "top (ps)" "worst path"]
foreach {name way ports pins} {
  "PHY receive"   in  {phy_rx*}                              {u_lane*/phy_rx*}
  "PHY transmit"  out {phy_tx*}                              {u_lane*/phy_tx*}
  "fabric"        in  {fab_tx*_data* fab_tx*_valid fab_rx*_ready} {u_lane*/fab_tx_data* u_lane*/fab_tx_valid u_lane*/fab_rx_ready}
  "fabric ready"  in  {fab_rx*_ready}                        {u_lane*/fab_rx_ready}
  "fabric"        out {fab_rx*_data* fab_rx*_valid fab_tx*_ready} {u_lane*/fab_rx_data* u_lane*/fab_rx_valid u_lane*/fab_tx_ready}
  "scan"          in  {scan_in*}                             {u_lane*/scan_in*}
  "scan"          out {scan_out*}                            {u_lane*/scan_out*}
} {
  set port_objects [get_ports $ports]
  set pin_objects  [get_pins $pins]
  if {![llength $port_objects] || ![llength $pin_objects]} {
    own_fail "no ports or pins for $name $way"
  }
  set worst ""
  set worst_delay -1
  foreach port $port_objects {
    if {$way eq "in"} {
      set paths [find_timing_paths -path_delay max -from $port -to $pin_objects -group_path_count 1]
      set from input
    } else {
      set paths [find_timing_paths -path_delay max -through $pin_objects -to $port -group_path_count 1]
    }
    foreach path $paths {
      with_output_to_variable text {sta::report_path_end $path}
      if {$way eq "out"} {
        set from ""
        foreach pin $pin_objects {
          if {[string first "[get_full_name $pin] " $text] >= 0} {
            set from [get_full_name $pin]
            break
          }
        }
      }
      lassign [path_span $text $from] first last last_pin
      set delay [expr {$last - $first}]
      set hold_buffers [regexp -all {hold[0-9]+/Y} $text]
      if {$delay > $worst_delay} {
        set worst_delay $delay
        set worst "$hold_buffers hold buffers, [get_full_name $port] $from -> $last_pin"
      }
    }
  }
  if {$worst_delay < 0} {
    own_fail "no path for $name $way"
  }
  puts $report [format "%-22s %-4s %9.1f  %s" $name $way $worst_delay $worst]
}
close $report
