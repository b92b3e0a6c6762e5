module gmp_engine #(
  parameter int DEPTH = 8
) (
  input  logic         clk,
  input  logic         rst_n,

  // frame pulse
  input  logic         line_fp,

  // line outputs
  output logic [127:0] line_data,
  output logic         line_valid,
  output logic         line_sof,
  output logic         line_jc_valid,
  output logic [3:0]   line_jc_ctx,
  output logic [7:0]   line_jc_cm,

  // configuration port
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // client buffer fill broadcast
  input  logic         fill_valid,
  input  logic [4:0]   fill_client,
  input  logic [7:0]   fill_words,

  // refill requests and responses
  output logic         req_valid,
  output logic [4:0]   req_client,
  output logic [3:0]   req_ctx,
  output logic         req_back,
  input  logic         req_ready,
  input  logic         rsp_valid,
  input  logic [3:0]   rsp_ctx,
  input  logic [63:0]  rsp_data,
  input  logic         rsp_empty
);

  // input registers
  logic        rsp_valid_q;
  logic [3:0]  rsp_ctx_q;
  logic [63:0] rsp_data_q;
  logic        rsp_empty_q;
  logic        fill_valid_q;
  logic [4:0]  fill_client_q;
  logic [7:0]  fill_words_q;
  logic        fill_valid_staged;
  logic [4:0]  fill_client_staged;
  logic [7:0]  fill_words_staged;

  // configuration
  logic [79:0]       shadow_used;
  logic [79:0][3:0]  shadow_ctx;
  logic [15:0]       shadow_enabled;
  logic [15:0][4:0]  shadow_client;
  logic [15:0][7:0]  shadow_nominal;
  logic [79:0][6:0]  pending_rank;
  logic [15:0][6:0]  pending_ts;
  logic              pending;
  logic              swap;
  logic              swap_safe;
  logic              switched;
  logic              table_switch;
  logic [15:0]       nominal_changed;
  logic [15:0]       client_changed;

  // table in force
  logic [79:0]       slot_used;
  logic [79:0][3:0]  slot_ctx;
  logic [79:0][6:0]  slot_rank;
  logic [79:0]       column_flush;
  logic [15:0]       enabled;
  logic [15:0][4:0]  client;
  logic [15:0][7:0]  nominal;
  logic [15:0][6:0]  ts;

  // context state
  logic [15:0][3:0]  held;
  logic [15:0][9:0]  room;
  logic [15:0]       columns_empty;
  logic [15:0]       capped;
  logic [15:0]       discard;
  logic [15:0]       rewind;
  logic [15:0][2:0]  skip;
  logic [15:0][7:0]  fill;
  logic [1:0]        rows_done;
  logic [3:0]        row_ctx;
  logic [1:0]        narrow_rows_done;
  logic [3:0]        narrow_row_ctx;
  logic [15:0]       send;
  logic [15:0]       underrun;
  logic [15:0][7:0]  cm;

  // placement
  logic              op_valid;
  logic [3:0]        op_ctx;
  logic [6:0]        op_first;
  logic [6:0]        op_ts;
  logic [3:0]        op_count;
  logic [3:0]        op_second_count;
  logic [63:0]       op_data;
  logic [31:0]       op_second;
  logic              narrow_valid;
  logic [3:0]        narrow_ctx;
  logic [2:0]        narrow_take_first;
  logic [2:0]        narrow_take_second;
  logic [2:0][7:0]   narrow_first;
  logic [2:0][7:0]   narrow_second;

  // frame and output
  logic              frame_start;
  logic              frame_end;
  logic              watchdog_start;
  logic              cut;
  logic              decide;
  logic              release_valid;
  logic [15:0]       release_mask;
  logic              cmd_word;
  logic              cmd_pop;
  logic [3:0]        cmd_first;
  logic              cmd_pair;
  logic [3:0]        cmd_second;
  logic              cmd_sof;
  logic              cmd_last;
  logic [15:0]       cmd_send_first;
  logic [15:0]       cmd_send_second;
  logic              tail_busy;
  logic              sof_sent;
  logic [79:0]       pop;
  logic [79:0][7:0]  heads;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q       <= 1'b0;
      fill_valid_q      <= 1'b0;
      fill_valid_staged <= 1'b0;
    end else begin
      rsp_valid_q       <= rsp_valid;
      fill_valid_q      <= fill_valid;
      fill_valid_staged <= fill_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    rsp_ctx_q     <= rsp_ctx;
    rsp_data_q    <= rsp_data;
    rsp_empty_q   <= rsp_empty;
    fill_client_q <= fill_client;
    fill_words_q  <= fill_words;
  end

  // a second stage of the fill broadcast, since the requester's sixteen
  // compares lie far from the engine's inputs
  always_ff @(posedge clk) begin
    fill_client_staged <= fill_client_q;
    fill_words_staged  <= fill_words_q;
  end

  gmp_registers u_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .cfg_valid       (cfg_valid),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .shadow_used     (shadow_used),
    .shadow_ctx      (shadow_ctx),
    .shadow_enabled  (shadow_enabled),
    .shadow_client   (shadow_client),
    .shadow_nominal  (shadow_nominal),
    .slot_used       (slot_used),
    .slot_ctx        (slot_ctx),
    .enabled         (enabled),
    .client          (client),
    .nominal         (nominal),
    .frame_start     (frame_start),
    .swap_safe       (swap_safe),
    .switched        (switched),
    .pending         (pending),
    .swap            (swap),
    .nominal_changed (nominal_changed),
    .client_changed  (client_changed),
    .pending_rank    (pending_rank),
    .pending_ts      (pending_ts),
    .watchdog_start  (watchdog_start),
    .cut             (cut),
    .underrun        (underrun),
    .cm              (cm)
  );

  // the table swaps once the last word of the frame has left, or at the start
  // of a frame that cut the one before
  assign table_switch = pending && !switched && (frame_end || frame_start);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      switched <= 1'b0;
    end else if (swap) begin
      switched <= 1'b0;
    end else if (table_switch) begin
      switched <= 1'b1;
    end
  end

  gmp_slot_table u_slot_table (
    .clk            (clk),
    .rst_n          (rst_n),
    .table_switch   (table_switch),
    .shadow_used    (shadow_used),
    .shadow_ctx     (shadow_ctx),
    .shadow_enabled (shadow_enabled),
    .shadow_client  (shadow_client),
    .shadow_nominal (shadow_nominal),
    .pending_rank   (pending_rank),
    .pending_ts     (pending_ts),
    .slot_used      (slot_used),
    .slot_ctx       (slot_ctx),
    .slot_rank      (slot_rank),
    .column_flush   (column_flush),
    .enabled        (enabled),
    .client         (client),
    .nominal        (nominal),
    .ts             (ts)
  );

  gmp_requester #(
    .DEPTH (DEPTH)
  ) u_requester (
    .clk            (clk),
    .rst_n          (rst_n),
    .enabled        (enabled),
    .client         (client),
    .ts             (ts),
    .table_switch   (table_switch),
    .cut            (cut),
    .client_changed (client_changed),
    .capped         (capped),
    .held           (held),
    .room           (room),
    .columns_empty  (columns_empty),
    .fill_valid     (fill_valid_staged),
    .fill_client    (fill_client_staged),
    .fill_words     (fill_words_staged),
    .rsp_valid      (rsp_valid_q),
    .rsp_ctx        (rsp_ctx_q),
    .rsp_empty      (rsp_empty_q),
    .release_valid  (release_valid),
    .release_mask   (release_mask),
    .req_valid      (req_valid),
    .req_client     (req_client),
    .req_ctx        (req_ctx),
    .req_back       (req_back),
    .req_ready      (req_ready),
    .discard        (discard),
    .rewind         (rewind),
    .skip           (skip),
    .fill           (fill)
  );

  gmp_placer #(
    .DEPTH (DEPTH)
  ) u_placer (
    .clk            (clk),
    .rst_n          (rst_n),
    .rsp_valid      (rsp_valid_q),
    .rsp_ctx        (rsp_ctx_q),
    .rsp_data       (rsp_data_q),
    .rsp_empty      (rsp_empty_q),
    .ts             (ts),
    .discard        (discard),
    .rewind         (rewind),
    .skip           (skip),
    .table_switch   (table_switch),
    .client_changed (client_changed),
    .capped         (capped),
    .pending_ts     (pending_ts),
    .release_valid  (release_valid),
    .release_mask   (release_mask),
    .held           (held),
    .room           (room),
    .columns_empty  (columns_empty),
    .op_valid        (op_valid),
    .op_ctx          (op_ctx),
    .op_first        (op_first),
    .op_ts           (op_ts),
    .op_count        (op_count),
    .op_second_count (op_second_count),
    .op_data         (op_data),
    .op_second       (op_second),
    .narrow_valid       (narrow_valid),
    .narrow_ctx         (narrow_ctx),
    .narrow_take_first  (narrow_take_first),
    .narrow_take_second (narrow_take_second),
    .narrow_first       (narrow_first),
    .narrow_second      (narrow_second),
    .rows_done       (rows_done),
    .row_ctx         (row_ctx),
    .narrow_rows_done (narrow_rows_done),
    .narrow_row_ctx   (narrow_row_ctx)
  );

  gmp_rate #(
    .DEPTH (DEPTH)
  ) u_rate (
    .clk             (clk),
    .rst_n           (rst_n),
    .enabled         (enabled),
    .nominal         (nominal),
    .fill            (fill),
    .ts              (ts),
    .frame_start     (frame_start),
    .pending         (pending),
    .swap            (swap),
    .table_switch    (table_switch),
    .nominal_changed (nominal_changed),
    .next_nominal    (shadow_nominal),
    .decide          (decide),
    .rows_done       (rows_done),
    .row_ctx         (row_ctx),
    .narrow_rows_done (narrow_rows_done),
    .narrow_row_ctx   (narrow_row_ctx),
    .sof_sent        (sof_sent),
    .send            (send),
    .underrun        (underrun),
    .cm              (cm),
    .capped          (capped),
    .swap_safe       (swap_safe),
    .jc_valid        (line_jc_valid),
    .jc_ctx          (line_jc_ctx),
    .jc_cm           (line_jc_cm)
  );

  gmp_sequencer u_sequencer (
    .clk             (clk),
    .rst_n           (rst_n),
    .line_fp         (line_fp),
    .tail_busy       (tail_busy),
    .send            (send),
    .table_switch    (table_switch),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .watchdog_start  (watchdog_start),
    .cut             (cut),
    .decide          (decide),
    .release_valid   (release_valid),
    .release_mask    (release_mask),
    .cmd_word        (cmd_word),
    .cmd_pop         (cmd_pop),
    .cmd_first       (cmd_first),
    .cmd_pair        (cmd_pair),
    .cmd_second      (cmd_second),
    .cmd_sof         (cmd_sof),
    .cmd_last        (cmd_last),
    .cmd_send_first  (cmd_send_first),
    .cmd_send_second (cmd_send_second)
  );

  // payload columns, one per tributary slot
  for (genvar s = 0; s < 80; s++) begin : g_column
    gmp_column #(
      .DEPTH (DEPTH)
    ) u_column (
      .clk           (clk),
      .rst_n         (rst_n),
      .used          (slot_used[s]),
      .ctx           (slot_ctx[s]),
      .rank          (slot_rank[s]),
      .op_valid        (op_valid),
      .op_ctx          (op_ctx),
      .op_first        (op_first),
      .op_ts           (op_ts),
      .op_count        (op_count),
      .op_second_count (op_second_count),
      .op_data         (op_data),
      .op_second       (op_second),
      .narrow_valid       (narrow_valid),
      .narrow_ctx         (narrow_ctx),
      .narrow_take_first  (narrow_take_first),
      .narrow_take_second (narrow_take_second),
      .narrow_first       (narrow_first),
      .narrow_second      (narrow_second),
      .pop             (pop[s]),
      .flush           (column_flush[s]),
      .head            (heads[s])
    );
  end

  gmp_output u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_used       (slot_used),
    .slot_ctx        (slot_ctx),
    .heads           (heads),
    .cmd_word        (cmd_word),
    .cmd_pop         (cmd_pop),
    .cmd_first       (cmd_first),
    .cmd_pair        (cmd_pair),
    .cmd_second      (cmd_second),
    .cmd_sof         (cmd_sof),
    .cmd_last        (cmd_last),
    .cmd_send_first  (cmd_send_first),
    .cmd_send_second (cmd_send_second),
    .cut             (cut),
    .pop             (pop),
    .tail_busy       (tail_busy),
    .sof_sent        (sof_sent),
    .line_data       (line_data),
    .line_valid      (line_valid),
    .line_sof        (line_sof)
  );

endmodule
