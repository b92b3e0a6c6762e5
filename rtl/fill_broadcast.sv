module fill_broadcast (
  input  logic            clk,

  // one reset by engine position, one for the centre between columns 1 and 2
  input  logic [3:0]      rst_n,
  input  logic            centre_rst_n,

  // each column's fill register, for lane client[2:0] of the cycle before
  input  logic [3:0][7:0] column_fill,

  // to the engines
  output logic [3:0]      fill_valid,
  output logic [3:0][4:0] fill_client,
  output logic [3:0][7:0] fill_words
);

  // client count, in step with the columns' own lane counts
  logic [4:0] client;

  always_ff @(posedge clk) begin
    if (!centre_rst_n) begin
      client <= '0;
    end else begin
      client <= client + 5'd1;
    end
  end

  // two slices from the columns to the centre, client number alongside
  logic            sampled_valid;
  logic [4:0]      sampled_client;
  logic            passed_valid;
  logic [36:0]     passed_data;
  logic            arrived_valid;
  logic [4:0]      arrived_client;
  logic [3:0][7:0] arrived_fill;

  always_ff @(posedge clk) begin
    if (!centre_rst_n) begin
      sampled_valid <= 1'b0;
    end else begin
      sampled_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    sampled_client <= client;
  end

  register_slice #(
    .WIDTH (37)
  ) u_column_hop (
    .clk       (clk),
    .rst_n     (centre_rst_n),
    .in_valid  (sampled_valid),
    .in_data   ({sampled_client, column_fill}),
    .out_valid (passed_valid),
    .out_data  (passed_data)
  );

  register_slice #(
    .WIDTH (37)
  ) u_centre_hop (
    .clk       (clk),
    .rst_n     (centre_rst_n),
    .in_valid  (passed_valid),
    .in_data   (passed_data),
    .out_valid (arrived_valid),
    .out_data  ({arrived_client, arrived_fill})
  );

  // select the client's column
  logic       selected_valid;
  logic [4:0] selected_client;
  logic [7:0] selected_fill;

  always_ff @(posedge clk) begin
    if (!centre_rst_n) begin
      selected_valid <= 1'b0;
    end else begin
      selected_valid <= arrived_valid;
    end
  end

  always_ff @(posedge clk) begin
    selected_client <= arrived_client;
    selected_fill   <= arrived_fill[arrived_client[4:3]];
  end

  // two slices out to each engine
  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    logic        middle_valid;
    logic [12:0] middle_data;

    register_slice #(
      .WIDTH (13)
    ) u_middle_hop (
      .clk       (clk),
      .rst_n     (rst_n[engine]),
      .in_valid  (selected_valid),
      .in_data   ({selected_client, selected_fill}),
      .out_valid (middle_valid),
      .out_data  (middle_data)
    );

    register_slice #(
      .WIDTH (13)
    ) u_engine_hop (
      .clk       (clk),
      .rst_n     (rst_n[engine]),
      .in_valid  (middle_valid),
      .in_data   (middle_data),
      .out_valid (fill_valid[engine]),
      .out_data  ({fill_client[engine], fill_words[engine]})
    );
  end

endmodule
