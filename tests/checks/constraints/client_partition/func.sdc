create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name rx_clk -period 4000 [get_ports rx_clk]
set_propagated_clock [all_clocks]
set_max_transition 60 -clock_path [all_clocks]

set_input_delay 100 -clock rx_clk [get_ports lane_in]
set_input_delay 100 -clock core_clk [get_ports cfg_in]
set_output_delay 100 -clock core_clk [get_ports link_out]
