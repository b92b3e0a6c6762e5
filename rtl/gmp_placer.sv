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
  input  logic [15:0]       rewind,
  input  logic [15:0][2:0]  skip,
  input  logic              table_switch,
  input  logic [15:0]       client_changed,
  input  logic [15:0]       capped,
  input  logic [15:0][6:0]  pending_ts,

  // finished groups
  input  logic              release_valid,
  input  logic [15:0]       release_mask,

  // bytes in the hold and room in the columns, for the request credits
  output logic [15:0][3:0]  held,
  output logic [15:0][8:0]  room,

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
  logic [15:0][3:0]  width;
  logic [15:0][3:0]  room_limit;

  logic [15:0]  drain_request;
  logic [15:0]  drain_grant;
  logic [15:0]  drain_select;
  logic         drain_pending;

  // decode stage
  logic [15:0]  rsp_select;
  logic         rsp_discard;
  logic         take_drain;

  logic [15:0]  stage_select;
  logic         stage_rsp;
  logic         stage_drain;
  logic [63:0]  stage_data;
  logic [2:0]   rsp_skip;
  logic         stage_skipped;
  logic [3:0]   stage_bytes;

  // placement stage
  logic [15:0]  here;
  logic         place;
  logic [3:0]   sel;
  logic [6:0]   sel_ts;
  logic [6:0]   sel_cursor;
  logic [3:0]   sel_held;
  logic [3:0]   sel_width;
  logic [3:0]   sel_room;
  logic [63:0]  sel_hold;
  logic [3:0]   drain_count;
  logic [3:0]   wanted;
  logic [3:0]   count;
  logic [4:0]   avail;
  logic [3:0]   rsp_width;
  logic [63:0]  hold_mask;
  logic [127:0] combined;
  logic [63:0]  window;
  logic [63:0]  next_hold;
  logic [3:0]   next_held;
  logic [7:0]   sum;
  logic         one_row;
  logic         two_rows;
  logic [1:0]   rows;
  logic [6:0]   next_cursor;
  logic [3:0]   second_count;
  logic [31:0]  second;

  // a column takes two bytes at most, so a context of ts slots places min(2 ts, 8) bytes at once
  for (genvar x = 0; x < 16; x++) begin : g_limits
    assign width[x]         = (ts[x] < 7'd4) ? {ts[x][2:0], 1'b0} : 4'd8;
    assign room_limit[x]    = (room[x] >= 9'd8) ? 4'd8 : {1'b0, room[x][2:0]};
    assign drain_request[x] = (held[x] != 4'd0) && (room[x] != 9'd0);
  end

  // drain candidate, one cycle ahead; it moves on only once served
  gmp_arbiter #(.N(16)) u_drain_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (drain_request),
    .advance (take_drain),
    .grant   (drain_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending <= 1'b0;
      drain_select  <= '0;
    end else begin
      drain_pending <= drain_grant != 16'd0;
      drain_select  <= drain_grant;
    end
  end

  // decode the response or the drain a cycle before placing it
  for (genvar x = 0; x < 16; x++) begin : g_decode
    assign rsp_select[x] = rsp_ctx == 4'(x);
  end

  assign rsp_discard = (rsp_select & discard) != 16'd0;
  assign take_drain  = !rsp_valid && drain_pending && ((drain_select & drain_request) != 16'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_select <= '0;
      stage_rsp    <= 1'b0;
      stage_drain  <= 1'b0;
    end else begin
      stage_select <= rsp_valid ? rsp_select : drain_select;
      stage_rsp    <= rsp_valid && !rsp_empty && !rsp_discard;
      stage_drain  <= take_drain;
    end
  end

  // the first word after a rewind loses the bytes that had already left
  always_comb begin
    rsp_skip = 3'd0;
    for (int x = 0; x < 16; x++) begin
      rsp_skip = rsp_skip | (rsp_select[x] ? skip[x] : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    stage_data    <= rsp_data << {rsp_skip, 3'b000};
    stage_skipped <= rsp_skip != 3'd0;
    stage_bytes   <= 4'd8 - {1'b0, rsp_skip};
  end

  // operands of the selected context
  assign here  = (stage_rsp || stage_drain) ? stage_select : 16'd0;
  assign place = here != 16'd0;

  always_comb begin
    sel        = 4'd0;
    sel_ts     = 7'd0;
    sel_cursor = 7'd0;
    sel_held   = 4'd0;
    sel_width  = 4'd0;
    sel_room   = 4'd0;
    sel_hold   = 64'd0;
    for (int x = 0; x < 16; x++) begin
      sel        = sel        | (stage_select[x] ? 4'(x) : 4'd0);
      sel_ts     = sel_ts     | (stage_select[x] ? ts[x] : 7'd0);
      sel_cursor = sel_cursor | (stage_select[x] ? cursor[x] : 7'd0);
      sel_held   = sel_held   | (stage_select[x] ? held[x] : 4'd0);
      sel_width  = sel_width  | (stage_select[x] ? width[x] : 4'd0);
      sel_room   = sel_room   | (stage_select[x] ? room_limit[x] : 4'd0);
      sel_hold   = sel_hold   | (stage_select[x] ? hold_data[x] : 64'd0);
    end
  end

  // a response brings eight bytes, more than a placement takes
  assign drain_count = (sel_held < sel_width) ? sel_held : sel_width;
  // a word with a skip is the first since the rewind emptied the hold
  assign avail       = stage_rsp ? ({1'b0, sel_held} + {1'b0, stage_bytes}) : {1'b0, sel_held};
  assign rsp_width   = (stage_skipped && (stage_bytes < sel_width)) ? stage_bytes : sel_width;
  assign wanted      = stage_rsp ? rsp_width : drain_count;
  // nothing is placed in the cycle of a table switch; a response goes to the hold
  assign count       = table_switch ? 4'd0 : ((sel_room < wanted) ? sel_room : wanted);

  // held bytes first, then the response word
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      hold_mask[63-8*b -: 8] = (4'(b) < sel_held) ? 8'hff : 8'h00;
    end
  end

  assign combined  = {sel_hold & hold_mask, 64'd0}
                   | (stage_rsp ? ({stage_data, 64'd0} >> {sel_held, 3'b000}) : 128'd0);
  assign window    = combined[127:64];
  assign next_hold = combined[127 - {count, 3'b000} -: 64];
  assign next_held = 4'(avail - {1'b0, count});

  // a placement ends one row or two
  assign sum      = {1'b0, sel_cursor} + {4'd0, count};
  assign one_row  = {1'b0, sum} >= {2'b00, sel_ts};
  assign two_rows = {1'b0, sum} >= {1'b0, sel_ts, 1'b0};

  always_comb begin
    rows        = 2'd0;
    next_cursor = sum[6:0];
    if (place && two_rows) begin
      rows        = 2'd2;
      next_cursor = 7'(sum - {sel_ts, 1'b0});
    end else if (place && one_row) begin
      rows        = 2'd1;
      next_cursor = 7'(sum - {1'b0, sel_ts});
    end
  end

  // bytes that land a row further down in their column
  assign second_count = ({3'd0, count} > sel_ts) ? 4'(count - sel_ts[3:0]) : 4'd0;
  assign second       = 32'((window << {sel_ts[2:0], 3'b000}) >> 32);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_valid  <= 1'b0;
      rows_done <= 2'd0;
    end else begin
      op_valid  <= place && (count != 4'd0);
      rows_done <= rows;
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
    row_ctx         <= sel;
  end

  // per context state
  for (genvar x = 0; x < 16; x++) begin : g_context
    logic [8:0] freed;

    assign freed = (release_valid && release_mask[x] && !capped[x]) ? {2'b00, ts[x]} : 9'd0;

    // the columns are empty after a table switch; the hold keeps the stream
    // unless the context changes its client or rewinds
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cursor[x]  <= 7'd0;
        held[x]    <= 4'd0;
        room[x]    <= 9'd0;
      end else begin
        if (table_switch) begin
          cursor[x] <= 7'd0;
          room[x]   <= 9'(DEPTH) * {2'b00, pending_ts[x]};
          if (client_changed[x] || rewind[x]) begin
            held[x] <= 4'd0;
          end else if (here[x]) begin
            held[x] <= next_held;
          end
        end else begin
          if (here[x]) begin
            cursor[x] <= next_cursor;
            held[x]   <= next_held;
          end
          room[x] <= room[x] - (here[x] ? {5'd0, count} : 9'd0) + freed;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (here[x]) begin
        hold_data[x] <= next_hold;
      end
    end
  end

endmodule
