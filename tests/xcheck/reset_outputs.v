// control outputs from registers that take the core reset, and scan_out tied
module client_partition (core_clk, core_rst_n, rx_clk, rx_rst_n, lane_data, lane_valid, gfp_valid, gfp_data,
    gfp_lane, gfp_first, gfp_last, cfg_valid, cfg_write, cfg_addr, cfg_wdata, cfg_ack, cfg_rdata, scan_en,
    test_mode, scan_in, scan_out);
 input core_clk;
 input core_rst_n;
 input rx_clk;
 input rx_rst_n;
 input [287:0] lane_data;
 input [7:0] lane_valid;
 output gfp_valid;
 output [63:0] gfp_data;
 output [2:0] gfp_lane;
 output gfp_first;
 output gfp_last;
 input cfg_valid;
 input cfg_write;
 input [9:0] cfg_addr;
 input [31:0] cfg_wdata;
 output cfg_ack;
 output [31:0] cfg_rdata;
 input scan_en;
 input test_mode;
 input [10:0] scan_in;
 output [10:0] scan_out;

 wire low;
 wire valid_d;
 wire valid_qn;
 wire first_d;
 wire first_qn;
 wire last_d;
 wire last_qn;
 wire ack_d;
 wire ack_qn;

 TIELOx1_ASAP7_75t_R tie0 (.L(low));
 AND2x2_ASAP7_75t_L gate0 (.A(core_rst_n), .B(low), .Y(valid_d));
 SDFHx1_ASAP7_75t_R valid_reg (.CLK(core_clk), .D(valid_d), .SE(scan_en), .SI(scan_in[0]), .QN(valid_qn));
 INVx1_ASAP7_75t_L out0 (.A(valid_qn), .Y(gfp_valid));
 AND2x2_ASAP7_75t_L gate1 (.A(core_rst_n), .B(low), .Y(first_d));
 SDFHx1_ASAP7_75t_R first_reg (.CLK(core_clk), .D(first_d), .SE(scan_en), .SI(scan_in[1]), .QN(first_qn));
 INVx1_ASAP7_75t_L out1 (.A(first_qn), .Y(gfp_first));
 AND2x2_ASAP7_75t_L gate2 (.A(core_rst_n), .B(low), .Y(last_d));
 SDFHx1_ASAP7_75t_R last_reg (.CLK(core_clk), .D(last_d), .SE(scan_en), .SI(scan_in[2]), .QN(last_qn));
 INVx1_ASAP7_75t_L out2 (.A(last_qn), .Y(gfp_last));
 AND2x2_ASAP7_75t_L gate3 (.A(core_rst_n), .B(cfg_valid), .Y(ack_d));
 SDFHx1_ASAP7_75t_R ack_reg (.CLK(core_clk), .D(ack_d), .SE(scan_en), .SI(scan_in[3]), .QN(ack_qn));
 INVx1_ASAP7_75t_L out3 (.A(ack_qn), .Y(cfg_ack));
 TIELOx1_ASAP7_75t_R tie_scan0 (.L(scan_out[0]));
 TIELOx1_ASAP7_75t_R tie_scan1 (.L(scan_out[1]));
 TIELOx1_ASAP7_75t_R tie_scan2 (.L(scan_out[2]));
 TIELOx1_ASAP7_75t_R tie_scan3 (.L(scan_out[3]));
 TIELOx1_ASAP7_75t_R tie_scan4 (.L(scan_out[4]));
 TIELOx1_ASAP7_75t_R tie_scan5 (.L(scan_out[5]));
 TIELOx1_ASAP7_75t_R tie_scan6 (.L(scan_out[6]));
 TIELOx1_ASAP7_75t_R tie_scan7 (.L(scan_out[7]));
 TIELOx1_ASAP7_75t_R tie_scan8 (.L(scan_out[8]));
 TIELOx1_ASAP7_75t_R tie_scan9 (.L(scan_out[9]));
 TIELOx1_ASAP7_75t_R tie_scan10 (.L(scan_out[10]));
endmodule
