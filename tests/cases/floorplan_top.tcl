# floorplan
set top_utilization 0.62
set partition_gap 10.0
set outline_aspect 6.0
set macro_halo 1.0

# pins
set line_pins {line_fp line_valid line_sof line_jc_cm line_data}
set clock_pins {core_clk}
set west_pins {
  reg_clk reg_rst_n reg_req reg_addr reg_ack
  core_rst_n test_mode scan_en scan_in scan_out
}

# placement
set routing_layers M2-M7
set clock_routing_layers M2-M7

# scan
set chain_groups {
  core_clk {first 44 count 8}
  reg_clk {first 52 count 1}
}
