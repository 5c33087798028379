# ============================================================================
# eco_paths.tcl  slack of the paths that the repeat halt change touched
# ============================================================================

foreach library $::env(ECO_LEFS) {
    read_lef $library
}
foreach library $::env(ECO_LIBERTY) {
    read_liberty $library
}
read_def $::env(ECO_DEF)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
foreach constraints $::env(ECO_SDC) {
    read_sdc $constraints
}
set_propagated_clock [all_clocks]

set report [open $::env(ECO_PATHS_REPORT) w]
puts $report "$::env(ECO_MODE) mode, $::env(ECO_CORNER) corner, sign-off parasitics"

proc worst {label delay args} {
    set paths [find_timing_paths -path_delay $delay -sort_by_slack {*}$args]
    if {[llength $paths] == 0} {
        error "ECO: no path for $label"
    }
    set path [lindex $paths 0]
    puts $::report [format "%-34s %-5s %8.1f ps  %s -> %s" $label [expr {$delay eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [$path slack]] [get_full_name [$path startpoint]] [get_full_name [$path endpoint]]]
}

# ----------------------------------------------------------------------------
# Paths
# ----------------------------------------------------------------------------
set flop spare_x10_y08_flop
if {$::env(ECO_MODE) eq "func"} {
    foreach {label pin} [list \
            "into armed"          {u_seq.armed$_SDFFE_PP0P_/D} \
            "into ack_read_data 48" {u_regs.ack_read_data[48]$_DFFE_PP_/D} \
            "into REPEAT"         $flop/D \
            "into halt state"     {u_seq.state[*]$_SDFF_PP0_/D} \
            "into halt"           {u_seq.halt$_SDFF_PP0_/D} \
            "into halt_stamp"     {u_seq.halt_stamp[*]$_SDFFE_PP0P_/D} \
            "into count 24"       {u_cycle.count[24]$_SDFFE_PP0P_/D}] {
        foreach delay {max min} {
            worst $label $delay -to [get_pins $pin]
        }
    }
    foreach delay {max min} {
        worst "REPEAT data from held_data 48" $delay -from [get_cells {u_regs.held_data[48]*}] -to [get_pins $flop/D]
        worst "from REPEAT" $delay -from [get_pins $flop/CLK]
        worst "through the arm term" $delay -through [get_pins spare_x10_y08_ao21/Y]
        worst "through the read term" $delay -through [get_pins spare_x10_y08_oa21/Y]
    }
} else {
    foreach delay {max min} {
        worst "scan into REPEAT" $delay -to [get_pins $flop/SI]
        worst "scan from REPEAT" $delay -to [get_pins {u_cycle.count[24]$_SDFFE_PP0P_/SI}]
    }
}

# ----------------------------------------------------------------------------
# Arrivals at the leaf that took the new sink
# ----------------------------------------------------------------------------
set arrivals {}
foreach pin [get_pins -of_objects [get_nets clknet_leaf_89_clk_core] -filter "direction == input"] {
    with_output_to_variable text [list report_arrival -digits 3 $pin]
    if {![regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "ECO: no clk_core arrival at [get_full_name $pin]"
    }
    lappend arrivals [expr {($early + $late) / 2.0}]
}
set arrivals [lsort -real $arrivals]
puts $report [format "clknet_leaf_89_clk_core: %d sinks, insertion %.1f to %.1f ps, skew %.1f ps" \
    [llength $arrivals] [lindex $arrivals 0] [lindex $arrivals end] [expr {[lindex $arrivals end] - [lindex $arrivals 0]}]]
close $report
