module part_calendar #(
  parameter int DEPTH = 128
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic [6:0]  slot_index,
  input  logic        slot_write,
  input  logic [3:0]  slot_wdata,
  input  logic        commit,
  output logic [3:0]  shadow_rdata,
  output logic [3:0]  active_rdata,
  output logic [6:0]  status,

  input  logic [31:0] lane_size,
  input  logic [23:0] lane_class,
  output logic [31:0] running_size,

  output logic        visit_busy,
  output logic [2:0]  visit_lane,
  output logic [2:0]  visit_phase,
  output logic        next_busy,
  output logic [2:0]  next_lane
);

  localparam int SLOTS = 80;

  // shadow table
  logic [319:0] shadow;

  for (genvar s = 0; s < SLOTS; s++) begin : g_shadow
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shadow[4*s +: 4] <= '0;
      end else if (slot_write && slot_index == 7'(s)) begin
        shadow[4*s +: 4] <= slot_wdata;
      end
    end
  end

  part_slot_read u_shadow_read (
    .clk        (clk),
    .table_bits (shadow),
    .index      (slot_index),
    .entry      (shadow_rdata)
  );

  // acceptance check
  logic       checking;
  logic       swap_pending;
  logic       applying;
  logic       accepted;
  logic       rejected;
  logic       fail_load;
  logic       fail_window;
  logic       fail_fill;
  logic       check_start;
  logic       check_done;
  logic       check_pass;
  logic       check_load;
  logic       check_window;
  logic       check_fill;
  logic [6:0] check_index;
  logic [3:0] check_entry;
  logic [3:0] check_active_entry;
  logic [31:0] checked_size;

  assign check_start = commit && !checking && !swap_pending && !applying;
  part_slot_read u_check_read (
    .clk        (clk),
    .table_bits (shadow),
    .index      (check_index),
    .entry      (check_entry)
  );

  part_cal_check #(.DEPTH(DEPTH)) u_check (
    .clk          (clk),
    .rst_n        (rst_n),
    .start        (check_start),
    .slot_index   (check_index),
    .slot_entry   (check_entry),
    .active_entry (check_active_entry),
    .lane_size    (lane_size),
    .lane_class   (lane_class),
    .running_size (running_size),
    .checked_size (checked_size),
    .done         (check_done),
    .fail_load    (check_load),
    .fail_window  (check_window),
    .fail_fill    (check_fill)
  );

  assign check_pass = !check_load && !check_window && !check_fill;

  // slot and phase
  logic [6:0] slot;
  logic [6:0] fetch_slot;
  logic       swap;
  logic       apply;

  assign swap = swap_pending && slot == 7'(SLOTS - 2) && visit_phase == 3'd7;
  assign apply = applying && slot == 7'(SLOTS - 1) && visit_phase == 3'd7;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      checking <= 1'b0;
      swap_pending <= 1'b0;
      applying <= 1'b0;
      accepted <= 1'b0;
      rejected <= 1'b0;
      fail_load <= 1'b0;
      fail_window <= 1'b0;
      fail_fill <= 1'b0;
    end else begin
      if (check_start) begin
        checking <= 1'b1;
      end
      if (check_done) begin
        checking <= 1'b0;
        swap_pending <= check_pass;
        accepted <= check_pass;
        rejected <= !check_pass;
        fail_load <= check_load;
        fail_window <= check_window;
        fail_fill <= check_fill;
      end
      if (swap) begin
        swap_pending <= 1'b0;
        applying <= 1'b1;
      end
      if (apply) begin
        applying <= 1'b0;
      end
    end
  end

  assign status = {fail_fill, fail_window, fail_load, 1'b0, rejected, accepted, checking || swap_pending || applying};

  // N in use
  // the checked N is applied one slot after the table, when the framer has
  // read N for the header of slot 79 and not yet for that of slot 0
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running_size <= {8{4'd7}};
    end else if (apply) begin
      running_size <= checked_size;
    end
  end

  // active table
  logic [319:0] active;
  logic         active_clk;

  clock_gate u_active_gate (
    .clk         (clk),
    .enable      (swap || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!rst_n) begin
      active <= '0;
    end else begin
      active <= shadow;
    end
  end

  part_slot_read u_active_read (
    .clk        (clk),
    .table_bits (active),
    .index      (slot_index),
    .entry      (active_rdata)
  );

  // the running table stays steady during a check, because no swap is pending then
  part_slot_read u_check_active_read (
    .clk        (clk),
    .table_bits (active),
    .index      (check_index),
    .entry      (check_active_entry)
  );

  // visits, each entry fetched one visit ahead
  // the swap lands with the last cycle of slot 78, so slot 79 keeps the old
  // entry and the fetch of slot 0 in slot 79 reads the new table
  logic [3:0] fetched;

  part_slot_read u_fetch_read (
    .clk        (clk),
    .table_bits (active),
    .index      (fetch_slot),
    .entry      (fetched)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      visit_phase <= '0;
      slot <= '0;
      fetch_slot <= 7'd1;
      visit_busy <= 1'b0;
      visit_lane <= '0;
      next_busy <= 1'b0;
      next_lane <= '0;
    end else begin
      visit_phase <= visit_phase + 1'b1;
      if (visit_phase == 3'd2) begin
        next_busy <= fetched[3];
        next_lane <= fetched[2:0];
      end
      if (visit_phase == 3'd7) begin
        slot <= fetch_slot;
        fetch_slot <= (fetch_slot == 7'(SLOTS - 1)) ? '0 : fetch_slot + 1'b1;
        visit_busy <= next_busy;
        visit_lane <= next_lane;
      end
    end
  end

endmodule
