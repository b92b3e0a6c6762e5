module part_packer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         visit_busy,
  input  logic [2:0]   visit_lane,
  input  logic [2:0]   visit_phase,
  input  logic         next_busy,
  input  logic [2:0]   next_lane,

  input  logic [127:0] cycle_bytes,
  input  logic [1:0]   cycle_length,
  input  logic [2:0]   fill,
  input  logic         two_words,
  input  logic         first_word_first,
  input  logic         first_word_last,
  input  logic         second_word_last,

  output logic         write_first,
  output logic         write_second,
  output logic [63:0]  first_word,
  output logic [63:0]  second_word,
  output logic [2:0]   word_lane,
  output logic         word_first,
  output logic         word_last,
  output logic         second_last
);

  localparam int STAGES = 2;

  // flags and visit control
  logic       busy_pipe [STAGES];
  logic [2:0] lane_pipe [STAGES];
  logic [2:0] phase_pipe [STAGES];
  logic       next_busy_pipe [STAGES];
  logic [2:0] next_lane_pipe [STAGES];
  logic       two_pipe [STAGES];
  logic       first_pipe [STAGES];
  logic       last_pipe [STAGES];
  logic       second_last_pipe [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        busy_pipe[s] <= 1'b0;
        lane_pipe[s] <= '0;
        phase_pipe[s] <= '0;
        next_busy_pipe[s] <= 1'b0;
        next_lane_pipe[s] <= '0;
        two_pipe[s] <= 1'b0;
        first_pipe[s] <= 1'b0;
        last_pipe[s] <= 1'b0;
        second_last_pipe[s] <= 1'b0;
      end
    end else begin
      busy_pipe[0] <= visit_busy;
      lane_pipe[0] <= visit_lane;
      phase_pipe[0] <= visit_phase;
      next_busy_pipe[0] <= next_busy;
      next_lane_pipe[0] <= next_lane;
      two_pipe[0] <= two_words;
      first_pipe[0] <= first_word_first;
      last_pipe[0] <= first_word_last;
      second_last_pipe[0] <= second_word_last;
      for (int s = 1; s < STAGES; s++) begin
        busy_pipe[s] <= busy_pipe[s-1];
        lane_pipe[s] <= lane_pipe[s-1];
        phase_pipe[s] <= phase_pipe[s-1];
        next_busy_pipe[s] <= next_busy_pipe[s-1];
        next_lane_pipe[s] <= next_lane_pipe[s-1];
        two_pipe[s] <= two_pipe[s-1];
        first_pipe[s] <= first_pipe[s-1];
        last_pipe[s] <= last_pipe[s-1];
        second_last_pipe[s] <= second_last_pipe[s-1];
      end
    end
  end

  // mask, then shift by four bytes
  logic [127:0] masked;
  logic [159:0] half_shifted;
  logic [1:0]   fine_shift;

  always_comb begin
    masked = cycle_bytes;
    if (cycle_length != 2'd2) begin
      masked[39:0] = '0;
    end
    if (cycle_length == 2'd0) begin
      masked[63:40] = '0;
    end
  end

  always_ff @(posedge clk) begin
    half_shifted <= fill[2] ? {32'h0, masked} : {masked, 32'h0};
    fine_shift <= fill[1:0];
  end

  // shift by zero to three bytes
  logic [183:0] shifted;

  always_ff @(posedge clk) begin
    shifted <= {half_shifted, 24'h0} >> (8 * fine_shift);
  end

  // merge with the partial word
  logic [55:0]  partial;
  logic [55:0]  partial_next;
  logic [183:0] merged;

  assign merged = shifted | {partial, 128'h0};
  assign partial_next = two_pipe[1] ? merged[55:0] : merged[119:64];

  part_lane_context #(.WIDTH(56)) u_context (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .visit_busy  (busy_pipe[1]),
    .visit_lane  (lane_pipe[1]),
    .visit_phase (phase_pipe[1]),
    .next_busy   (next_busy_pipe[1]),
    .next_lane   (next_lane_pipe[1]),
    .state_next  (partial_next),
    .state       (partial)
  );

  always_ff @(posedge clk) begin
    first_word <= merged[183:120];
    second_word <= merged[119:56];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_first <= 1'b0;
      write_second <= 1'b0;
      word_lane <= '0;
      word_first <= 1'b0;
      word_last <= 1'b0;
      second_last <= 1'b0;
    end else begin
      write_first <= busy_pipe[1];
      write_second <= busy_pipe[1] && two_pipe[1];
      word_lane <= lane_pipe[1];
      word_first <= first_pipe[1];
      word_last <= last_pipe[1];
      second_last <= second_last_pipe[1];
    end
  end

endmodule
