module client_partition #(
  parameter int INGRESS_DEPTH = 128
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,

  // client lanes
  input  logic [287:0] lane_data,
  input  logic [7:0]   lane_valid,

  // link to the top
  output logic         gfp_valid,
  output logic [63:0]  gfp_data,
  output logic [2:0]   gfp_lane,
  output logic         gfp_first,
  output logic         gfp_last,

  // configuration bus
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
