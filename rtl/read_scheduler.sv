module read_scheduler #(
  parameter int CREDITS    = 6,
  parameter int HOP_STAGES = 2
) (
  input  logic            clk,
  input  logic            rst_n,

  // requests by engine: column, lane, context
  input  logic [3:0]      request_valid,
  input  logic [3:0][8:0] request_data,

  // grants by column: engine, lane, context
  output logic [3:0]      grant_valid,
  output logic [3:0][8:0] grant_data,

  // queue entries freed this cycle, by engine and column
  output logic [3:0][3:0] freed
);

  // queues by engine and column
  logic [3:0][3:0]      queue_ready;
  logic [3:0][3:0][6:0] queue_head;
  logic [3:0][3:0]      pop;

  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    for (genvar column = 0; column < 4; column++) begin : g_column
      request_queue #(
        .DEPTH (CREDITS),
        .WIDTH (7)
      ) u_queue (
        .clk       (clk),
        .rst_n     (rst_n),
        .push      (request_valid[engine] && request_data[engine][8:7] == column),
        .push_data (request_data[engine][6:0]),
        .pop       (pop[engine][column]),
        .not_empty (queue_ready[engine][column]),
        .head      (queue_head[engine][column])
      );
    end
  end

  // Responses reach engine e from column c HOP_STAGES x |c - e| cycles after
  // the fixed pipeline, so each engine keeps a mask of arrival cycles already
  // taken, and a column serves any waiting engine whose arrival is free. In
  // phase t column c owns the arrival at engine (c + t) mod 4, which gives
  // every arrival cycle of an engine exactly one owner. A queue whose head has
  // waited URGENT_AGE cycles is served first by its column in the owned
  // phase, and no other column takes that arrival from it, which bounds the
  // wait.
  localparam int SLOTS = 3 * HOP_STAGES;
  localparam int URGENT_AGE = 4;

  function automatic int distance(input int column, input int engine);
    return (column > engine) ? column - engine : engine - column;
  endfunction

  // owner of the arrival that column takes for engine in phase
  function automatic int arrival_owner(input int column, input int engine, input int phase);
    int owner;
    owner = 0;
    for (int other = 0; other < 4; other++) begin
      if ((engine - other + HOP_STAGES * distance(other, engine) + 8) % 4 == (phase + HOP_STAGES * distance(column, engine)) % 4) begin
        owner = other;
      end
    end
    return owner;
  endfunction

  // head ages by engine and column
  logic [3:0][3:0]      urgent;
  logic [3:0][3:0][2:0] age;

  for (genvar engine = 0; engine < 4; engine++) begin : g_age_engine
    for (genvar column = 0; column < 4; column++) begin : g_age_column
      assign urgent[engine][column] = age[engine][column] == 3'(URGENT_AGE);

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          age[engine][column] <= '0;
        end else if (pop[engine][column]) begin
          age[engine][column] <= '0;
        end else if (queue_ready[engine][column] && !urgent[engine][column]) begin
          age[engine][column] <= age[engine][column] + 3'd1;
        end
      end
    end
  end

  logic [1:0]       phase;
  logic [SLOTS-1:0] arrival_taken [4];
  logic [3:0][3:0]  home;
  logic [3:0][3:0]  allowed;
  logic [3:0][3:0]  eligible;
  logic [3:0][3:0]  grant;

  for (genvar column = 0; column < 4; column++) begin : g_eligible
    for (genvar engine = 0; engine < 4; engine++) begin : g_pair
      localparam int DISTANCE = distance(column, engine);
      localparam bit EAST = engine >= 1 && engine <= 2 && column == engine + 1;

      logic [3:0] allowed_by_phase;
      logic       free;

      // an owner that decides in this cycle or later keeps its arrival once urgent
      for (genvar p = 0; p < 4; p++) begin : g_phase
        localparam int OWNER = arrival_owner(column, engine, p);

        if (OWNER == column || distance(OWNER, engine) > DISTANCE) begin : g_known
          assign allowed_by_phase[p] = 1'b1;
        end else begin : g_later
          assign allowed_by_phase[p] = !urgent[engine][OWNER];
        end
      end

      assign home[column][engine]    = phase == 2'((engine - column + 4) % 4);
      assign allowed[column][engine] = allowed_by_phase[phase];

      if (DISTANCE == 3) begin : g_far
        assign free = 1'b1;
      end else begin : g_near
        assign free = !arrival_taken[engine][HOP_STAGES * DISTANCE];
      end

      // The two columns at distance 1 from engines 1 and 2 reach the engine in
      // the same cycle. The eastern one takes the arrival only if the western
      // one did not, so neither loses it to a turn.
      if (EAST) begin : g_east
        assign eligible[column][engine] = queue_ready[engine][column] & allowed[column][engine] & free & !grant[engine - 1][engine];
      end else begin : g_alone
        assign eligible[column][engine] = queue_ready[engine][column] & allowed[column][engine] & free;
      end
    end
  end

  // urgent owned engine first, then round robin among engines at each column
  logic [3:0][1:0] last_engine;
  logic [3:0][1:0] grant_engine;
  logic [3:0][6:0] grant_head;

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
      assign owned[engine] = eligible[column][engine] & home[column][engine] & urgent[engine][column];
    end

    assign grant[column] = (owned != '0) ? owned : round_robin(eligible[column], last_engine[column]);
    assign grant_engine[column] = {grant[column][3] | grant[column][2], grant[column][3] | grant[column][1]};

    always_comb begin
      grant_head[column] = '0;
      for (int engine = 0; engine < 4; engine++) begin
        grant_head[column] = grant_head[column] | (queue_head[engine][column] & {7{grant[column][engine]}});
      end
    end

    for (genvar engine = 0; engine < 4; engine++) begin : g_pop
      assign pop[engine][column] = grant[column][engine];
    end
  end

  // arrival masks and freed entries
  for (genvar engine = 0; engine < 4; engine++) begin : g_engine_state
    logic [SLOTS:1] taken_later;

    // the engine's own column reserves only the present cycle, which no later grant can reach
    always_comb begin
      taken_later = {1'b0, arrival_taken[engine][SLOTS-1:1]};
      for (int column = 0; column < 4; column++) begin
        if (grant[column][engine] && column != engine) begin
          taken_later[HOP_STAGES * distance(column, engine)] = 1'b1;
        end
      end
    end

    // entries are counted after this register, on their way back to the engine
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        arrival_taken[engine] <= '0;
        freed[engine]         <= '0;
      end else begin
        arrival_taken[engine] <= taken_later;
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
