kind = "block"
kit = "asap7"
cells = 58000

[timing]
max_delay_ns = 1.5

[[timing.clock]]
name = ["core_clk"]
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name = ["rx_clk"]
modes = ["func"]
period_ns = 8.0
uncertainty_ns = [0.010, 0.240]

[[timing.clock]]
name = ["scan_clk"]
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.010, 0.150]

[limits]
ir_drop_pct = 1.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"
