# ============================================================================
# snap_top_flow.sdc  top, synthesis and layout
# ============================================================================

# The layout flow reads a copy of this file from its results folder, and
# names the folder of the originals in SNAP_CONSTRAINTS.
set constraints [file dirname [file normalize [info script]]]
if {![file exists [file join $constraints snap_drivers.sdc]]} {
    set constraints $::env(SNAP_CONSTRAINTS)
}
source [file join $constraints snap_drivers.sdc]
source [file join $constraints snap_top_func.sdc]

# Free scan_en and test_mode again, so that the flow also times the shift and
# reset bypass paths, at the functional period, and repairs their hold.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]

# At 833 ps a core edge falls 4 ps before a ring_clk edge, so the free
# scan_en and test_mode would reach the ring node's flops with a window of
# 4 ps. In test the ring node shifts on ring_clk alone, so these inputs are
# timed into it from ring_clk and not from clk_core.
set_input_delay {*}$ring -max 5000 -add_delay [get_ports {scan_en test_mode}]
set_input_delay {*}$ring -min 0    -add_delay [get_ports {scan_en test_mode}]
set_false_path -from [get_clocks clk_core] -through [get_ports {scan_en test_mode}] -to [get_clocks ring_clk]
set_false_path -from [get_clocks ring_clk] -through [get_ports {scan_en test_mode}] \
    -to [get_clocks {clk_core rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
