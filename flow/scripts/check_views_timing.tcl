# ============================================================================
# check_views_timing.tcl  port timing of one routed level and corner
# ============================================================================

foreach file $::env(CHECK_LIBERTY) {
    read_liberty $file
}
read_db $::env(CHECK_DB)
read_spef $::env(CHECK_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# The ports are driven and loaded at one condition, at which the views are
# then read. The parasitics are read again behind the loads, which they would
# otherwise miss.
set slew $::env(CHECK_SLEW)
set load $::env(CHECK_LOAD)
set_input_transition $slew [all_inputs]
set_load $load [all_outputs]
read_spef $::env(CHECK_SPEF)

set report [open $::env(CHECK_REPORT) w]
puts $report "design $::env(CHECK_DESIGN)"
puts $report "mode $::env(CHECK_MODE)"
puts $report "corner $::env(CHECK_CORNER)"
puts $report "slew $slew"
puts $report "load $load"

proc ps {seconds} {
    return [format %.3f [expr {$seconds * 1e12}]]
}

proc clock_port {clock} {
    return [get_full_name [lindex [get_property $clock sources] 0]]
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
foreach port [all_inputs] {
    puts $report "port [get_full_name $port] input"
}
foreach port [all_outputs] {
    puts $report "port [get_full_name $port] output"
}

# ----------------------------------------------------------------------------
# Inputs: setup and hold at the port
# ----------------------------------------------------------------------------
# Each requirement counts from the clock edge at the clock port: the data
# delay from the port to the register, less the capture clock's latency, plus
# the register's own setup or hold time. Paths under a crossing bound keep
# their own group, in which slack does not order the requirements, so several
# paths of each group are read and the checker keeps the largest.
set clock_ports {}
foreach clock [all_clocks] {
    lappend clock_ports [clock_port $clock]
}
foreach port [all_inputs] {
    set name [get_full_name $port]
    if {$name in $clock_ports} {
        continue
    }
    foreach edge {rise fall} {
        foreach {delay kind} {max setup min hold} {
            foreach end [find_timing_paths -${edge}_from $port -path_delay $delay \
                             -group_path_count 8 -endpoint_path_count 1] {
                if {[$end target_clk] eq "NULL"} {
                    continue
                }
                set start   [lindex [get_property $end points] 0]
                set data    [expr {[$end data_arrival_time] - [get_property $start arrival] * 1e-12}]
                set latency [expr {[$end target_clk_arrival] - [$end target_clk_time]}]
                if {$kind eq "setup"} {
                    set value [expr {$data - $latency + [$end margin]}]
                } else {
                    set value [expr {$latency + [$end margin] - $data}]
                }
                puts $report [format "arc %s %s %s %s %s %s" $name [clock_port [$end target_clk]] \
                    $kind $edge [ps $value] [get_full_name [get_property $end endpoint]]]
            }
        }
    }
}

# ----------------------------------------------------------------------------
# Outputs: clock to output
# ----------------------------------------------------------------------------
# The launch edge is at time 0 at the clock port, so the arrival at the
# output is the clock-to-output delay, late on max paths and early on min.
foreach port [all_outputs] {
    set name [get_full_name $port]
    foreach edge {rise fall} {
        foreach {delay kind} {max late min early} {
            foreach end [find_timing_paths -${edge}_to $port -path_delay $delay \
                             -group_path_count 1 -endpoint_path_count 1] {
                set clock [get_property $end startpoint_clock]
                if {$clock eq "" || $clock eq "NULL"} {
                    continue
                }
                puts $report [format "arc %s %s %s %s %s %s" $name [clock_port $clock] \
                    $kind $edge [ps [$end data_arrival_time]] [get_full_name [get_property $end startpoint]]]
            }
        }
    }
}

puts $report "end"
close $report
