module gmp_column #(
  parameter int DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  // mapping of this slot
  input  logic        used,
  input  logic [3:0]  ctx,
  input  logic [6:0]  rank,

  // placement of up to eight bytes of one context, at most two a column
  input  logic        op_valid,
  input  logic [3:0]  op_ctx,
  input  logic [6:0]  op_first,
  input  logic [6:0]  op_ts,
  input  logic [3:0]  op_count,
  input  logic [3:0]  op_second_count,
  input  logic [63:0] op_data,
  input  logic [31:0] op_second,

  input  logic        pop,
  input  logic        flush,

  output logic [7:0]  head
);

  localparam int HALF = DEPTH / 2;
  localparam int CW   = $clog2(HALF + 1);

  logic [7:0]    even_entry [HALF];
  logic [7:0]    odd_entry [HALF];
  logic [7:0]    even_upper [HALF];
  logic [7:0]    odd_upper [HALF];
  logic [CW-1:0] even_count;
  logic [CW-1:0] odd_count;
  logic          write_odd;
  logic          read_odd;

  logic [7:0]    offset;
  logic [6:0]    delta;
  logic          hit;
  logic          take_first;
  logic          take_second;
  logic [7:0]    first_byte;
  logic [7:0]    second_byte;
  logic          push_even;
  logic          push_odd;
  logic [7:0]    even_in;
  logic [7:0]    odd_in;
  logic          pop_even;
  logic          pop_odd;
  logic [CW-1:0] even_slot;
  logic [CW-1:0] odd_slot;

  // position of this rank in the placed window
  assign offset      = {1'b0, rank} - {1'b0, op_first};
  assign delta       = offset[7] ? 7'(offset[6:0] + op_ts) : offset[6:0];
  assign hit         = op_valid && used && (ctx == op_ctx);
  assign take_first  = hit && ({1'b0, delta} < {4'd0, op_count});
  assign take_second = hit && ({1'b0, delta} < {4'd0, op_second_count});
  assign first_byte  = op_data[{~delta[2:0], 3'b000} +: 8];
  assign second_byte = op_second[{~delta[1:0], 3'b000} +: 8];

  // rows alternate between an even and an odd half, so two bytes never meet in one half
  assign push_even = (take_first && !write_odd) || (take_second && write_odd);
  assign push_odd  = (take_first && write_odd) || (take_second && !write_odd);
  assign even_in   = write_odd ? second_byte : first_byte;
  assign odd_in    = write_odd ? first_byte : second_byte;
  assign pop_even  = pop && !read_odd;
  assign pop_odd   = pop && read_odd;
  assign even_slot = even_count - CW'(pop_even);
  assign odd_slot  = odd_count - CW'(pop_odd);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_count <= '0;
      odd_count  <= '0;
      write_odd  <= 1'b0;
      read_odd   <= 1'b0;
    end else if (flush) begin
      even_count <= '0;
      odd_count  <= '0;
      write_odd  <= 1'b0;
      read_odd   <= 1'b0;
    end else begin
      even_count <= even_slot + CW'(push_even);
      odd_count  <= odd_slot + CW'(push_odd);
      write_odd  <= write_odd ^ (take_first ^ take_second);
      read_odd   <= read_odd ^ pop;
    end
  end

  // heads stay in entry 0
  for (genvar e = 0; e < HALF; e++) begin : g_entry
    if (e == HALF - 1) begin : g_last
      assign even_upper[e] = even_entry[e];
      assign odd_upper[e]  = odd_entry[e];
    end else begin : g_inner
      assign even_upper[e] = even_entry[e+1];
      assign odd_upper[e]  = odd_entry[e+1];
    end

    always_ff @(posedge clk) begin
      if (push_even && (even_slot == CW'(e))) begin
        even_entry[e] <= even_in;
      end else if (pop_even) begin
        even_entry[e] <= even_upper[e];
      end

      if (push_odd && (odd_slot == CW'(e))) begin
        odd_entry[e] <= odd_in;
      end else if (pop_odd) begin
        odd_entry[e] <= odd_upper[e];
      end
    end
  end

  assign head = read_odd ? odd_entry[0] : even_entry[0];

endmodule
