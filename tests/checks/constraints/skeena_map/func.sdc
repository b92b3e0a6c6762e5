create_clock -name core_clk -period 740.7 [get_ports core_clk]
create_clock -name rx_clk0 -period 4000 [get_ports rx_clk0]
set_propagated_clock [all_clocks]

set_input_delay 100 -clock rx_clk0 [get_ports lane_in0]
set_input_delay 100 -clock core_clk [get_ports cfg_in]
set_output_delay 100 -clock core_clk [get_ports link_out]
