module skeena_map (core_clk, rx_clk0, lane_in0, cfg_in, link_out);
  input core_clk;
  input rx_clk0;
  input lane_in0;
  input cfg_in;
  output link_out;

  wire core_root;
  wire partition_link;
  wire top_cfg;
  wire top_link;

  BUFx4_ASAP7_75t_L core_buffer (.A(core_clk), .Y(core_root));
  DFFHQNx1_ASAP7_75t_R cfg_reg (.CLK(core_root), .D(cfg_in), .QN(top_cfg));
  client_partition u_partition0 (.core_clk(core_root), .rx_clk(rx_clk0), .lane_in(lane_in0), .cfg_in(top_cfg), .link_out(partition_link));
  DFFHQNx1_ASAP7_75t_R link_reg (.CLK(core_root), .D(partition_link), .QN(top_link));
  BUFx2_ASAP7_75t_L link_buffer (.A(top_link), .Y(link_out));
endmodule
