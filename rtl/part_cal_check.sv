module part_cal_check #(
  parameter int DEPTH = 128
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  output logic [6:0]  slot_index,
  input  logic [3:0]  slot_entry,
  input  logic [3:0]  active_entry,
  input  logic [31:0] lane_size,
  input  logic [23:0] lane_class,
  input  logic [31:0] running_size,

  output logic [31:0] checked_size,
  output logic        done,
  output logic        fail_load,
  output logic        fail_window,
  output logic        fail_fill
);

  localparam int SLOTS = 80;
  localparam int LOAD_LIMIT = 73728;
  localparam logic signed [17:0] WINDOW_LIMIT = 18'sd2048;
  localparam int SLOT_SHARE = 1024;
  localparam int SUPERBLOCK_SHARE = 16 * 67;
  localparam int FILL_LIMIT = 64 * DEPTH - 19 * 64;
  localparam int VISIT_REMOVE = 64 * 64;
  localparam int CARRY_LIMIT = (FILL_LIMIT > VISIT_REMOVE ? FILL_LIMIT - VISIT_REMOVE : 0) + SLOTS * 323;
  localparam int CARRY_BITS = $clog2(CARRY_LIMIT + 1);

  // header share in sixteenths
  function automatic logic [7:0] header_share(logic [3:0] size);
    logic [7:0] share;
    share = '0;
    for (int n = 0; n < 16; n++) begin
      if (size == 4'(n)) begin
        share = 8'((128 + n) / (n + 1));
      end
    end
    return share;
  endfunction

  // arrival in sixty-fourths
  function automatic logic [8:0] arrival(logic [2:0] rate_class);
    case (rate_class)
      3'd0:    return 9'd0;
      3'd1:    return 9'd48;
      3'd2:    return 9'd41;
      3'd3:    return 9'd81;
      3'd4:    return 9'd162;
      default: return 9'd323;
    endcase
  endfunction

  // lane settings as the commit found them
  logic [23:0] checked_class;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checked_size <= {8{4'd7}};
      checked_class <= '0;
    end else if (start) begin
      checked_size <= lane_size;
      checked_class <= lane_class;
    end
  end

  // three rounds of slots
  // an entry arrives two cycles after its index, and the step flags follow it
  logic       running;
  logic [1:0] round;
  logic       read_valid;
  logic       read_first_round;
  logic       read_round_end;
  logic       read_second_end;
  logic       read_last;
  logic       step_valid;
  logic       step_first_round;
  logic       step_round_end;
  logic       step_second_end;
  logic       step_last;
  logic [3:0] step_entry;
  logic [3:0] step_active_entry;

  assign step_entry = slot_entry;
  assign step_active_entry = active_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      round <= '0;
      slot_index <= '0;
      read_valid <= 1'b0;
      read_first_round <= 1'b0;
      read_round_end <= 1'b0;
      read_second_end <= 1'b0;
      read_last <= 1'b0;
      step_valid <= 1'b0;
      step_first_round <= 1'b0;
      step_round_end <= 1'b0;
      step_second_end <= 1'b0;
      step_last <= 1'b0;
    end else begin
      if (start) begin
        running <= 1'b1;
        round <= '0;
        slot_index <= '0;
      end else if (running) begin
        if (slot_index == 7'(SLOTS - 1)) begin
          slot_index <= '0;
          round <= round + 1'b1;
          if (round == 2'd2) begin
            running <= 1'b0;
          end
        end else begin
          slot_index <= slot_index + 1'b1;
        end
      end
      read_valid <= running;
      read_first_round <= running && round == 2'd0;
      read_round_end <= running && slot_index == 7'(SLOTS - 1);
      read_second_end <= running && round == 2'd1 && slot_index == 7'(SLOTS - 1);
      read_last <= running && round == 2'd2 && slot_index == 7'(SLOTS - 1);
      step_valid <= read_valid;
      step_first_round <= read_first_round;
      step_round_end <= read_round_end;
      step_second_end <= read_second_end;
      step_last <= read_last;
    end
  end

  // link load and window terms
  logic        step_busy;
  logic [2:0]  step_lane;
  logic [3:0]  step_size;
  logic [7:0]  step_share;
  logic [3:0]  step_running_size;
  logic [3:0]  step_head_size;
  logic [7:0]  step_head_share;
  logic [3:0]  step_active_size;
  logic [7:0]  step_active_share;
  logic        term_valid;
  logic        term_busy;
  logic [10:0] term_load;
  logic [17:0] term_excess;
  logic [17:0] term_head_excess;
  logic [17:0] term_active_excess;

  assign step_busy = step_entry[3];
  assign step_lane = step_entry[2:0];
  assign step_size = checked_size[4*step_lane +: 4];
  assign step_share = header_share(step_size);

  // a frame in progress at the swap ends with its old N, so where a lane's N
  // rises, the runs from slot 0 of the new table count it at the old N
  assign step_running_size = running_size[4*step_lane +: 4];
  assign step_head_size = (step_running_size < step_size) ? step_running_size : step_size;
  assign step_head_share = header_share(step_head_size);
  assign step_active_size = running_size[4*step_active_entry[2:0] +: 4];
  assign step_active_share = header_share(step_active_size);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      term_valid <= 1'b0;
      term_busy <= 1'b0;
      term_load <= '0;
      term_excess <= '0;
      term_head_excess <= '0;
      term_active_excess <= '0;
    end else begin
      term_valid <= step_valid && step_first_round;
      term_busy <= step_busy;
      term_load <= 11'(SUPERBLOCK_SHARE) + 11'(step_share);
      term_excess <= step_busy ? 18'(SUPERBLOCK_SHARE - SLOT_SHARE) + 18'(step_share) : -18'(SLOT_SHARE);
      term_head_excess <= step_busy ? 18'(SUPERBLOCK_SHARE - SLOT_SHARE) + 18'(step_head_share) : -18'(SLOT_SHARE);
      term_active_excess <= step_active_entry[3] ? 18'(SUPERBLOCK_SHARE - SLOT_SHARE) + 18'(step_active_share) : -18'(SLOT_SHARE);
    end
  end

  // load sum and extreme runs
  logic        [16:0] load_sum;
  logic signed [17:0] excess_sum;
  logic signed [17:0] head_sum;
  logic signed [17:0] run_high;
  logic signed [17:0] run_low;
  logic signed [17:0] best_high;
  logic signed [17:0] best_low;
  logic        [16:0] active_tail;
  logic signed [17:0] active_tail_next;
  logic        [16:0] shadow_head;
  logic        [17:0] junction;

  // window across the swap
  // the running table's best run into slot 79 and the shadow's best run from
  // slot 0, each at least the empty run
  assign active_tail_next = $signed({1'b0, active_tail}) + $signed(term_active_excess);

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      load_sum <= '0;
      excess_sum <= '0;
      head_sum <= '0;
      run_high <= '0;
      run_low <= '0;
      best_high <= '0;
      best_low <= '0;
      active_tail <= '0;
      shadow_head <= '0;
      junction <= '0;
    end else begin
      if (term_valid) begin
        if (term_busy) begin
          load_sum <= load_sum + 17'(term_load);
        end
        excess_sum <= excess_sum + $signed(term_excess);
        head_sum <= head_sum + $signed(term_head_excess);
        run_high <= $signed(term_excess) + (run_high > 0 ? run_high : 18'sd0);
        run_low <= $signed(term_excess) + (run_low < 0 ? run_low : 18'sd0);
        active_tail <= active_tail_next > 0 ? active_tail_next[16:0] : '0;
      end
      if (run_high > best_high) begin
        best_high <= run_high;
      end
      if (run_low < best_low) begin
        best_low <= run_low;
      end
      if (head_sum > $signed({1'b0, shadow_head})) begin
        shadow_head <= head_sum[16:0];
      end
      junction <= 18'(active_tail) + 18'(shadow_head);
    end
  end

  // lane fill, run from 0 and from the carried fill side by side
  logic [7:0] fill_own;
  logic       fill_valid;
  logic       fill_round_end;
  logic       fill_second_end;
  logic       fill_last;
  logic       round_ended;
  logic       pass;
  logic [7:0] lane_fail;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_own <= '0;
      fill_valid <= 1'b0;
      fill_round_end <= 1'b0;
      fill_second_end <= 1'b0;
      fill_last <= 1'b0;
      round_ended <= 1'b0;
    end else begin
      fill_own <= step_busy ? 8'(1 << step_lane) : 8'h00;
      fill_valid <= step_valid;
      fill_round_end <= step_round_end;
      fill_second_end <= step_second_end;
      fill_last <= step_last;
      round_ended <= fill_round_end;
    end
  end

  assign pass = !fail_load && !fail_window && !fail_fill;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [16:0]           fill;
    logic [16:0]           fill_removed;
    logic [16:0]           fill_next;
    logic [16:0]           fill_second;
    logic [16:0]           carried_fill;
    logic [16:0]           carried_removed;
    logic [16:0]           carried_next;
    logic [16:0]           carried_second;
    logic [CARRY_BITS-1:0] round_high;
    logic [CARRY_BITS-1:0] carry;
    logic                  seen;
    logic                  overflow;
    logic [2:0]            rate_class;

    assign rate_class = checked_class[3*l +: 3];
    assign fill_removed = (fill >= 17'(VISIT_REMOVE)) ? fill - 17'(VISIT_REMOVE) : '0;
    assign fill_next = (fill_own[l] ? fill_removed : fill) + 17'(arrival(rate_class));
    assign carried_removed = (carried_fill >= 17'(VISIT_REMOVE)) ? carried_fill - 17'(VISIT_REMOVE) : '0;
    assign carried_next = (fill_own[l] ? carried_removed : carried_fill) + 17'(arrival(rate_class));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carried_fill <= '0;
      end else if (start) begin
        carried_fill <= 17'(carry);
      end else if (fill_valid) begin
        carried_fill <= carried_next;
      end
    end

    // the run from the carried fill never falls below the run from 0, so its
    // visits alone are checked and its round ends alone give the new carried
    // fill, kept only to the width of an accepted one
    always_ff @(posedge clk) begin
      if (!rst_n || start) begin
        fill <= '0;
        fill_second <= '0;
        carried_second <= '0;
        round_high <= '0;
        seen <= 1'b0;
        overflow <= 1'b0;
      end else begin
        if (fill_valid) begin
          fill <= fill_next;
          if (fill_own[l]) begin
            seen <= 1'b1;
          end
          if (fill_own[l] && carried_fill > 17'(FILL_LIMIT)) begin
            overflow <= 1'b1;
          end
          if (fill_second_end) begin
            fill_second <= fill_next;
            carried_second <= carried_next;
          end
        end
        if (round_ended && carried_fill > 17'(round_high)) begin
          round_high <= CARRY_BITS'(carried_fill);
        end
      end
    end

    // carried fill
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        carry <= '0;
      end else if (done && pass) begin
        carry <= (rate_class != 3'd0) ? round_high : '0;
      end
    end

    assign lane_fail[l] = (rate_class != 3'd0) && (overflow || !seen || fill > fill_second || carried_fill > carried_second);
  end

  // verdict after the drain
  logic [2:0] drain;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      drain <= '0;
      done <= 1'b0;
      fail_load <= 1'b0;
      fail_window <= 1'b0;
      fail_fill <= 1'b0;
    end else begin
      drain <= {drain[1:0], fill_last};
      done <= drain[2];
      if (drain[2]) begin
        fail_load <= load_sum > 17'(LOAD_LIMIT);
        fail_window <= best_high > WINDOW_LIMIT || excess_sum - best_low > WINDOW_LIMIT || junction > 18'(WINDOW_LIMIT);
        fail_fill <= |lane_fail;
      end
    end
  end

endmodule
