module read_port #(
  parameter int ENGINE  = 0,
  parameter int CREDITS = 6
) (
  input  logic             clk,
  input  logic             rst_n,

  // engine
  input  logic             req_valid,
  input  logic [4:0]       req_client,
  input  logic [3:0]       req_ctx,
  output logic             req_ready,
  output logic             rsp_valid,
  output logic [3:0]       rsp_ctx,
  output logic [63:0]      rsp_data,
  output logic             rsp_empty,

  // towards the scheduler
  output logic             request_valid,
  output logic [8:0]       request_data,
  input  logic [2:0]       credit_count,

  // response lines as they pass this engine, by column
  input  logic [3:0]       tap_valid,
  input  logic [3:0][1:0]  tap_engine,
  input  logic [3:0][3:0]  tap_ctx,
  input  logic [3:0]       tap_empty,
  input  logic [3:0][63:0] tap_data
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // credits for the scheduler's queues
  logic [CREDIT_BITS-1:0] credits;
  logic [CREDIT_BITS-1:0] credits_next;
  logic                   take;

  assign take         = req_valid & req_ready;
  assign credits_next = credits - CREDIT_BITS'(take) + CREDIT_BITS'(credit_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits   <= CREDIT_BITS'(CREDITS);
      req_ready <= 1'b0;
    end else begin
      credits   <= credits_next;
      req_ready <= credits_next != '0;
    end
  end

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    request_data <= {req_client, req_ctx};
  end

  // response select, at most one line a cycle carries this engine's answer
  logic [3:0]  hit;
  logic [3:0]  hit_ctx;
  logic [63:0] hit_data;

  always_comb begin
    hit_ctx  = '0;
    hit_data = '0;
    for (int column = 0; column < 4; column++) begin
      hit[column] = tap_valid[column] && tap_engine[column] == 2'(ENGINE);
      hit_ctx     = hit_ctx | (tap_ctx[column] & {4{hit[column]}});
      hit_data    = hit_data | (tap_data[column] & {64{hit[column]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= hit != '0;
    end
  end

  always_ff @(posedge clk) begin
    rsp_ctx   <= hit_ctx;
    rsp_data  <= hit_data;
    rsp_empty <= (hit & tap_empty) != '0;
  end

  // Checked two cycles late, so that a check from the cycles in which the reset
  // pipeline still holds its power-up value is dropped by the reset behind it.
  response_once : assert property (@(posedge clk) disable iff (!rst_n) ##2 $onehot0($past(hit, 2)));

endmodule
