module client_partition #(
  parameter int INGRESS_DEPTH = 144
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk,
  input  logic         rx_rst_n,

  // client lanes
  input  logic [287:0] lane_data,
  input  logic [7:0]   lane_valid,

  // link to the top
  output logic         gfp_valid,
  output logic [63:0]  gfp_data,
  output logic [2:0]   gfp_lane,
  output logic         gfp_first,
  output logic         gfp_last,

  // configuration bus
  input  logic         cfg_valid,
  input  logic         cfg_write,
  input  logic [9:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [10:0]  scan_in,
  output logic [10:0]  scan_out
);

  // resets
  logic lane_rst_n;
  logic core_reset_n;
  logic rx_reset_n;
  logic read_reset_n;

  assign lane_rst_n = rx_rst_n & core_rst_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_reset_n)
  );

  reset_sync u_rx_reset (
    .clk         (rx_clk),
    .async_rst_n (lane_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (rx_reset_n)
  );

  // an rx reset also clears the read pointers and their synchronizers
  reset_sync u_read_reset (
    .clk         (core_clk),
    .async_rst_n (lane_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (read_reset_n)
  );

  // configuration slice
  logic [6:0]   slot_index;
  logic         slot_write;
  logic [3:0]   slot_wdata;
  logic         commit;
  logic [3:0]   shadow_rdata;
  logic [3:0]   active_rdata;
  logic [6:0]   cal_status;
  logic [31:0]  lane_size;
  logic [23:0]  lane_class;
  logic [127:0] lane_type;
  logic [31:0]  running_size;
  logic [7:0]   drop_event;

  part_cfg u_cfg (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .cfg_valid    (cfg_valid),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack),
    .cfg_rdata    (cfg_rdata),
    .slot_index   (slot_index),
    .slot_write   (slot_write),
    .slot_wdata   (slot_wdata),
    .commit       (commit),
    .shadow_rdata (shadow_rdata),
    .active_rdata (active_rdata),
    .cal_status   (cal_status),
    .lane_size    (lane_size),
    .lane_class   (lane_class),
    .lane_type    (lane_type),
    .drop_event   (drop_event)
  );

  // calendar
  logic       visit_busy;
  logic [2:0] visit_lane;
  logic [2:0] visit_phase;
  logic       next_busy;
  logic [2:0] next_lane;

  part_calendar #(.DEPTH(INGRESS_DEPTH)) u_calendar (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .slot_index   (slot_index),
    .slot_write   (slot_write),
    .slot_wdata   (slot_wdata),
    .commit       (commit),
    .shadow_rdata (shadow_rdata),
    .active_rdata (active_rdata),
    .status       (cal_status),
    .lane_size    (lane_size),
    .lane_class   (lane_class),
    .running_size (running_size),
    .visit_busy   (visit_busy),
    .visit_lane   (visit_lane),
    .visit_phase  (visit_phase),
    .next_busy    (next_busy),
    .next_lane    (next_lane)
  );

  // ingress buffers
  logic [575:0] lane_block;
  logic [7:0]   lane_took;

  for (genvar l = 0; l < 8; l++) begin : g_lane
    part_ingress #(.DEPTH(INGRESS_DEPTH)) u_ingress (
      .rx_clk     (rx_clk),
      .rx_rst_n   (rx_reset_n),
      .core_clk   (core_clk),
      .read_rst_n (read_reset_n),
      .scan_en    (scan_en),
      .lane_valid (lane_valid[l]),
      .lane_data  (lane_data[36*l +: 36]),
      .visiting   (visit_busy && visit_lane == 3'(l)),
      .took       (lane_took[l]),
      .block      (lane_block[72*l +: 72]),
      .drop_event (drop_event[l])
    );
  end

  // encoder
  logic [63:0] block_bytes;
  logic [7:0]  flag_byte;
  logic [15:0] superblock_crc;
  logic        encoded_busy;
  logic [2:0]  encoded_lane;
  logic [2:0]  encoded_phase;
  logic        encoded_next_busy;
  logic [2:0]  encoded_next_lane;

  part_encoder u_encoder (
    .clk           (core_clk),
    .rst_n         (core_reset_n),
    .visit_busy    (visit_busy),
    .visit_lane    (visit_lane),
    .visit_phase   (visit_phase),
    .next_busy     (next_busy),
    .next_lane     (next_lane),
    .lane_block    (lane_block),
    .lane_took     (lane_took),
    .block_bytes   (block_bytes),
    .flag_byte     (flag_byte),
    .crc           (superblock_crc),
    .out_busy      (encoded_busy),
    .out_lane      (encoded_lane),
    .out_phase     (encoded_phase),
    .out_next_busy (encoded_next_busy),
    .out_next_lane (encoded_next_lane)
  );

  // frame headers
  logic [31:0] core_header;
  logic [95:0] scramble_data;
  logic [1:0]  scramble_length;
  logic        frame_start;
  logic        frame_end;
  logic        header_busy;
  logic [2:0]  header_lane;
  logic [2:0]  header_phase;
  logic        header_next_busy;
  logic [2:0]  header_next_lane;

  part_frame_header u_header (
    .clk             (core_clk),
    .rst_n           (core_reset_n),
    .scan_en         (scan_en),
    .visit_busy      (encoded_busy),
    .visit_lane      (encoded_lane),
    .visit_phase     (encoded_phase),
    .next_busy       (encoded_next_busy),
    .next_lane       (encoded_next_lane),
    .block_bytes     (block_bytes),
    .flag_byte       (flag_byte),
    .crc             (superblock_crc),
    .lane_size       (running_size),
    .lane_type       (lane_type),
    .core_header     (core_header),
    .scramble_data   (scramble_data),
    .scramble_length (scramble_length),
    .frame_start     (frame_start),
    .frame_end       (frame_end),
    .out_busy        (header_busy),
    .out_lane        (header_lane),
    .out_phase       (header_phase),
    .out_next_busy   (header_next_busy),
    .out_next_lane   (header_next_lane)
  );

  // scrambler
  logic [127:0] cycle_bytes;
  logic [1:0]   cycle_length;
  logic [2:0]   fill;
  logic         two_words;
  logic         first_word_first;
  logic         first_word_last;
  logic         second_word_last;
  logic         scrambled_busy;
  logic [2:0]   scrambled_lane;
  logic [2:0]   scrambled_phase;
  logic         scrambled_next_busy;
  logic [2:0]   scrambled_next_lane;

  part_scrambler u_scrambler (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .visit_busy       (header_busy),
    .visit_lane       (header_lane),
    .visit_phase      (header_phase),
    .next_busy        (header_next_busy),
    .next_lane        (header_next_lane),
    .core_header      (core_header),
    .scramble_data    (scramble_data),
    .scramble_length  (scramble_length),
    .frame_start      (frame_start),
    .frame_end        (frame_end),
    .cycle_bytes      (cycle_bytes),
    .cycle_length     (cycle_length),
    .fill             (fill),
    .two_words        (two_words),
    .first_word_first (first_word_first),
    .first_word_last  (first_word_last),
    .second_word_last (second_word_last),
    .out_busy         (scrambled_busy),
    .out_lane         (scrambled_lane),
    .out_phase        (scrambled_phase),
    .out_next_busy    (scrambled_next_busy),
    .out_next_lane    (scrambled_next_lane)
  );

  // packer
  logic        write_first;
  logic        write_second;
  logic [63:0] first_word;
  logic [63:0] second_word;
  logic [2:0]  word_lane;
  logic        word_first;
  logic        word_last;
  logic        second_last;

  part_packer u_packer (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .scan_en          (scan_en),
    .visit_busy       (scrambled_busy),
    .visit_lane       (scrambled_lane),
    .visit_phase      (scrambled_phase),
    .next_busy        (scrambled_next_busy),
    .next_lane        (scrambled_next_lane),
    .cycle_bytes      (cycle_bytes),
    .cycle_length     (cycle_length),
    .fill             (fill),
    .two_words        (two_words),
    .first_word_first (first_word_first),
    .first_word_last  (first_word_last),
    .second_word_last (second_word_last),
    .write_first      (write_first),
    .write_second     (write_second),
    .first_word       (first_word),
    .second_word      (second_word),
    .word_lane        (word_lane),
    .word_first       (word_first),
    .word_last        (word_last),
    .second_last      (second_last)
  );

  // link
  part_link_fifo #(.WORDS(32)) u_link (
    .clk          (core_clk),
    .rst_n        (core_reset_n),
    .scan_en      (scan_en),
    .write_first  (write_first),
    .write_second (write_second),
    .first_word   (first_word),
    .second_word  (second_word),
    .word_lane    (word_lane),
    .word_first   (word_first),
    .word_last    (word_last),
    .second_last  (second_last),
    .gfp_valid    (gfp_valid),
    .gfp_data     (gfp_data),
    .gfp_lane     (gfp_lane),
    .gfp_first    (gfp_first),
    .gfp_last     (gfp_last)
  );

  // chains are stitched after placement
  assign scan_out = '0;

endmodule
