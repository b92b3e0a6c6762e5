module gmp_registers (
  input  logic              clk,
  input  logic              rst_n,

  // configuration port
  input  logic              cfg_valid,
  input  logic              cfg_write,
  input  logic [7:0]        cfg_addr,
  input  logic [31:0]       cfg_wdata,
  output logic              cfg_ack,
  output logic [31:0]       cfg_rdata,

  // shadow table and contexts
  output logic [79:0]       shadow_used,
  output logic [79:0][3:0]  shadow_ctx,
  output logic [15:0]       shadow_enabled,
  output logic [15:0][4:0]  shadow_client,
  output logic [15:0][7:0]  shadow_nominal,

  // table in force
  input  logic [79:0]       slot_used,
  input  logic [79:0][3:0]  slot_ctx,
  input  logic [15:0]       enabled,
  input  logic [15:0][4:0]  client,
  input  logic [15:0][7:0]  nominal,

  input  logic              frame_start,
  input  logic              swap_safe,
  input  logic              switched,
  output logic              pending,
  output logic              swap,
  output logic [15:0]       nominal_changed,
  output logic [15:0]       client_changed,
  output logic [79:0][6:0]  pending_rank,
  output logic [15:0][6:0]  pending_ts,

  // events and status
  input  logic              watchdog_start,
  input  logic              cut,
  input  logic [15:0]       underrun,
  input  logic [15:0][7:0]  cm
);

  localparam logic [1:0] CHECK_IDLE     = 2'd0;
  localparam logic [1:0] CHECK_SLOTS    = 2'd1;
  localparam logic [1:0] CHECK_CONTEXTS = 2'd2;

  localparam logic [6:0] MAX_USED_SLOTS = 7'd68;
  localparam logic [7:0] MAX_CM         = 8'd190;

  logic        access;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [13:0] access_data;

  logic        is_slot;
  logic        is_ctx;
  logic        is_commit;
  logic        is_status;
  logic        is_watchdog;
  logic        is_cut;
  logic        is_cm;
  logic        is_underrun;
  logic        write_slot;
  logic        write_ctx;
  logic        read_watchdog;
  logic        read_cut;
  logic [31:0] read_data;

  logic [1:0]  check_phase;
  logic [6:0]  check_index;
  logic        check_fail;
  logic [6:0]  used_count;
  logic [15:0][6:0] slot_count;
  logic [6:0]  slot_rank;
  logic        rank_valid;
  logic [6:0]  rank_index;
  logic [6:0]  rank_value;
  logic [31:0] client_seen;
  logic [15:0] slot_changed;
  logic [15:0] cfg_changed;
  logic [15:0] cm_changed;
  logic        accepted_pending;
  logic        deferred;
  logic        status_accepted;
  logic        status_rejected;
  logic        checking;
  logic        start_check;
  logic        restart_check;
  logic        slot_port_busy;
  logic [6:0]  slot_index;
  logic        step;

  logic        sh_used;
  logic [3:0]  sh_ctx;
  logic        fetch;
  logic        fetched;
  logic [6:0]  fetched_slot;
  logic        fetched_used;
  logic [3:0]  fetched_ctx;
  logic        active_used;
  logic [3:0]  active_ctx;
  logic        slot_differs;
  logic        slot_fails;
  logic        ctx_step;
  logic [3:0]  step_ctx;
  logic        ctx_fails;
  logic        check_done;

  logic              unused_wdata;

  logic [15:0]       watchdog_frames;
  logic [15:0]       cut_frames;
  logic [15:0][15:0] underrun_count;

  // fields that the line registers do not have
  assign unused_wdata = ^{cfg_wdata[30:21], cfg_wdata[15:8]};

  // request register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access <= 1'b0;
    end else begin
      access <= cfg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_valid) begin
      access_write <= cfg_write;
      access_addr  <= cfg_addr;
      access_data  <= {cfg_wdata[31], cfg_wdata[20:16], cfg_wdata[7:0]};
    end
  end

  assign is_slot     = access_addr < 8'h50;
  assign is_ctx      = access_addr[7:4] == 4'h5;
  assign is_commit   = access_addr == 8'h60;
  assign is_status   = access_addr == 8'h61;
  assign is_watchdog = access_addr == 8'h62;
  assign is_cut      = access_addr == 8'h63;
  assign is_cm       = access_addr[7:4] == 4'h7;
  assign is_underrun = access_addr[7:4] == 4'h8;

  assign write_slot    = access && access_write && is_slot;
  assign write_ctx     = access && access_write && is_ctx;
  assign read_watchdog = access && !access_write && is_watchdog;
  assign read_cut      = access && !access_write && is_cut;

  assign checking       = check_phase != CHECK_IDLE;
  assign start_check    = access && access_write && is_commit && access_data[0]
                       && !checking && !accepted_pending && !deferred;

  // a shadow write during a check or before the table has swapped starts the
  // check again, so that the table that swaps in is always the one checked
  assign restart_check  = (write_slot || write_ctx)
                       && (checking || deferred || (accepted_pending && !switched));
  assign slot_port_busy = access && is_slot;
  assign slot_index     = slot_port_busy ? access_addr[6:0] : check_index;
  assign step           = checking && !slot_port_busy;

  // shadow table
  for (genvar s = 0; s < 80; s++) begin : g_shadow_slot
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shadow_used[s] <= 1'b0;
        shadow_ctx[s]  <= 4'd0;
      end else if (write_slot && (access_addr[6:0] == 7'(s))) begin
        shadow_used[s] <= access_data[4];
        shadow_ctx[s]  <= access_data[3:0];
      end
    end
  end

  for (genvar x = 0; x < 16; x++) begin : g_shadow_ctx
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        shadow_enabled[x] <= 1'b0;
        shadow_client[x]  <= 5'd0;
        shadow_nominal[x] <= 8'd0;
      end else if (write_ctx && (access_addr[3:0] == 4'(x))) begin
        shadow_enabled[x] <= access_data[13];
        shadow_client[x]  <= access_data[12:8];
        shadow_nominal[x] <= access_data[7:0];
      end
    end
  end

  // acceptance check, one slot and then one context a cycle; a slot is
  // fetched a cycle before it is counted, and the contexts wait for the last
  assign sh_used  = shadow_used[slot_index];
  assign sh_ctx   = shadow_ctx[slot_index];
  assign fetch    = step && (check_phase == CHECK_SLOTS);
  assign ctx_step = step && (check_phase == CHECK_CONTEXTS) && !fetched;
  assign step_ctx = check_index[3:0];

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetched_slot <= check_index;
      fetched_used <= sh_used;
      fetched_ctx  <= sh_ctx;
      active_used  <= slot_used[check_index];
      active_ctx   <= slot_ctx[check_index];
    end
  end

  assign slot_differs = (fetched_used != active_used) || (fetched_used && (fetched_ctx != active_ctx));
  assign slot_fails   = fetched_used && !shadow_enabled[fetched_ctx];
  assign slot_rank    = slot_count[fetched_ctx];
  assign ctx_fails    = shadow_enabled[step_ctx]
                     && ((slot_count[step_ctx] == 7'd0)
                      || (shadow_nominal[step_ctx] > MAX_CM)
                      || client_seen[shadow_client[step_ctx]]);
  assign check_done   = ctx_step && (step_ctx == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_phase  <= CHECK_IDLE;
      check_index  <= 7'd0;
      check_fail   <= 1'b0;
      fetched      <= 1'b0;
      used_count   <= 7'd0;
      slot_count   <= '0;
      client_seen  <= '0;
      slot_changed <= '0;
      cfg_changed  <= '0;
      cm_changed   <= '0;
    end else if (start_check || restart_check) begin
      check_phase  <= CHECK_SLOTS;
      check_index  <= 7'd0;
      check_fail   <= 1'b0;
      fetched      <= 1'b0;
      used_count   <= 7'd0;
      slot_count   <= '0;
      client_seen  <= '0;
      slot_changed <= '0;
      cfg_changed  <= '0;
      cm_changed   <= '0;
    end else begin
      fetched <= fetch;

      if (fetch) begin
        check_index <= (check_index == 7'd79) ? 7'd0 : check_index + 7'd1;
        if (check_index == 7'd79) begin
          check_phase <= CHECK_CONTEXTS;
        end
      end

      if (fetched) begin
        if (slot_fails) begin
          check_fail <= 1'b1;
        end
        if (fetched_used) begin
          used_count              <= used_count + 7'd1;
          slot_count[fetched_ctx] <= slot_rank + 7'd1;
        end
        if (slot_differs && fetched_used) begin
          slot_changed[fetched_ctx] <= 1'b1;
        end
        if (slot_differs && active_used) begin
          slot_changed[active_ctx] <= 1'b1;
        end
      end

      if (ctx_step) begin
        check_index <= check_index + 7'd1;
        if (check_done) begin
          check_phase <= CHECK_IDLE;
        end
        if (ctx_fails) begin
          check_fail <= 1'b1;
        end
        if (shadow_enabled[step_ctx]) begin
          client_seen[shadow_client[step_ctx]] <= 1'b1;
        end
        cfg_changed[step_ctx] <= (shadow_enabled[step_ctx] != enabled[step_ctx])
                              || (shadow_enabled[step_ctx] && (shadow_client[step_ctx] != client[step_ctx]));
        cm_changed[step_ctx]  <= shadow_nominal[step_ctx] != nominal[step_ctx];
      end
    end
  end

  // ranks of the checked table, in force from the swap; registered once
  // before the write because the rank fans out to every slot
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_valid <= 1'b0;
    end else begin
      rank_valid <= fetched;
    end
  end

  always_ff @(posedge clk) begin
    rank_index <= fetched_slot;
    rank_value <= slot_rank;
  end

  for (genvar s = 0; s < 80; s++) begin : g_pending_rank
    always_ff @(posedge clk) begin
      if (rank_valid && (rank_index == 7'(s))) begin
        pending_rank[s] <= rank_value;
      end
    end
  end

  assign pending_ts = slot_count;

  // verdict; a table accepted too late in a frame for every context to use up
  // its queued data groups waits a frame, and then swaps at the next frame start
  assign pending         = accepted_pending;
  assign swap            = frame_start && accepted_pending;
  assign nominal_changed = slot_changed | cfg_changed | cm_changed;
  assign client_changed  = cfg_changed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_pending <= 1'b0;
      deferred         <= 1'b0;
      status_accepted  <= 1'b0;
      status_rejected  <= 1'b0;
    end else begin
      if (start_check || restart_check) begin
        status_accepted <= 1'b0;
        status_rejected <= 1'b0;
      end else if (check_done) begin
        status_accepted <= !(check_fail || ctx_fails || (used_count > MAX_USED_SLOTS));
        status_rejected <= check_fail || ctx_fails || (used_count > MAX_USED_SLOTS);
      end

      if (restart_check) begin
        accepted_pending <= 1'b0;
        deferred         <= 1'b0;
      end else if (check_done && !(check_fail || ctx_fails || (used_count > MAX_USED_SLOTS))) begin
        accepted_pending <= swap_safe;
        deferred         <= !swap_safe;
      end else if (swap) begin
        accepted_pending <= 1'b0;
      end else if (frame_start && deferred) begin
        accepted_pending <= 1'b1;
        deferred         <= 1'b0;
      end
    end
  end

  // counters, cleared when read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      watchdog_frames <= 16'd0;
      cut_frames      <= 16'd0;
    end else begin
      if (read_watchdog) begin
        watchdog_frames <= {15'd0, watchdog_start};
      end else if (watchdog_start && (watchdog_frames != 16'hffff)) begin
        watchdog_frames <= watchdog_frames + 16'd1;
      end

      if (read_cut) begin
        cut_frames <= {15'd0, cut};
      end else if (cut && (cut_frames != 16'hffff)) begin
        cut_frames <= cut_frames + 16'd1;
      end
    end
  end

  for (genvar x = 0; x < 16; x++) begin : g_underrun
    logic read_here;

    assign read_here = access && !access_write && is_underrun && (access_addr[3:0] == 4'(x));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        underrun_count[x] <= 16'd0;
      end else if (read_here) begin
        underrun_count[x] <= {15'd0, underrun[x]};
      end else if (underrun[x] && (underrun_count[x] != 16'hffff)) begin
        underrun_count[x] <= underrun_count[x] + 16'd1;
      end
    end
  end

  // read data
  always_comb begin
    read_data = 32'd0;
    if (is_slot) begin
      read_data = {27'd0, sh_used, sh_ctx};
    end else if (is_ctx) begin
      read_data = {shadow_enabled[access_addr[3:0]], 10'd0, shadow_client[access_addr[3:0]],
                   8'd0, shadow_nominal[access_addr[3:0]]};
    end else if (is_status) begin
      read_data = {29'd0, status_rejected, status_accepted, checking || accepted_pending || deferred};
    end else if (is_watchdog) begin
      read_data = {16'd0, watchdog_frames};
    end else if (is_cut) begin
      read_data = {16'd0, cut_frames};
    end else if (is_cm) begin
      read_data = {24'd0, cm[access_addr[3:0]]};
    end else if (is_underrun) begin
      read_data = {16'd0, underrun_count[access_addr[3:0]]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack   <= 1'b0;
      cfg_rdata <= 32'd0;
    end else begin
      cfg_ack   <= access;
      cfg_rdata <= (access && !access_write) ? read_data : 32'd0;
    end
  end

endmodule
