module gmp_arbiter #(
  parameter int N = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic [N-1:0] grant
);

  logic [N-1:0] above;
  logic [N-1:0] masked;
  logic [N-1:0] first_masked;
  logic [N-1:0] first_any;

  assign masked       = request & above;
  assign first_masked = masked & (~masked + 1'b1);
  assign first_any    = request & (~request + 1'b1);
  assign grant        = (masked != '0) ? first_masked : first_any;

  // requesters above the last winner go first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      above <= '0;
    end else if (advance && (grant != '0)) begin
      above <= ~((grant << 1) - 1'b1);
    end
  end

endmodule
