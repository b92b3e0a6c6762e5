module part_encoder (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         visit_busy,
  input  logic [2:0]   visit_lane,
  input  logic [2:0]   visit_phase,
  input  logic         next_busy,
  input  logic [2:0]   next_lane,

  input  logic [575:0] lane_block,
  input  logic [7:0]   lane_took,

  output logic [63:0]  block_bytes,
  output logic [7:0]   flag_byte,
  output logic [15:0]  crc,
  output logic         out_busy,
  output logic [2:0]   out_lane,
  output logic [2:0]   out_phase,
  output logic         out_next_busy,
  output logic [2:0]   out_next_lane
);

  localparam int STAGES = 7;
  localparam logic [15:0] CRC_POLY = 16'h941F;
  localparam logic [3:0] PAD_CODE = 4'hD;
  localparam logic [3:0] ERROR_CODE = 4'hC;

  function automatic logic [2:0] ones(logic [7:0] bits);
    logic [3:0] count;
    count = '0;
    for (int i = 0; i < 8; i++) begin
      count = count + 4'(bits[i]);
    end
    return count[2:0];
  endfunction

  function automatic logic [7:0] gather(logic [23:0] index, logic [63:0] value, logic [2:0] position);
    logic [7:0] result;
    result = '0;
    for (int i = 0; i < 8; i++) begin
      if (index[3*i +: 3] == position) begin
        result = result | value[8*i +: 8];
      end
    end
    return result;
  endfunction

  function automatic logic [3:0] control_code(logic [7:0] value);
    if (value[4:0] == 5'h1C) begin
      return {1'b0, value[7:5]};
    end
    case (value)
      8'hF7:   return 4'h8;
      8'hFB:   return 4'h9;
      8'hFD:   return 4'hA;
      8'hFE:   return 4'hB;
      default: return ERROR_CODE;
    endcase
  endfunction

  // visit control along the stages
  logic             busy_pipe [STAGES];
  logic [2:0]       lane_pipe [STAGES];
  logic [2:0]       phase_pipe [STAGES];
  logic             next_busy_pipe [STAGES];
  logic [2:0]       next_lane_pipe [STAGES];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int s = 0; s < STAGES; s++) begin
        busy_pipe[s] <= 1'b0;
        lane_pipe[s] <= '0;
        phase_pipe[s] <= '0;
        next_busy_pipe[s] <= 1'b0;
        next_lane_pipe[s] <= '0;
      end
    end else begin
      busy_pipe[0] <= visit_busy;
      lane_pipe[0] <= visit_lane;
      phase_pipe[0] <= visit_phase;
      next_busy_pipe[0] <= next_busy;
      next_lane_pipe[0] <= next_lane;
      for (int s = 1; s < STAGES; s++) begin
        busy_pipe[s] <= busy_pipe[s-1];
        lane_pipe[s] <= lane_pipe[s-1];
        phase_pipe[s] <= phase_pipe[s-1];
        next_busy_pipe[s] <= next_busy_pipe[s-1];
        next_lane_pipe[s] <= next_lane_pipe[s-1];
      end
    end
  end

  assign out_busy = busy_pipe[STAGES-1];
  assign out_lane = lane_pipe[STAGES-1];
  assign out_phase = phase_pipe[STAGES-1];
  assign out_next_busy = next_busy_pipe[STAGES-1];
  assign out_next_lane = next_lane_pipe[STAGES-1];

  // lane select and pad
  logic [71:0] selected;
  logic        pad;

  always_ff @(posedge clk) begin
    selected <= lane_block[72*lane_pipe[0] +: 72];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pad <= 1'b1;
    end else begin
      pad <= !(busy_pipe[0] && lane_took[lane_pipe[0]]);
    end
  end

  // control bytes and destinations
  logic [7:0]  is_control;
  logic [63:0] placed_value;
  logic [23:0] placed_index;
  logic [63:0] placed_value_q;
  logic [23:0] placed_index_q;
  logic        block_flag;

  for (genvar i = 0; i < 8; i++) begin : g_character
    logic [7:0] value;
    logic [3:0] code;
    logic       follows;
    logic [2:0] controls_before;
    logic [2:0] controls_after;

    assign value = selected[70-9*i -: 8];
    assign is_control[i] = pad || selected[71-9*i];
    assign code = pad ? PAD_CODE : control_code(value);
    assign follows = |(is_control >> (i + 1));
    assign controls_before = ones(is_control & 8'((1 << i) - 1));
    assign controls_after = ones(is_control >> (i + 1));
    assign placed_value[8*i +: 8] = is_control[i] ? {follows, 3'(i), code} : value;

    // a data character moves back by the control characters after it
    assign placed_index[3*i +: 3] = is_control[i] ? controls_before : 3'(i) + controls_after;
  end

  always_ff @(posedge clk) begin
    placed_value_q <= placed_value;
    placed_index_q <= placed_index;
    block_flag <= |is_control;
  end

  // compaction
  logic [63:0] gathered;
  logic [63:0] compact_bytes;
  logic        compact_flag;

  for (genvar j = 0; j < 8; j++) begin : g_byte
    assign gathered[63-8*j -: 8] = gather(placed_index_q, placed_value_q, 3'(j));
  end

  always_ff @(posedge clk) begin
    compact_bytes <= gathered;
    compact_flag <= block_flag;
  end

  // crc term of the block
  logic [63:0] term_bytes;
  logic        term_flag;
  logic [15:0] data_term;

  logic [15:0] data_term_next;

  part_crc #(.POLY(CRC_POLY), .DATA_BITS(64)) u_data_term (
    .start  (16'h0000),
    .data   (compact_bytes),
    .result (data_term_next)
  );

  always_ff @(posedge clk) begin
    term_bytes <= compact_bytes;
    term_flag <= compact_flag;
    data_term <= data_term_next;
  end

  // crc loop and flags
  logic [63:0] loop_bytes;
  logic [15:0] crc_state;
  logic [15:0] crc_advanced;
  logic [15:0] crc_closed;
  logic [7:0]  flags;

  part_crc #(.POLY(CRC_POLY), .DATA_BITS(64)) u_advance (
    .start  (crc_state),
    .data   (64'h0),
    .result (crc_advanced)
  );

  always_ff @(posedge clk) begin
    loop_bytes <= term_bytes;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      crc_state <= '0;
      flags <= '0;
    end else if (phase_pipe[4] == 3'd0) begin
      crc_state <= data_term;
      flags <= {7'b0, term_flag};
    end else begin
      crc_state <= crc_advanced ^ data_term;
      flags <= {flags[6:0], term_flag};
    end
  end

  // superblock close
  part_crc #(.POLY(CRC_POLY), .DATA_BITS(8)) u_close (
    .start  (crc_state),
    .data   (flags),
    .result (crc_closed)
  );

  always_ff @(posedge clk) begin
    block_bytes <= loop_bytes;
    flag_byte <= flags;
    crc <= crc_closed;
  end

endmodule
