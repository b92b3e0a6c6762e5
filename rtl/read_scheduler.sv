module read_scheduler #(
  parameter int CREDITS    = 6,
  parameter int HOP_STAGES = 2
) (
  input  logic            clk,
  input  logic            rst_n,

  // requests by engine: column, lane, back step, context
  input  logic [3:0]      request_valid,
  input  logic [3:0][9:0] request_data,

  // grants by column: engine, lane, back step, context
  output logic [3:0]      grant_valid,
  output logic [3:0][9:0] grant_data,

  // queue entries freed this cycle, by engine and column
  output logic [3:0][3:0] freed
);

  // queues by engine and column
  logic [3:0][3:0]      queue_ready;
  logic [3:0][3:0][7:0] queue_head;
  logic [3:0][3:0]      pop;

  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    for (genvar column = 0; column < 4; column++) begin : g_column
      request_queue #(
        .DEPTH (CREDITS),
        .WIDTH (8)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (request_valid[engine] && request_data[engine][9:8] == column),
        .push_data (request_data[engine][7:0]),
        .pop       (pop[engine][column]),
        .not_empty (queue_ready[engine][column]),
        .head      (queue_head[engine][column])
      );
    end
  end

  // Responses reach engine e from column c HOP_STAGES x |c - e| cycles after
  // the fixed pipeline. The engine's port can hold one response for a cycle,
  // so a grant books the arrival cycle or the one after it, and each engine
  // keeps a mask of the cycles already booked. A column serves any waiting
  // engine with a free booking. In phase t column c owns the arrival at
  // engine (c + t) mod 4, which gives every cycle of an engine exactly one
  // owner. A queue whose head has waited URGENT_AGE cycles is served first by
  // its column in the owned phase, and no column deciding in that cycle or
  // later books that cycle, which bounds the wait.
  // The engine's own column decides last, after the farther columns have
  // booked its cycles up to six cycles ahead, so its head turns urgent after
  // one cycle.
  localparam int SLOTS = 3 * HOP_STAGES + 2;
  localparam int URGENT_AGE = 4;
  localparam int HOME_URGENT_AGE = 1;

  function automatic int distance(input int column, input int engine);
    return (column > engine) ? column - engine : engine - column;
  endfunction

  // owner of the cycle that lies offset cycles ahead of phase
  function automatic int cycle_owner(input int engine, input int phase, input int offset);
    int owner;
    owner = 0;
    for (int other = 0; other < 4; other++) begin
      if ((engine - other + HOP_STAGES * distance(other, engine) + 8) % 4 == (phase + offset) % 4) begin
        owner = other;
      end
    end
    return owner;
  endfunction

  // a booking may take a cycle whose owner decided earlier, or whose owner is not urgent
  function automatic bit owner_later(input int column, input int engine, input int phase, input int offset);
    int owner;
    owner = cycle_owner(engine, phase, offset);
    return owner != column && offset >= HOP_STAGES * distance(owner, engine);
  endfunction

  // head ages by engine and column
  logic [3:0][3:0] urgent;

  for (genvar engine = 0; engine < 4; engine++) begin : g_age_engine
    for (genvar column = 0; column < 4; column++) begin : g_age_column
      localparam int LIMIT = (column == engine) ? HOME_URGENT_AGE : URGENT_AGE;
      localparam int AGE_BITS = $clog2(LIMIT + 1);

      logic [AGE_BITS-1:0] age;

      assign urgent[engine][column] = age == AGE_BITS'(LIMIT);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          age <= '0;
        end else if (pop[engine][column]) begin
          age <= '0;
        end else if (queue_ready[engine][column] && !urgent[engine][column]) begin
          age <= age + 1'b1;
        end
      end
    end
  end

  logic [1:0]       phase;
  logic [SLOTS-1:0] booked [4];
  logic [3:0][3:0]  home;
  logic [3:0][3:0]  direct;
  logic [3:0][3:0]  delayed;
  logic [3:0][3:0]  eligible;
  logic [3:0][3:0]  grant;

  for (genvar column = 0; column < 4; column++) begin : g_eligible
    for (genvar engine = 0; engine < 4; engine++) begin : g_pair
      localparam int DIRECT = HOP_STAGES * distance(column, engine);
      localparam bit EAST = engine >= 1 && engine <= 2 && column == engine + 1;

      logic [3:0] direct_by_phase;
      logic [3:0] delayed_by_phase;
      logic       direct_free;
      logic       delayed_free;

      for (genvar p = 0; p < 4; p++) begin : g_phase
        localparam int DIRECT_OWNER = cycle_owner(engine, p, DIRECT);
        localparam int DELAYED_OWNER = cycle_owner(engine, p, DIRECT + 1);

        if (owner_later(column, engine, p, DIRECT)) begin : g_direct_later
          assign direct_by_phase[p] = !urgent[engine][DIRECT_OWNER];
        end else begin : g_direct_known
          assign direct_by_phase[p] = 1'b1;
        end

        if (owner_later(column, engine, p, DIRECT + 1)) begin : g_delayed_later
          assign delayed_by_phase[p] = !urgent[engine][DELAYED_OWNER];
        end else begin : g_delayed_known
          assign delayed_by_phase[p] = 1'b1;
        end
      end

      // The two columns at distance 1 from engines 1 and 2 book the same
      // cycles. The eastern one takes what the western one left.
      if (EAST) begin : g_east
        assign direct_free  = !booked[engine][DIRECT] && !(grant[engine - 1][engine] && !delayed[engine - 1][engine]);
        assign delayed_free = !booked[engine][DIRECT + 1] && !(grant[engine - 1][engine] && delayed[engine - 1][engine]);
      end else begin : g_alone
        assign direct_free  = !booked[engine][DIRECT];
        assign delayed_free = !booked[engine][DIRECT + 1];
      end

      assign home[column][engine]     = phase == 2'((engine - column + 4) % 4);
      assign direct[column][engine]   = direct_free && direct_by_phase[phase];
      assign delayed[column][engine]  = !direct[column][engine];
      assign eligible[column][engine] = queue_ready[engine][column] && (direct[column][engine] || (delayed_free && delayed_by_phase[phase]));
    end
  end

  // urgent owned engine first, then round robin among engines at each column
  logic [3:0][1:0] last_engine;
  logic [3:0][1:0] grant_engine;
  logic [3:0][7:0] grant_head;

  // An engine wins when no eligible engine ranks before it, counting from the
  // one after the last served. The ranks come from registers alone, so the
  // choice is a single level of terms.
  function automatic logic [3:0] round_robin(input logic [3:0] request, input logic [1:0] last);
    logic [3:0] choice;
    logic [1:0] rank [4];
    for (int engine = 0; engine < 4; engine++) begin
      rank[engine] = 2'(engine) - last - 2'd1;
    end
    for (int engine = 0; engine < 4; engine++) begin
      choice[engine] = request[engine];
      for (int other = 0; other < 4; other++) begin
        if (request[other] && rank[other] < rank[engine]) begin
          choice[engine] = 1'b0;
        end
      end
    end
    return choice;
  endfunction

  for (genvar column = 0; column < 4; column++) begin : g_arbiter
    logic [3:0] owned;

    for (genvar engine = 0; engine < 4; engine++) begin : g_owned
      assign owned[engine] = queue_ready[engine][column] & direct[column][engine] & home[column][engine] & urgent[engine][column];
    end

    assign grant[column] = (owned != '0) ? owned : round_robin(eligible[column], last_engine[column]);
    assign grant_engine[column] = {grant[column][3] | grant[column][2], grant[column][3] | grant[column][1]};

    always_comb begin
      grant_head[column] = '0;
      for (int engine = 0; engine < 4; engine++) begin
        grant_head[column] = grant_head[column] | (queue_head[engine][column] & {8{grant[column][engine]}});
      end
    end

    for (genvar engine = 0; engine < 4; engine++) begin : g_pop
      assign pop[engine][column] = grant[column][engine];
    end
  end

  // booking masks and freed entries
  for (genvar engine = 0; engine < 4; engine++) begin : g_engine_state
    logic [SLOTS:1] booked_later;

    // a direct booking of the engine's own column takes only the present cycle, which no later grant can reach
    always_comb begin
      booked_later = {1'b0, booked[engine][SLOTS-1:1]};
      for (int column = 0; column < 4; column++) begin
        if (grant[column][engine] && (column != engine || delayed[column][engine])) begin
          booked_later[HOP_STAGES * distance(column, engine) + 32'(delayed[column][engine])] = 1'b1;
        end
      end
    end

    // entries are counted after this register, on their way back to the engine
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        booked[engine]        <= '0;
        freed[engine]         <= '0;
      end else begin
        booked[engine]        <= booked_later;
        freed[engine]         <= {grant[3][engine], grant[2][engine], grant[1][engine], grant[0][engine]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // grant registers
  for (genvar column = 0; column < 4; column++) begin : g_grant
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        grant_valid[column] <= 1'b0;
        last_engine[column] <= '0;
      end else begin
        grant_valid[column] <= grant[column] != '0;
        if (grant[column] != '0) begin
          last_engine[column] <= grant_engine[column];
        end
      end
    end

    always_ff @(posedge clk) begin
      grant_data[column] <= {grant_engine[column], grant_head[column]};
    end
  end

endmodule
