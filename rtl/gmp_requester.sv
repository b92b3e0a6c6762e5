module gmp_requester #(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [15:0]       enabled,
  input  logic [15:0][4:0]  client,
  input  logic [15:0][6:0]  ts,
  input  logic              table_switch,
  input  logic              cut,
  input  logic [15:0]       client_changed,
  input  logic [15:0]       capped,

  // bytes in the hold and room in the columns, from the placer
  input  logic [15:0][3:0]  held,
  input  logic [15:0][9:0]  room,
  input  logic [15:0]       columns_empty,

  // client buffer fill broadcast, registered
  input  logic              fill_valid,
  input  logic [4:0]        fill_client,
  input  logic [7:0]        fill_words,

  input  logic              rsp_valid,
  input  logic [3:0]        rsp_ctx,
  input  logic              rsp_empty,
  input  logic              release_valid,
  input  logic [15:0]       release_mask,

  output logic              req_valid,
  output logic [4:0]        req_client,
  output logic [3:0]        req_ctx,
  output logic              req_back,
  input  logic              req_ready,

  // responses to drop, and a rewind's start and byte skip for the placer
  output logic [15:0]       discard,
  output logic [15:0]       rewind,
  output logic [15:0][2:0]  skip,
  output logic [15:0][7:0]  fill
);

  localparam logic [1:0] IDLE  = 2'd0;
  localparam logic [1:0] DRAIN = 2'd1;
  localparam logic [1:0] BACK  = 2'd2;

  logic [15:0][5:0] outstanding;
  logic [15:0][9:0] committed;
  logic [15:0]      returned_q;
  logic [15:0]      issued_q;
  logic [15:0]      ready_one;
  logic [15:0]      ready_two;
  logic [15:0]      eligible;
  logic [15:0]      grant;
  logic             issue;
  logic [3:0]       winner;
  logic [4:0]       winner_client;
  logic [15:0]      dropping;
  logic [15:0][1:0] rewind_state;
  logic [15:0][9:0] capped_bytes;
  logic [15:0]      backing;

  // eligibility is prepared a cycle ahead, for the context as it stands and for one more request
  for (genvar x = 0; x < 16; x++) begin : g_credit
    logic       returned;
    logic       dropped;
    logic [9:0] freed;
    logic [9:0] capacity;
    logic [9:0] committed_kept;
    logic [5:0] outstanding_kept;
    logic [7:0] fill_next;
    logic [3:0] spill;
    logic [6:0] pending;
    logic [2:0] spills_one;
    logic [2:0] spills_two;
    logic [6:0] reserve_one;
    logic [6:0] reserve_two;
    logic       common;
    logic       draining;
    logic       issued;
    logic       skipped;
    logic       back_refused;
    logic [3:0] taken_back;
    logic [9:0] capped_freed;
    logic [9:0] capped_kept;
    logic       back_more;
    logic       back_done;
    logic [9:0] used;

    assign draining = rewind_state[x] == DRAIN;
    assign backing[x] = rewind_state[x] == BACK;
    assign issued   = issue && grant[x];

    // Groups released while capped return no room, so the columns hold
    // used - capped_bytes bytes, which the placer also counts on its own. A
    // context that keeps its client and has bytes in its columns at a table
    // switch rewinds its buffer read, unless the frame was cut.
    assign capped_freed = (release_valid && release_mask[x] && capped[x]) ? {3'd0, ts[x]} : 10'd0;
    assign capped_kept  = capped_bytes[x] + capped_freed;
    assign used         = capacity - room[x];
    assign rewind[x]    = table_switch && !cut && !client_changed[x] && !columns_empty[x];

    // while a rewind drains, a word that arrives was read and is sent again
    assign returned     = rsp_valid && (rsp_ctx == 4'(x));
    assign dropped      = returned && !backing[x] && (rsp_empty || (dropping[x] && !draining));
    assign skipped      = returned && !rsp_empty && !discard[x] && (skip[x] != 3'd0);
    assign back_refused = returned && backing[x] && rsp_empty;
    assign taken_back   = dropped ? 4'd8 : (skipped ? {1'b0, skip[x]} : 4'd0);
    assign freed    = (release_valid && release_mask[x] && !capped[x]) ? {3'd0, ts[x]} : 10'd0;
    assign capacity = 10'(DEPTH) * {3'd0, ts[x]};
    assign spill    = (ts[x] < 7'd4) ? 4'(7'd8 - {ts[x][5:0], 1'b0}) : 4'd0;

    // next state before this cycle's request
    assign committed_kept   = committed[x] - freed - {6'd0, taken_back};
    assign outstanding_kept = outstanding[x] - 6'(returned);

    always_comb begin
      fill_next = fill[x];
      if (table_switch && client_changed[x]) begin
        fill_next = 8'd32;
      end else if (fill_valid && (fill_client == client[x])) begin
        fill_next = fill_words;
      end
    end

    // the hold must take the spill of every request not yet placed
    assign pending     = {1'b0, outstanding[x]} + 7'(returned_q[x]);
    assign spills_one  = {1'b0, pending[1:0]} + 3'd1;
    assign spills_two  = {1'b0, pending[1:0]} + 3'd2;
    assign reserve_one = {3'd0, held[x]} + {3'd0, spill} * {4'd0, spills_one};
    assign reserve_two = {3'd0, held[x]} + {3'd0, spill} * {4'd0, spills_two};

    assign common = ts[x] != 7'd0;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ready_one[x] <= 1'b0;
        ready_two[x] <= 1'b0;
      end else begin
        ready_one[x] <= common
                     && (committed_kept <= capacity)
                     && (fill_next > {2'b00, outstanding_kept})
                     && (outstanding_kept != 6'h3f)
                     && ((spill == 4'd0) || (pending < 7'd4))
                     && (reserve_one <= 7'd8);
        ready_two[x] <= common
                     && (committed_kept + 10'd8 <= capacity)
                     && (fill_next > {2'b00, outstanding_kept + 6'd1})
                     && (outstanding_kept < 6'h3e)
                     && ((spill == 4'd0) || (pending < 7'd3))
                     && (reserve_two <= 7'd8);
      end
    end

    // A back step is issued while the count is above 0, and takes 8 from it,
    // so it ends at 0 to -7 and the negated count is the skip. A refused step
    // ends the rewind at whole words.
    assign back_more = (committed[x] != 10'd0) && (committed[x][9:3] != 7'h7f);
    assign back_done = !back_more && (outstanding_kept == 6'd0) && !issued;

    assign eligible[x] = !table_switch
                      && ((backing[x] && back_more)
                       || ((issued_q[x] ? ready_two[x] : ready_one[x]) && enabled[x] && !dropping[x] && (rewind_state[x] == IDLE)));

    assign discard[x] = dropping[x] || (rewind_state[x] != IDLE) || rewind[x];

    // stored, held and requested bytes stay within the columns and the hold
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        outstanding[x] <= 6'd0;
        committed[x]   <= 10'd0;
        dropping[x]    <= 1'b0;
        returned_q[x]  <= 1'b0;
        issued_q[x]    <= 1'b0;
      end else begin
        outstanding[x] <= issued ? outstanding_kept + 6'd1 : outstanding_kept;
        returned_q[x]  <= returned;
        issued_q[x]    <= issued;
        // Without the bytes released while capped, the count holds the bytes
        // read and not sent. A context that keeps its client keeps those in its
        // hold and on their way, and reads those of its columns again, but at
        // a cut the columns' bytes are lost.
        if (table_switch && client_changed[x]) begin
          committed[x] <= {1'b0, outstanding_kept, 3'b000};
          dropping[x]  <= outstanding_kept != 6'd0;
        end else if (table_switch) begin
          committed[x] <= committed_kept - (cut ? used : capped_bytes[x]);
        end else if (backing[x] && (back_refused || back_done)) begin
          committed[x] <= 10'd0;
        end else if (backing[x]) begin
          committed[x] <= issued ? committed_kept - 10'd8 : committed_kept;
        end else begin
          committed[x] <= issued ? committed_kept + 10'd8 : committed_kept;
          if ((outstanding_kept == 6'd0) && !issued) begin
            dropping[x] <= 1'b0;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n || table_switch) begin
        capped_bytes[x] <= 10'd0;
      end else begin
        capped_bytes[x] <= capped_kept;
      end
    end

    // rewind: wait for the reads on their way, step the read pointer back a
    // word a request, then skip the bytes of the first word that had left
    always_ff @(posedge clk) begin
      if (!rst_n || (table_switch && client_changed[x])) begin
        rewind_state[x] <= IDLE;
        skip[x]         <= 3'd0;
      end else if (rewind[x]) begin
        rewind_state[x] <= DRAIN;
        skip[x]         <= 3'd0;
      end else if (draining && (outstanding_kept == 6'd0)) begin
        rewind_state[x] <= BACK;
      end else if (backing[x] && back_refused) begin
        rewind_state[x] <= (outstanding_kept == 6'd0) ? IDLE : BACK;
        skip[x]         <= 3'd0;
      end else if (backing[x] && back_done) begin
        rewind_state[x] <= IDLE;
        skip[x]         <= 3'(10'd0 - committed[x]);
      end else if (skipped) begin
        skip[x] <= 3'd0;
      end
    end

    // a changed client reads as the set point until its first broadcast
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        fill[x] <= 8'd0;
      end else begin
        fill[x] <= fill_next;
      end
    end
  end

  gmp_arbiter #(.N(16)) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (eligible),
    .advance (issue),
    .grant   (grant)
  );

  always_comb begin
    winner        = 4'd0;
    winner_client = 5'd0;
    for (int x = 0; x < 16; x++) begin
      if (grant[x]) winner = 4'(x);
      winner_client = winner_client | (grant[x] ? client[x] : 5'd0);
    end
  end

  assign issue = (!req_valid || req_ready) && (eligible != 16'd0);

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
      req_client <= winner_client;
      req_ctx    <= winner;
      req_back   <= (grant & backing) != 16'd0;
    end
  end

endmodule
