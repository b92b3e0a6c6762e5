module gmp_slot_table (
  input  logic              clk,
  input  logic              rst_n,

  input  logic              table_switch,
  input  logic [79:0]       shadow_used,
  input  logic [79:0][3:0]  shadow_ctx,
  input  logic [15:0]       shadow_enabled,
  input  logic [15:0][4:0]  shadow_client,
  input  logic [15:0][7:0]  shadow_nominal,
  input  logic [79:0][6:0]  pending_rank,
  input  logic [15:0][6:0]  pending_ts,

  output logic [79:0]       slot_used,
  output logic [79:0][3:0]  slot_ctx,
  output logic [79:0][6:0]  slot_rank,
  output logic [79:0]       column_flush,
  output logic [15:0]       enabled,
  output logic [15:0][4:0]  client,
  output logic [15:0][7:0]  nominal,
  output logic [15:0][6:0]  ts
);

  // table in force, replaced when the last word of the frame before the swap
  // has left, or at the frame start of a cut frame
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

  assign column_flush = {80{table_switch}};

endmodule
