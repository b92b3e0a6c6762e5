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

  // held bytes of a context of one to three slots, by rank
  input  logic            narrow_valid,
  input  logic [3:0]      narrow_ctx,
  input  logic [2:0]      narrow_take_first,
  input  logic [2:0]      narrow_take_second,
  input  logic [2:0][7:0] narrow_first,
  input  logic [2:0][7:0] narrow_second,

  input  logic        pop,
  input  logic        flush,

  output logic [7:0]  head
);

  localparam int AW = $clog2(DEPTH);

  logic [7:0]    entry [DEPTH];
  logic [AW-1:0] write_pointer;
  logic [AW-1:0] read_pointer;
  logic [AW-1:0] write_next;

  logic [7:0]    offset;
  logic [6:0]    delta;
  logic          hit;
  logic          take_first;
  logic          take_second;
  logic [7:0]    first_byte;
  logic [7:0]    second_byte;
  logic          narrow_hit;
  logic          narrow_first_take;
  logic          narrow_second_take;
  logic [7:0]    narrow_first_byte;
  logic [7:0]    narrow_second_byte;

  // position of this rank in the placed window
  assign offset      = {1'b0, rank} - {1'b0, op_first};
  assign delta       = offset[7] ? 7'(offset[6:0] + op_ts) : offset[6:0];
  assign hit         = op_valid && used && (ctx == op_ctx);

  // the bytes of this rank from the narrow lane, whose contexts have ranks 0 to 2
  assign narrow_hit         = narrow_valid && used && (ctx == narrow_ctx);
  assign narrow_first_take  = rank[1] ? narrow_take_first[2] : (rank[0] ? narrow_take_first[1] : narrow_take_first[0]);
  assign narrow_second_take = rank[1] ? narrow_take_second[2] : (rank[0] ? narrow_take_second[1] : narrow_take_second[0]);
  assign narrow_first_byte  = rank[1] ? narrow_first[2] : (rank[0] ? narrow_first[1] : narrow_first[0]);
  assign narrow_second_byte = rank[1] ? narrow_second[2] : (rank[0] ? narrow_second[1] : narrow_second[0]);

  // the two lanes never carry one context
  assign take_first  = (hit && ({1'b0, delta} < {4'd0, op_count})) || (narrow_hit && narrow_first_take);
  assign take_second = (hit && ({1'b0, delta} < {4'd0, op_second_count})) || (narrow_hit && narrow_second_take);
  assign first_byte  = narrow_hit ? narrow_first_byte : op_data[{~delta[2:0], 3'b000} +: 8];
  assign second_byte = narrow_hit ? narrow_second_byte : op_second[{~delta[1:0], 3'b000} +: 8];

  // the second byte lands a row later, so it follows the first
  assign write_next = write_pointer + AW'(1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else if (flush) begin
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      write_pointer <= write_pointer + AW'(take_first) + AW'(take_second);
      read_pointer  <= read_pointer + AW'(pop);
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (take_first && (write_pointer == AW'(e))) begin
        entry[e] <= first_byte;
      end else if (take_second && (write_next == AW'(e))) begin
        entry[e] <= second_byte;
      end
    end
  end

  assign head = entry[read_pointer];

endmodule
