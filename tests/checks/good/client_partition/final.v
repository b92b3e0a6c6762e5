module client_partition (core_clk, rx_clk, lane_in, cfg_in, link_out);
  input core_clk;
  input rx_clk;
  input lane_in;
  input cfg_in;
  output link_out;

  wire cfg_first;
  wire cfg_held;
  wire cfg_second;
  wire cfg_third;
  wire core_root;
  wire lane_first;
  wire lane_second;
  wire rx_root;

  BUFx4_ASAP7_75t_L core_buffer (.A(core_clk), .Y(core_root));
  BUFx4_ASAP7_75t_L rx_buffer (.A(rx_clk), .Y(rx_root));
  DFFHQNx1_ASAP7_75t_R lane_first_reg (.CLK(rx_root), .D(lane_in), .QN(lane_first));
  DFFHQNx1_ASAP7_75t_R lane_second_reg (.CLK(rx_root), .D(lane_first), .QN(lane_second));
  DFFHQNx1_ASAP7_75t_R cfg_first_reg (.CLK(core_root), .D(cfg_in), .QN(cfg_first));
  BUFx2_ASAP7_75t_L hold1 (.A(cfg_first), .Y(cfg_held));
  DFFHQNx1_ASAP7_75t_R cfg_second_reg (.CLK(core_root), .D(cfg_held), .QN(cfg_second));
  DFFHQNx1_ASAP7_75t_R cfg_third_reg (.CLK(core_root), .D(cfg_second), .QN(cfg_third));
  BUFx2_ASAP7_75t_SL link_buffer (.A(cfg_third), .Y(link_out));
endmodule
