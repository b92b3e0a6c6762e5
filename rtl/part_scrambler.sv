module part_scrambler (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         visit_busy,
  input  logic [2:0]   visit_lane,
  input  logic [2:0]   visit_phase,
  input  logic         next_busy,
  input  logic [2:0]   next_lane,

  input  logic [31:0]  core_header,
  input  logic [95:0]  scramble_data,
  input  logic [1:0]   scramble_length,
  input  logic         frame_start,
  input  logic         frame_end,

  output logic [127:0] cycle_bytes,
  output logic [1:0]   cycle_length,
  output logic [2:0]   fill,
  output logic         two_words,
  output logic         first_word_first,
  output logic         first_word_last,
  output logic         second_word_last,
  output logic         out_busy,
  output logic [2:0]   out_lane,
  output logic [2:0]   out_phase,
  output logic         out_next_busy,
  output logic [2:0]   out_next_lane
);

  // x^43 + 1 scrambler, history[0] holds the latest output bit
  function automatic logic [95:0] scramble(logic [95:0] data, logic [42:0] history);
    logic [138:0] stream;
    stream = {history, 96'h0};
    for (int j = 95; j >= 0; j--) begin
      stream[j] = data[j] ^ stream[j+43];
    end
    return stream[95:0];
  endfunction

  logic [46:0] context_state;
  logic [46:0] context_next;
  logic [42:0] history;
  logic [2:0]  fill_now;
  logic        end_pending;

  assign history = context_state[46:4];
  assign fill_now = context_state[3:1];
  assign end_pending = context_state[0];

  // scramble 8 to 12 bytes
  logic [95:0] scrambled;
  logic [42:0] history_next;

  assign scrambled = scramble(scramble_data, history);

  always_comb begin
    case (scramble_length)
      2'd2:    history_next = scrambled[42:0];
      2'd1:    history_next = scrambled[50:8];
      default: history_next = scrambled[74:32];
    endcase
  end

  // packing position and frame end
  logic [4:0] total;
  logic [4:0] sum;
  logic [1:0] end_word;
  logic       pending_next;

  always_comb begin
    if (frame_start) begin
      total = 5'd16;
    end else if (scramble_length == 2'd1) begin
      total = 5'd11;
    end else begin
      total = 5'd8;
    end
  end

  assign sum = 5'(fill_now) + total;
  assign end_word = sum[4:3] - 2'(sum[2:0] == 3'd0);
  assign pending_next = frame_end && end_word == sum[4:3];
  assign context_next = visit_busy ? {history_next, sum[2:0], pending_next} : context_state;

  part_lane_context #(.WIDTH(47)) u_context (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .visit_busy  (visit_busy),
    .visit_lane  (visit_lane),
    .visit_phase (visit_phase),
    .next_busy   (next_busy),
    .next_lane   (next_lane),
    .state_next  (context_next),
    .state       (context_state)
  );

  // core header unscrambled
  always_ff @(posedge clk) begin
    if (frame_start) begin
      cycle_bytes <= {core_header, scrambled};
    end else begin
      cycle_bytes <= {scrambled, 32'h0};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cycle_length <= '0;
      fill <= '0;
      two_words <= 1'b0;
      first_word_first <= 1'b0;
      first_word_last <= 1'b0;
      second_word_last <= 1'b0;
      out_busy <= 1'b0;
      out_lane <= '0;
      out_phase <= '0;
      out_next_busy <= 1'b0;
      out_next_lane <= '0;
    end else begin
      cycle_length <= frame_start ? 2'd2 : scramble_length;
      fill <= fill_now;
      two_words <= sum[4];
      first_word_first <= frame_start;
      first_word_last <= end_pending || (frame_end && end_word == 2'd0);
      second_word_last <= frame_end && end_word == 2'd1 && sum[4];
      out_busy <= visit_busy;
      out_lane <= visit_lane;
      out_phase <= visit_phase;
      out_next_busy <= next_busy;
      out_next_lane <= next_lane;
    end
  end

endmodule
