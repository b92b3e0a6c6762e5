module skeena_map (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         rx_clk0,
  input  logic         rx_clk1,
  input  logic         rx_clk2,
  input  logic         rx_clk3,
  input  logic         rx_rst_n0,
  input  logic         rx_rst_n1,
  input  logic         rx_rst_n2,
  input  logic         rx_rst_n3,
  input  logic         reg_clk,
  input  logic         reg_rst_n,

  // client lanes, one group a partition
  input  logic [287:0] lane_data0,
  input  logic [287:0] lane_data1,
  input  logic [287:0] lane_data2,
  input  logic [287:0] lane_data3,
  input  logic [7:0]   lane_valid0,
  input  logic [7:0]   lane_valid1,
  input  logic [7:0]   lane_valid2,
  input  logic [7:0]   lane_valid3,

  // line 0
  input  logic         line_fp0,
  output logic [127:0] line_data0,
  output logic         line_valid0,
  output logic         line_sof0,
  output logic         line_jc_valid0,
  output logic [3:0]   line_jc_ctx0,
  output logic [7:0]   line_jc_cm0,

  // line 1
  input  logic         line_fp1,
  output logic [127:0] line_data1,
  output logic         line_valid1,
  output logic         line_sof1,
  output logic         line_jc_valid1,
  output logic [3:0]   line_jc_ctx1,
  output logic [7:0]   line_jc_cm1,

  // line 2
  input  logic         line_fp2,
  output logic [127:0] line_data2,
  output logic         line_valid2,
  output logic         line_sof2,
  output logic         line_jc_valid2,
  output logic [3:0]   line_jc_ctx2,
  output logic [7:0]   line_jc_cm2,

  // line 3
  input  logic         line_fp3,
  output logic [127:0] line_data3,
  output logic         line_valid3,
  output logic         line_sof3,
  output logic         line_jc_valid3,
  output logic [3:0]   line_jc_ctx3,
  output logic [7:0]   line_jc_cm3,

  // register port
  input  logic         reg_req,
  input  logic         reg_write,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic         reg_ack,
  output logic [31:0]  reg_rdata,

  // scan
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [52:0]  scan_in,
  output logic [52:0]  scan_out
);

  // resets
  logic joint_rst_n;
  logic core_rst_sync_n;
  logic reg_rst_sync_n;
  logic handshake_rst_sync_n;

  assign joint_rst_n = core_rst_n & reg_rst_n;

  reset_sync u_core_reset (
    .clk         (core_clk),
    .async_rst_n (core_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (core_rst_sync_n)
  );

  // the register handshake is cleared from both sides by either reset
  reset_sync u_reg_reset (
    .clk         (reg_clk),
    .async_rst_n (joint_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (reg_rst_sync_n)
  );

  reset_sync u_handshake_reset (
    .clk         (core_clk),
    .async_rst_n (joint_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (handshake_rst_sync_n)
  );

  // core reset pipeline: a region under each partition, the centre and the register decoder
  logic [3:0] column_rst_n;
  logic [3:0] slice_rst_n;
  logic [3:0] engine_rst_n;
  logic [3:0] network_rst_n;
  logic       centre_rst_n;
  logic       decoder_rst_n;

  for (genvar region = 0; region < 4; region++) begin : g_reset_region
    reset_pipe #(
      .LOCAL (4)
    ) u_reset_pipe (
      .clk        (core_clk),
      .test_mode  (test_mode),
      .pin_rst_n  (core_rst_n),
      .sync_rst_n (core_rst_sync_n),
      .rst_n      ({network_rst_n[region], engine_rst_n[region], slice_rst_n[region], column_rst_n[region]})
    );
  end

  reset_pipe u_reset_centre (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .pin_rst_n  (core_rst_n),
    .sync_rst_n (core_rst_sync_n),
    .rst_n      (centre_rst_n)
  );

  reset_pipe u_reset_decoder (
    .clk        (core_clk),
    .test_mode  (test_mode),
    .pin_rst_n  (core_rst_n),
    .sync_rst_n (core_rst_sync_n),
    .rst_n      (decoder_rst_n)
  );

  // partition links
  logic [3:0]       gfp_valid;
  logic [3:0][63:0] gfp_data;
  logic [3:0][2:0]  gfp_lane;
  logic [3:0]       gfp_first;

  // partition configuration
  logic [3:0]       part_cfg_valid;
  logic [3:0]       part_cfg_write;
  logic [3:0][9:0]  part_cfg_addr;
  logic [3:0][31:0] part_cfg_wdata;
  logic [3:0]       part_cfg_ack;
  logic [3:0][31:0] part_cfg_rdata;

  client_partition u_partition0 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_clk     (rx_clk0),
    .rx_rst_n   (rx_rst_n0),
    .lane_data  (lane_data0),
    .lane_valid (lane_valid0),
    .gfp_valid  (gfp_valid[0]),
    .gfp_data   (gfp_data[0]),
    .gfp_lane   (gfp_lane[0]),
    .gfp_first  (gfp_first[0]),
    .gfp_last   (),
    .cfg_valid  (part_cfg_valid[0]),
    .cfg_write  (part_cfg_write[0]),
    .cfg_addr   (part_cfg_addr[0]),
    .cfg_wdata  (part_cfg_wdata[0]),
    .cfg_ack    (part_cfg_ack[0]),
    .cfg_rdata  (part_cfg_rdata[0]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[10:0]),
    .scan_out   (scan_out[10:0])
  );

  client_partition u_partition1 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_clk     (rx_clk1),
    .rx_rst_n   (rx_rst_n1),
    .lane_data  (lane_data1),
    .lane_valid (lane_valid1),
    .gfp_valid  (gfp_valid[1]),
    .gfp_data   (gfp_data[1]),
    .gfp_lane   (gfp_lane[1]),
    .gfp_first  (gfp_first[1]),
    .gfp_last   (),
    .cfg_valid  (part_cfg_valid[1]),
    .cfg_write  (part_cfg_write[1]),
    .cfg_addr   (part_cfg_addr[1]),
    .cfg_wdata  (part_cfg_wdata[1]),
    .cfg_ack    (part_cfg_ack[1]),
    .cfg_rdata  (part_cfg_rdata[1]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[21:11]),
    .scan_out   (scan_out[21:11])
  );

  client_partition u_partition2 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_clk     (rx_clk2),
    .rx_rst_n   (rx_rst_n2),
    .lane_data  (lane_data2),
    .lane_valid (lane_valid2),
    .gfp_valid  (gfp_valid[2]),
    .gfp_data   (gfp_data[2]),
    .gfp_lane   (gfp_lane[2]),
    .gfp_first  (gfp_first[2]),
    .gfp_last   (),
    .cfg_valid  (part_cfg_valid[2]),
    .cfg_write  (part_cfg_write[2]),
    .cfg_addr   (part_cfg_addr[2]),
    .cfg_wdata  (part_cfg_wdata[2]),
    .cfg_ack    (part_cfg_ack[2]),
    .cfg_rdata  (part_cfg_rdata[2]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[32:22]),
    .scan_out   (scan_out[32:22])
  );

  client_partition u_partition3 (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_clk     (rx_clk3),
    .rx_rst_n   (rx_rst_n3),
    .lane_data  (lane_data3),
    .lane_valid (lane_valid3),
    .gfp_valid  (gfp_valid[3]),
    .gfp_data   (gfp_data[3]),
    .gfp_lane   (gfp_lane[3]),
    .gfp_first  (gfp_first[3]),
    .gfp_last   (),
    .cfg_valid  (part_cfg_valid[3]),
    .cfg_write  (part_cfg_write[3]),
    .cfg_addr   (part_cfg_addr[3]),
    .cfg_wdata  (part_cfg_wdata[3]),
    .cfg_ack    (part_cfg_ack[3]),
    .cfg_rdata  (part_cfg_rdata[3]),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in[43:33]),
    .scan_out   (scan_out[43:33])
  );

  // chains are stitched after placement
  assign scan_out[52:44] = '0;

  // client buffers, one column under each partition
  logic [3:0]       read_valid;
  logic [3:0][2:0]  read_lane;
  logic [3:0][1:0]  read_engine;
  logic [3:0][3:0]  read_ctx;
  logic [3:0]       read_back;
  logic [3:0]       response_valid;
  logic [3:0][1:0]  response_engine;
  logic [3:0][3:0]  response_ctx;
  logic [3:0]       response_empty;
  logic [3:0][63:0] response_data;
  logic [3:0][7:0]  column_fill;
  logic [3:0]       client_read_valid;
  logic [3:0]       client_read_fill;
  logic [3:0][2:0]  client_read_lane;
  logic [3:0]       client_read_ack;
  logic [3:0][15:0] client_read_data;

  buffer_column u_column0 (
    .clk               (core_clk),
    .rst_n             (column_rst_n[0]),
    .scan_en           (scan_en),
    .gfp_valid         (gfp_valid[0]),
    .gfp_data          (gfp_data[0]),
    .gfp_lane          (gfp_lane[0]),
    .gfp_first         (gfp_first[0]),
    .read_valid        (read_valid[0]),
    .read_lane         (read_lane[0]),
    .read_engine       (read_engine[0]),
    .read_ctx          (read_ctx[0]),
    .read_back         (read_back[0]),
    .response_valid    (response_valid[0]),
    .response_engine   (response_engine[0]),
    .response_ctx      (response_ctx[0]),
    .response_empty    (response_empty[0]),
    .response_data     (response_data[0]),
    .fill_words        (column_fill[0]),
    .client_read_valid (client_read_valid[0]),
    .client_read_fill  (client_read_fill[0]),
    .client_read_lane  (client_read_lane[0]),
    .client_read_ack   (client_read_ack[0]),
    .client_read_data  (client_read_data[0])
  );

  buffer_column u_column1 (
    .clk               (core_clk),
    .rst_n             (column_rst_n[1]),
    .scan_en           (scan_en),
    .gfp_valid         (gfp_valid[1]),
    .gfp_data          (gfp_data[1]),
    .gfp_lane          (gfp_lane[1]),
    .gfp_first         (gfp_first[1]),
    .read_valid        (read_valid[1]),
    .read_lane         (read_lane[1]),
    .read_engine       (read_engine[1]),
    .read_ctx          (read_ctx[1]),
    .read_back         (read_back[1]),
    .response_valid    (response_valid[1]),
    .response_engine   (response_engine[1]),
    .response_ctx      (response_ctx[1]),
    .response_empty    (response_empty[1]),
    .response_data     (response_data[1]),
    .fill_words        (column_fill[1]),
    .client_read_valid (client_read_valid[1]),
    .client_read_fill  (client_read_fill[1]),
    .client_read_lane  (client_read_lane[1]),
    .client_read_ack   (client_read_ack[1]),
    .client_read_data  (client_read_data[1])
  );

  buffer_column u_column2 (
    .clk               (core_clk),
    .rst_n             (column_rst_n[2]),
    .scan_en           (scan_en),
    .gfp_valid         (gfp_valid[2]),
    .gfp_data          (gfp_data[2]),
    .gfp_lane          (gfp_lane[2]),
    .gfp_first         (gfp_first[2]),
    .read_valid        (read_valid[2]),
    .read_lane         (read_lane[2]),
    .read_engine       (read_engine[2]),
    .read_ctx          (read_ctx[2]),
    .read_back         (read_back[2]),
    .response_valid    (response_valid[2]),
    .response_engine   (response_engine[2]),
    .response_ctx      (response_ctx[2]),
    .response_empty    (response_empty[2]),
    .response_data     (response_data[2]),
    .fill_words        (column_fill[2]),
    .client_read_valid (client_read_valid[2]),
    .client_read_fill  (client_read_fill[2]),
    .client_read_lane  (client_read_lane[2]),
    .client_read_ack   (client_read_ack[2]),
    .client_read_data  (client_read_data[2])
  );

  buffer_column u_column3 (
    .clk               (core_clk),
    .rst_n             (column_rst_n[3]),
    .scan_en           (scan_en),
    .gfp_valid         (gfp_valid[3]),
    .gfp_data          (gfp_data[3]),
    .gfp_lane          (gfp_lane[3]),
    .gfp_first         (gfp_first[3]),
    .read_valid        (read_valid[3]),
    .read_lane         (read_lane[3]),
    .read_engine       (read_engine[3]),
    .read_ctx          (read_ctx[3]),
    .read_back         (read_back[3]),
    .response_valid    (response_valid[3]),
    .response_engine   (response_engine[3]),
    .response_ctx      (response_ctx[3]),
    .response_empty    (response_empty[3]),
    .response_data     (response_data[3]),
    .fill_words        (column_fill[3]),
    .client_read_valid (client_read_valid[3]),
    .client_read_fill  (client_read_fill[3]),
    .client_read_lane  (client_read_lane[3]),
    .client_read_ack   (client_read_ack[3]),
    .client_read_data  (client_read_data[3])
  );

  // refill reads
  logic [3:0]       req_valid;
  logic [3:0][4:0]  req_client;
  logic [3:0][3:0]  req_ctx;
  logic [3:0]       req_back;
  logic [3:0]       req_ready;
  logic [3:0]       rsp_valid;
  logic [3:0][3:0]  rsp_ctx;
  logic [3:0][63:0] rsp_data;
  logic [3:0]       rsp_empty;

  read_network u_read_network (
    .clk             (core_clk),
    .rst_n           (network_rst_n),
    .centre_rst_n    (centre_rst_n),
    .req_valid       (req_valid),
    .req_client      (req_client),
    .req_ctx         (req_ctx),
    .req_back        (req_back),
    .req_ready       (req_ready),
    .rsp_valid       (rsp_valid),
    .rsp_ctx         (rsp_ctx),
    .rsp_data        (rsp_data),
    .rsp_empty       (rsp_empty),
    .read_valid      (read_valid),
    .read_lane       (read_lane),
    .read_engine     (read_engine),
    .read_ctx        (read_ctx),
    .read_back       (read_back),
    .response_valid  (response_valid),
    .response_engine (response_engine),
    .response_ctx    (response_ctx),
    .response_empty  (response_empty),
    .response_data   (response_data)
  );

  // buffer fills for Cm
  logic [3:0]      fill_valid;
  logic [3:0][4:0] fill_client;
  logic [3:0][7:0] fill_words;

  fill_broadcast u_fill_broadcast (
    .clk          (core_clk),
    .rst_n        (network_rst_n),
    .centre_rst_n (centre_rst_n),
    .column_fill  (column_fill),
    .fill_valid   (fill_valid),
    .fill_client  (fill_client),
    .fill_words   (fill_words)
  );

  // engine configuration
  logic [3:0]       engine_cfg_valid;
  logic [3:0]       engine_cfg_write;
  logic [3:0][7:0]  engine_cfg_addr;
  logic [3:0][31:0] engine_cfg_wdata;
  logic [3:0]       engine_cfg_ack;
  logic [3:0][31:0] engine_cfg_rdata;

  gmp_engine u_engine0 (
    .clk           (core_clk),
    .rst_n         (engine_rst_n[0]),
    .line_fp       (line_fp0),
    .line_data     (line_data0),
    .line_valid    (line_valid0),
    .line_sof      (line_sof0),
    .line_jc_valid (line_jc_valid0),
    .line_jc_ctx   (line_jc_ctx0),
    .line_jc_cm    (line_jc_cm0),
    .cfg_valid     (engine_cfg_valid[0]),
    .cfg_write     (engine_cfg_write[0]),
    .cfg_addr      (engine_cfg_addr[0]),
    .cfg_wdata     (engine_cfg_wdata[0]),
    .cfg_ack       (engine_cfg_ack[0]),
    .cfg_rdata     (engine_cfg_rdata[0]),
    .fill_valid    (fill_valid[0]),
    .fill_client   (fill_client[0]),
    .fill_words    (fill_words[0]),
    .req_valid     (req_valid[0]),
    .req_client    (req_client[0]),
    .req_ctx       (req_ctx[0]),
    .req_back      (req_back[0]),
    .req_ready     (req_ready[0]),
    .rsp_valid     (rsp_valid[0]),
    .rsp_ctx       (rsp_ctx[0]),
    .rsp_data      (rsp_data[0]),
    .rsp_empty     (rsp_empty[0])
  );

  gmp_engine u_engine1 (
    .clk           (core_clk),
    .rst_n         (engine_rst_n[1]),
    .line_fp       (line_fp1),
    .line_data     (line_data1),
    .line_valid    (line_valid1),
    .line_sof      (line_sof1),
    .line_jc_valid (line_jc_valid1),
    .line_jc_ctx   (line_jc_ctx1),
    .line_jc_cm    (line_jc_cm1),
    .cfg_valid     (engine_cfg_valid[1]),
    .cfg_write     (engine_cfg_write[1]),
    .cfg_addr      (engine_cfg_addr[1]),
    .cfg_wdata     (engine_cfg_wdata[1]),
    .cfg_ack       (engine_cfg_ack[1]),
    .cfg_rdata     (engine_cfg_rdata[1]),
    .fill_valid    (fill_valid[1]),
    .fill_client   (fill_client[1]),
    .fill_words    (fill_words[1]),
    .req_valid     (req_valid[1]),
    .req_client    (req_client[1]),
    .req_ctx       (req_ctx[1]),
    .req_back      (req_back[1]),
    .req_ready     (req_ready[1]),
    .rsp_valid     (rsp_valid[1]),
    .rsp_ctx       (rsp_ctx[1]),
    .rsp_data      (rsp_data[1]),
    .rsp_empty     (rsp_empty[1])
  );

  gmp_engine u_engine2 (
    .clk           (core_clk),
    .rst_n         (engine_rst_n[2]),
    .line_fp       (line_fp2),
    .line_data     (line_data2),
    .line_valid    (line_valid2),
    .line_sof      (line_sof2),
    .line_jc_valid (line_jc_valid2),
    .line_jc_ctx   (line_jc_ctx2),
    .line_jc_cm    (line_jc_cm2),
    .cfg_valid     (engine_cfg_valid[2]),
    .cfg_write     (engine_cfg_write[2]),
    .cfg_addr      (engine_cfg_addr[2]),
    .cfg_wdata     (engine_cfg_wdata[2]),
    .cfg_ack       (engine_cfg_ack[2]),
    .cfg_rdata     (engine_cfg_rdata[2]),
    .fill_valid    (fill_valid[2]),
    .fill_client   (fill_client[2]),
    .fill_words    (fill_words[2]),
    .req_valid     (req_valid[2]),
    .req_client    (req_client[2]),
    .req_ctx       (req_ctx[2]),
    .req_back      (req_back[2]),
    .req_ready     (req_ready[2]),
    .rsp_valid     (rsp_valid[2]),
    .rsp_ctx       (rsp_ctx[2]),
    .rsp_data      (rsp_data[2]),
    .rsp_empty     (rsp_empty[2])
  );

  gmp_engine u_engine3 (
    .clk           (core_clk),
    .rst_n         (engine_rst_n[3]),
    .line_fp       (line_fp3),
    .line_data     (line_data3),
    .line_valid    (line_valid3),
    .line_sof      (line_sof3),
    .line_jc_valid (line_jc_valid3),
    .line_jc_ctx   (line_jc_ctx3),
    .line_jc_cm    (line_jc_cm3),
    .cfg_valid     (engine_cfg_valid[3]),
    .cfg_write     (engine_cfg_write[3]),
    .cfg_addr      (engine_cfg_addr[3]),
    .cfg_wdata     (engine_cfg_wdata[3]),
    .cfg_ack       (engine_cfg_ack[3]),
    .cfg_rdata     (engine_cfg_rdata[3]),
    .fill_valid    (fill_valid[3]),
    .fill_client   (fill_client[3]),
    .fill_words    (fill_words[3]),
    .req_valid     (req_valid[3]),
    .req_client    (req_client[3]),
    .req_ctx       (req_ctx[3]),
    .req_back      (req_back[3]),
    .req_ready     (req_ready[3]),
    .rsp_valid     (rsp_valid[3]),
    .rsp_ctx       (rsp_ctx[3]),
    .rsp_data      (rsp_data[3]),
    .rsp_empty     (rsp_empty[3])
  );

  // register port
  logic        access_start;
  logic        access_write;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        access_ready;
  logic        access_done;
  logic [31:0] access_rdata;

  register_port u_register_port (
    .reg_clk         (reg_clk),
    .reg_rst_n       (reg_rst_sync_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .core_clk        (core_clk),
    .handshake_rst_n (handshake_rst_sync_n),
    .access_start    (access_start),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .access_ready    (access_ready),
    .access_done     (access_done),
    .access_rdata    (access_rdata)
  );

  // configuration bus from west to east, entry k feeding slice k
  logic [3:0]       bus_valid;
  logic [3:0][1:0]  bus_target;
  logic [3:0][1:0]  bus_index;
  logic [3:0]       bus_write;
  logic [3:0][9:0]  bus_addr;
  logic [3:0][31:0] bus_wdata;
  logic [4:0]       bus_ack;
  logic [4:0][31:0] bus_rdata;

  // requests leaving slice k eastwards, answers coming back to it
  logic [2:0]       east_valid;
  logic [2:0][1:0]  east_target;
  logic [2:0][1:0]  east_index;
  logic [2:0]       east_write;
  logic [2:0][9:0]  east_addr;
  logic [2:0][31:0] east_wdata;
  logic [2:0]       east_ack;
  logic [2:0][31:0] east_rdata;

  // the slices stand a column apart, so a register halfway splits each wire both ways
  for (genvar gap = 0; gap < 3; gap++) begin : g_bus_gap
    register_slice #(
      .WIDTH (47)
    ) u_request_hop (
      .clk       (core_clk),
      .rst_n     (slice_rst_n[gap + 1]),
      .in_valid  (east_valid[gap]),
      .in_data   ({east_target[gap], east_index[gap], east_write[gap], east_addr[gap], east_wdata[gap]}),
      .out_valid (bus_valid[gap + 1]),
      .out_data  ({bus_target[gap + 1], bus_index[gap + 1], bus_write[gap + 1], bus_addr[gap + 1], bus_wdata[gap + 1]})
    );

    // read data is 0 whenever its acknowledge is, so it can pass unqualified
    register_slice #(
      .WIDTH (32)
    ) u_answer_hop (
      .clk       (core_clk),
      .rst_n     (slice_rst_n[gap + 1]),
      .in_valid  (bus_ack[gap + 1]),
      .in_data   (bus_rdata[gap + 1]),
      .out_valid (east_ack[gap]),
      .out_data  (east_rdata[gap])
    );
  end

  register_decoder u_register_decoder (
    .clk          (core_clk),
    .rst_n        (decoder_rst_n),
    .access_start (access_start),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_ready (access_ready),
    .access_done  (access_done),
    .access_rdata (access_rdata),
    .bus_valid    (bus_valid[0]),
    .bus_target   (bus_target[0]),
    .bus_index    (bus_index[0]),
    .bus_write    (bus_write[0]),
    .bus_addr     (bus_addr[0]),
    .bus_wdata    (bus_wdata[0]),
    .bus_ack      (bus_ack[0]),
    .bus_rdata    (bus_rdata[0])
  );

  config_slice #(
    .INDEX (2'd0)
  ) u_config_slice0 (
    .clk               (core_clk),
    .rst_n             (slice_rst_n[0]),
    .in_valid          (bus_valid[0]),
    .in_target         (bus_target[0]),
    .in_index          (bus_index[0]),
    .in_write          (bus_write[0]),
    .in_addr           (bus_addr[0]),
    .in_wdata          (bus_wdata[0]),
    .out_ack           (bus_ack[0]),
    .out_rdata         (bus_rdata[0]),
    .east_valid        (east_valid[0]),
    .east_target       (east_target[0]),
    .east_index        (east_index[0]),
    .east_write        (east_write[0]),
    .east_addr         (east_addr[0]),
    .east_wdata        (east_wdata[0]),
    .east_ack          (east_ack[0]),
    .east_rdata        (east_rdata[0]),
    .part_cfg_valid    (part_cfg_valid[0]),
    .part_cfg_write    (part_cfg_write[0]),
    .part_cfg_addr     (part_cfg_addr[0]),
    .part_cfg_wdata    (part_cfg_wdata[0]),
    .part_cfg_ack      (part_cfg_ack[0]),
    .part_cfg_rdata    (part_cfg_rdata[0]),
    .engine_cfg_valid  (engine_cfg_valid[0]),
    .engine_cfg_write  (engine_cfg_write[0]),
    .engine_cfg_addr   (engine_cfg_addr[0]),
    .engine_cfg_wdata  (engine_cfg_wdata[0]),
    .engine_cfg_ack    (engine_cfg_ack[0]),
    .engine_cfg_rdata  (engine_cfg_rdata[0]),
    .client_read_valid (client_read_valid[0]),
    .client_read_fill  (client_read_fill[0]),
    .client_read_lane  (client_read_lane[0]),
    .client_read_ack   (client_read_ack[0]),
    .client_read_data  (client_read_data[0])
  );

  config_slice #(
    .INDEX (2'd1)
  ) u_config_slice1 (
    .clk               (core_clk),
    .rst_n             (slice_rst_n[1]),
    .in_valid          (bus_valid[1]),
    .in_target         (bus_target[1]),
    .in_index          (bus_index[1]),
    .in_write          (bus_write[1]),
    .in_addr           (bus_addr[1]),
    .in_wdata          (bus_wdata[1]),
    .out_ack           (bus_ack[1]),
    .out_rdata         (bus_rdata[1]),
    .east_valid        (east_valid[1]),
    .east_target       (east_target[1]),
    .east_index        (east_index[1]),
    .east_write        (east_write[1]),
    .east_addr         (east_addr[1]),
    .east_wdata        (east_wdata[1]),
    .east_ack          (east_ack[1]),
    .east_rdata        (east_rdata[1]),
    .part_cfg_valid    (part_cfg_valid[1]),
    .part_cfg_write    (part_cfg_write[1]),
    .part_cfg_addr     (part_cfg_addr[1]),
    .part_cfg_wdata    (part_cfg_wdata[1]),
    .part_cfg_ack      (part_cfg_ack[1]),
    .part_cfg_rdata    (part_cfg_rdata[1]),
    .engine_cfg_valid  (engine_cfg_valid[1]),
    .engine_cfg_write  (engine_cfg_write[1]),
    .engine_cfg_addr   (engine_cfg_addr[1]),
    .engine_cfg_wdata  (engine_cfg_wdata[1]),
    .engine_cfg_ack    (engine_cfg_ack[1]),
    .engine_cfg_rdata  (engine_cfg_rdata[1]),
    .client_read_valid (client_read_valid[1]),
    .client_read_fill  (client_read_fill[1]),
    .client_read_lane  (client_read_lane[1]),
    .client_read_ack   (client_read_ack[1]),
    .client_read_data  (client_read_data[1])
  );

  config_slice #(
    .INDEX (2'd2)
  ) u_config_slice2 (
    .clk               (core_clk),
    .rst_n             (slice_rst_n[2]),
    .in_valid          (bus_valid[2]),
    .in_target         (bus_target[2]),
    .in_index          (bus_index[2]),
    .in_write          (bus_write[2]),
    .in_addr           (bus_addr[2]),
    .in_wdata          (bus_wdata[2]),
    .out_ack           (bus_ack[2]),
    .out_rdata         (bus_rdata[2]),
    .east_valid        (east_valid[2]),
    .east_target       (east_target[2]),
    .east_index        (east_index[2]),
    .east_write        (east_write[2]),
    .east_addr         (east_addr[2]),
    .east_wdata        (east_wdata[2]),
    .east_ack          (east_ack[2]),
    .east_rdata        (east_rdata[2]),
    .part_cfg_valid    (part_cfg_valid[2]),
    .part_cfg_write    (part_cfg_write[2]),
    .part_cfg_addr     (part_cfg_addr[2]),
    .part_cfg_wdata    (part_cfg_wdata[2]),
    .part_cfg_ack      (part_cfg_ack[2]),
    .part_cfg_rdata    (part_cfg_rdata[2]),
    .engine_cfg_valid  (engine_cfg_valid[2]),
    .engine_cfg_write  (engine_cfg_write[2]),
    .engine_cfg_addr   (engine_cfg_addr[2]),
    .engine_cfg_wdata  (engine_cfg_wdata[2]),
    .engine_cfg_ack    (engine_cfg_ack[2]),
    .engine_cfg_rdata  (engine_cfg_rdata[2]),
    .client_read_valid (client_read_valid[2]),
    .client_read_fill  (client_read_fill[2]),
    .client_read_lane  (client_read_lane[2]),
    .client_read_ack   (client_read_ack[2]),
    .client_read_data  (client_read_data[2])
  );

  config_slice #(
    .INDEX (2'd3)
  ) u_config_slice3 (
    .clk               (core_clk),
    .rst_n             (slice_rst_n[3]),
    .in_valid          (bus_valid[3]),
    .in_target         (bus_target[3]),
    .in_index          (bus_index[3]),
    .in_write          (bus_write[3]),
    .in_addr           (bus_addr[3]),
    .in_wdata          (bus_wdata[3]),
    .out_ack           (bus_ack[3]),
    .out_rdata         (bus_rdata[3]),
    .east_valid        (),
    .east_target       (),
    .east_index        (),
    .east_write        (),
    .east_addr         (),
    .east_wdata        (),
    .east_ack          (bus_ack[4]),
    .east_rdata        (bus_rdata[4]),
    .part_cfg_valid    (part_cfg_valid[3]),
    .part_cfg_write    (part_cfg_write[3]),
    .part_cfg_addr     (part_cfg_addr[3]),
    .part_cfg_wdata    (part_cfg_wdata[3]),
    .part_cfg_ack      (part_cfg_ack[3]),
    .part_cfg_rdata    (part_cfg_rdata[3]),
    .engine_cfg_valid  (engine_cfg_valid[3]),
    .engine_cfg_write  (engine_cfg_write[3]),
    .engine_cfg_addr   (engine_cfg_addr[3]),
    .engine_cfg_wdata  (engine_cfg_wdata[3]),
    .engine_cfg_ack    (engine_cfg_ack[3]),
    .engine_cfg_rdata  (engine_cfg_rdata[3]),
    .client_read_valid (client_read_valid[3]),
    .client_read_fill  (client_read_fill[3]),
    .client_read_lane  (client_read_lane[3]),
    .client_read_ack   (client_read_ack[3]),
    .client_read_data  (client_read_data[3])
  );

  // nothing lies east of the last slice
  assign bus_ack[4]   = 1'b0;
  assign bus_rdata[4] = '0;

endmodule
