# Tojil-SNAP lane partition: the specification's limits

kind = "block"
kit = "asap7"

# planned size: twice the estimate of 21,000 placed cells
cells = 42000

[limits]
# share of the 3% static drop per rail; the top has 2.5%
ir_drop_pct = 0.5

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[timing]
# asynchronous FIFO pointers and the receive reset
max_delay_ns = 1.0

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

# partition outline fixed at RTL freeze: 52.704 x 68.040 um, sized for 62%
# utilization of its own core
[[goal]]
figure = "die_area_um2"
max = 3586.0
