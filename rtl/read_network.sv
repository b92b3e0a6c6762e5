module read_network #(
  // credits by engine and column: one comes back six cycles after its request
  // at the earliest, and the seventh covers the wait in a queue while the
  // arrival masks hold a request
  parameter int CREDITS = 7
) (
  input  logic             clk,

  // one reset by column position, one for the scheduler between columns 1 and 2
  input  logic [3:0]       rst_n,
  input  logic             centre_rst_n,

  // engines
  input  logic [3:0]       req_valid,
  input  logic [3:0][4:0]  req_client,
  input  logic [3:0][3:0]  req_ctx,
  input  logic [3:0]       req_back,
  output logic [3:0]       req_ready,
  output logic [3:0]       rsp_valid,
  output logic [3:0][3:0]  rsp_ctx,
  output logic [3:0][63:0] rsp_data,
  output logic [3:0]       rsp_empty,

  // columns
  output logic [3:0]       read_valid,
  output logic [3:0][2:0]  read_lane,
  output logic [3:0][1:0]  read_engine,
  output logic [3:0][3:0]  read_ctx,
  output logic [3:0]       read_back,
  input  logic [3:0]       response_valid,
  input  logic [3:0][1:0]  response_engine,
  input  logic [3:0][3:0]  response_ctx,
  input  logic [3:0]       response_empty,
  input  logic [3:0][63:0] response_data
);

  // response lines: one a column, two registers for every column passed
  logic        line_valid [4][4];
  logic [70:0] line_data [4][4];

  for (genvar column = 0; column < 4; column++) begin : g_line
    for (genvar position = 0; position < 4; position++) begin : g_position
      if (position == column) begin : g_source
        assign line_valid[column][position] = response_valid[column];
        assign line_data[column][position]  = {response_engine[column], response_ctx[column], response_empty[column], response_data[column]};
      end else begin : g_pass
        localparam int FROM = (position > column) ? position - 1 : position + 1;

        logic        halfway_valid;
        logic [70:0] halfway_data;

        register_slice #(
          .WIDTH (71)
        ) u_halfway (
          .clk       (clk),
          .rst_n     (rst_n[position]),
          .in_valid  (line_valid[column][FROM]),
          .in_data   (line_data[column][FROM]),
          .out_valid (halfway_valid),
          .out_data  (halfway_data)
        );

        register_slice #(
          .WIDTH (71)
        ) u_hop (
          .clk       (clk),
          .rst_n     (rst_n[position]),
          .in_valid  (halfway_valid),
          .in_data   (halfway_data),
          .out_valid (line_valid[column][position]),
          .out_data  (line_data[column][position])
        );
      end
    end
  end

  // engine ports and request slices towards the scheduler
  logic [3:0]      port_request_valid;
  logic [3:0][9:0] port_request_data;
  logic [3:0]      queued_valid;
  logic [3:0][9:0] queued_data;
  logic [3:0][3:0] freed;
  logic [3:0][3:0] returned;

  for (genvar engine = 0; engine < 4; engine++) begin : g_engine
    logic [3:0]       tap_valid;
    logic [3:0][1:0]  tap_engine;
    logic [3:0][3:0]  tap_ctx;
    logic [3:0]       tap_empty;
    logic [3:0][63:0] tap_data;

    for (genvar column = 0; column < 4; column++) begin : g_tap
      assign tap_valid[column]  = line_valid[column][engine];
      assign tap_engine[column] = line_data[column][engine][70:69];
      assign tap_ctx[column]    = line_data[column][engine][68:65];
      assign tap_empty[column]  = line_data[column][engine][64];
      assign tap_data[column]   = line_data[column][engine][63:0];
    end

    read_port #(
      .ENGINE  (engine),
      .CREDITS (CREDITS)
    ) u_port (
      .clk           (clk),
      .rst_n         (rst_n[engine]),
      .req_valid     (req_valid[engine]),
      .req_client    (req_client[engine]),
      .req_ctx       (req_ctx[engine]),
      .req_back      (req_back[engine]),
      .req_ready     (req_ready[engine]),
      .rsp_valid     (rsp_valid[engine]),
      .rsp_ctx       (rsp_ctx[engine]),
      .rsp_data      (rsp_data[engine]),
      .rsp_empty     (rsp_empty[engine]),
      .request_valid (port_request_valid[engine]),
      .request_data  (port_request_data[engine]),
      .credit_return (returned[engine]),
      .tap_valid     (tap_valid),
      .tap_engine    (tap_engine),
      .tap_ctx       (tap_ctx),
      .tap_empty     (tap_empty),
      .tap_data      (tap_data)
    );

    register_slice #(
      .WIDTH (10)
    ) u_request_hop (
      .clk       (clk),
      .rst_n     (rst_n[engine]),
      .in_valid  (port_request_valid[engine]),
      .in_data   (port_request_data[engine]),
      .out_valid (queued_valid[engine]),
      .out_data  (queued_data[engine])
    );

    // credits return through one slice, as the requests came
    always_ff @(posedge clk) begin
      if (!rst_n[engine]) begin
        returned[engine] <= '0;
      end else begin
        returned[engine] <= freed[engine];
      end
    end
  end

  // scheduler, central between columns 1 and 2
  logic [3:0]      grant_valid;
  logic [3:0][9:0] grant_data;

  read_scheduler #(
    .CREDITS    (CREDITS),
    .HOP_STAGES (2)
  ) u_scheduler (
    .clk           (clk),
    .rst_n         (centre_rst_n),
    .request_valid (queued_valid),
    .request_data  (queued_data),
    .grant_valid   (grant_valid),
    .grant_data    (grant_data),
    .freed         (freed)
  );

  // grant slices towards the columns
  for (genvar column = 0; column < 4; column++) begin : g_column
    logic [9:0] read_data;

    register_slice #(
      .WIDTH (10)
    ) u_grant_hop (
      .clk       (clk),
      .rst_n     (rst_n[column]),
      .in_valid  (grant_valid[column]),
      .in_data   (grant_data[column]),
      .out_valid (read_valid[column]),
      .out_data  (read_data)
    );

    assign read_engine[column] = read_data[9:8];
    assign read_lane[column]   = read_data[7:5];
    assign read_back[column]   = read_data[4];
    assign read_ctx[column]    = read_data[3:0];
  end

endmodule
