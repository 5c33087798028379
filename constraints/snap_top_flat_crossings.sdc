# ============================================================================
# snap_top_flat_crossings.sdc  partition crossings seen from a flat top
# ============================================================================

# ----------------------------------------------------------------------------
# Partition crossings
# ----------------------------------------------------------------------------
# Read flat, the partitions' own crossings are seen from the top, so each
# lane's bounds from its constraints stand here on its instance. The receive
# reset is bounded from the top's port, since a flat read has no partition
# pin to end at.
set bound 833

foreach lane {0 1 2 3} {
    set rx_clock    rx_clk$lane
    set instance    u_lane$lane
    set write_sync  [get_cells "$instance/u_rx_fifo.u_write_pointer_sync.meta* $instance/u_rx_fifo.u_rx_reset_sync.meta* $instance/u_rx_fifo.u_ack_sync.meta*"]
    set read_sync   [get_cells "$instance/u_rx_fifo.u_read_pointer_sync.meta* $instance/u_rx_fifo.u_request_sync.meta*"]
    set entries     [get_cells "$instance/u_rx_fifo.g_entry*.stored*"]

    # asynchronous receive reset of the lane
    set_max_delay $bound -ignore_clock_latency -from [get_ports rx_rst${lane}_n]
    set_false_path -hold -from [get_ports rx_rst${lane}_n]

    # write pointer, receive reset state and reset acknowledge into the core domain
    set_max_delay $bound -ignore_clock_latency -from [get_clocks $rx_clock] -to $write_sync
    set_false_path -hold -from [get_clocks $rx_clock] -to $write_sync

    # FIFO words, read only once the synchronized pointer shows them written
    set_max_delay $bound -ignore_clock_latency -from $entries -to [get_clocks clk_core]
    set_false_path -hold -from $entries -to [get_clocks clk_core]

    # read pointer and core reset request into the receive domain
    set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_core] -to $read_sync
    set_false_path -hold -from [get_clocks clk_core] -to $read_sync
}
