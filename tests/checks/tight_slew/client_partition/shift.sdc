create_clock -name test_clk -period 10000 [get_ports {core_clk rx_clk}]
set_propagated_clock [all_clocks]
set_max_transition 60 -clock_path [all_clocks]

set_input_delay 100 -clock test_clk [get_ports {lane_in cfg_in}]
set_output_delay 100 -clock test_clk [get_ports link_out]
