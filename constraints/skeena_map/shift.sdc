# test clocks
# one test clock for each functional clock while the chains shift: test_clk on
# core_clk, test_rx_clk0 to test_rx_clk3 on rx_clk0 to rx_clk3, test_reg_clk
# on reg_clk. the functional clocks are asynchronous to each other, each chain
# holds the registers of one of them, and no chain crosses between them. the
# top has no register of an rx clock, so inside the partitions alone do the rx
# and core trees meet, and the top delivers them about 180 ps apart at SS
create_clock -name test_clk -period 10000 [get_ports core_clk]
foreach p {0 1 2 3} {
  create_clock -name test_rx_clk$p -period 10000 [get_ports rx_clk$p]
}
create_clock -name test_reg_clk -period 10000 [get_ports reg_clk]
set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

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
# the chains of partition p enter at scan_in[11p] to scan_in[11p+10]: the
# first eight hold its rx_clk registers, the last three its core_clk ones.
# the top's own chains are 44 to 51 on core_clk and 52 on reg_clk
proc chain_ports {name chains} {
  set ports {}
  foreach chain $chains {
    lappend ports [get_ports "$name\[$chain\]"]
  }
  return $ports
}
set core_chains {44 45 46 47 48 49 50 51}
foreach p {0 1 2 3} {
  set first [expr {11 * $p}]
  set rx_chains {}
  for {set chain $first} {$chain < $first + 8} {incr chain} {
    lappend rx_chains $chain
  }
  lappend core_chains [expr {$first + 8}] [expr {$first + 9}] [expr {$first + 10}]
  set rx_outside [at_mean_arrival test_rx_clk$p]
  set_input_delay {*}$rx_outside -max 3000 [chain_ports scan_in $rx_chains]
  set_input_delay {*}$rx_outside -min 0 [chain_ports scan_in $rx_chains]
  set_output_delay {*}$rx_outside -max 3000 [chain_ports scan_out $rx_chains]
  set_output_delay {*}$rx_outside -min 0 [chain_ports scan_out $rx_chains]
}
set_input_delay {*}$test_outside -max 3000 [chain_ports scan_in $core_chains]
set_input_delay {*}$test_outside -min 0 [chain_ports scan_in $core_chains]
set_output_delay {*}$test_outside -max 3000 [chain_ports scan_out $core_chains]
set_output_delay {*}$test_outside -min 0 [chain_ports scan_out $core_chains]
set_input_delay {*}$test_reg_outside -max 3000 [chain_ports scan_in 52]
set_input_delay {*}$test_reg_outside -min 0 [chain_ports scan_in 52]
set_output_delay {*}$test_reg_outside -max 3000 [chain_ports scan_out 52]
set_output_delay {*}$test_reg_outside -min 0 [chain_ports scan_out 52]

# functional pins
# the functional budgets stand against the test clock of the pin's own clock
foreach p {0 1 2 3} {
  set rx_outside [at_mean_arrival test_rx_clk$p]
  set_input_delay {*}$rx_outside -max 1600 [get_ports "lane_data$p* lane_valid$p*"]
  set_input_delay {*}$rx_outside -min 60 [get_ports "lane_data$p* lane_valid$p*"]
}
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
