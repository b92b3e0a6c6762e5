kind = "block"
kit = "asap7"
cells = 34000                 # planned size

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.7407
uncertainty_ns = [0.008, 0.0222]   # hold 8 ps, setup 3% of the period

[[timing.clock]]
name = "rx_clk*"
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.3]

[[timing.port]]
name = "lane_*"
modes = ["func"]
input_ns = [0.06, 1.6]

[[timing.port]]
name = "line_*"
modes = ["func"]
input_ns = [0.0, 0.3]
output_ns = [0.0, 0.33]

[[timing.port]]
name = "reg_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[limits]
ir_drop_pct = 2.0                # this level's share of 3% per rail

[routing]
top_layer = "M7"
top_supply_layer = "M7"

[power]
macro_mw.fakeregfile_128x64 = 1.0

[[goal]]
figure = "bench_fc800_gbps"
min = 54.0

# outline of RTL freeze
[[goal]]
figure = "die_width_um"
min = 921.617
max = 921.619

[[goal]]
figure = "die_height_um"
min = 153.899
max = 153.901

[[goal]]
figure = "core_width_um"
min = 920.537
max = 920.539

[[goal]]
figure = "core_height_um"
min = 152.819
max = 152.821
