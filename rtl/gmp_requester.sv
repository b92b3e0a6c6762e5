module gmp_requester #(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [15:0]       enabled,
  input  logic [15:0][4:0]  client,
  input  logic [15:0][6:0]  ts,
  input  logic [15:0]       setup,
  input  logic              swap,
  input  logic [15:0]       layout_changed,

  input  logic [15:0][8:0]  stored,
  input  logic [15:0][3:0]  held,
  input  logic [15:0][3:0]  hold_reserve,

  // client buffer fill broadcast, registered
  input  logic              fill_valid,
  input  logic [4:0]        fill_client,
  input  logic [7:0]        fill_words,

  input  logic              rsp_valid,
  input  logic [3:0]        rsp_ctx,

  output logic              req_valid,
  output logic [4:0]        req_client,
  output logic [3:0]        req_ctx,
  input  logic              req_ready,

  output logic              grant_valid,
  output logic [3:0]        grant_ctx,
  output logic [15:0]       discard,
  output logic [15:0][7:0]  fill
);

  // the hold keeps at most one word
  localparam logic [9:0] HOLD_BYTES = 10'd8;

  logic [15:0][5:0] outstanding;
  logic [15:0]      eligible;
  logic [15:0]      grant;
  logic             issue;
  logic [3:0]       winner;

  for (genvar x = 0; x < 16; x++) begin : g_credit
    logic [9:0] need;
    logic [9:0] limit;
    logic [3:0] spill;

    // stored, held and requested bytes stay within the columns and the hold
    assign need  = {1'b0, stored[x]} + {6'd0, held[x]} + {1'b0, outstanding[x] + 6'd1, 3'b000};
    assign limit = 10'(DEPTH) * {3'd0, ts[x]} + HOLD_BYTES;
    assign spill = (ts[x] < 7'd4) ? 4'(7'd8 - {ts[x][5:0], 1'b0}) : 4'd0;

    assign eligible[x] = enabled[x]
                      && !setup[x]
                      && !discard[x]
                      && (ts[x] != 7'd0)
                      && (need <= limit)
                      && ({1'b0, hold_reserve[x]} + {1'b0, spill} <= 5'd8)
                      && (fill[x] > {2'b00, outstanding[x]})
                      && (outstanding[x] != 6'h3f)
                      && !(swap && layout_changed[x]);
  end

  gmp_arbiter #(.N(16)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (issue),
    .grant   (grant)
  );

  always_comb begin
    winner = 4'd0;
    for (int x = 0; x < 16; x++) begin
      if (grant[x]) winner = 4'(x);
    end
  end

  assign issue       = (!req_valid || req_ready) && (eligible != 16'd0);
  assign grant_valid = issue;
  assign grant_ctx   = winner;

  // request held until taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_valid <= 1'b0;
    end else if (issue) begin
      req_valid <= 1'b1;
    end else if (req_ready) begin
      req_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      req_client <= client[winner];
      req_ctx    <= winner;
    end
  end

  for (genvar x = 0; x < 16; x++) begin : g_context
    logic [5:0] next_outstanding;

    assign next_outstanding = outstanding[x]
                            + ((issue && (winner == 4'(x))) ? 6'd1 : 6'd0)
                            - ((rsp_valid && (rsp_ctx == 4'(x))) ? 6'd1 : 6'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[x] <= 6'd0;
        discard[x]     <= 1'b0;
      end else begin
        outstanding[x] <= next_outstanding;
        if (swap && layout_changed[x]) begin
          discard[x] <= next_outstanding != 6'd0;
        end else if (next_outstanding == 6'd0) begin
          discard[x] <= 1'b0;
        end
      end
    end

    // a changed client reads as the set point until its first broadcast
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill[x] <= 8'd0;
      end else if (swap && layout_changed[x]) begin
        fill[x] <= 8'd32;
      end else if (fill_valid && (fill_client == client[x])) begin
        fill[x] <= fill_words;
      end
    end
  end

endmodule
