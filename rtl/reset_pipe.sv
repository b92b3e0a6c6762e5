module reset_pipe #(
  parameter int LOCAL = 1
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             pin_rst_n,
  input  logic             sync_rst_n,
  output logic [LOCAL-1:0] rst_n
);

  // One stage for the region and one beside each block it feeds, so that every
  // block of the die sees the release on the same edge. The stages take the
  // synchronized reset as data and have no reset of their own.
  logic             region_stage;
  logic [LOCAL-1:0] local_stage;

  always_ff @(posedge clk) begin
    region_stage <= sync_rst_n;
    local_stage  <= {LOCAL{region_stage}};
  end

  // test mode bypasses the synchronizers, and the pipeline with them
  assign rst_n = test_mode ? {LOCAL{pin_rst_n}} : local_stage;

endmodule
