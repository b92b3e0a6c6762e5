# views
set partition_views $::env(PARTITION_VIEWS)
set sram_cell fakeregfile_128x64
set macro_lefs [list $partition_views/client_partition.lef $lef_dir/$sram_cell.lef]
set macro_libs [dict create \
  slow [list $partition_views/client_partition_SS.lib $lib_dir/$sram_cell.lib] \
  fast [list $partition_views/client_partition_FF.lib $lib_dir/$sram_cell.lib] \
  typical [list $partition_views/client_partition_TT.lib $lib_dir/$sram_cell.lib]]

# floorplan
set top_utilization 0.62
# routed cells and taps over the scan netlist's area: 40,898 over 34,445 um2
# on T21, which at 1.12 ended at 64.3% against the 62% planned, and 41,757 on
# the 6:1 outline of T24, which at 1.19 ended at 62.5%
set area_growth 1.22
set core_margin 0.54
set partition_pattern {^u_partition(\d+)$}
set sram_pattern {^u_column(\d+)\.g_lane\\?\[(\d+)\\?\]\.u_sram\.u_ram$}
set north_gap 1.5
# the specification's outline, about six times as wide as it is high. the
# partitions spread along it, at least this gap apart, with these widths
# left at the ends
set outline_aspect 6.0
set partition_gap 10.0
set west_space 18.0
set east_space 8.0
set least_street 10.0
# the south edge of the partitions lies 2.7 to 4.7 um above a multiple of the
# M6 strap pitch. T16, at 2.71, routed clean there, and T18, at 1.63 with a
# strap pair 51 nm below the edge, left 37 faults on the partition pins' wires
set partition_edge_window {5.4 2.7 4.7}
set macro_halo 1.0
# rows stay 3 um clear of the sram pin edges, so that their 210 pins each find
# a way up or down beside the edge
set macro_halo_x 3.0

# pins
set pin_pitch 0.384
set line_pin_pitch 0.384
set north_pin_layer M5
set south_pin_layer M5
set west_pin_layer M4
set line_pins {line_fp line_valid line_sof line_jc_valid line_jc_ctx line_jc_cm line_data}
set clock_pins {core_clk}
set clock_pin_x 2.0
set west_pins {
  reg_clk reg_rst_n reg_req reg_write reg_addr reg_wdata reg_ack reg_rdata
  core_rst_n
  test_mode scan_en scan_in scan_out
}

# power
set grid_pin_layers {M7}
# the rails and the M6 straps both run across, so M5 straps join them as in the partition
set strap_layers {
  M5 {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
  M6 {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
  M7 {width 0.544 spacing 0.256 pitch 10.8 offset 2.0}
}
# vias between the M6 and M7 straps are spread to the cut spacing of the kit
set grid_connects {{M1 M2} {M2 M5} {M5 M6} {M6 M7 0.078}}
set macro_grids {
  sram {
    cells fakeregfile_128x64 halo {0.5 0.5 0.5 0.5}
    straps {M5 {width 0.12 spacing 0.072 pitch 4.0 offset 0.5}}
    connects {{M4 M5} {M5 M6}}
  }
  partition {
    cells client_partition halo {0 0 0 0}
    straps {}
    connects {{M5 M6}}
  }
}

# placement
set utilization_area die
set strong_gate_cell ICGx3_ASAP7_75t_R
set strong_gate_fanout 9
set outline_macros {client_partition}
set routing_layers M2-M7
set clock_routing_layers M2-M7
# the engines are packed tight, since their paths hold about 500 ps of logic.
# at 0.70 and 0.80 on the 6:1 outline they spread 100 to 150 um and missed
# setup by 88 and 55 ps at placement. 0.90 crowded the line outputs
set place_density 0.85

# clock tree
# the leaves below the core_clk taps, and the reg_clk tree, are built of lvt
# buffers, because rvt ones took rx_clk to 450 ps of insertion at SS against
# a limit of 380
set tree_cells {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set tree_root_cell BUFx24_ASAP7_75t_L
set unbuffered_reach 5.0
set tree_cluster_size 24
set tree_skew 50
set tree_slew 45

# core_clk trunk
# the trunk runs from the southwest pin along the street to the centre of the
# die, and from there east and west as two spines a side, one for the
# partitions' pins and one for the taps of regions about 50 um wide. delay
# cells then even out the taps and the pins. a balanced tree of halves took
# about 60 ps more to the far taps, in its branch points. the tree builder
# took 7 to 10 steps of about 40 ps from the pin to the centre alone. slvt
# cells 115 um apart on M6 and M7 take about 0.35 ps/um at SS, which brings
# the far partition pin to about 320 ps
set trunk_clock core_clk
set trunk_port_cell BUFx12f_ASAP7_75t_SL
set trunk_cell BUFx12f_ASAP7_75t_SL
set trunk_tap_cell BUFx16f_ASAP7_75t_SL
# strong delay cells, because sram branches hang between them, in steps of
# about 12 ps
set trunk_delay_cell BUFx12f_ASAP7_75t_SL
set trunk_spacing 115
set trunk_layers M6-M7
set trunk_region_width 50
# the later level sets the insertion, so the earlier one is delayed only as
# far as this skew across levels, which leaves room for routing
set trunk_level_skew 90
# no tree is built behind a gate on a tap, so a gate with a slow edge is sized
# up. a limit of 80 ps at SS keeps the registers behind it under 60 ps at TT
set gate_sizes {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
set gate_slew_limit 80

set sram_gate_pattern {\.u_sram\.u_(write|read)_gate\.u_icg$}
# an sram clock must lead its registers by 45 to 180 ps at FF and SS, for its
# own hold and for that of the read registers. the lead at SS is the larger,
# so the first pick aims below the middle at FF
set sram_clock_lead 80
set sram_lead_min 45
set sram_lead_max 180
set sram_buffer_cell BUFx8_ASAP7_75t_L
set sram_gate_delay 45
# a column's registers lie up to about 150 um from its srams, and above its
# tap a branch loads only the delay cells of one region
set sram_tap_reach 150
set hold_margin 4
# delay cells serve hold repair at the tree alone. as slew and setup buffers
# they cost 40 to 50 ps each, and four of them on one line output left T22
# 1.2 ps short at SS
set hold_only_cells {HB*_ASAP7_75t_L}

# routing
set route_time_limit 1800
set filler_cells {FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# picture
set picture_density 1

# scan
set chain_band 5.4
# first stages are the synchronizer wrappers' stage1 registers
set sync_first_stage {\.stage1(\\?\[\d+\\?\])?\$}
# registers with a synchronous reset, by the name that synthesis gives them
set reset_register {\$_SDFFC?E?_P[PN][01]}
set chain_groups {
  core_clk {first 44 count 8}
  reg_clk {first 52 count 1}
}
