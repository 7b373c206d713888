# Dessau-HARQ combiner lane partition: the specification's limits
kind = "block"
kit  = "ihp-sg13g2"
cells = 14000                       # the lane's planned size

[limits]
ir_drop_pct = 2.0                   # lane share of the 3% per rail; the top holds 1%

[routing]
top_layer        = "Metal5"
top_supply_layer = "TopMetal1"

[power]
corner = "slow_1p08V_125C"

[timing]
max_delay_ns = 8.138

# Clocks by mode
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 8.138
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ring_clk"
modes = ["func"]
period_ns = 32.552
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.25]

# Outline: the lane's cells and four SRAMs at the 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 1505000
