module rewind_column_tb;

  timeunit 1ns;
  timeprecision 1ps;

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #0.37035 clk = !clk;

  // design
  logic        gfp_valid = 1'b0;
  logic [63:0] gfp_data = '0;
  logic        read_valid = 1'b0;
  logic        read_back = 1'b0;
  logic        response_valid;
  logic [1:0]  response_engine;
  logic [3:0]  response_ctx;
  logic        response_empty;
  logic [63:0] response_data;
  logic [7:0]  fill_words;
  logic        client_read_ack;
  logic [15:0] client_read_data;

  buffer_column dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (1'b0),
    .gfp_valid         (gfp_valid),
    .gfp_data          (gfp_data),
    .gfp_lane          (3'd0),
    .gfp_first         (1'b0),
    .read_valid        (read_valid),
    .read_lane         (3'd0),
    .read_engine       (2'd0),
    .read_ctx          (4'd0),
    .read_back         (read_back),
    .response_valid    (response_valid),
    .response_engine   (response_engine),
    .response_ctx      (response_ctx),
    .response_empty    (response_empty),
    .response_data     (response_data),
    .fill_words        (fill_words),
    .client_read_valid (1'b0),
    .client_read_fill  (1'b0),
    .client_read_lane  (3'd0),
    .client_read_ack   (client_read_ack),
    .client_read_data  (client_read_data)
  );

  int errors = 0;
  longint written = 0;
  logic [63:0] answers [$];
  bit          empties [$];

  always @(posedge clk) begin
    if (response_valid) begin
      answers.push_back(response_data);
      empties.push_back(response_empty);
    end
  end

  task automatic write_words(int count);
    for (int i = 0; i < count; i++) begin
      @(negedge clk);
      gfp_valid = 1'b1;
      gfp_data  = 64'(written);
      written++;
    end
    @(negedge clk);
    gfp_valid = 1'b0;
  endtask

  // one request, and its answer once it has come back
  task automatic request(bit back, output logic [63:0] data, output bit empty);
    @(negedge clk);
    read_valid = 1'b1;
    read_back  = back;
    @(negedge clk);
    read_valid = 1'b0;
    read_back  = 1'b0;
    wait (answers.size() > 0);
    data  = answers.pop_front();
    empty = empties.pop_front();
  endtask

  task automatic expect_read(longint index);
    logic [63:0] data;
    bit          empty;
    request(0, data, empty);
    if (empty || data != 64'(index)) begin
      $display("ERROR read: word %0d expected, got %0d%s", index, data, empty ? " (empty)" : "");
      errors++;
    end
  endtask

  task automatic expect_back(bit taken);
    logic [63:0] data;
    bit          empty;
    request(1, data, empty);
    if (empty == taken) begin
      $display("ERROR back step: %s expected", taken ? "taken" : "refused");
      errors++;
    end
  endtask

  task automatic expect_fill(int words);
    repeat (10) @(negedge clk);
    if (dut.fill[0] != 8'(words)) begin
      $display("ERROR fill %0d, expected %0d", dut.fill[0], words);
      errors++;
    end
  endtask

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;

    // low fill: five words back, read again in order, and the stream goes on
    write_words(40);
    for (int i = 0; i < 30; i++)
      expect_read(i);
    expect_fill(10);
    repeat (5)
      expect_back(1);
    expect_fill(15);
    for (int i = 25; i < 40; i++)
      expect_read(i);

    // 31 words at most
    write_words(40);
    for (int i = 40; i < 80; i++)
      expect_read(i);
    repeat (31)
      expect_back(1);
    expect_back(0);
    for (int i = 49; i < 80; i++)
      expect_read(i);

    // at a fill of 64 or more nothing is stepped back over, since the link
    // may have overwritten it
    write_words(100);
    for (int i = 80; i < 100; i++)
      expect_read(i);
    write_words(48);
    expect_fill(128);
    repeat (4)
      expect_back(0);
    expect_fill(128);
    for (int i = 100; i < 110; i++)
      expect_read(i);

    if (errors == 0)
      $display("PASS");
    else
      $display("FAIL: %0d errors", errors);
    $finish;
  end

endmodule
