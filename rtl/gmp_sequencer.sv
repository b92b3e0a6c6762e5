module gmp_sequencer (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        line_fp,
  input  logic        tail_busy,
  input  logic [15:0] send,
  input  logic        table_switch,

  output logic        frame_start,
  output logic        frame_end,
  output logic        watchdog_start,
  output logic        cut,
  output logic        decide,
  output logic        release_valid,
  output logic [15:0] release_mask,

  // next command to the output stage
  output logic        cmd_word,
  output logic        cmd_pop,
  output logic [3:0]  cmd_first,
  output logic        cmd_pair,
  output logic [3:0]  cmd_second,
  output logic        cmd_sof,
  output logic        cmd_last,
  output logic [15:0] cmd_send_first,
  output logic [15:0] cmd_send_second
);

  localparam logic [10:0] WATCHDOG_CYCLES = 11'd1600;
  localparam logic [7:0]  ROW_END         = 8'd237;

  logic        fp_q;
  logic [10:0] idle_count;
  logic        armed;
  logic        active;
  logic        flushing;
  logic        in_group;
  logic [2:0]  phase;
  logic [7:0]  word_in_row;
  logic [1:0]  row;
  logic [3:0]  octet;
  logic [15:0] send_cur;

  logic        trigger;
  logic        flush_now;
  logic        paced;
  logic        run_word;
  logic        stuff;
  logic [3:0]  octet_after;
  logic        starts_first;
  logic        starts_second;
  logic        ends;
  logic        flush_ends;
  logic [15:0] send_kept;
  logic        last_sent;

  // frame pulse input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fp_q <= 1'b0;
    end else begin
      fp_q <= line_fp;
    end
  end

  // a pulse that lands in a flush joins the start already under way
  assign trigger        = !flushing && (fp_q || (idle_count == WATCHDOG_CYCLES));
  assign frame_start    = trigger;
  assign watchdog_start = trigger && !fp_q;
  assign cut            = trigger && (active || armed || tail_busy);

  // the columns are emptied when the table switches at a cut
  assign send_kept = table_switch ? 16'd0 : send_cur;

  assign flush_now  = (cut && in_group) || flushing;
  assign flush_ends = (octet == 4'd9) || (octet == 4'd8);

  // words leave when t mod 8 is 0, 1, 3, 4 or 6
  assign paced    = (phase == 3'd0) || (phase == 3'd1) || (phase == 3'd3)
                 || (phase == 3'd4) || (phase == 3'd6);
  assign run_word = !trigger && !flushing && !armed && active && paced;

  assign stuff         = word_in_row == ROW_END;
  assign octet_after   = (octet == 4'd9) ? 4'd0 : octet + 4'd1;
  assign starts_first  = octet == 4'd0;
  assign starts_second = !stuff && (octet == 4'd9);
  assign ends          = (octet == 4'd9) || (!stuff && (octet == 4'd8));

  always_comb begin
    cmd_word        = 1'b0;
    cmd_pop         = 1'b0;
    cmd_first       = octet;
    cmd_pair        = 1'b0;
    cmd_second      = octet_after;
    cmd_sof         = 1'b0;
    cmd_last        = 1'b0;
    cmd_send_first  = send_cur;
    cmd_send_second = send_cur;
    decide          = 1'b0;
    release_valid   = 1'b0;
    release_mask    = send_cur;

    if (flush_now) begin
      cmd_pop         = 1'b1;
      cmd_pair        = octet != 4'd9;
      cmd_send_first  = send_kept;
      cmd_send_second = send_kept;
      release_valid   = flush_ends;
      release_mask    = send_kept;
    end else if (!trigger && armed) begin
      cmd_word        = 1'b1;
      cmd_pop         = 1'b1;
      cmd_first       = 4'd0;
      cmd_pair        = 1'b1;
      cmd_second      = 4'd1;
      cmd_sof         = 1'b1;
      cmd_send_first  = send;
      cmd_send_second = send;
      decide          = 1'b1;
    end else if (run_word) begin
      cmd_word        = 1'b1;
      cmd_pop         = 1'b1;
      cmd_pair        = !stuff;
      cmd_last        = stuff && (row == 2'd3);
      cmd_send_first  = starts_first ? send : send_cur;
      cmd_send_second = (starts_first || starts_second) ? send : send_cur;
      decide          = starts_first || starts_second;
      release_valid   = ends;
    end
  end

  // the last word of a frame has left its columns two cycles after its command
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_sent <= 1'b0;
      frame_end <= 1'b0;
    end else begin
      last_sent <= cmd_word && cmd_last;
      frame_end <= last_sent;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle_count <= 11'd0;
    end else if (trigger) begin
      idle_count <= 11'd1;
    end else if (idle_count != WATCHDOG_CYCLES) begin
      idle_count <= idle_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      armed       <= 1'b0;
      active      <= 1'b0;
      flushing    <= 1'b0;
      in_group    <= 1'b0;
      phase       <= 3'd0;
      word_in_row <= 8'd0;
      row         <= 2'd0;
      octet       <= 4'd0;
      send_cur    <= 16'd0;
    end else if (flush_now) begin
      active   <= 1'b0;
      send_cur <= send_kept;
      if (flush_ends) begin
        flushing    <= 1'b0;
        in_group    <= 1'b0;
        armed       <= 1'b1;
        word_in_row <= 8'd0;
        row         <= 2'd0;
        octet       <= 4'd0;
      end else begin
        flushing <= 1'b1;
        octet    <= octet + 4'd2;
      end
    end else if (trigger) begin
      armed       <= 1'b1;
      active      <= 1'b0;
      in_group    <= 1'b0;
      word_in_row <= 8'd0;
      row         <= 2'd0;
      octet       <= 4'd0;
      send_cur    <= send_kept;
    end else if (armed) begin
      armed       <= 1'b0;
      active      <= 1'b1;
      in_group    <= 1'b1;
      phase       <= 3'd1;
      word_in_row <= 8'd1;
      octet       <= 4'd2;
      send_cur    <= send;
    end else if (active) begin
      phase <= phase + 3'd1;
      if (run_word) begin
        in_group <= starts_first || starts_second || (in_group && !ends);
        if (starts_first || starts_second) begin
          send_cur <= send;
        end
        octet <= stuff ? octet_after : ((octet_after == 4'd9) ? 4'd0 : octet_after + 4'd1);
        if (stuff) begin
          word_in_row <= 8'd0;
          row         <= row + 2'd1;
          active      <= row != 2'd3;
        end else begin
          word_in_row <= word_in_row + 8'd1;
        end
      end
    end
  end

endmodule
