module part_link_fifo #(
  parameter int WORDS = 32
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        write_first,
  input  logic        write_second,
  input  logic [63:0] first_word,
  input  logic [63:0] second_word,
  input  logic [2:0]  word_lane,
  input  logic        word_first,
  input  logic        word_last,
  input  logic        second_last,

  output logic        gfp_valid,
  output logic [63:0] gfp_data,
  output logic [2:0]  gfp_lane,
  output logic        gfp_first,
  output logic        gfp_last
);

  localparam int INDEX_BITS = $clog2(WORDS);
  localparam int COUNT_BITS = INDEX_BITS + 1;

  // entry fields
  logic [68:0] first_entry;
  logic [68:0] second_entry;

  assign first_entry = {word_lane, word_first, word_last, first_word};
  assign second_entry = {word_lane, 1'b0, second_last, second_word};

  // a word that finds the buffer full is lost, which no accepted table allows
  logic [INDEX_BITS-1:0] write_index;
  logic [INDEX_BITS-1:0] read_index;
  logic [COUNT_BITS-1:0] count;
  logic                  accept_first;
  logic                  accept_second;
  logic                  read;

  assign accept_first = write_first && count < COUNT_BITS'(WORDS);
  assign accept_second = write_second && count < COUNT_BITS'(WORDS - 1);
  assign read = count != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      count <= '0;
    end else begin
      write_index <= write_index + INDEX_BITS'(accept_first) + INDEX_BITS'(accept_second);
      read_index <= read_index + INDEX_BITS'(read);
      count <= count + COUNT_BITS'(accept_first) + COUNT_BITS'(accept_second) - COUNT_BITS'(read);
    end
  end

  // even and odd banks, each taking one of the two words
  logic [68:0] even_entry;
  logic [68:0] odd_entry;
  logic [68:0] entry [WORDS];

  assign even_entry = write_index[0] ? second_entry : first_entry;
  assign odd_entry = write_index[0] ? first_entry : second_entry;

  for (genvar i = 0; i < WORDS; i++) begin : g_entry
    logic write_enable;
    logic entry_clk;

    assign write_enable = (accept_first && write_index == INDEX_BITS'(i))
                       || (accept_second && write_index + 1'b1 == INDEX_BITS'(i));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [68:0] value;

    always_ff @(posedge entry_clk) begin
      value <= (i % 2 == 0) ? even_entry : odd_entry;
    end

    assign entry[i] = value;
  end

  // link output
  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  logic [68:0] head;

  assign head = entry[read_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      gfp_valid <= 1'b0;
      gfp_first <= 1'b0;
      gfp_last <= 1'b0;
    end else begin
      gfp_valid <= read;
      gfp_first <= read && head[65];
      gfp_last <= read && head[64];
    end
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      gfp_lane <= '0;
      gfp_data <= '0;
    end else begin
      gfp_lane <= head[68:66];
      gfp_data <= head[63:0];
    end
  end

endmodule
