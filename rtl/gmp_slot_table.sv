module gmp_slot_table (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              table_switch,
  input  logic              cut,
  input  logic [79:0]       shadow_used,
  input  logic [79:0][3:0]  shadow_ctx,
  input  logic [15:0]       shadow_enabled,
  input  logic [15:0][4:0]  shadow_client,
  input  logic [15:0][7:0]  shadow_nominal,
  input  logic [79:0][6:0]  pending_rank,
  input  logic [15:0][6:0]  pending_ts,
  input  logic [15:0]       client_changed,

  output logic [79:0]       slot_used,
  output logic [79:0][3:0]  slot_ctx,
  output logic [79:0][6:0]  slot_rank,
  output logic [79:0]       column_keep,
  output logic [79:0]       column_retire,
  output logic [15:0]       keeping,
  output logic [15:0]       kept,
  output logic [15:0]       retiring,
  output logic [15:0]       retired,
  output logic [15:0]       renewed,
  output logic [15:0]       enabled,
  output logic [15:0][4:0]  client,
  output logic [15:0][7:0]  nominal,
  output logic [15:0][6:0]  ts
);

  logic [79:0] slot_differs;
  logic [15:0] moved;
  logic [15:0] keeps;
  logic [15:0] moves;

  // table in force, replaced once the frame before the swap has ended and
  // the moving contexts have their refills back, or at the next frame start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_used <= '0;
      slot_ctx  <= '0;
      slot_rank <= '0;
      enabled   <= '0;
      client    <= '0;
      nominal   <= '0;
      ts        <= '0;
    end else if (table_switch) begin
      slot_used <= shadow_used;
      slot_ctx  <= shadow_ctx;
      slot_rank <= pending_rank;
      enabled   <= shadow_enabled;
      client    <= shadow_client;
      nominal   <= shadow_nominal;
      ts        <= pending_ts;
    end
  end

  // contexts whose slots differ between the table in force and the shadow
  for (genvar s = 0; s < 80; s++) begin : g_differs
    assign slot_differs[s] = (slot_used[s] != shadow_used[s]) || (slot_used[s] && (slot_ctx[s] != shadow_ctx[s]));
  end

  always_comb begin
    moved = '0;
    if (slot_differs != 80'd0) begin
      for (int s = 0; s < 80; s++) begin
        if (slot_differs[s]) begin
          if (slot_used[s]) moved[slot_ctx[s]] = 1'b1;
          if (shadow_used[s]) moved[shadow_ctx[s]] = 1'b1;
        end
      end
    end
  end

  // the shadow is steady while a table waits for its switch
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      keeps <= '0;
      moves <= '0;
    end else begin
      keeps <= shadow_enabled & ~moved;
      moves <= shadow_enabled & moved;
    end
  end

  // a cut switch comes with a group half sent, so every column is emptied then
  assign keeping = keeps & ~client_changed;
  assign kept    = (table_switch && !cut) ? keeping : 16'd0;

  // a context that keeps its client but moves has its bytes replayed into its new slots
  assign retiring = moves & ~client_changed;
  assign retired  = (table_switch && !cut) ? retiring : 16'd0;
  assign renewed  = shadow_enabled & ~kept;

  for (genvar s = 0; s < 80; s++) begin : g_column
    assign column_keep[s]   = slot_used[s] && kept[slot_ctx[s]];
    assign column_retire[s] = slot_used[s] && retired[slot_ctx[s]];
  end

endmodule
