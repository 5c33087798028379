# ============================================================================
# own_flat_timing_shift_tight.tcl  shift setup uncertainty of a whole cycle
# ============================================================================
set_clock_uncertainty -setup 9900 [get_clocks clk_core]
