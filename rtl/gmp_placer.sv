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
  output logic [15:0][9:0]  room,
  output logic [15:0]       columns_empty,

  // placement to the columns
  output logic              op_valid,
  output logic [3:0]        op_ctx,
  output logic [6:0]        op_first,
  output logic [6:0]        op_ts,
  output logic [3:0]        op_count,
  output logic [3:0]        op_second_count,
  output logic [63:0]       op_data,
  output logic [31:0]       op_second,

  // held bytes of a context of one to three slots, by rank
  output logic              narrow_valid,
  output logic [3:0]        narrow_ctx,
  output logic [2:0]        narrow_take_first,
  output logic [2:0]        narrow_take_second,
  output logic [2:0][7:0]   narrow_first,
  output logic [2:0][7:0]   narrow_second,

  output logic [1:0]        rows_done,
  output logic [3:0]        row_ctx,
  output logic [1:0]        narrow_rows_done,
  output logic [3:0]        narrow_row_ctx
);

  logic [15:0][6:0]  cursor;
  logic [15:0][63:0] hold_data;
  logic [15:0][3:0]  width;
  logic [15:0][3:0]  room_limit;
  logic [15:0][2:0]  whole;
  logic [15:0][2:0]  narrow_take;

  logic [15:0]  narrow;
  logic [15:0]  drain_request;
  logic [15:0]  drain_grant;
  logic [15:0]  drain_select;
  logic         drain_pending;
  logic [15:0]  narrow_request;
  logic [15:0]  narrow_open;
  logic [15:0]  narrow_grant;
  logic [15:0]  narrow_select;
  logic         narrow_pending;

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
  logic         take_narrow;
  logic [2:0]   narrow_decode_count;
  logic [15:0]  stage_narrow_select;
  logic         stage_narrow;
  logic [2:0]   stage_narrow_count;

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

  // narrow placement stage
  logic [15:0]  narrow_staged;
  logic [15:0]  narrow_here;
  logic [3:0]   narrow_sel;
  logic [1:0]   narrow_ts;
  logic [1:0]   narrow_cursor;
  logic [3:0]   narrow_held;
  logic [63:0]  narrow_hold;
  logic [2:0]   narrow_count;
  logic [3:0]   narrow_sum;
  logic [1:0]   narrow_rows;
  logic [1:0]   narrow_next_cursor;
  logic [55:0]  narrow_next_hold;
  logic [2:0][1:0] narrow_delta;

  // a column takes two bytes at most, so a context of ts slots places min(2 ts, 8) bytes at once.
  // one of one to three slots drains through the narrow lane by whole placements, which bounds the
  // lane's load. its room no longer grows while capped, so it then places what the room takes, and
  // at most seven bytes stay in the hold
  for (genvar x = 0; x < 16; x++) begin : g_limits
    assign width[x]          = (ts[x] < 7'd4) ? {ts[x][2:0], 1'b0} : 4'd8;
    assign room_limit[x]     = (room[x] >= 10'd8) ? 4'd8 : {1'b0, room[x][2:0]};
    assign narrow[x]         = (ts[x][6:2] == 5'd0) && (ts[x][1:0] != 2'd0);
    assign whole[x]          = (held[x] < width[x]) ? held[x][2:0] : width[x][2:0];
    assign narrow_take[x]    = (room_limit[x] < {1'b0, whole[x]}) ? room_limit[x][2:0] : whole[x];
    assign drain_request[x]  = !narrow[x] && (held[x] != 4'd0) && (room[x] != 10'd0);
    assign narrow_request[x] = narrow[x] && (held[x] != 4'd0)
                            && ((room_limit[x] >= {1'b0, whole[x]}) || (capped[x] && (room[x] != 10'd0)));
  end

  // drain candidate, one cycle ahead; it moves on only once served
  gmp_arbiter #(.N(16)) u_drain_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (drain_request),
    .advance (take_drain),
    .grant   (drain_grant)
  );

  // the narrow candidate moves on every cycle, past contexts that are
  // selected, placed, or answered now, which it could not take next
  assign narrow_open = narrow_request & ~narrow_select & ~narrow_staged
                     & ~(rsp_valid ? rsp_select : 16'd0);

  gmp_arbiter #(.N(16)) u_narrow_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (narrow_open),
    .advance (1'b1),
    .grant   (narrow_grant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_pending  <= 1'b0;
      drain_select   <= '0;
      narrow_pending <= 1'b0;
      narrow_select  <= '0;
    end else begin
      drain_pending  <= drain_grant != 16'd0;
      drain_select   <= drain_grant;
      narrow_pending <= narrow_grant != 16'd0;
      narrow_select  <= narrow_grant;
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

  // the narrow lane skips a context whose word the other lane places next,
  // and its candidate is never one being placed, so it places from the state
  // that it decodes
  assign take_narrow = narrow_pending && !table_switch
                    && ((narrow_select & narrow_request) != 16'd0)
                    && !(rsp_valid && ((rsp_select & narrow_select) != 16'd0));

  // the count is taken at decode, where it is already final, so that the
  // room update sees it early
  always_comb begin
    narrow_decode_count = 3'd0;
    for (int x = 0; x < 16; x++) begin
      narrow_decode_count = narrow_decode_count
                          | (narrow_select[x] ? narrow_take[x] : 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_narrow_select <= '0;
      stage_narrow        <= 1'b0;
    end else begin
      stage_narrow_select <= narrow_select;
      stage_narrow        <= take_narrow;
    end
  end

  always_ff @(posedge clk) begin
    stage_narrow_count <= narrow_decode_count;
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

  // narrow placement of the first bytes of the hold
  assign narrow_staged = stage_narrow ? stage_narrow_select : 16'd0;
  assign narrow_here   = table_switch ? 16'd0 : narrow_staged;

  always_comb begin
    narrow_sel    = 4'd0;
    narrow_ts     = 2'd0;
    narrow_cursor = 2'd0;
    narrow_held   = 4'd0;
    narrow_hold   = 64'd0;
    for (int x = 0; x < 16; x++) begin
      narrow_sel    = narrow_sel    | (stage_narrow_select[x] ? 4'(x) : 4'd0);
      narrow_ts     = narrow_ts     | (stage_narrow_select[x] ? ts[x][1:0] : 2'd0);
      narrow_cursor = narrow_cursor | (stage_narrow_select[x] ? cursor[x][1:0] : 2'd0);
      narrow_held   = narrow_held   | (stage_narrow_select[x] ? held[x] : 4'd0);
      narrow_hold   = narrow_hold   | (stage_narrow_select[x] ? hold_data[x] : 64'd0);
    end
  end

  assign narrow_count = stage_narrow_count;
  assign narrow_sum   = {2'd0, narrow_cursor} + {1'b0, narrow_count};

  always_comb begin
    narrow_rows        = 2'd0;
    narrow_next_cursor = narrow_sum[1:0];
    if (narrow_sum >= {1'b0, narrow_ts, 1'b0}) begin
      narrow_rows        = 2'd2;
      narrow_next_cursor = 2'(narrow_sum - {1'b0, narrow_ts, 1'b0});
    end else if (narrow_sum >= {2'd0, narrow_ts}) begin
      narrow_rows        = 2'd1;
      narrow_next_cursor = 2'(narrow_sum - {2'd0, narrow_ts});
    end
  end

  assign narrow_next_hold = 56'((narrow_hold << {narrow_count, 3'b000}) >> 8);

  // rank r takes byte (r - cursor) mod ts of the hold, and the byte ts on
  for (genvar r = 0; r < 3; r++) begin : g_rank
    logic [2:0] first_index;
    logic [2:0] second_index;

    assign narrow_delta[r] = (2'(r) >= narrow_cursor) ? 2'(2'(r) - narrow_cursor)
                                                      : 2'(2'(r) + narrow_ts - narrow_cursor);
    assign first_index     = {1'b0, narrow_delta[r]};
    assign second_index    = {1'b0, narrow_delta[r]} + {1'b0, narrow_ts};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        narrow_take_first[r]  <= 1'b0;
        narrow_take_second[r] <= 1'b0;
      end else begin
        narrow_take_first[r]  <= (2'(r) < narrow_ts) && (first_index < narrow_count);
        narrow_take_second[r] <= (2'(r) < narrow_ts) && (second_index < narrow_count);
      end
    end

    always_ff @(posedge clk) begin
      narrow_first[r]  <= narrow_hold[{~first_index, 3'b111} -: 8];
      narrow_second[r] <= narrow_hold[{~second_index, 3'b111} -: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      narrow_valid     <= 1'b0;
      narrow_rows_done <= 2'd0;
    end else begin
      narrow_valid     <= narrow_here != 16'd0;
      narrow_rows_done <= (narrow_here != 16'd0) ? narrow_rows : 2'd0;
    end
  end

  always_ff @(posedge clk) begin
    narrow_ctx     <= narrow_sel;
    narrow_row_ctx <= narrow_sel;
  end

  // per context state
  for (genvar x = 0; x < 16; x++) begin : g_context
    logic [9:0] freed;
    logic [9:0] released;
    logic [9:0] in_columns;
    logic [3:0] placed;

    assign freed    = (release_valid && release_mask[x] && !capped[x]) ? {3'b000, ts[x]} : 10'd0;
    assign released = (release_valid && release_mask[x]) ? {3'b000, ts[x]} : 10'd0;
    assign placed = here[x] ? count : (narrow_staged[x] ? {1'b0, narrow_count} : 4'd0);

    // the columns are empty after a table switch; the hold keeps the stream
    // unless the context changes its client or rewinds
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cursor[x]  <= 7'd0;
        held[x]    <= 4'd0;
        room[x]    <= 10'd0;
      end else begin
        if (table_switch) begin
          cursor[x] <= 7'd0;
          room[x]   <= 10'(DEPTH) * {3'b000, pending_ts[x]};
          if (client_changed[x] || rewind[x]) begin
            held[x] <= 4'd0;
          end else if (here[x]) begin
            held[x] <= next_held;
          end
        end else begin
          if (here[x]) begin
            cursor[x] <= next_cursor;
            held[x]   <= next_held;
          end else if (narrow_staged[x]) begin
            cursor[x] <= {5'd0, narrow_next_cursor};
            held[x]   <= narrow_held - {1'b0, narrow_count};
          end
          room[x] <= room[x] - {6'd0, placed} + freed;
        end
      end
    end

    // bytes placed and not yet sent, so that the rewind at a table switch
    // reads a register rather than the room arithmetic
    always_ff @(posedge clk) begin
      if (!rst_n || table_switch) begin
        in_columns <= 10'd0;
      end else begin
        in_columns <= in_columns + {6'd0, placed} - released;
      end
    end

    assign columns_empty[x] = in_columns == 10'd0;

    // a narrow placement leaves seven bytes at most, so the last one stays
    always_ff @(posedge clk) begin
      if (here[x]) begin
        hold_data[x] <= next_hold;
      end else if (narrow_here[x]) begin
        hold_data[x][63:8] <= narrow_next_hold;
      end
    end
  end

endmodule
