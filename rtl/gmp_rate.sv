module gmp_rate #(
  parameter int DEPTH = 4
) (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [15:0]       enabled,
  input  logic [15:0][7:0]  nominal,
  input  logic [15:0][7:0]  fill,
  input  logic [15:0][6:0]  ts,

  input  logic              frame_start,
  input  logic              pending,
  input  logic              swap,
  input  logic              table_switch,
  input  logic [15:0]       nominal_changed,
  input  logic [15:0][7:0]  next_nominal,

  input  logic              decide,
  input  logic [1:0]        rows_done,
  input  logic [3:0]        row_ctx,
  input  logic [1:0]        narrow_rows_done,
  input  logic [3:0]        narrow_row_ctx,
  input  logic              sof_sent,

  output logic [15:0]       send,
  output logic [15:0]       underrun,
  output logic [15:0][7:0]  cm,
  output logic [15:0]       capped,
  output logic              swap_safe,

  output logic              jc_valid,
  output logic [3:0]        jc_ctx,
  output logic [7:0]        jc_cm
);

  localparam int RW = $clog2(DEPTH + 1);

  logic [15:0][7:0]    acc;
  logic [15:0][7:0]    cm_next;
  logic [15:0][RW-1:0] rows;
  logic [15:0][8:0]    level;
  logic [15:0]         data;
  logic [15:0]         ready;
  logic [15:0][7:0]    left;
  logic [15:0][7:0]    cm_start;
  logic [15:0]         safe;

  logic        scan_active;
  logic [3:0]  scan_index;

  logic        law_waiting;
  logic [10:0] law_wait;
  logic        law_active;
  logic [3:0]  law_ctx;
  logic [3:0]  law_step;
  logic [8:0]  law_offset;
  logic [7:0]  law_nominal;
  logic [6:0]  law_gain;
  logic [8:0]  law_acc;
  logic [8:0]  law_addend;
  logic [8:0]  law_half;
  logic [9:0]  target;
  logic [7:0]  clamped;

  // gain of the Cm law by slot count, min(64, floor(2048/ts))
  function automatic logic [127:0][6:0] gains();
    logic [127:0][6:0] values;
    for (int t = 0; t < 128; t++) begin
      if (t <= 32) begin
        values[t] = 7'd64;
      end else begin
        values[t] = 7'(2048 / t);
      end
    end
    return values;
  endfunction

  localparam logic [127:0][6:0] GAIN = gains();

  // sigma-delta decision for the group that starts now
  for (genvar x = 0; x < 16; x++) begin : g_decision
    assign level[x] = {1'b0, acc[x]} + {1'b0, cm[x]};
    assign data[x]  = level[x] >= 9'd190;
    assign ready[x] = ((rows[x] != '0)
                    || ((row_ctx == 4'(x)) && (rows_done != 2'd0))
                    || ((narrow_row_ctx == 4'(x)) && (narrow_rows_done != 2'd0))) && enabled[x];

    // while a swap is pending, a data entity is placed only for a data group
    // left in the frame, so that every column is empty when the table changes
    assign capped[x]   = pending && (left[x] < 8'(DEPTH));
    assign safe[x]     = !enabled[x] || (left[x] >= ((cm[x] < 8'(DEPTH)) ? cm[x] : 8'(DEPTH)));
    assign cm_start[x] = (swap && nominal_changed[x]) ? next_nominal[x] : cm_next[x];
  end

  // in the cycle of a frame start a table waits for the frame that starts,
  // which has all its data groups left
  assign swap_safe = frame_start || (&safe);

  assign send     = data & ready;
  assign underrun = {16{decide}} & enabled & data & ~ready;

  for (genvar x = 0; x < 16; x++) begin : g_context
    logic [1:0] row_here;
    logic [1:0] narrow_row_here;
    logic       row_taken;

    assign row_here        = (row_ctx == 4'(x)) ? rows_done : 2'd0;
    assign narrow_row_here = (narrow_row_ctx == 4'(x)) ? narrow_rows_done : 2'd0;
    assign row_taken       = decide && send[x];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        rows[x] <= '0;
      end else if (table_switch) begin
        rows[x] <= '0;
      end else begin
        rows[x] <= rows[x] + RW'(row_here) + RW'(narrow_row_here) - RW'(row_taken);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        acc[x]  <= 8'd0;
        cm[x]   <= 8'd0;
        left[x] <= 8'd0;
      end else if (frame_start) begin
        acc[x]  <= 8'd0;
        cm[x]   <= cm_start[x];
        left[x] <= cm_start[x];
      end else if (decide) begin
        acc[x] <= data[x] ? 8'(level[x] - 9'd190) : level[x][7:0];
        if (data[x] && (left[x] != 8'd0)) begin
          left[x] <= left[x] - 8'd1;
        end
      end
    end
  end

  // Cm values of the frame, one context a cycle after its first word
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_active <= 1'b0;
      scan_index  <= 4'd0;
    end else if (sof_sent) begin
      scan_active <= 1'b1;
      scan_index  <= 4'd0;
    end else if (scan_active) begin
      scan_active <= scan_index != 4'd15;
      scan_index  <= scan_index + 4'd1;
    end
  end

  // the fill is sampled late in the frame, after most of its data groups
  // have been read, so that the next Cm follows the sample within a fifth
  // of a frame and the sample misses the refill burst after the frame gap
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      law_waiting <= 1'b0;
      law_wait    <= 11'd0;
    end else if (sof_sent) begin
      law_waiting <= 1'b1;
      law_wait    <= 11'd1279;
    end else if (frame_start) begin
      law_waiting <= 1'b0;
    end else if (law_waiting) begin
      law_waiting <= law_wait != 11'd0;
      law_wait    <= law_wait - 11'd1;
    end
  end

  // next Cm from the sampled fill, ten cycles a context from t = 1281:
  // load, gain, seven shift-and-add steps, write
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      law_active <= 1'b0;
      law_ctx    <= 4'd0;
      law_step   <= 4'd0;
    end else if (sof_sent || frame_start) begin
      law_active <= 1'b0;
      law_ctx    <= 4'd0;
      law_step   <= 4'd0;
    end else if (law_waiting && (law_wait == 11'd0)) begin
      law_active <= 1'b1;
      law_ctx    <= 4'd0;
      law_step   <= 4'd0;
    end else if (law_active) begin
      if (law_step == 4'd9) begin
        law_active <= law_ctx != 4'd15;
        law_ctx    <= law_ctx + 4'd1;
        law_step   <= 4'd0;
      end else begin
        law_step <= law_step + 4'd1;
      end
    end
  end

  // the product (F - 32) x G is formed from its low bits up, one gain bit a
  // step; the bit shifted out each step is final, so the running sum stays
  // within 9 bits
  assign law_addend = law_gain[0] ? law_offset : 9'd0;
  assign law_half   = 9'(({law_acc[8], law_acc} + {law_addend[8], law_addend}) >> 1);

  // the gain register holds ts for a cycle, so that the gain table is read
  // from a register rather than behind the context multiplexer
  always_ff @(posedge clk) begin
    if (law_active) begin
      if (law_step == 4'd0) begin
        law_offset  <= {1'b0, fill[law_ctx]} - 9'd32;
        law_gain    <= ts[law_ctx];
        law_nominal <= nominal[law_ctx];
        law_acc     <= 9'd0;
      end else if (law_step == 4'd1) begin
        law_gain <= GAIN[law_gain];
      end else begin
        law_gain <= law_gain >> 1;
        law_acc  <= law_half;
      end
    end
  end

  // seven steps leave floor((F - 32) x G / 128), so one more shift gives the
  // correction
  assign target  = {2'b00, law_nominal} + {{2{law_acc[8]}}, law_acc[8:1]};
  assign clamped = target[9] ? 8'd0 : ((target > 10'd190) ? 8'd190 : target[7:0]);

  // a frame start stops the law, so that a context whose next Cm was not yet
  // computed when a pulse cut the frame keeps the one it had; a swap that
  // adds or changes a context sets it to the nominal Cm, which the context
  // keeps if its first frame is cut
  for (genvar x = 0; x < 16; x++) begin : g_next
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        cm_next[x] <= 8'd0;
      end else if (swap && nominal_changed[x]) begin
        cm_next[x] <= next_nominal[x];
      end else if (law_active && (law_step == 4'd9) && (law_ctx == 4'(x))) begin
        cm_next[x] <= clamped;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      jc_valid <= 1'b0;
      jc_ctx   <= 4'd0;
      jc_cm    <= 8'd0;
    end else begin
      jc_valid <= scan_active && enabled[scan_index];
      jc_ctx   <= scan_index;
      jc_cm    <= cm[scan_index];
    end
  end

endmodule
