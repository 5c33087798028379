# ============================================================================
# snap_top_crossings.sdc  top crossing bounds, every mode
# ============================================================================

# Every clock is asynchronous to every other. Each crossing keeps a bound of
# one core period of the 1.2 GHz grade on its data path alone, in both grades,
# so that a synchronizer sees a settled value within a cycle, and its hold
# check is dropped because the launch and capture edges have no fixed
# relation.
set bound 833

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# rst_core_n and ring_rst_n assert asynchronously at their synchronizers and
# are released through them.
set_max_delay $bound -ignore_clock_latency -from [get_ports {rst_core_n ring_rst_n}]
# Asynchronous reset inputs have no hold relation to any clock.
set_false_path -hold -from [get_ports {rst_core_n ring_rst_n}]

# rx_rst0_n to rx_rst3_n pass to each lane partition's own receive reset
# synchronizer, so they are bounded at the partition pin.
set_max_delay $bound -ignore_clock_latency -to [get_pins u_lane*/rx_rst_n]
# Asynchronous reset inputs have no hold relation to any clock.
set_false_path -hold -to [get_pins u_lane*/rx_rst_n]

# ----------------------------------------------------------------------------
# ring_clk to clk_core
# ----------------------------------------------------------------------------

# The request toggle and the ring reset state enter two-flop synchronizers.
set_max_delay $bound -ignore_clock_latency -from [get_clocks ring_clk] \
    -to [get_cells {u_regs.u_request_sync.meta* u_regs.u_ring_reset_sync.meta*}]
# Synchronizer inputs have no hold relation to their clock.
set_false_path -hold -from [get_clocks ring_clk] \
    -to [get_cells {u_regs.u_request_sync.meta* u_regs.u_ring_reset_sync.meta*}]

# The request fields are held by the ring node while its toggle differs from
# the acknowledge, and loaded only after the synchronized toggle has changed.
set_max_delay $bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_cells u_regs.held_*]
# Held data is loaded only when settled, so it has no hold relation.
set_false_path -hold -from [get_clocks ring_clk] -to [get_cells u_regs.held_*]

# ----------------------------------------------------------------------------
# clk_core to ring_clk
# ----------------------------------------------------------------------------

# The acknowledge toggle and the core reset state enter two-flop synchronizers.
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_core] \
    -to [get_cells {u_ring.u_ack_sync.meta* u_ring.u_core_reset_sync.meta*}]
# Synchronizer inputs have no hold relation to their clock.
set_false_path -hold -from [get_clocks clk_core] \
    -to [get_cells {u_ring.u_ack_sync.meta* u_ring.u_core_reset_sync.meta*}]

# The acknowledge status and read data are held with the toggle, and loaded
# only after the synchronized toggle has changed.
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_core] \
    -to [get_cells {u_ring.frame_data* u_ring.access_status*}]
# Held data is loaded only when settled, so it has no hold relation.
set_false_path -hold -from [get_clocks clk_core] \
    -to [get_cells {u_ring.frame_data* u_ring.access_status*}]
