# ============================================================================
# snap_lane_crossings.sdc  lane crossing bounds, every mode
# ============================================================================

# rx_clk and clk_core are asynchronous. Each crossing keeps a bound of one
# core period of the 1.2 GHz grade on its data path alone, in both grades, so
# that a synchronizer sees a settled value within a cycle and Gray pointer
# bits cannot skew by a whole cycle. Its hold check is dropped because the
# launch and capture edges have no fixed relation.
set bound 833

# ----------------------------------------------------------------------------
# Reset input
# ----------------------------------------------------------------------------

# rx_rst_n asserts asynchronously at the receive reset synchronizer and is
# released through it.
set_max_delay $bound -ignore_clock_latency -from [get_ports rx_rst_n]
# An asynchronous reset input has no hold relation to any clock.
set_false_path -hold -from [get_ports rx_rst_n]

# ----------------------------------------------------------------------------
# rx_clk to clk_core
# ----------------------------------------------------------------------------

# The FIFO write pointer (Gray code), the receive reset state and the core
# reset acknowledge enter two-flop synchronizers.
set write_sync [get_cells {u_rx_fifo.u_write_pointer_sync.meta* u_rx_fifo.u_rx_reset_sync.meta* u_rx_fifo.u_ack_sync.meta*}]
set_max_delay $bound -ignore_clock_latency -from [get_clocks rx_clk] -to $write_sync
# Synchronizer inputs have no hold relation to their clock.
set_false_path -hold -from [get_clocks rx_clk] -to $write_sync

# FIFO entries are read only once the synchronized write pointer shows them
# written, and do not change until the read pointer has passed them.
set_max_delay $bound -ignore_clock_latency -from [get_cells u_rx_fifo.g_entry*.stored*] -to [get_clocks clk_core]
# Entries are read only when settled, so they have no hold relation.
set_false_path -hold -from [get_cells u_rx_fifo.g_entry*.stored*] -to [get_clocks clk_core]

# ----------------------------------------------------------------------------
# clk_core to rx_clk
# ----------------------------------------------------------------------------

# The FIFO read pointer (Gray code) and the core reset request enter two-flop
# synchronizers.
set read_sync [get_cells {u_rx_fifo.u_read_pointer_sync.meta* u_rx_fifo.u_request_sync.meta*}]
set_max_delay $bound -ignore_clock_latency -from [get_clocks clk_core] -to $read_sync
# Synchronizer inputs have no hold relation to their clock.
set_false_path -hold -from [get_clocks clk_core] -to $read_sync
