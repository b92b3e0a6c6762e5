# rx_clk0 to rx_clk3 and core_clk crossings inside the partitions
# the partition's own constraints bound these and leave out their hold, and
# the top's leave them out because a partition is a block there. the same
# bounds hold here, where the partitions are timed flat
foreach p {0 1 2 3} {
  set_max_delay 740.7 -ignore_clock_latency -from [get_clocks rx_clk$p] -to [get_clocks core_clk]
  set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk$p]
  set_false_path -hold -from [get_clocks rx_clk$p] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk$p]
}
