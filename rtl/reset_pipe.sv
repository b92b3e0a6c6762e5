module reset_pipe #(
  parameter int LOCAL = 1
) (
  input  logic             clk,
  input  logic             test_mode,
  input  logic             pin_rst_n,
  input  logic             sync_rst_n,
  output logic [LOCAL-1:0] rst_n
);

  // one stage for the region and one beside each block it feeds, so that every
  // block of the die sees the release on the same edge. the stages take the
  // synchronized reset as data and have no reset of their own
  logic             region_stage;
  logic [LOCAL-1:0] local_stage;

  always_ff @(posedge clk) begin
    region_stage <= sync_rst_n;
    local_stage  <= {LOCAL{region_stage}};
  end

  // test mode bypasses the synchronizers, and the pipeline with them
  for (genvar index = 0; index < LOCAL; index++) begin : g_bypass
    reset_select u_bypass (
      .test_mode  (test_mode),
      .pin_rst_n  (pin_rst_n),
      .sync_rst_n (local_stage[index]),
      .rst_n      (rst_n[index])
    );
  end

endmodule
