# ============================================================================
# snap_lane_func.sdc  lane partition, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl
set constraints [file dirname [file normalize [info script]]]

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
create_clock -name rx_clk   -period $period [get_ports rx_clk]

set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold  8  [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# loads
set_load 5  [all_outputs]
set_load 10 [get_ports {fab_rx_data* fab_rx_valid fab_tx_ready}]

# ----------------------------------------------------------------------------
# clk_core interfaces
# ----------------------------------------------------------------------------

set core [at_mean_arrival clk_core]

# PHY transmit
set_output_delay {*}$core -max 490 [get_ports {phy_tx_data* phy_tx_valid}]
set_output_delay {*}$core -min 0   [get_ports {phy_tx_data* phy_tx_valid}]

# fabric receive and transmit
set_input_delay  {*}$core -max 630 [get_ports fab_tx_data*]
set_input_delay  {*}$core -min 0   [get_ports fab_tx_data*]

# The ready and valid inputs reach clock-gate enables. Their top ports stand
# right above the partition pins, so the top takes 50 ps of their 630.
set_input_delay  {*}$core -max 600 [get_ports {fab_rx_ready fab_tx_valid}]
set_input_delay  {*}$core -min 0   [get_ports {fab_rx_ready fab_tx_valid}]
set_output_delay {*}$core -max 630 [get_ports {fab_rx_data* fab_rx_valid fab_tx_ready}]
set_output_delay {*}$core -min 0   [get_ports {fab_rx_data* fab_rx_valid fab_tx_ready}]

# control from the top band
set_input_delay  {*}$core -max $half [get_ports {core_rst halt restore cycle* cfg_latency*}]
set_input_delay  {*}$core -min 0   [get_ports {core_rst halt restore cycle* cfg_latency*}]

# re-inject port
set_input_delay  {*}$core -max $half [get_ports {rei_data* rei_valid}]
set_input_delay  {*}$core -min 0   [get_ports {rei_data* rei_valid}]
set_output_delay {*}$core -max $half [get_ports rei_credit]
set_output_delay {*}$core -min 0   [get_ports rei_credit]

# capture tap and status
set_output_delay {*}$core -max $half [get_ports {cap_data* cap_valid status* drained}]
set_output_delay {*}$core -min 0   [get_ports {cap_data* cap_valid status* drained}]

# scan chains 0 to 2
set_input_delay  {*}$core -max $half [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_in[0] scan_in[1] scan_in[2]}]
set_output_delay {*}$core -max $half [get_ports {scan_out[0] scan_out[1] scan_out[2]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[0] scan_out[1] scan_out[2]}]

# ----------------------------------------------------------------------------
# rx_clk interfaces
# ----------------------------------------------------------------------------

set rx [at_mean_arrival rx_clk]

# PHY receive
set_input_delay  {*}$rx -max 440 [get_ports {phy_rx_data* phy_rx_valid}]
set_input_delay  {*}$rx -min 0   [get_ports {phy_rx_data* phy_rx_valid}]

# scan chain 3
# The top has no register on rx_clk, so its budget counts from the port's
# edge, while this one counts from the partition's mean arrival, about 95 ps
# after its pin at SS. That and the top's wire to its west edge, 30 ps of
# clock and 100 ps of wire from lane 3, come out of this budget.
set_input_delay  {*}$rx -max $half [get_ports {scan_in[3]}]
set_input_delay  {*}$rx -min 0   [get_ports {scan_in[3]}]
set_output_delay {*}$rx -max [expr {$half + 225}] [get_ports {scan_out[3]}]
set_output_delay {*}$rx -min 0   [get_ports {scan_out[3]}]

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

source [file join $constraints snap_lane_crossings.sdc]
