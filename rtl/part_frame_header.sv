module part_frame_header (
  input  logic          clk,
  input  logic          rst_n,
  input  logic          scan_en,

  input  logic          visit_busy,
  input  logic [2:0]    visit_lane,
  input  logic [2:0]    visit_phase,
  input  logic          next_busy,
  input  logic [2:0]    next_lane,

  input  logic [63:0]   block_bytes,
  input  logic [7:0]    flag_byte,
  input  logic [15:0]   crc,
  input  logic [31:0]   lane_size,
  input  logic [127:0]  lane_type,

  output logic [31:0]   core_header,
  output logic [95:0]   scramble_data,
  output logic [1:0]    scramble_length,
  output logic          frame_start,
  output logic          frame_end,
  output logic          out_busy,
  output logic [2:0]    out_lane,
  output logic [2:0]    out_phase,
  output logic          out_next_busy,
  output logic [2:0]    out_next_lane
);

  localparam logic [15:0] HEC_POLY = 16'h1021;
  localparam logic [31:0] CORE_PATTERN = 32'hB6AB31E0;

  // next visit's header
  logic [3:0]  next_size;
  logic [15:0] next_type;
  logic [3:0]  header_size;
  logic [15:0] header_length;
  logic [15:0] header_type;
  logic [15:0] header_type_hec;
  logic [15:0] header_length_hec;
  logic [15:0] type_hec;
  logic [15:0] length_hec;

  part_crc #(.POLY(HEC_POLY), .DATA_BITS(16)) u_type_hec (
    .start  (16'h0000),
    .data   (next_type),
    .result (type_hec)
  );

  part_crc #(.POLY(HEC_POLY), .DATA_BITS(16)) u_length_hec (
    .start  (16'h0000),
    .data   (header_length),
    .result (length_hec)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_size <= '0;
      next_type <= '0;
      header_size <= '0;
      header_length <= '0;
      header_type <= '0;
      header_type_hec <= '0;
      header_length_hec <= '0;
    end else begin
      if (visit_phase == 3'd3) begin
        next_size <= lane_size[4*next_lane +: 4];
        next_type <= lane_type[16*next_lane +: 16];
      end
      if (visit_phase == 3'd4) begin
        header_size <= next_size;
        header_length <= 16'd71 + 16'd67 * 16'(next_size);
        header_type <= next_type;
        header_type_hec <= type_hec;
      end
      if (visit_phase == 3'd5) begin
        header_length_hec <= length_hec;
      end
    end
  end

  // superblock count and frame size
  logic [7:0] context_state;
  logic [7:0] context_next;
  logic [3:0] count;
  logic [3:0] frame_size;
  logic       starting;
  logic [3:0] size;
  logic       closing;
  logic       closing_visit;

  assign count = context_state[7:4];
  assign frame_size = context_state[3:0];
  assign starting = visit_busy && visit_phase == 3'd0 && count == 4'd0;
  assign size = starting ? header_size : frame_size;
  assign closing = count == size;
  assign context_next = (visit_phase == 3'd0) ? {closing ? 4'd0 : count + 1'b1, size} : context_state;

  part_lane_context #(.WIDTH(8)) u_context (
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

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      closing_visit <= 1'b0;
    end else if (visit_phase == 3'd0) begin
      closing_visit <= closing;
    end
  end

  // cycle bytes
  always_ff @(posedge clk) begin
    core_header <= {header_length, header_length_hec} ^ CORE_PATTERN;
    if (starting) begin
      scramble_data <= {header_type, header_type_hec, block_bytes};
    end else begin
      scramble_data <= {block_bytes, flag_byte, crc, 8'h00};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scramble_length <= '0;
      frame_start <= 1'b0;
      frame_end <= 1'b0;
      out_busy <= 1'b0;
      out_lane <= '0;
      out_phase <= '0;
      out_next_busy <= 1'b0;
      out_next_lane <= '0;
    end else begin
      if (starting) begin
        scramble_length <= 2'd2;
      end else if (visit_phase == 3'd7) begin
        scramble_length <= 2'd1;
      end else begin
        scramble_length <= 2'd0;
      end
      frame_start <= starting;
      frame_end <= visit_busy && visit_phase == 3'd7 && closing_visit;
      out_busy <= visit_busy;
      out_lane <= visit_lane;
      out_phase <= visit_phase;
      out_next_busy <= next_busy;
      out_next_lane <= next_lane;
    end
  end

endmodule
