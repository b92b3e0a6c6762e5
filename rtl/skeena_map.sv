module skeena_map (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // client lanes, one group a partition
  input  logic [287:0] lane_data0,
  input  logic [287:0] lane_data1,
  input  logic [287:0] lane_data2,
  input  logic [287:0] lane_data3,
  input  logic [7:0]   lane_valid0,
  input  logic [7:0]   lane_valid1,
  input  logic [7:0]   lane_valid2,
  input  logic [7:0]   lane_valid3,

  // line 0
  input  logic         line_fp0,
  output logic [127:0] line_data0,
  output logic         line_valid0,
  output logic         line_sof0,
  output logic         line_jc_valid0,
  output logic [3:0]   line_jc_ctx0,
  output logic [7:0]   line_jc_cm0,

  // line 1
  input  logic         line_fp1,
  output logic [127:0] line_data1,
  output logic         line_valid1,
  output logic         line_sof1,
  output logic         line_jc_valid1,
  output logic [3:0]   line_jc_ctx1,
  output logic [7:0]   line_jc_cm1,

  // line 2
  input  logic         line_fp2,
  output logic [127:0] line_data2,
  output logic         line_valid2,
  output logic         line_sof2,
  output logic         line_jc_valid2,
  output logic [3:0]   line_jc_ctx2,
  output logic [7:0]   line_jc_cm2,

  // line 3
  input  logic         line_fp3,
  output logic [127:0] line_data3,
  output logic         line_valid3,
  output logic         line_sof3,
  output logic         line_jc_valid3,
  output logic [3:0]   line_jc_ctx3,
  output logic [7:0]   line_jc_cm3,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [52:0]  scan_in,
  output logic [52:0]  scan_out
);

  // chains are stitched after placement; partition chains are wired through
  assign scan_out[51:44] = '0;
  assign scan_out[52]    = 1'b0;

endmodule
