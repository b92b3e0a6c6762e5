module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage1;
  logic stage2;

  // asynchronous assertion, release after two edges
  always_ff @(posedge clk or negedge async_rst_n) begin
    if (!async_rst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // test mode hands the pin straight through
  reset_select u_bypass (
    .test_mode  (test_mode),
    .pin_rst_n  (async_rst_n),
    .sync_rst_n (stage2),
    .rst_n      (sync_rst_n)
  );

endmodule
