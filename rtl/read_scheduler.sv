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
  // taken. Two columns at the same distance from an engine (0 and 2 for
  // engine 1, 1 and 3 for engine 2) cannot both serve it in one cycle, and
  // take turns.
  localparam int SLOTS = 3 * HOP_STAGES;

  logic [SLOTS-1:0] arrival_taken [4];
  logic             favour_east [4];
  logic [3:0][3:0]  eligible_raw;
  logic [3:0][3:0]  eligible;

  for (genvar column = 0; column < 4; column++) begin : g_eligible
    for (genvar engine = 0; engine < 4; engine++) begin : g_pair
      localparam int DISTANCE = (column > engine) ? column - engine : engine - column;

      if (DISTANCE == 3) begin : g_far
        assign eligible_raw[column][engine] = queue_ready[engine][column];
      end else begin : g_near
        assign eligible_raw[column][engine] = queue_ready[engine][column] & !arrival_taken[engine][HOP_STAGES * DISTANCE];
      end

      if (engine >= 1 && engine <= 2 && column == engine - 1) begin : g_west
        assign eligible[column][engine] = eligible_raw[column][engine] & !(eligible_raw[engine + 1][engine] & favour_east[engine]);
      end else if (engine >= 1 && engine <= 2 && column == engine + 1) begin : g_east
        assign eligible[column][engine] = eligible_raw[column][engine] & !(eligible_raw[engine - 1][engine] & !favour_east[engine]);
      end else begin : g_alone
        assign eligible[column][engine] = eligible_raw[column][engine];
      end
    end
  end

  // round robin among engines at each column
  logic [3:0][1:0] last_engine;
  logic [3:0][3:0] grant;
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
    assign grant[column] = round_robin(eligible[column], last_engine[column]);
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

  // arrival masks, turns and freed entries
  for (genvar engine = 0; engine < 4; engine++) begin : g_engine_state
    logic [SLOTS:1] taken_later;

    // the engine's own column reserves only the present cycle, which no later grant can reach
    always_comb begin
      taken_later = {1'b0, arrival_taken[engine][SLOTS-1:1]};
      for (int column = 0; column < 4; column++) begin
        if (grant[column][engine] && column != engine) begin
          taken_later[HOP_STAGES * ((column > engine) ? column - engine : engine - column)] = 1'b1;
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

    if (engine >= 1 && engine <= 2) begin : g_turn
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          favour_east[engine] <= 1'b0;
        end else if (!favour_east[engine] && grant[engine - 1][engine]) begin
          favour_east[engine] <= 1'b1;
        end else if (favour_east[engine] && grant[engine + 1][engine]) begin
          favour_east[engine] <= 1'b0;
        end
      end
    end else begin : g_no_turn
      assign favour_east[engine] = 1'b0;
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
