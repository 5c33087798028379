# Tojil-SNAP top: the specification's limits

kind = "block"
kit = "asap7"

# planned size of the top's own logic: twice the estimate of 18,000 placed cells
cells = 36000

[limits]
# share of the 3% static drop per rail; each partition has 0.5%
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power.macro_mw]
fakeram_256x64 = 4.0
fakeram7_256x32 = 2.5

[timing]
# crossings between clk_core, rx_clk0-3 and ring_clk, and the reset inputs
max_delay_ns = 1.0

# clocks
[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = ["*"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# PHY receive, on rx_clk0-3
[[timing.port]]
name = ["phy_rx*"]
modes = ["func"]
input_ns = [0.0, 0.40]

# PHY transmit, on clk_core
[[timing.port]]
name = ["phy_tx*"]
modes = ["func"]
output_ns = [0.0, 0.45]

# fabric, both directions; the router sits a partition away
[[timing.port]]
name = ["fab_*"]
modes = ["func"]
input_ns = [0.0, 0.55]
output_ns = [0.0, 0.55]

# cycle sync from the emulation controller
[[timing.port]]
name = ["sync_*"]
modes = ["func"]
input_ns = [0.0, 0.50]

# register ring, on ring_clk
[[timing.port]]
name = ["ring_in_*", "ring_out_*"]
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# scan ports in functional mode
[[timing.port]]
name = ["scan_*", "test_mode"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# every port in scan shift at 100 MHz
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_pct = [0.0, 30.0]
output_pct = [0.0, 30.0]

# drivers and loads in every mode
[[timing.port]]
name = ["fab_*"]
load_ff = 10.0

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# throughput and restore time, from the testbench's workload run
[[goal]]
figure = "bench_rx_rate"
min = 1.0

[[goal]]
figure = "bench_tx_rate"
min = 1.0

[[goal]]
figure = "bench_capture_rate"
min = 1.0

[[goal]]
figure = "bench_restore_rate"
min = 1.0

[[goal]]
figure = "bench_restore_cycles"
max = 264

# die outline fixed at RTL freeze: 241.380 x 120.690 um, a 2:1 rectangle sized
# for 56% utilization counted flat (cells of both levels and the macros)
[[goal]]
figure = "die_area_um2"
max = 29132.2
