module part_cfg (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  output logic [6:0]   slot_index,
  output logic         slot_write,
  output logic [3:0]   slot_wdata,
  output logic         commit,
  input  logic [3:0]   shadow_rdata,
  input  logic [3:0]   active_rdata,
  input  logic [6:0]   cal_status,

  output logic [31:0]  lane_size,
  output logic [23:0]  lane_class,
  output logic [127:0] lane_type,
  input  logic [7:0]   drop_event
);

  localparam int SLOTS = 80;

  // request register
  logic        request;
  logic        write;
  logic [9:0]  address;
  logic [15:0] wdata_high;
  logic [6:0]  wdata_low;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request <= 1'b0;
      write <= 1'b0;
      address <= '0;
      wdata_high <= '0;
      wdata_low <= '0;
    end else begin
      request <= cfg_valid;
      write <= cfg_write;
      address <= cfg_addr;
      wdata_high <= cfg_wdata[31:16];
      wdata_low <= cfg_wdata[6:0];
    end
  end

  // address decode
  logic in_slot;
  logic in_active;
  logic in_commit;
  logic in_status;
  logic in_lane_cfg;
  logic in_drop;
  logic read;

  assign in_slot = address[9:7] == 3'd0 && address[6:0] < 7'(SLOTS);
  assign in_active = address[9:7] == 3'd2 && address[6:0] < 7'(SLOTS);
  assign in_commit = address == 10'h080;
  assign in_status = address == 10'h081;
  assign in_lane_cfg = address[9:3] == 7'h12;
  assign in_drop = address[9:3] == 7'h14;
  assign read = request && !write;

  assign slot_index = address[6:0];
  assign slot_write = request && write && in_slot;
  assign slot_wdata = wdata_low[3:0];
  assign commit = request && write && in_commit && wdata_low[0];

  // read decode
  logic        pick_read;
  logic        pick_table;
  logic        pick_active;
  logic        pick_status;
  logic        pick_lane_cfg;
  logic        pick_drop;
  logic [2:0]  pick_lane;

  // lane configuration
  logic [127:0] drop_counts;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    logic [15:0] drop_count;
    logic        drop_read;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_size[4*l +: 4] <= 4'd7;
        lane_class[3*l +: 3] <= '0;
        lane_type[16*l +: 16] <= '0;
      end else if (request && write && in_lane_cfg && address[2:0] == 3'(l)) begin
        lane_size[4*l +: 4] <= wdata_low[3:0];
        lane_class[3*l +: 3] <= wdata_low[6:4];
        lane_type[16*l +: 16] <= wdata_high;
      end
    end

    // drop counter
    // a read returns the old count and leaves 1 if an event lands in that cycle
    assign drop_read = pick_read && pick_drop && pick_lane == 3'(l);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        drop_count <= '0;
      end else if (drop_read) begin
        drop_count <= 16'(drop_event[l]);
      end else if (drop_event[l] && drop_count != 16'hFFFF) begin
        drop_count <= drop_count + 1'b1;
      end
    end

    assign drop_counts[16*l +: 16] = drop_count;
  end

  // read data by group
  logic        answer;
  logic        answer_late;
  logic        table_read;
  logic        use_active;
  logic        other_read;
  logic [31:0] lane_word;
  logic [31:0] register_word;
  logic [31:0] other_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer <= 1'b0;
      answer_late <= 1'b0;
      pick_read <= 1'b0;
      table_read <= 1'b0;
      other_read <= 1'b0;
    end else begin
      answer <= request;
      answer_late <= answer;
      pick_read <= read;
      table_read <= pick_read && pick_table;
      other_read <= pick_read && !pick_table;
    end
  end

  always_ff @(posedge clk) begin
    pick_table <= in_slot || in_active;
    pick_active <= address[8];
    pick_status <= in_status;
    pick_lane_cfg <= in_lane_cfg;
    pick_drop <= in_drop;
    pick_lane <= address[2:0];
    use_active <= pick_active;
  end

  assign lane_word = {lane_type[16*pick_lane +: 16], 9'h000, lane_class[3*pick_lane +: 3], lane_size[4*pick_lane +: 4]};

  always_comb begin
    register_word = '0;
    if (pick_status) begin
      register_word = {25'h0, cal_status};
    end
    if (pick_lane_cfg) begin
      register_word = lane_word;
    end
    if (pick_drop) begin
      register_word = {16'h0, drop_counts[16*pick_lane +: 16]};
    end
  end

  always_ff @(posedge clk) begin
    other_word <= register_word;
  end

  // response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      cfg_ack <= answer_late;
      if (table_read) begin
        cfg_rdata <= {28'h0, use_active ? active_rdata : shadow_rdata};
      end else if (other_read) begin
        cfg_rdata <= other_word;
      end else begin
        cfg_rdata <= '0;
      end
    end
  end

endmodule
