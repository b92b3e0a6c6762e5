module gmp_placer #(
  parameter int DEPTH = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,

  // response, registered at the engine input
  input  logic                   rsp_valid,
  input  logic [3:0]             rsp_ctx,
  input  logic [63:0]            rsp_data,
  input  logic                   rsp_empty,

  input  logic [15:0][6:0]       ts,
  input  logic [15:0]            discard,
  input  logic                   table_switch,
  input  logic [15:0]            kept,
  input  logic [15:0]            retired,
  input  logic [15:0]            renewed,
  input  logic [15:0]            client_changed,
  input  logic [15:0]            capped,
  input  logic [15:0][6:0]       pending_ts,

  // finished groups
  input  logic                   release_valid,
  input  logic [15:0]            release_mask,

  // rows taken by data groups
  input  logic                   decide,
  input  logic [15:0]            send,

  // bytes in the hold and room in the columns, for the request credits
  output logic [15:0][3:0]       held,
  output logic [15:0][9:0]       room,

  // placements to the columns: lane 0 for the response, lane 1 for a held stream
  output logic [1:0]             op_valid,
  output logic [1:0][3:0]        op_ctx,
  output logic [1:0][6:0]        op_first,
  output logic [1:0][6:0]        op_ts,
  output logic [1:0][3:0]        op_count,
  output logic [1:0][3:0]        op_second_count,
  output logic [1:0][63:0]       op_data,

  output logic [1:0]             rows_done,
  output logic [3:0]             row_ctx,

  // replay of retired bytes from the columns
  output logic                   replay_valid,
  output logic [3:0]             replay_ctx,
  output logic [3:0]             replay_chunk,
  input  logic [63:0]            gather_word,
  input  logic [7:0]             gather_mask,
  output logic                   replay_active,
  output logic                   replay_done,
  output logic [15:0]            replaying
);

  localparam int RW = $clog2(DEPTH + 1);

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

  logic [15:0]  stage_rsp_select;
  logic [15:0]  stage_drain_select;
  logic [3:0]   stage_rsp_ctx;
  logic [3:0]   stage_drain_ctx;
  logic [3:0]   drain_ctx;
  logic         stage_rsp;
  logic         stage_drain;
  logic [63:0]  stage_data;

  // placement stage, by lane
  logic [1:0][15:0]  here;
  logic [1:0][3:0]   sel;
  logic [1:0][6:0]   sel_ts;
  logic [1:0][6:0]   sel_cursor;
  logic [1:0][3:0]   sel_held;
  logic [1:0][3:0]   sel_width;
  logic [1:0][3:0]   sel_room;
  logic [1:0][63:0]  sel_hold;
  logic [1:0][3:0]   wanted;
  logic [1:0][3:0]   count;
  logic [1:0][4:0]   avail;
  logic [1:0][127:0] combined;
  logic [1:0][63:0]  window;
  logic [1:0][63:0]  next_hold;
  logic [1:0][3:0]   next_held;
  logic [1:0][1:0]   rows;
  logic [1:0][6:0]   next_cursor;
  logic [1:0][3:0]   second_count;
  logic [63:0]       hold_mask;
  logic              lane_replay;
  logic [3:0]        lane_held;
  logic [63:0]       lane_hold;

  // replay: one sweep reads one row of every retired context, a chunk of
  // eight ranks at a time, into the staging word that lane 1 places
  logic [15:0][RW-1:0] stale_rows;
  logic [15:0]       renew;
  logic              seeking;
  logic              deciding;
  logic              finishing;
  logic [2:0]        sweep;
  logic              target_valid;
  logic [3:0]        target_ctx;
  logic [3:0]        target_chunk;
  logic [63:0]       staging_data;
  logic [3:0]        staging_count;
  logic [3:0]        staging_ctx;
  logic              staging_full;
  logic [3:0]        gather_count;
  logic [15:0]       in_sweep;
  logic [15:0]       later;
  logic [3:0]        first_in_sweep;
  logic [3:0]        first_later;
  logic              sweep_ends;
  logic              release_row;

  // completed rows, reported to the rate stage one context a cycle
  logic [1:0][1:0]   lane_rows;
  logic [1:0][3:0]   lane_ctx;
  logic [15:0][RW-1:0] unreported;
  logic [15:0][RW-1:0] reported;
  logic [15:0]       report_request;
  logic [15:0]       report_grant;
  logic [15:0]       report_select;
  logic [RW-1:0]     report_rows;
  logic [1:0]        report_amount;
  logic [3:0]        report_ctx;

  // a column takes two bytes at most, so a context of ts slots places min(2 ts, 8) bytes at once
  for (genvar x = 0; x < 16; x++) begin : g_limits
    assign width[x]         = (ts[x] < 7'd4) ? {ts[x][2:0], 1'b0} : 4'd8;
    assign room_limit[x]    = (room[x] >= 10'd8) ? 4'd8 : {1'b0, room[x][2:0]};
    assign drain_request[x] = (held[x] != 4'd0) && (room[x] != 10'd0);
  end

  // drain candidate, one cycle ahead
  gmp_arbiter #(.N(16)) u_drain_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (drain_request),
    .advance (1'b1),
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

  // decode the response and the drain a cycle before placing them
  for (genvar x = 0; x < 16; x++) begin : g_decode
    assign rsp_select[x] = rsp_ctx == 4'(x);
  end

  // the drain lane never takes the context of the response beside it
  assign rsp_discard = (rsp_select & discard) != 16'd0;
  assign take_drain  = drain_pending
                    && !replay_active
                    && !table_switch
                    && ((drain_select & drain_request) != 16'd0)
                    && !(rsp_valid && ((drain_select & rsp_select) != 16'd0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_rsp_select   <= '0;
      stage_drain_select <= '0;
      stage_rsp          <= 1'b0;
      stage_drain        <= 1'b0;
    end else begin
      stage_rsp_select   <= rsp_select;
      stage_drain_select <= drain_select;
      stage_rsp          <= rsp_valid && !rsp_empty && !rsp_discard
                         && !((rsp_select & retired) != 16'd0);
      stage_drain        <= take_drain;
    end
  end

  always_comb begin
    drain_ctx = 4'd0;
    for (int x = 0; x < 16; x++) begin
      drain_ctx = drain_ctx | (drain_select[x] ? 4'(x) : 4'd0);
    end
  end

  always_ff @(posedge clk) begin
    stage_data      <= rsp_data;
    stage_rsp_ctx   <= rsp_ctx;
    stage_drain_ctx <= drain_ctx;
  end

  assign here[0] = stage_rsp ? stage_rsp_select : 16'd0;
  // lane 1 places the staging word while a replay runs
  assign lane_replay = staging_count != 4'd0;
  assign here[1]     = stage_drain ? stage_drain_select : (lane_replay ? (16'd1 << staging_ctx) : 16'd0);

  // operands of each lane's context, by index; a lane with no placement
  // places nothing, whatever its operands
  assign sel[0] = stage_rsp_ctx;
  assign sel[1] = stage_drain ? stage_drain_ctx : staging_ctx;

  for (genvar lane = 0; lane < 2; lane++) begin : g_operands
    assign sel_ts[lane]     = ts[sel[lane]];
    assign sel_cursor[lane] = cursor[sel[lane]];
    assign sel_held[lane]   = held[sel[lane]];
    assign sel_width[lane]  = width[sel[lane]];
    assign sel_room[lane]   = room_limit[sel[lane]];
    assign sel_hold[lane]   = hold_data[sel[lane]];
  end

  // a response brings eight bytes, more than a placement takes
  assign wanted[0] = sel_width[0];
  assign lane_held = lane_replay ? staging_count : sel_held[1];
  assign lane_hold = lane_replay ? staging_data : sel_hold[1];
  assign wanted[1] = (lane_held < sel_width[1]) ? lane_held : sel_width[1];
  assign avail[0]  = {1'b0, sel_held[0]} + 5'd8;
  assign avail[1]  = {1'b0, lane_held};

  // held bytes first, then the response word
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      hold_mask[63-8*b -: 8] = (4'(b) < sel_held[0]) ? 8'hff : 8'h00;
    end
  end

  assign combined[0] = {sel_hold[0] & hold_mask, 64'd0} | ({stage_data, 64'd0} >> {sel_held[0], 3'b000});
  assign combined[1] = {lane_hold, 64'd0};

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [7:0] sum;
    logic       one_row;
    logic       two_rows;

    // nothing is placed in the cycle of a table switch; a response goes to the hold
    assign count[lane]     = table_switch ? 4'd0 : ((sel_room[lane] < wanted[lane]) ? sel_room[lane] : wanted[lane]);
    assign window[lane]    = combined[lane][127:64];
    assign next_hold[lane] = combined[lane][127 - {count[lane], 3'b000} -: 64];
    assign next_held[lane] = 4'(avail[lane] - {1'b0, count[lane]});

    // a placement ends one row or two
    assign sum      = {1'b0, sel_cursor[lane]} + {4'd0, count[lane]};
    assign one_row  = {1'b0, sum} >= {2'b00, sel_ts[lane]};
    assign two_rows = {1'b0, sum} >= {1'b0, sel_ts[lane], 1'b0};

    always_comb begin
      rows[lane]        = 2'd0;
      next_cursor[lane] = sum[6:0];
      if (two_rows) begin
        rows[lane]        = 2'd2;
        next_cursor[lane] = 7'(sum - {sel_ts[lane], 1'b0});
      end else if (one_row) begin
        rows[lane]        = 2'd1;
        next_cursor[lane] = 7'(sum - {1'b0, sel_ts[lane]});
      end
    end

    // bytes that land a row further down in their column
    assign second_count[lane] = ({3'd0, count[lane]} > sel_ts[lane]) ? 4'(count[lane] - sel_ts[lane][3:0]) : 4'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        op_valid[lane]  <= 1'b0;
        lane_rows[lane] <= 2'd0;
      end else begin
        op_valid[lane]  <= (here[lane] != 16'd0) && (count[lane] != 4'd0);
        lane_rows[lane] <= (here[lane] != 16'd0) ? rows[lane] : 2'd0;
      end
    end

    always_ff @(posedge clk) begin
      op_ctx[lane]          <= sel[lane];
      op_first[lane]        <= sel_cursor[lane];
      op_ts[lane]           <= sel_ts[lane];
      op_count[lane]        <= count[lane];
      op_second_count[lane] <= second_count[lane];
      op_data[lane]         <= window[lane];
    end

    assign lane_ctx[lane] = op_ctx[lane];
  end

  // row report candidate, one cycle ahead
  gmp_arbiter #(.N(16)) u_report_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (report_request),
    .advance (1'b1),
    .grant   (report_grant)
  );

  always_comb begin
    report_rows = '0;
    report_ctx  = 4'd0;
    for (int x = 0; x < 16; x++) begin
      report_rows = report_rows | (report_select[x] ? unreported[x] : '0);
      report_ctx  = report_ctx  | (report_select[x] ? 4'(x) : 4'd0);
    end
  end

  // the rate stage clears its row counts at a table switch, so no report is made in that cycle
  assign report_amount = table_switch ? 2'd0 : ((report_rows >= RW'(2)) ? 2'd2 : report_rows[1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      report_select <= '0;
      rows_done     <= 2'd0;
    end else begin
      report_select <= report_grant;
      rows_done     <= report_amount;
    end
  end

  always_ff @(posedge clk) begin
    row_ctx <= report_ctx;
  end

  // per context state
  for (genvar x = 0; x < 16; x++) begin : g_context
    logic [9:0]    freed;
    logic [9:0]    released;
    logic [9:0]    placed;
    logic [RW-1:0] completed;
    logic [RW-1:0] counted;
    logic          taken;

    assign freed     = (release_valid && release_mask[x] && !capped[x]) ? {3'd0, ts[x]} : 10'd0;
    assign released  = (release_row && renew[x]) ? {3'd0, ts[x]} : 10'd0;
    assign placed    = {6'd0, here[0][x] ? count[0] : 4'd0} + {6'd0, here[1][x] ? count[1] : 4'd0};
    assign completed = ((lane_ctx[0] == 4'(x)) ? RW'(lane_rows[0]) : '0)
                     + ((lane_ctx[1] == 4'(x)) ? RW'(lane_rows[1]) : '0);
    assign counted   = (row_ctx == 4'(x)) ? RW'(rows_done) : '0;
    assign taken     = decide && send[x];

    assign report_request[x] = unreported[x] != '0;

    // a context that keeps its slots and client keeps its columns, cursor and
    // room through a table switch; any other starts a new row with one row of
    // room, and gains a row as each sweep of the replay frees one entry in
    // every column; it keeps its hold unless it changes its client
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cursor[x] <= 7'd0;
        held[x]   <= 4'd0;
        room[x]   <= 10'd0;
      end else begin
        if (table_switch && !kept[x]) begin
          cursor[x] <= 7'd0;
          room[x]   <= {3'd0, pending_ts[x]};
        end else begin
          if (here[0][x]) begin
            cursor[x] <= next_cursor[0];
          end else if (here[1][x]) begin
            cursor[x] <= next_cursor[1];
          end
          room[x] <= room[x] - placed + freed + released;
        end

        if (table_switch && client_changed[x]) begin
          held[x] <= 4'd0;
        end else if (here[0][x]) begin
          held[x] <= next_held[0];
        end else if (here[1][x] && !lane_replay) begin
          held[x] <= next_held[1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (here[0][x]) begin
        hold_data[x] <= next_hold[0];
      end else if (here[1][x] && !lane_replay) begin
        hold_data[x] <= next_hold[1];
      end
    end

    // rows of a retired context left in its old columns, the partial one included
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        stale_rows[x] <= '0;
      end else if (table_switch) begin
        stale_rows[x] <= retired[x] ? unreported[x] + completed + reported[x] + counted + RW'(cursor[x] != 7'd0) : '0;
      end
    end

    assign in_sweep[x] = stale_rows[x] > RW'(sweep);
    assign later[x]    = in_sweep[x] && (4'(x) > target_ctx);

    // rows that the rate stage counts, and complete rows not yet reported to
    // it; at a switch the rows of a kept context are reported again
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        reported[x]   <= '0;
        unreported[x] <= '0;
      end else if (table_switch) begin
        reported[x]   <= '0;
        unreported[x] <= kept[x] ? unreported[x] + completed + reported[x] + counted : '0;
      end else begin
        reported[x]   <= reported[x] + counted - RW'(taken);
        unreported[x] <= unreported[x] + completed - (report_select[x] ? RW'(report_amount) : '0);
      end
    end
  end

  // first context of the sweep, and the next one after the target
  always_comb begin
    first_in_sweep = 4'd0;
    first_later    = 4'd0;
    for (int x = 15; x >= 0; x--) begin
      if (in_sweep[x]) first_in_sweep = 4'(x);
      if (later[x]) first_later = 4'(x);
    end
  end

  always_comb begin
    gather_count = 4'd0;
    for (int lane = 0; lane < 8; lane++) begin
      gather_count = gather_count + 4'(gather_mask[lane]);
    end
  end

  assign replay_valid = replay_active && target_valid && !lane_replay;
  assign replay_ctx   = target_ctx;
  assign replay_chunk = target_chunk;

  // a sweep ends when no context is left to read in it; each of the first
  // seven ends gives the renewed contexts one more row of room
  assign sweep_ends  = (seeking && (in_sweep == 16'd0))
                    || (deciding && !staging_full && (later == 16'd0));
  assign release_row = sweep_ends && (sweep != 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_active <= 1'b0;
      replay_done   <= 1'b0;
      seeking       <= 1'b0;
      deciding      <= 1'b0;
      finishing     <= 1'b0;
      target_valid  <= 1'b0;
      sweep         <= 3'd0;
      staging_count <= 4'd0;
      renew         <= '0;
    end else if (table_switch) begin
      replay_active <= 1'b1;
      replay_done   <= 1'b0;
      seeking       <= 1'b1;
      deciding      <= 1'b0;
      finishing     <= 1'b0;
      target_valid  <= 1'b0;
      sweep         <= 3'd0;
      staging_count <= 4'd0;
      renew         <= renewed;
    end else begin
      replay_done <= 1'b0;
      deciding    <= replay_valid;

      if (replay_valid) begin
        staging_count <= gather_count;
        target_valid  <= 1'b0;
      end else if (lane_replay) begin
        staging_count <= next_held[1];
      end

      if (sweep_ends) begin
        seeking   <= sweep != 3'd7;
        finishing <= sweep == 3'd7;
        sweep     <= sweep + 3'd1;
      end else if (seeking) begin
        seeking      <= 1'b0;
        target_valid <= 1'b1;
        target_ctx   <= first_in_sweep;
        target_chunk <= 4'd0;
      end else if (deciding && staging_full) begin
        target_valid <= 1'b1;
        target_chunk <= target_chunk + 4'd1;
      end else if (deciding) begin
        target_valid <= 1'b1;
        target_ctx   <= first_later;
        target_chunk <= 4'd0;
      end

      if (finishing && !lane_replay) begin
        finishing     <= 1'b0;
        replay_active <= 1'b0;
        replay_done   <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (replay_valid) begin
      staging_data <= gather_word;
      staging_ctx  <= target_ctx;
      staging_full <= gather_mask == 8'hff;
    end else if (lane_replay) begin
      staging_data <= next_hold[1];
    end
  end

  assign replaying = (replay_active || replay_done) ? renew : 16'd0;

endmodule
