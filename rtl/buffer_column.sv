module buffer_column (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // link from the partition above
  input  logic        gfp_valid,
  input  logic [63:0] gfp_data,
  input  logic [2:0]  gfp_lane,
  input  logic        gfp_first,

  // refill reads from the read network
  input  logic        read_valid,
  input  logic [2:0]  read_lane,
  input  logic [1:0]  read_engine,
  input  logic [3:0]  read_ctx,
  input  logic        read_back,
  output logic        response_valid,
  output logic [1:0]  response_engine,
  output logic [3:0]  response_ctx,
  output logic        response_empty,
  output logic [63:0] response_data,

  // one lane's fill a cycle, lanes in turn
  output logic [7:0]  fill_words,

  // CLIENT_DROP and CLIENT_FILL reads
  input  logic        client_read_valid,
  input  logic        client_read_fill,
  input  logic [2:0]  client_read_lane,
  output logic        client_read_ack,
  output logic [15:0] client_read_data
);

  logic [6:0]  write_pointer [8];
  logic [6:0]  read_pointer [8];
  logic [7:0]  dropping;
  logic [15:0] drop_count [8];

  // Each lane keeps its fill and an empty flag beside the pointers, so that no
  // lane select is followed by arithmetic.
  logic [7:0] fill [8];
  logic [7:0] empty;
  logic [7:0] full;
  logic [7:0] half;

  // Words behind the read pointer that were read in order, up to 31 a lane,
  // and none while the fill is 64 or more. A back step is refused where the
  // count is 0. The link reaches a word j behind the read pointer only at a
  // fill of 128 - j, so every counted word is intact, and a re-centre, which
  // needs a full buffer, finds the count at 0.
  logic [4:0] behind [8];

  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      full[lane] = fill[lane][7];
      half[lane] = fill[lane][7] | fill[lane][6];
    end
  end

  // link register, lane decoded on the way in
  logic        link_valid;
  logic [63:0] link_data;
  logic [7:0]  link_select;
  logic        link_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_valid <= 1'b0;
    end else begin
      link_valid <= gfp_valid;
    end
  end

  always_ff @(posedge clk) begin
    link_data   <= gfp_data;
    link_select <= 8'b1 << gfp_lane;
    link_first  <= gfp_first;
  end

  // write decision
  logic [6:0]  link_write_pointer;
  logic [6:0]  link_read_pointer;
  logic [15:0] link_drop_count;
  logic        link_half;
  logic [6:0]  recentre_pointer;
  logic [7:0]  takes;
  logic [7:0]  accept_lane;
  logic [7:0]  drop_lane;
  logic [7:0]  recentre_lane;

  always_comb begin
    link_write_pointer = '0;
    link_read_pointer  = '0;
    link_drop_count    = '0;
    for (int lane = 0; lane < 8; lane++) begin
      link_write_pointer = link_write_pointer | (write_pointer[lane] & {7{link_select[lane]}});
      link_read_pointer  = link_read_pointer | (read_pointer[lane] & {7{link_select[lane]}});
      link_drop_count    = link_drop_count | (drop_count[lane] & {16{link_select[lane]}});
    end
  end

  // every lane judges the word as if it were its own, and the lane select comes last
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      takes[lane] = dropping[lane] ? link_first : !full[lane];
    end
  end

  assign accept_lane   = link_select & takes & {8{link_valid}};
  assign drop_lane     = link_select & ~takes & {8{link_valid}};
  assign recentre_lane = link_select & dropping & {8{link_valid & link_first}};
  assign link_half     = (half & link_select) != '0;

  // 64 words forward, but never past the write pointer if the buffer ran low while dropping
  assign recentre_pointer = link_half ? {~link_read_pointer[6], link_read_pointer[5:0]} : link_write_pointer;

  // write register, broadcast to the column
  logic [7:0]  write_enable;
  logic [6:0]  write_address;
  logic [63:0] write_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_enable <= '0;
    end else begin
      write_enable <= accept_lane;
    end
  end

  always_ff @(posedge clk) begin
    write_address <= link_write_pointer;
    write_data    <= link_data;
  end

  // read request register, lane decoded on the way in
  logic       request_valid;
  logic [7:0] request_select;
  logic [1:0] request_engine;
  logic [3:0] request_ctx;
  logic       request_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    request_select <= 8'b1 << read_lane;
    request_engine <= read_engine;
    request_ctx    <= read_ctx;
    request_back   <= read_back;
  end

  // read decision
  // A read that meets a re-centre of its own client answers empty, because the
  // re-centred slot can be written on the same edge that the SRAM would read it.
  logic [6:0] request_read_pointer;
  logic [4:0] request_behind;
  logic [7:0] hit_lane;
  logic [7:0] back_lane;

  always_comb begin
    request_read_pointer = '0;
    request_behind       = '0;
    for (int lane = 0; lane < 8; lane++) begin
      request_read_pointer = request_read_pointer | (read_pointer[lane] & {7{request_select[lane]}});
      request_behind       = request_behind | (behind[lane] & {5{request_select[lane]}});
    end
  end

  assign hit_lane  = request_select & ~empty & ~recentre_lane & {8{request_valid & !request_back}};
  assign back_lane = request_select & ~recentre_lane & {8{request_valid & request_back & (request_behind != '0)}};

  // SRAM address and clock enables
  logic [7:0] read_enable;
  logic [6:0] read_address;
  logic       issue_valid;
  logic [1:0] issue_engine;
  logic [3:0] issue_ctx;
  logic       issue_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable <= '0;
      issue_valid <= 1'b0;
      issue_back  <= 1'b0;
    end else begin
      read_enable <= hit_lane;
      issue_valid <= request_valid;
      issue_back  <= back_lane != '0;
    end
  end

  always_ff @(posedge clk) begin
    read_address <= request_read_pointer;
    issue_engine <= request_engine;
    issue_ctx    <= request_ctx;
  end

  // SRAM read edge
  logic [7:0] read_select;
  logic       select_valid;
  logic [1:0] select_engine;
  logic [3:0] select_ctx;
  logic       select_back;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_select  <= '0;
      select_valid <= 1'b0;
      select_back  <= 1'b0;
    end else begin
      read_select  <= read_enable;
      select_valid <= issue_valid;
      select_back  <= issue_back;
    end
  end

  always_ff @(posedge clk) begin
    select_engine <= issue_engine;
    select_ctx    <= issue_ctx;
  end

  // client SRAMs
  logic [63:0] read_data [8];

  for (genvar lane = 0; lane < 8; lane++) begin : g_lane
    client_sram u_sram (
      .clk           (clk),
      .scan_en       (scan_en),
      .write_enable  (write_enable[lane]),
      .write_address (write_address),
      .write_data    (write_data),
      .read_enable   (read_enable[lane]),
      .read_address  (read_address),
      .read_data     (read_data[lane])
    );
  end

  // 8:1 select, all zero on an empty answer and on a back step, which
  // answers empty only when refused
  logic [63:0] selected_data;

  always_comb begin
    selected_data = '0;
    for (int lane = 0; lane < 8; lane++) begin
      selected_data = selected_data | (read_data[lane] & {64{read_select[lane]}});
    end
  end

  // read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      response_valid <= 1'b0;
    end else begin
      response_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    response_data   <= selected_data;
    response_engine <= select_engine;
    response_ctx    <= select_ctx;
    response_empty  <= (read_select == '0) && !select_back;
  end

  // pointers and drop state
  // Only the link lane can write or drop and only the request lane can read
  // in a cycle, so one incrementer of each kind serves the eight lanes.
  logic [6:0]  next_write_pointer;
  logic [6:0]  next_read_pointer;
  logic [6:0]  previous_read_pointer;
  logic [4:0]  behind_up;
  logic [4:0]  behind_down;
  logic [15:0] next_drop_count;
  logic [7:0]  drop_clear;

  assign next_write_pointer    = link_write_pointer + 7'd1;
  assign next_read_pointer     = request_read_pointer + 7'd1;
  assign previous_read_pointer = request_read_pointer - 7'd1;
  assign behind_up             = (request_behind == 5'd31) ? request_behind : request_behind + 5'd1;
  assign behind_down           = request_behind - 5'd1;
  assign next_drop_count       = (link_drop_count == 16'hFFFF) ? link_drop_count : link_drop_count + 16'd1;
  assign drop_clear            = (8'b1 << client_read_lane) & {8{client_read_valid & !client_read_fill}};

  for (genvar lane = 0; lane < 8; lane++) begin : g_state
    logic [7:0] fill_up;
    logic [7:0] fill_down;
    logic [7:0] fill_recentred;
    logic [7:0] fill_two;

    // each lane counts its own fill, and the word that re-centres is counted too
    assign fill_up        = fill[lane] + 8'd1;
    assign fill_two       = fill[lane] + 8'd2;
    assign fill_down      = fill[lane] - 8'd1;
    assign fill_recentred = half[lane] ? fill_up - 8'd64 : 8'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[lane] <= '0;
        read_pointer[lane]  <= '0;
        behind[lane]        <= '0;
        fill[lane]          <= '0;
        empty[lane]         <= 1'b1;
        dropping[lane]      <= 1'b0;
        drop_count[lane]    <= '0;
      end else begin
        if (accept_lane[lane]) begin
          write_pointer[lane] <= next_write_pointer;
        end

        if (recentre_lane[lane]) begin
          read_pointer[lane] <= recentre_pointer;
        end else if (hit_lane[lane]) begin
          read_pointer[lane] <= next_read_pointer;
        end else if (back_lane[lane]) begin
          read_pointer[lane] <= previous_read_pointer;
        end

        if (recentre_lane[lane] || half[lane]) begin
          behind[lane] <= '0;
        end else if (hit_lane[lane]) begin
          behind[lane] <= behind_up;
        end else if (back_lane[lane]) begin
          behind[lane] <= behind_down;
        end

        // a write and a read of one lane in one cycle leave its fill as it was
        if (recentre_lane[lane]) begin
          fill[lane]  <= fill_recentred;
          empty[lane] <= 1'b0;
        end else if (accept_lane[lane] && back_lane[lane]) begin
          fill[lane]  <= fill_two;
          empty[lane] <= 1'b0;
        end else if ((accept_lane[lane] || back_lane[lane]) && !hit_lane[lane]) begin
          fill[lane]  <= fill_up;
          empty[lane] <= 1'b0;
        end else if (hit_lane[lane] && !accept_lane[lane]) begin
          fill[lane]  <= fill_down;
          empty[lane] <= fill[lane] == 8'd1;
        end

        if (link_select[lane] && link_valid) begin
          dropping[lane] <= !takes[lane];
        end

        // a read in the cycle of a drop returns the old count and keeps the new drop
        if (drop_clear[lane] & drop_lane[lane]) begin
          drop_count[lane] <= 16'd1;
        end else if (drop_clear[lane]) begin
          drop_count[lane] <= '0;
        end else if (drop_lane[lane]) begin
          drop_count[lane] <= next_drop_count;
        end
      end
    end
  end

  // fill of one lane a cycle, in step with the fill broadcast's client count
  logic [2:0] fill_lane;
  logic [2:0] fill_words_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_lane <= '0;
    end else begin
      fill_lane <= fill_lane + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    fill_words      <= fill[fill_lane];
    fill_words_lane <= fill_lane;
  end

  // counter reads answer at once, fill reads when their lane's fill comes round
  logic       fill_pending;
  logic [2:0] fill_pending_lane;
  logic       fill_ready;

  assign fill_ready = fill_pending && fill_words_lane == fill_pending_lane;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending    <= 1'b0;
      client_read_ack <= 1'b0;
    end else begin
      if (client_read_valid & client_read_fill) begin
        fill_pending <= 1'b1;
      end else if (fill_ready) begin
        fill_pending <= 1'b0;
      end
      client_read_ack <= (client_read_valid & !client_read_fill) | fill_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (client_read_valid) begin
      fill_pending_lane <= client_read_lane;
    end
    if (fill_ready) begin
      client_read_data <= {8'd0, fill_words};
    end else begin
      client_read_data <= drop_count[client_read_lane];
    end
  end

endmodule
