# test_clk and test_reg_clk
# one test clock drives the core and rx clock pins while the chains shift. the
# register port's reg_clk is asynchronous to core_clk in functional mode and
# keeps its own test clock and its own chain (scan_in[52] to scan_out[52]), so
# no chain crosses between the two, as in functional mode
create_clock -name test_clk -period 10000 [get_ports {core_clk rx_clk0 rx_clk1 rx_clk2 rx_clk3}]
create_clock -name test_reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [get_clocks {test_clk test_reg_clk}]
set_clock_uncertainty -hold 8 [get_clocks {test_clk test_reg_clk}]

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
set test_outside [at_mean_arrival test_clk]
set test_reg_outside [at_mean_arrival test_reg_clk]

# scan chains
# chains 0 to 51 shift on test_clk, chain 52 on test_reg_clk
set core_scan_in [get_ports -regexp {scan_in\[([0-9]|[1-4][0-9]|5[01])\]}]
set core_scan_out [get_ports -regexp {scan_out\[([0-9]|[1-4][0-9]|5[01])\]}]
set_input_delay {*}$test_outside -max 3000 $core_scan_in
set_input_delay {*}$test_outside -min 0 $core_scan_in
set_output_delay {*}$test_outside -max 3000 $core_scan_out
set_output_delay {*}$test_outside -min 0 $core_scan_out
set_input_delay {*}$test_reg_outside -max 3000 [get_ports {scan_in[52]}]
set_input_delay {*}$test_reg_outside -min 0 [get_ports {scan_in[52]}]
set_output_delay {*}$test_reg_outside -max 3000 [get_ports {scan_out[52]}]
set_output_delay {*}$test_reg_outside -min 0 [get_ports {scan_out[52]}]

# functional pins
# the functional budgets stand against the test clock
set_input_delay {*}$test_outside -max 1600 [get_ports {lane_data* lane_valid*}]
set_input_delay {*}$test_outside -min 60 [get_ports {lane_data* lane_valid*}]
set_input_delay {*}$test_outside -max 300 [get_ports line_fp*]
set_input_delay {*}$test_outside -min 0 [get_ports line_fp*]
set_output_delay {*}$test_outside -max 330 [get_ports {line_data* line_valid* line_sof* line_jc_*}]
set_output_delay {*}$test_outside -min 0 [get_ports {line_data* line_valid* line_sof* line_jc_*}]
set_input_delay {*}$test_reg_outside -max 5000 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_input_delay {*}$test_reg_outside -min 0 [get_ports {reg_req reg_write reg_addr* reg_wdata*}]
set_output_delay {*}$test_reg_outside -max 5000 [get_ports {reg_ack reg_rdata*}]
set_output_delay {*}$test_reg_outside -min 0 [get_ports {reg_ack reg_rdata*}]

# resets
# in test mode the reset pins bypass the synchronizers and reach every
# register's reset, but the tester holds them still while the chains shift.
# one test cycle bounds them and hold is not timed
set_max_delay 10000 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n* reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n* reg_rst_n}]

# test_reg_clk and test_clk crossings
# the same register handshake as in functional mode: request and acknowledge
# cross through two-stage synchronizers, and the held address, write flag,
# write data and read data only feed registers that take them once the
# qualifying handshake bit has crossed. while the chains shift, scan_en holds
# every one of these registers on its scan input, so nothing crosses. one core
# cycle bounds each path, as in functional mode, and hold is not timed
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks test_reg_clk] -to [get_clocks test_clk]
set_max_delay 740.7 -ignore_clock_latency -from [get_clocks test_clk] -to [get_clocks test_reg_clk]
set_false_path -hold -from [get_clocks test_reg_clk] -to [get_clocks test_clk]
set_false_path -hold -from [get_clocks test_clk] -to [get_clocks test_reg_clk]
