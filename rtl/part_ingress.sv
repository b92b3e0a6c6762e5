module part_ingress #(
  parameter int DEPTH = 128
) (
  input  logic        rx_clk,
  input  logic        rx_rst_n,
  input  logic        core_clk,
  input  logic        read_rst_n,
  input  logic        scan_en,

  input  logic        lane_valid,
  input  logic [35:0] lane_data,

  input  logic        visiting,
  output logic        took,
  output logic [71:0] block,
  output logic        drop_event
);

  localparam int ENTRIES = DEPTH / 4;
  localparam int BLOCKS = ENTRIES / 2;
  localparam int ENTRY_BITS = $clog2(ENTRIES);
  localparam int BLOCK_BITS = $clog2(BLOCKS);
  localparam int WRITE_CODE_BITS = ENTRY_BITS + 1;
  localparam int READ_CODE_BITS = BLOCK_BITS + 1;
  localparam int WRITE_OFFSET = 2 ** (WRITE_CODE_BITS - 1) - ENTRIES;
  localparam int READ_OFFSET = 2 ** (READ_CODE_BITS - 1) - BLOCKS;
  localparam int USED_BITS = WRITE_CODE_BITS + 1;

  // pointer codes
  function automatic logic [WRITE_CODE_BITS-1:0] write_value(logic wrap, logic [ENTRY_BITS-1:0] index);
    return WRITE_CODE_BITS'(index) + (wrap ? WRITE_CODE_BITS'(ENTRIES) : '0);
  endfunction

  function automatic logic [READ_CODE_BITS-1:0] read_value(logic wrap, logic [BLOCK_BITS-1:0] index);
    return READ_CODE_BITS'(index) + (wrap ? READ_CODE_BITS'(BLOCKS) : '0);
  endfunction

  function automatic logic [WRITE_CODE_BITS-1:0] write_code(logic [WRITE_CODE_BITS-1:0] value);
    logic [WRITE_CODE_BITS-1:0] shifted;
    shifted = value + WRITE_CODE_BITS'(WRITE_OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  function automatic logic [READ_CODE_BITS-1:0] read_code(logic [READ_CODE_BITS-1:0] value);
    logic [READ_CODE_BITS-1:0] shifted;
    shifted = value + READ_CODE_BITS'(READ_OFFSET);
    return shifted ^ (shifted >> 1);
  endfunction

  // a zero code is read as pointer 0, because the synchronizers reset to
  // zero and that is no valid code when the offset is not zero
  function automatic logic [WRITE_CODE_BITS-1:0] write_decode(logic [WRITE_CODE_BITS-1:0] code);
    logic [WRITE_CODE_BITS-1:0] binary;
    binary[WRITE_CODE_BITS-1] = code[WRITE_CODE_BITS-1];
    for (int i = WRITE_CODE_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ code[i];
    end
    if (code == '0) begin
      return '0;
    end
    return binary - WRITE_CODE_BITS'(WRITE_OFFSET);
  endfunction

  function automatic logic [READ_CODE_BITS-1:0] read_decode(logic [READ_CODE_BITS-1:0] code);
    logic [READ_CODE_BITS-1:0] binary;
    binary[READ_CODE_BITS-1] = code[READ_CODE_BITS-1];
    for (int i = READ_CODE_BITS - 2; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ code[i];
    end
    if (code == '0) begin
      return '0;
    end
    return binary - READ_CODE_BITS'(READ_OFFSET);
  endfunction

  // entries in use
  function automatic logic [USED_BITS-1:0] entries_used(logic [WRITE_CODE_BITS-1:0] write_pointer,
                                                        logic [READ_CODE_BITS-1:0] read_pointer);
    logic [USED_BITS-1:0] difference;
    difference = USED_BITS'(write_pointer) - (USED_BITS'(read_pointer) << 1);
    if (difference[USED_BITS-1]) begin
      difference = difference + USED_BITS'(2 * ENTRIES);
    end
    return difference;
  endfunction

  // pointers that cross
  logic [WRITE_CODE_BITS-1:0] write_gray;
  logic [READ_CODE_BITS-1:0]  read_gray;

  // rx input register
  logic        valid_q;
  logic [35:0] data_q;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      valid_q <= 1'b0;
    end else begin
      valid_q <= lane_valid;
    end
  end

  always_ff @(posedge rx_clk) begin
    data_q <= lane_data;
  end

  // rx write pointer and full
  logic [ENTRY_BITS-1:0]      write_index;
  logic                       write_wrap;
  logic [READ_CODE_BITS-1:0]  read_gray_rx;
  logic [WRITE_CODE_BITS-1:0] write_pointer;
  logic [READ_CODE_BITS-1:0]  read_pointer_rx;
  logic                       full;
  logic                       accept;
  logic [ENTRY_BITS-1:0]      write_index_next;
  logic                       write_wrap_next;
  logic                       drop_toggle;

  sync_2ff #(.WIDTH(READ_CODE_BITS)) u_read_sync (
    .clk      (rx_clk),
    .rst_n    (rx_rst_n),
    .async_in (read_gray),
    .sync_out (read_gray_rx)
  );

  assign write_pointer = write_value(write_wrap, write_index);
  assign read_pointer_rx = read_decode(read_gray_rx);
  assign full = entries_used(write_pointer, read_pointer_rx) >= USED_BITS'(ENTRIES);
  assign accept = valid_q && !full;
  assign write_index_next = (write_index == ENTRY_BITS'(ENTRIES - 1)) ? '0 : write_index + 1'b1;
  assign write_wrap_next = (write_index == ENTRY_BITS'(ENTRIES - 1)) ? !write_wrap : write_wrap;

  always_ff @(posedge rx_clk) begin
    if (!rx_rst_n) begin
      write_index <= '0;
      write_wrap <= 1'b0;
      write_gray <= write_code('0);
      drop_toggle <= 1'b0;
    end else begin
      if (accept) begin
        write_index <= write_index_next;
        write_wrap <= write_wrap_next;
        write_gray <= write_code(write_value(write_wrap_next, write_index_next));
      end
      if (valid_q && full) begin
        drop_toggle <= !drop_toggle;
      end
    end
  end

  // entries
  logic [35:0] entry [ENTRIES];

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic write_enable;
    logic entry_clk;

    assign write_enable = accept && (write_index == ENTRY_BITS'(i));

    clock_gate u_gate (
      .clk         (rx_clk),
      .enable      (write_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [35:0] value;

    always_ff @(posedge entry_clk) begin
      value <= data_q;
    end

    assign entry[i] = value;
  end

  // write pointer to core_clk
  logic [WRITE_CODE_BITS-1:0] write_gray_core;
  logic [WRITE_CODE_BITS-1:0] write_pointer_core;

  sync_2ff #(.WIDTH(WRITE_CODE_BITS)) u_write_sync (
    .clk      (core_clk),
    .rst_n    (read_rst_n),
    .async_in (write_gray),
    .sync_out (write_gray_core)
  );

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      write_pointer_core <= '0;
    end else begin
      write_pointer_core <= write_decode(write_gray_core);
    end
  end

  // blocks present
  // the flags lag the read pointer by one cycle, so the block taken in the
  // previous cycle is subtracted before the next take
  logic [BLOCK_BITS-1:0]     read_index;
  logic                      read_wrap;
  logic [USED_BITS-1:0]      used_core;
  logic                      one_present;
  logic                      two_present;
  logic                      take;
  logic [BLOCK_BITS-1:0]     read_index_next;
  logic                      read_wrap_next;

  assign used_core = entries_used(write_pointer_core, read_value(read_wrap, read_index));

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      one_present <= 1'b0;
      two_present <= 1'b0;
    end else begin
      one_present <= used_core >= USED_BITS'(2);
      two_present <= used_core >= USED_BITS'(4);
    end
  end

  assign take = visiting && (took ? two_present : one_present);
  assign read_index_next = (read_index == BLOCK_BITS'(BLOCKS - 1)) ? '0 : read_index + 1'b1;
  assign read_wrap_next = (read_index == BLOCK_BITS'(BLOCKS - 1)) ? !read_wrap : read_wrap;

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      read_index <= '0;
      read_wrap <= 1'b0;
      read_gray <= read_code('0);
      took <= 1'b0;
    end else begin
      took <= take;
      if (take) begin
        read_index <= read_index_next;
        read_wrap <= read_wrap_next;
        read_gray <= read_code(read_value(read_wrap_next, read_index_next));
      end
    end
  end

  // block register
  logic block_clk;

  clock_gate u_block_gate (
    .clk         (core_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (block_clk)
  );

  logic [71:0] block_next;

  always_comb begin
    block_next = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      if (read_index == BLOCK_BITS'(b)) begin
        block_next = {entry[2*b], entry[2*b+1]};
      end
    end
  end

  always_ff @(posedge block_clk) begin
    block <= block_next;
  end

  // overflow events to core_clk
  logic drop_toggle_core;
  logic drop_toggle_seen;

  sync_2ff #(.WIDTH(1)) u_drop_sync (
    .clk      (core_clk),
    .rst_n    (read_rst_n),
    .async_in (drop_toggle),
    .sync_out (drop_toggle_core)
  );

  always_ff @(posedge core_clk) begin
    if (!read_rst_n) begin
      drop_toggle_seen <= 1'b0;
      drop_event <= 1'b0;
    end else begin
      drop_toggle_seen <= drop_toggle_core;
      drop_event <= drop_toggle_core ^ drop_toggle_seen;
    end
  end

endmodule
