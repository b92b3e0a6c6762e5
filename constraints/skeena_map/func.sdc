# core_clk
create_clock -name core_clk -period 740.7 [get_ports core_clk]
set_clock_uncertainty -setup 22.2 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# rx_clk0 to rx_clk3
foreach p {0 1 2 3} {
  create_clock -name rx_clk$p -period 4000 [get_ports rx_clk$p]
  set_clock_uncertainty -setup 120 [get_clocks rx_clk$p]
  set_clock_uncertainty -hold 8 [get_clocks rx_clk$p]
}

# reg_clk
create_clock -name reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks reg_clk]
set_clock_uncertainty -hold 8 [get_clocks reg_clk]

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

# the SRAM has a typical view only, so it takes 10% at every corner
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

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
foreach p {0 1 2 3} {
  set rx_outside [at_mean_arrival rx_clk$p]
  set_input_delay {*}$rx_outside -max 1600 [get_ports "lane_data$p* lane_valid$p*"]
  set_input_delay {*}$rx_outside -min 60 [get_ports "lane_data$p* lane_valid$p*"]
}

# line interface
set core_outside [at_mean_arrival core_clk]
set_input_delay {*}$core_outside -max 300 [get_ports line_fp*]
set_input_delay {*}$core_outside -min 0 [get_ports line_fp*]
set_output_delay {*}$core_outside -max 330 [get_ports {line_data* line_valid* line_sof* line_jc_*}]
set_output_delay {*}$core_outside -min 0 [get_ports {line_data* line_valid* line_sof* line_jc_*}]

# register port
set reg_outside [at_mean_arrival reg_clk]
set_input_delay {*}$reg_outside -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$reg_outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$reg_outside -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$reg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# resets
# the reset pins are asynchronous and feed only the reset synchronizers, here
# and in the partitions, which sit up to 720 um from the pins. two core cycles
# bound their wires, so the synchronizers of a domain release within three
# edges of each other. that is safe because every interface between the
# levels is idle for longer after its release: a partition sends its first
# link word 14 cycles after its own, and the top reaches a partition's
# registers only through the register handshake. removal is not timed
set_max_delay 1481.4 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n* reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n* reg_rst_n}]

# scan pins
# the chains are idle in functional mode and their pins static, so they are
# bounded to one rx cycle like asynchronous pins. shift mode times them
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_in*]
set_max_delay 4000 -ignore_clock_latency -to [get_ports scan_out*]
set_false_path -hold -from [get_ports scan_in*]
set_false_path -hold -to [get_ports scan_out*]

# reg_clk and core_clk crossings
# request and acknowledge cross through two-stage synchronizers, and address,
# write flag, write data and read data are held until the handshake bit that
# qualifies them has crossed. one core cycle bounds each path between the
# clocks, so held data settles before its qualifier is seen. the synchronizers
# take any arrival, so hold is not timed
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]
