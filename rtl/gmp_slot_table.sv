module gmp_slot_table (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              swap,
  input  logic [15:0]       layout_changed,
  input  logic [79:0]       shadow_used,
  input  logic [79:0][3:0]  shadow_ctx,
  input  logic [15:0]       shadow_enabled,
  input  logic [15:0][4:0]  shadow_client,
  input  logic [15:0][7:0]  shadow_nominal,

  output logic [79:0]       slot_used,
  output logic [79:0][3:0]  slot_ctx,
  output logic [79:0][6:0]  slot_rank,
  output logic [79:0]       column_flush,
  output logic [15:0]       enabled,
  output logic [15:0][4:0]  client,
  output logic [15:0][7:0]  nominal,
  output logic [15:0][6:0]  ts,
  output logic [15:0]       setup
);

  logic             pass_active;
  logic [6:0]       pass_slot;
  logic [15:0]      pass_changed;
  logic [15:0][6:0] pass_count;
  logic             pass_used;
  logic [3:0]       pass_ctx;
  logic [6:0]       pass_rank;
  logic             pass_finish;
  logic             pass_flush;

  // table in force, replaced at a frame start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used <= '0;
      slot_ctx  <= '0;
      enabled   <= '0;
      client    <= '0;
      nominal   <= '0;
    end else if (swap) begin
      slot_used <= shadow_used;
      slot_ctx  <= shadow_ctx;
      enabled   <= shadow_enabled;
      client    <= shadow_client;
      nominal   <= shadow_nominal;
    end
  end

  // ranks and slot counts, one slot a cycle after the swap
  assign pass_used  = pass_active && slot_used[pass_slot];
  assign pass_ctx   = slot_ctx[pass_slot];
  assign pass_rank  = pass_count[pass_ctx];
  assign pass_flush = pass_used && pass_changed[pass_ctx];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_active  <= 1'b0;
      pass_finish  <= 1'b0;
      pass_slot    <= 7'd0;
      pass_changed <= '0;
      pass_count   <= '0;
      setup        <= '0;
      ts           <= '0;
    end else if (swap) begin
      pass_active  <= 1'b1;
      pass_finish  <= 1'b0;
      pass_slot    <= 7'd0;
      pass_changed <= layout_changed;
      pass_count   <= '0;
      setup        <= layout_changed;
    end else if (pass_finish) begin
      pass_finish <= 1'b0;
      setup       <= '0;
      ts          <= pass_count;
    end else if (pass_active) begin
      pass_active <= pass_slot != 7'd79;
      pass_finish <= pass_slot == 7'd79;
      pass_slot   <= (pass_slot == 7'd79) ? 7'd0 : pass_slot + 7'd1;
      if (pass_used) begin
        pass_count[pass_ctx] <= pass_rank + 7'd1;
      end
    end
  end

  for (genvar s = 0; s < 80; s++) begin : g_slot
    logic here;

    assign here            = pass_used && (pass_slot == 7'(s));
    assign column_flush[s] = here && pass_flush;

    always_ff @(posedge clk) begin
      if (here) begin
        slot_rank[s] <= pass_rank;
      end
    end
  end

endmodule
