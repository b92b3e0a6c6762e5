# test_rx_clk0 to test_rx_clk3 and test_clk crossings inside the partitions
# in shift each functional clock has a test clock of its own, and the
# partitions' rx and core trees meet only inside them. the top's constraints
# leave these crossings out because a partition is a block there. here, where
# the partitions are timed flat, they keep the bound of the functional mode,
# one core cycle with latency ignored, and no hold check, since their
# registers take their scan inputs while the chains shift
foreach p {0 1 2 3} {
  set_max_delay 740.7 -ignore_clock_latency -from [get_clocks test_rx_clk$p] -to [get_clocks test_clk]
  set_max_delay 740.7 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks test_rx_clk$p]
  set_false_path -hold -from [get_clocks test_rx_clk$p] -to [get_clocks test_clk]
  set_false_path -hold -from [get_clocks test_clk] -to [get_clocks test_rx_clk$p]
}
