# floorplan
set core_utilization 0.70
set macro_halo 0

# pins
set north_pins {rx_clk rx_rst_n}
set south_pins {
  cfg_valid cfg_ack gfp_valid gfp_data
  core_clk core_rst_n test_mode scan_en scan_in scan_out
}

# placement
set routing_layers M2-M5
set clock_routing_layers M2-M5

# scan
set chain_groups {
  rx_clk {first 0 count 8}
  core_clk {first 8 count 3}
}
