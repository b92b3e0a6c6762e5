module gmp_placer #(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  // response, registered at the engine input
  input  logic              rsp_valid,
  input  logic [3:0]        rsp_ctx,
  input  logic [63:0]       rsp_data,
  input  logic              rsp_empty,

  input  logic [15:0][6:0]  ts,
  input  logic [15:0]       discard,
  input  logic              swap,
  input  logic [15:0]       layout_changed,

  // issued requests and finished groups
  input  logic              grant_valid,
  input  logic [3:0]        grant_ctx,
  input  logic              release_valid,
  input  logic [15:0]       release_mask,

  // context fill for the request credits
  output logic [15:0][8:0]  stored,
  output logic [15:0][3:0]  held,
  output logic [15:0][3:0]  hold_reserve,

  // placement to the columns
  output logic              op_valid,
  output logic [3:0]        op_ctx,
  output logic [6:0]        op_first,
  output logic [6:0]        op_ts,
  output logic [3:0]        op_count,
  output logic [3:0]        op_second_count,
  output logic [63:0]       op_data,
  output logic [31:0]       op_second,

  output logic [1:0]        rows_done,
  output logic [3:0]        row_ctx
);

  logic [15:0][6:0]  cursor;
  logic [15:0][63:0] hold_data;
  logic [15:0][3:0]  spill;
  logic [15:0][8:0]  capacity;

  logic [15:0]  drain_request;
  logic [15:0]  drain_grant;
  logic         drain_pending;
  logic [3:0]   drain_ctx;
  logic [3:0]   drain_index;

  logic         take_drain;
  logic         take_rsp;
  logic         place;
  logic         empty_rsp;
  logic [3:0]   sel;
  logic [6:0]   sel_ts;
  logic [6:0]   sel_cursor;
  logic [3:0]   sel_held;
  logic [8:0]   sel_room;
  logic [3:0]   width;
  logic [4:0]   avail;
  logic [3:0]   count;
  logic [63:0]  hold_mask;
  logic [127:0] combined;
  logic [63:0]  window;
  logic [63:0]  next_hold;
  logic [3:0]   next_held;
  logic [7:0]   sum;
  logic         one_row;
  logic         two_rows;
  logic [6:0]   next_cursor;
  logic [3:0]   second_count;
  logic [31:0]  second;
  logic         short;

  // a column takes two bytes at most, so a context of ts slots places min(2 ts, 8) bytes at once
  for (genvar x = 0; x < 16; x++) begin : g_limits
    assign spill[x]    = (ts[x] < 7'd4) ? 4'(7'd8 - {ts[x][5:0], 1'b0}) : 4'd0;
    assign capacity[x] = 9'(DEPTH) * {2'b00, ts[x]};
    assign drain_request[x] = (held[x] != 4'd0) && (stored[x] < capacity[x]);
  end

  // drain candidate, one cycle ahead; it moves on only once served
  gmp_arbiter #(.N(16)) u_drain_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (drain_request),
    .advance (take_drain),
    .grant   (drain_grant)
  );

  always_comb begin
    drain_index = 4'd0;
    for (int x = 0; x < 16; x++) begin
      if (drain_grant[x]) drain_index = 4'(x);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
      drain_ctx     <= 4'd0;
    end else begin
      drain_pending <= drain_grant != 16'd0;
      drain_ctx     <= drain_index;
    end
  end

  // operation of this cycle
  assign take_drain = !rsp_valid && drain_pending && drain_request[drain_ctx];
  assign sel        = rsp_valid ? rsp_ctx : drain_ctx;
  assign take_rsp   = rsp_valid && !rsp_empty && !discard[sel];
  assign empty_rsp  = rsp_valid && rsp_empty && !discard[sel];
  assign place      = take_rsp || take_drain;

  assign sel_ts     = ts[sel];
  assign sel_cursor = cursor[sel];
  assign sel_held   = held[sel];
  assign sel_room   = capacity[sel] - stored[sel];

  assign width = (sel_ts < 7'd4) ? {sel_ts[2:0], 1'b0} : 4'd8;
  assign avail = take_rsp ? ({1'b0, sel_held} + 5'd8) : {1'b0, sel_held};

  always_comb begin
    count = width;
    if ({1'b0, avail} < {2'b00, count}) count = avail[3:0];
    if (sel_room < {5'd0, count}) count = sel_room[3:0];
  end

  // held bytes first, then the response word
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      hold_mask[63-8*b -: 8] = (4'(b) < sel_held) ? 8'hff : 8'h00;
    end
  end

  assign combined    = {hold_data[sel] & hold_mask, 64'd0}
                     | (take_rsp ? ({rsp_data, 64'd0} >> {sel_held, 3'b000}) : 128'd0);
  assign window      = combined[127:64];
  assign next_hold   = combined[127 - {count, 3'b000} -: 64];
  assign next_held   = 4'(avail - {1'b0, count});

  // a placement ends one row or two
  assign sum      = {1'b0, sel_cursor} + {4'd0, count};
  assign one_row  = {1'b0, sum} >= {2'b00, sel_ts};
  assign two_rows = {1'b0, sum} >= {1'b0, sel_ts, 1'b0};

  always_comb begin
    rows_done   = 2'd0;
    next_cursor = sum[6:0];
    if (place && two_rows) begin
      rows_done   = 2'd2;
      next_cursor = 7'(sum - {sel_ts, 1'b0});
    end else if (place && one_row) begin
      rows_done   = 2'd1;
      next_cursor = 7'(sum - {1'b0, sel_ts});
    end
  end

  // bytes that land a row further down in their column
  assign second_count = ({3'd0, count} > sel_ts) ? 4'(count - sel_ts[3:0]) : 4'd0;
  assign second       = 32'((window << {sel_ts[2:0], 3'b000}) >> 32);
  assign short        = take_rsp && (count < width);
  assign row_ctx      = sel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= place && (count != 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    op_ctx          <= sel;
    op_first        <= sel_cursor;
    op_ts           <= sel_ts;
    op_count        <= count;
    op_second_count <= second_count;
    op_data         <= window;
    op_second       <= second;
  end

  // per context state
  for (genvar x = 0; x < 16; x++) begin : g_context
    logic       here;
    logic [8:0] freed;
    logic [3:0] reserve_add;
    logic [3:0] reserve_sub;

    assign here        = place && (sel == 4'(x));
    assign freed       = (release_valid && release_mask[x]) ? {2'b00, ts[x]} : 9'd0;
    assign reserve_add = ((grant_valid && (grant_ctx == 4'(x))) ? spill[x] : 4'd0)
                       + ((short && here) ? (width - count) : 4'd0);
    assign reserve_sub = ((empty_rsp && (sel == 4'(x))) ? spill[x] : 4'd0)
                       + ((take_drain && here) ? count : 4'd0);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cursor[x]       <= 7'd0;
        held[x]         <= 4'd0;
        stored[x]       <= 9'd0;
        hold_reserve[x] <= 4'd0;
      end else if (swap && layout_changed[x]) begin
        cursor[x]       <= 7'd0;
        held[x]         <= 4'd0;
        stored[x]       <= 9'd0;
        hold_reserve[x] <= 4'd0;
      end else begin
        if (here) begin
          cursor[x] <= next_cursor;
          held[x]   <= next_held;
        end
        stored[x]       <= stored[x] + (here ? {5'd0, count} : 9'd0) - freed;
        hold_reserve[x] <= hold_reserve[x] + reserve_add - reserve_sub;
      end
    end

    always_ff @(posedge clk) begin
      if (here) begin
        hold_data[x] <= next_hold;
      end
    end
  end

endmodule
