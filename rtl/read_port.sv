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
  input  logic             req_back,
  output logic             req_ready,
  output logic             rsp_valid,
  output logic [3:0]       rsp_ctx,
  output logic [63:0]      rsp_data,
  output logic             rsp_empty,

  // towards the scheduler
  output logic             request_valid,
  output logic [9:0]       request_data,
  input  logic [3:0]       credit_return,

  // response lines as they pass this engine, by column
  input  logic [3:0]       tap_valid,
  input  logic [3:0][1:0]  tap_engine,
  input  logic [3:0][3:0]  tap_ctx,
  input  logic [3:0]       tap_empty,
  input  logic [3:0][63:0] tap_data
);

  localparam int CREDIT_BITS = $clog2(CREDITS + 1);

  // credits for the scheduler's queues, one count a column
  logic [3:0][CREDIT_BITS-1:0] credits;
  logic [3:0][CREDIT_BITS-1:0] credits_next;
  logic [3:0]                  column_ready;
  logic                        take;

  assign take = req_valid & req_ready;

  for (genvar column = 0; column < 4; column++) begin : g_credit
    logic taken;

    assign taken                = take && req_client[4:3] == 2'(column);
    assign credits_next[column] = credits[column] - CREDIT_BITS'(taken) + CREDIT_BITS'(credit_return[column]);
    assign column_ready[column] = credits_next[column] != '0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits[column] <= CREDIT_BITS'(CREDITS);
      end else begin
        credits[column] <= credits_next[column];
      end
    end
  end

  // the engine names its column only with the request, so every column must have room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_ready <= 1'b0;
    end else begin
      req_ready <= column_ready == 4'hF;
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
    request_data <= {req_client, req_back, req_ctx};
  end

  // response select
  // The scheduler books at most one response for each cycle, and a response
  // booked for the cycle after its arrival is held here, so a held response
  // meets at most one new one and goes first.
  logic [3:0]  hit;
  logic [3:0]  first;
  logic [3:0]  kept;
  logic [3:0]  hit_ctx;
  logic [63:0] hit_data;
  logic [3:0]  kept_ctx;
  logic [63:0] kept_data;
  logic        held_valid;
  logic [3:0]  held_ctx;
  logic        held_empty;
  logic [63:0] held_data;

  always_comb begin
    for (int column = 0; column < 4; column++) begin
      hit[column] = tap_valid[column] && tap_engine[column] == 2'(ENGINE);
    end
  end

  assign first = held_valid ? 4'b0000 : hit & (~hit + 4'b0001);
  assign kept  = hit & ~first;

  always_comb begin
    hit_ctx   = '0;
    hit_data  = '0;
    kept_ctx  = '0;
    kept_data = '0;
    for (int column = 0; column < 4; column++) begin
      hit_ctx   = hit_ctx | (tap_ctx[column] & {4{first[column]}});
      hit_data  = hit_data | (tap_data[column] & {64{first[column]}});
      kept_ctx  = kept_ctx | (tap_ctx[column] & {4{kept[column]}});
      kept_data = kept_data | (tap_data[column] & {64{kept[column]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid  <= 1'b0;
      held_valid <= 1'b0;
    end else begin
      rsp_valid  <= held_valid || hit != '0;
      held_valid <= kept != '0;
    end
  end

  always_ff @(posedge clk) begin
    rsp_ctx    <= held_valid ? held_ctx : hit_ctx;
    rsp_data   <= held_valid ? held_data : hit_data;
    rsp_empty  <= held_valid ? held_empty : (first & tap_empty) != '0;
    held_ctx   <= kept_ctx;
    held_data  <= kept_data;
    held_empty <= (kept & tap_empty) != '0;
  end

  // Checked two cycles late, so that a check from the cycles in which the reset
  // pipeline still holds its power-up value is dropped by the reset behind it.
  response_booked : assert property (@(posedge clk) disable iff (!rst_n) ##2 $onehot0($past(kept, 2)));

endmodule
