# ============================================================================
# snap_top_func.sdc  top, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl
set constraints [file dirname [file normalize [info script]]]
set lanes {0 1 2 3}

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------

# Functional mode: scan shift is off, so every flop loads its functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: each reset synchronizer, not its reset port, drives the logic.
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

# The functional period is set by each grade's configuration and by the
# flow, in ps (1000 or 833). It has no default, so that no tool times a grade
# by accident.
if {![info exists ::env(SNAP_PERIOD)]} {
    error "SNAP_PERIOD (functional period in ps) is not set"
}
set period $::env(SNAP_PERIOD)
set half   [expr {$period / 2.0}]

create_clock -name clk_core -period $period [get_ports clk_core]
foreach lane $lanes {
    create_clock -name rx_clk$lane -period $period [get_ports rx_clk$lane]
}
create_clock -name ring_clk -period 10000 [get_ports ring_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The bank macros have a typical view only, so they are derated by 10%.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeram*]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeram*]

# loads
set_load 5  [all_outputs]
set_load 10 [get_ports {fab_rx*_data* fab_rx*_valid fab_tx*_ready}]

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk_core]

# PHY transmit
set_output_delay {*}$core -max 450 [get_ports {phy_tx*_data* phy_tx*_valid}]
set_output_delay {*}$core -min 0   [get_ports {phy_tx*_data* phy_tx*_valid}]

# fabric receive and transmit
set_input_delay  {*}$core -max 550 [get_ports {fab_rx*_ready fab_tx*_data* fab_tx*_valid}]
set_input_delay  {*}$core -min 0   [get_ports {fab_rx*_ready fab_tx*_data* fab_tx*_valid}]
set_output_delay {*}$core -max 550 [get_ports {fab_rx*_data* fab_rx*_valid fab_tx*_ready}]
set_output_delay {*}$core -min 0   [get_ports {fab_rx*_data* fab_rx*_valid fab_tx*_ready}]

# cycle sync
set_input_delay  {*}$core -max 500 [get_ports {sync_run sync_load}]
set_input_delay  {*}$core -min 0   [get_ports {sync_run sync_load}]

# scan chains 0 to 2 of each lane, and 16 to 18
set scan_inputs  {}
set scan_outputs {}
foreach chain {0 1 2 4 5 6 8 9 10 12 13 14 16 17 18} {
    lappend scan_inputs  "scan_in\[$chain\]"
    lappend scan_outputs "scan_out\[$chain\]"
}
set_input_delay  {*}$core -max $half [get_ports $scan_inputs]
set_input_delay  {*}$core -min 0   [get_ports $scan_inputs]
set_output_delay {*}$core -max $half [get_ports $scan_outputs]
set_output_delay {*}$core -min 0   [get_ports $scan_outputs]

# ----------------------------------------------------------------------------
# rx_clk0 to rx_clk3 interfaces
# ----------------------------------------------------------------------------

foreach lane $lanes {
    set rx($lane) [at_mean_arrival rx_clk$lane]

    # PHY receive
    set_input_delay  {*}$rx($lane) -max 400 [get_ports "phy_rx${lane}_data* phy_rx${lane}_valid"]
    set_input_delay  {*}$rx($lane) -min 0   [get_ports "phy_rx${lane}_data* phy_rx${lane}_valid"]

    # scan chain 4N+3
    set chain [expr {4 * $lane + 3}]
    set_input_delay  {*}$rx($lane) -max $half [get_ports "scan_in\[$chain\]"]
    set_input_delay  {*}$rx($lane) -min 0   [get_ports "scan_in\[$chain\]"]
    set_output_delay {*}$rx($lane) -max $half [get_ports "scan_out\[$chain\]"]
    set_output_delay {*}$rx($lane) -min 0   [get_ports "scan_out\[$chain\]"]
}

# ----------------------------------------------------------------------------
# ring_clk interfaces
# ----------------------------------------------------------------------------

set ring [at_mean_arrival ring_clk]

# register ring
set_input_delay  {*}$ring -max 5000 [get_ports {ring_in_data* ring_in_frame}]
set_input_delay  {*}$ring -min 0    [get_ports {ring_in_data* ring_in_frame}]
set_output_delay {*}$ring -max 5000 [get_ports {ring_out_data* ring_out_frame}]
set_output_delay {*}$ring -min 0    [get_ports {ring_out_data* ring_out_frame}]

# scan chain 19
set_input_delay  {*}$ring -max 5000 [get_ports {scan_in[19]}]
set_input_delay  {*}$ring -min 0    [get_ports {scan_in[19]}]
set_output_delay {*}$ring -max 5000 [get_ports {scan_out[19]}]
set_output_delay {*}$ring -min 0    [get_ports {scan_out[19]}]

# ----------------------------------------------------------------------------
# Test controls
# ----------------------------------------------------------------------------

# scan_en and test_mode are timed from clk_core into every domain. This
# matters only where the two are left free, as in the flow.
set_input_delay  {*}$core -max $half [get_ports {scan_en test_mode}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en test_mode}]

# ----------------------------------------------------------------------------
# Crossings and asynchronous inputs
# ----------------------------------------------------------------------------

source [file join $constraints snap_top_crossings.sdc]
