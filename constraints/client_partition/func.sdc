# core_clk
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22.2 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_clk
create_clock -name rx_clk -period 4000 [get_ports rx_clk]
set_clock_uncertainty -setup 120 [get_clocks rx_clk]
set_clock_uncertainty -hold 8 [get_clocks rx_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# functional mode
# scan_en and test_mode are low in functional use, so every flip-flop takes its
# data input and the resets pass through their synchronizers. the layout flow
# reads this file with ::layout_flow set and leaves scan_en free, so that hold
# repair also covers the scan paths that shift mode times
if {![info exists ::layout_flow] || !$::layout_flow} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# drivers and loads
# the specification names no driver or load, so a BUFx2 and 5 fF stand in.
# timing views are written with ::writing_views set, because a driving cell on
# a clock pin would be counted into every arc of the view
if {![info exists ::writing_views] || !$::writing_views} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl

# client lanes
# the lane pins lie 1.5 um under the top's own, beside rx_clk, so the top's
# 1.6 ns gains 20 ps for its port buffer and wire and the 60 ps hold stays.
# the top has no rx_clk register of its own and times the partition by its
# pins, so the budget counts from the rx_clk pin and not from the registers
set_input_delay -clock rx_clk -max 1620 [get_ports {lane_data* lane_valid*}]
set_input_delay -clock rx_clk -min 60 [get_ports {lane_data* lane_valid*}]

# partition link and configuration bus
# both meet a top register in the street within 20 um of the south edge, whose
# side needs about 165 ps (wire 10, setup 35, skew across levels 120).
# outputs get 400 ps, leaving the partition 319 ps after uncertainty for
# clock-to-output and pin wire. inputs get 300 ps for the top's last slice,
# its wire and 60 ps of skew, leaving 419 ps to the input registers. hold across
# the boundary is closed in flat timing of both levels
set core_outside [at_mean_arrival core_clk]
set_output_delay {*}$core_outside -max 400 [get_ports {gfp_* cfg_ack cfg_rdata*}]
set_output_delay {*}$core_outside -min 0 [get_ports {gfp_* cfg_ack cfg_rdata*}]
set_input_delay {*}$core_outside -max 300 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$core_outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]

# resets
# the reset pins are asynchronous and feed only the reset synchronizers. one
# core cycle bounds their wires, so every synchronizer of a domain sees the
# release within one edge of the others, and removal is not timed
set_max_delay 740.7 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

# scan pins
# the chains are idle in functional mode and their pins static, so they are
# bounded to one rx cycle like asynchronous pins. shift mode times them
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 4000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# rx_clk and core_clk crossings
# the write and read pointers cross in Gray code and the overflow toggle alone,
# each through a two-stage synchronizer, and every entry is held until the
# pointer that covers it has crossed. one core cycle bounds each path between
# the clocks, so the bits of a pointer land within one capture edge of each
# other and an entry settles before its pointer is seen. the synchronizers
# take any arrival, so hold is not timed
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks rx_clk]
set_false_path -hold -from [get_clocks rx_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks rx_clk]
