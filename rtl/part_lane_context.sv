module part_lane_context #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  input  logic             visit_busy,
  input  logic [2:0]       visit_lane,
  input  logic [2:0]       visit_phase,
  input  logic             next_busy,
  input  logic [2:0]       next_lane,

  input  logic [WIDTH-1:0] state_next,
  output logic [WIDTH-1:0] state
);

  localparam logic [2:0] PREFETCH_PHASE = 3'd4;

  logic             last_cycle;
  logic             forward;
  logic [WIDTH-1:0] stored [8];
  logic [WIDTH-1:0] prefetched;

  assign last_cycle = visit_phase == 3'd7;
  assign forward = visit_busy && next_busy && next_lane == visit_lane;

  // live state of the lane in the stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= '0;
    end else if (last_cycle) begin
      state <= forward ? state_next : prefetched;
    end else if (visit_busy) begin
      state <= state_next;
    end
  end

  // written back at the end of each visit
  for (genvar l = 0; l < 8; l++) begin : g_stored
    logic store_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      ((last_cycle && visit_busy && visit_lane == 3'(l)) || !rst_n),
      .test_enable (scan_en),
      .gated_clk   (store_clk)
    );

    logic [WIDTH-1:0] value;

    always_ff @(posedge store_clk) begin
      if (!rst_n) begin
        value <= '0;
      end else begin
        value <= state_next;
      end
    end

    assign stored[l] = value;
  end

  // read for the next visit after this visit's write-back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetched <= '0;
    end else if (visit_phase == PREFETCH_PHASE) begin
      prefetched <= stored[next_lane];
    end
  end

endmodule
