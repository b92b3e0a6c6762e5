# views
set macro_lefs {}
set macro_libs [dict create slow {} fast {} typical {}]

# floorplan
set core_utilization 0.70
set aspect_ratio 2.1
# eleven sites, so that the die's width and the top's 10 um channel end on
# the top's placement step of 0.432 um, within 0.05 um
set core_margin 0.594
# the tree, repair and hold buffers come on top of the scan netlist
set area_growth 1.12
set lane_count 8
set lane_pattern {^g_lane\\?\[(\d+)\\?\]\.u_ingress\.}
set lane_channel 2.16
set macro_halo 0
set macro_halo_x 0

# pins
set pin_layer M5
set pin_pitch 0.384
set north_pins {rx_clk rx_rst_n}
set south_pins {
  cfg_valid cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata
  gfp_valid gfp_lane gfp_first gfp_last gfp_data
  core_clk
  core_rst_n test_mode scan_en scan_in scan_out
}

# power
set grid_pin_layers {M5}
set strap_layers {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
}
set grid_connects {{M1 M2} {M2 M5}}
set macro_grids {}

# placement
set utilization_area core
set strong_gate_cell ICGx3_ASAP7_75t_R
set strong_gate_fanout 9
set outline_macros {}
set routing_layers M2-M5
set clock_routing_layers M2-M5
set place_density 0.76

# clock tree
# the tree is built of lvt buffers, because rvt ones took rx_clk to 450 ps of
# insertion at SS against a limit of 380
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_root_cell BUFx12_ASAP7_75t_L
# one leaf cluster takes a whole ingress entry (36 registers across the lane
# slice) under its gate
set tree_cluster_size 40
set tree_cluster_diameter 60
set tree_skew 50
set sram_gate_pattern {}
# flat timing reads hold inside a block some 5 ps worse than the block alone
set hold_margin 6

# routing
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# picture
set picture_density 0

# scan
set chain_band 2.7
# first stages are the synchronizer wrappers' stage1 registers
set sync_first_stage {\.stage1(\\?\[\d+\\?\])?\$}
# registers with a synchronous reset, by the name that synthesis gives them
set reset_register {\$_SDFFC?E?_P[PN][01]}
set chain_groups {
  rx_clk {first 0 count 8}
  core_clk {first 8 count 3}
}
