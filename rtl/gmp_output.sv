module gmp_output (
  input  logic              clk,
  input  logic              rst_n,

  input  logic [79:0]       slot_used,
  input  logic [79:0][3:0]  slot_ctx,
  input  logic [79:0][7:0]  heads,

  // next command from the sequencer
  input  logic              cmd_word,
  input  logic              cmd_pop,
  input  logic [3:0]        cmd_first,
  input  logic              cmd_pair,
  input  logic [3:0]        cmd_second,
  input  logic              cmd_sof,
  input  logic              cmd_last,
  input  logic [15:0]       cmd_send_first,
  input  logic [15:0]       cmd_send_second,
  input  logic              cut,

  output logic [79:0]       pop,
  output logic              tail_busy,
  output logic              sof_sent,

  output logic [127:0]      line_data,
  output logic              line_valid,
  output logic              line_sof
);

  logic [7:0] mask_first;
  logic [7:0] mask_second;

  logic       word_q;
  logic       sof_q;
  logic       last_q;
  logic [9:0] first_q;
  logic [9:0] second_q;
  logic [7:0] mask_first_q;
  logic [7:0] mask_second_q;

  logic [63:0] data_first;
  logic [63:0] data_second;
  logic [63:0] masked_first;
  logic [63:0] masked_second;

  // bytes of sending contexts, from the table in force
  always_comb begin
    for (int i = 0; i < 8; i++) begin
      mask_first[i]  = cmd_pop && slot_used[8*cmd_first + i]
                    && cmd_send_first[slot_ctx[8*cmd_first + i]];
      mask_second[i] = cmd_pop && cmd_pair && slot_used[8*cmd_second + i]
                    && cmd_send_second[slot_ctx[8*cmd_second + i]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      word_q        <= 1'b0;
      sof_q         <= 1'b0;
      last_q        <= 1'b0;
      first_q       <= 10'd0;
      second_q      <= 10'd0;
      mask_first_q  <= 8'd0;
      mask_second_q <= 8'd0;
    end else begin
      word_q        <= cmd_word;
      sof_q         <= cmd_sof;
      last_q        <= cmd_last;
      first_q       <= cmd_pop ? (10'd1 << cmd_first) : 10'd0;
      second_q      <= (cmd_pop && cmd_pair) ? (10'd1 << cmd_second) : 10'd0;
      mask_first_q  <= mask_first;
      mask_second_q <= mask_second;
    end
  end

  assign tail_busy = word_q && last_q;

  // octet select
  always_comb begin
    data_first  = 64'd0;
    data_second = 64'd0;
    for (int o = 0; o < 10; o++) begin
      for (int i = 0; i < 8; i++) begin
        if (first_q[o])  data_first[63-8*i -: 8]  = heads[8*o + i];
        if (second_q[o]) data_second[63-8*i -: 8] = heads[8*o + i];
      end
    end
  end

  always_comb begin
    for (int i = 0; i < 8; i++) begin
      masked_first[63-8*i -: 8]  = mask_first_q[i]  ? data_first[63-8*i -: 8]  : 8'h00;
      masked_second[63-8*i -: 8] = mask_second_q[i] ? data_second[63-8*i -: 8] : 8'h00;
    end
  end

  // every read byte of a sending context leaves its column
  for (genvar s = 0; s < 80; s++) begin : g_pop
    assign pop[s] = (first_q[s/8] && mask_first_q[s%8]) || (second_q[s/8] && mask_second_q[s%8]);
  end

  // a cut drops the word that is still on its way
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_valid <= 1'b0;
      line_sof   <= 1'b0;
      line_data  <= 128'd0;
    end else begin
      line_valid <= word_q && !cut;
      line_sof   <= word_q && sof_q && !cut;
      line_data  <= (word_q && !cut) ? {masked_first, masked_second} : 128'd0;
    end
  end

  assign sof_sent = line_valid && line_sof;

endmodule
