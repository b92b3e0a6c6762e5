kind = "block"
kit = "asap7"
cells = 66000                 # planned size

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.0222]   # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = "rx_clk"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[limits]
ir_drop_pct = 1.0                # this level's share of 3% per rail

[routing]
top_layer = "M5"
top_supply_layer = "M5"

# outline of RTL freeze
[[goal]]
figure = "die_width_um"
min = 175.715
max = 175.717

[[goal]]
figure = "die_height_um"
min = 84.347
max = 84.349

[[goal]]
figure = "core_width_um"
min = 174.527
max = 174.529

[[goal]]
figure = "core_height_um"
min = 83.159
max = 83.161
