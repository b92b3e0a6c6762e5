# test_clk
# one test clock drives both clock pins while the chains shift
create_clock -name test_clk -period 10000 [get_ports {core_clk rx_clk}]
set_clock_uncertainty -setup 300 [get_clocks test_clk]
set_clock_uncertainty -hold 8 [get_clocks test_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift mode
# scan_en and test_mode are high while the chains shift, so every flip-flop
# takes its scan input, the clock gates are open and the resets follow the pins
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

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
set test_outside [at_mean_arrival test_clk]

# scan chains
# each chain gets 4 ns at the partition pins, which leaves 1 ns for the wire of
# up to about 720 um between a partition pin and the top's scan pins
set_input_delay {*}$test_outside -max 4000 [get_ports scan_in*]
set_input_delay {*}$test_outside -min 0 [get_ports scan_in*]
set_output_delay {*}$test_outside -max 4000 [get_ports scan_out*]
set_output_delay {*}$test_outside -min 0 [get_ports scan_out*]

# functional pins
# the functional budgets stand against the test clock, the lanes' against
# its pin as in functional mode
set_input_delay -clock test_clk -max 1620 [get_ports {lane_data* lane_valid*}]
set_input_delay -clock test_clk -min 60 [get_ports {lane_data* lane_valid*}]
set_output_delay {*}$test_outside -max 400 [get_ports {gfp_* cfg_ack cfg_rdata*}]
set_output_delay {*}$test_outside -min 0 [get_ports {gfp_* cfg_ack cfg_rdata*}]
set_input_delay {*}$test_outside -max 300 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]
set_input_delay {*}$test_outside -min 0 [get_ports {cfg_valid cfg_write cfg_addr* cfg_wdata*}]

# resets
# in test mode the reset pins bypass the synchronizers and reach every
# register's reset, but the tester holds them still while the chains shift.
# one test cycle bounds them and hold is not timed
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]
