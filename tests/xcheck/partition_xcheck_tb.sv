`timescale 1ns/1ps

// Four-state reset check of client_partition as laid out: every register
// starts unknown, both resets are held for their minimum length with the
// clocks running, and the control outputs must be 0 or 1 from the first cycle
// after each domain leaves reset, for 400 core cycles with the lanes idle.
module partition_xcheck_tb;

  localparam real CORE_HALF_NS = 0.7407 / 2.0;
  localparam real RX_HALF_NS = 2.0;
  localparam real CORE_RESET_NS = 40.0;
  localparam real RX_RESET_NS = 16.0;
  localparam int CHECKED_CYCLES = 400;
  localparam int RELEASE_EDGES = 2;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;

  wire        cfg_ack;
  wire [31:0] cfg_rdata;
  wire        gfp_valid;
  wire [63:0] gfp_data;
  wire [2:0]  gfp_lane;
  wire        gfp_first;
  wire        gfp_last;
  wire [10:0] scan_out;

  client_partition dut (
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .rx_clk     (rx_clk),
    .rx_rst_n   (rx_rst_n),
    .lane_data  (288'd0),
    .lane_valid (8'd0),
    .gfp_valid  (gfp_valid),
    .gfp_data   (gfp_data),
    .gfp_lane   (gfp_lane),
    .gfp_first  (gfp_first),
    .gfp_last   (gfp_last),
    .cfg_valid  (1'b0),
    .cfg_write  (1'b0),
    .cfg_addr   (10'd0),
    .cfg_wdata  (32'd0),
    .cfg_ack    (cfg_ack),
    .cfg_rdata  (cfg_rdata),
    .scan_en    (1'b0),
    .test_mode  (1'b0),
    .scan_in    (11'd0),
    .scan_out   (scan_out)
  );

  always #(CORE_HALF_NS) core_clk = ~core_clk;

  initial begin
    #1.3;
    forever #(RX_HALF_NS) rx_clk = ~rx_clk;
  end

  // both resets asserted at once, each released after its minimum length
  initial begin
    #(RX_RESET_NS) rx_rst_n = 1'b1;
  end

  initial begin
    #(CORE_RESET_NS) core_rst_n = 1'b1;
  end

  // a domain leaves reset at the second rising edge of its clock after its
  // reset pins are all high; the core reset also holds the rx domain
  int core_edges = 0;
  int rx_edges = 0;
  int core_checked = 0;
  int errors = 0;

  always @(posedge core_clk)
    if (core_rst_n)
      core_edges++;

  always @(posedge rx_clk)
    if (core_rst_n && rx_rst_n)
      rx_edges++;

  // the first unknown sample of each output is shown, and all are counted
  int unknown [string];

  task automatic report(string what, logic [10:0] value);
    errors++;
    if (!unknown.exists(what)) begin
      unknown[what] = 0;
      $display("XCHECK ERROR at %0.3f ns: %s is %b", $realtime, what, value);
    end
    unknown[what]++;
  endtask

  always @(negedge core_clk) begin
    if (core_edges >= RELEASE_EDGES && core_checked < CHECKED_CYCLES) begin
      core_checked++;
      if ($isunknown(gfp_valid)) report("gfp_valid", 11'(gfp_valid));
      if ($isunknown(gfp_first)) report("gfp_first", 11'(gfp_first));
      if ($isunknown(gfp_last)) report("gfp_last", 11'(gfp_last));
      if ($isunknown(cfg_ack)) report("cfg_ack", 11'(cfg_ack));
      for (int k = 8; k < 11; k++)
        if ($isunknown(scan_out[k])) report($sformatf("scan_out[%0d]", k), 11'(scan_out[k]));
    end
  end

  always @(negedge rx_clk) begin
    if (rx_edges >= RELEASE_EDGES && core_checked < CHECKED_CYCLES)
      for (int k = 0; k < 8; k++)
        if ($isunknown(scan_out[k])) report($sformatf("scan_out[%0d]", k), 11'(scan_out[k]));
  end

  initial begin
    wait (core_checked == CHECKED_CYCLES);
    #1;
    if (errors == 0) begin
      $display("XCHECK PASS: gfp_valid, gfp_first, gfp_last, cfg_ack and scan_out known for %0d core cycles after reset",
               CHECKED_CYCLES);
    end else begin
      foreach (unknown[what])
        $display("XCHECK %s unknown in %0d samples", what, unknown[what]);
      $display("XCHECK FAIL (%0d unknown samples)", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  initial begin
    #2000;
    $display("XCHECK FAIL: no verdict after 2 us");
    $error("x-check watchdog");
    $finish;
  end

endmodule
