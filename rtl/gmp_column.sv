module gmp_column #(
  parameter int DEPTH = 8
) (
  input  logic             clk,
  input  logic             rst_n,

  // mapping of this slot
  input  logic             used,
  input  logic [3:0]       ctx,
  input  logic [6:0]       rank,

  // placements of up to eight bytes, each of one context, at most two a column
  input  logic [1:0]       op_valid,
  input  logic [1:0][3:0]  op_ctx,
  input  logic [1:0][6:0]  op_first,
  input  logic [1:0][6:0]  op_ts,
  input  logic [1:0][3:0]  op_count,
  input  logic [1:0][3:0]  op_second_count,
  input  logic [1:0][63:0] op_data,

  input  logic             pop,

  // table switch: keep the bytes, retire them for a replay, or empty the column
  input  logic             switch_now,
  input  logic             keep,
  input  logic             retire,

  // replay read of one chunk of eight ranks of a retired context
  input  logic             replay_valid,
  input  logic [3:0]       replay_ctx,
  input  logic [3:0]       replay_chunk,

  output logic [7:0]       head,
  output logic             stale_hit,
  output logic [2:0]       stale_lane,
  output logic [7:0]       stale_byte
);

  // one entry more than the depth holds a retired row beside a full column
  localparam int SIZE = DEPTH + 1;
  localparam int PW   = $clog2(SIZE);

  logic [7:0]    entry [SIZE];
  logic [PW-1:0] write_pointer;
  logic [PW-1:0] read_pointer;
  logic [PW-1:0] stale_pointer;
  logic [PW-1:0] stale_count;
  logic [3:0]    stale_ctx;
  logic [6:0]    stale_rank;

  logic [7:0]       offset;
  logic [6:0]       delta;
  logic [2:0]       second_index;
  logic             take_first;
  logic             take_second;
  logic [7:0]       first_byte;
  logic [7:0]       second_byte;

  function automatic logic [PW-1:0] step(logic [PW-1:0] pointer);
    return (pointer == PW'(SIZE - 1)) ? '0 : pointer + PW'(1);
  endfunction

  // a pointer after one or two bytes
  function automatic logic [PW-1:0] advance(logic [PW-1:0] pointer, logic one, logic two);
    return two ? step(step(pointer)) : (one ? step(pointer) : pointer);
  endfunction

  // bytes from one pointer up to another
  function automatic logic [PW-1:0] span(logic [PW-1:0] last, logic [PW-1:0] first);
    logic [PW:0] difference;
    difference = {1'b0, last} - {1'b0, first};
    return difference[PW] ? PW'(difference + (PW + 1)'(SIZE)) : difference[PW-1:0];
  endfunction

  // position of this rank in each placed window, only in a column that a
  // lane hits; the two lanes never carry one context, and a byte that lands
  // a row later is the word's byte ts places further on
  always_comb begin
    take_first   = 1'b0;
    take_second  = 1'b0;
    first_byte   = 8'd0;
    second_byte  = 8'd0;
    offset       = 8'd0;
    delta        = 7'd0;
    second_index = 3'd0;
    for (int lane = 0; lane < 2; lane++) begin
      if (op_valid[lane] && used && (ctx == op_ctx[lane])) begin
        offset       = {1'b0, rank} - {1'b0, op_first[lane]};
        delta        = offset[7] ? 7'(offset[6:0] + op_ts[lane]) : offset[6:0];
        second_index = delta[2:0] + op_ts[lane][2:0];
        take_first   = {1'b0, delta} < {4'd0, op_count[lane]};
        take_second  = {1'b0, delta} < {4'd0, op_second_count[lane]};
        first_byte   = op_data[lane][{~delta[2:0], 3'b000} +: 8];
        second_byte  = op_data[lane][{~second_index, 3'b000} +: 8];
      end
    end
  end

  assign stale_hit = replay_valid && (stale_count != '0) && (stale_ctx == replay_ctx)
                  && (stale_rank[6:3] == replay_chunk);

  // pointers move only in a cycle that writes, reads or switches; the second
  // byte lands a row later, so it follows the first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stale_pointer <= '0;
      stale_count   <= '0;
    end else if (switch_now) begin
      if (retire) begin
        write_pointer <= advance(write_pointer, take_first, take_second);
        read_pointer  <= advance(write_pointer, take_first, take_second);
        stale_pointer <= advance(read_pointer, pop, 1'b0);
        stale_count   <= span(advance(write_pointer, take_first, take_second), advance(read_pointer, pop, 1'b0));
      end else if (keep) begin
        write_pointer <= advance(write_pointer, take_first, take_second);
        read_pointer  <= advance(read_pointer, pop, 1'b0);
        stale_count   <= '0;
      end else begin
        write_pointer <= '0;
        read_pointer  <= '0;
        stale_count   <= '0;
      end
    end else begin
      if (take_first) begin
        write_pointer <= advance(write_pointer, 1'b1, take_second);
      end
      if (pop) begin
        read_pointer <= step(read_pointer);
      end
      if (stale_hit) begin
        stale_pointer <= step(stale_pointer);
        stale_count   <= stale_count - PW'(1);
      end
    end
  end

  // bytes, and the mapping of retired ones
  always_ff @(posedge clk) begin
    if (take_first) begin
      entry[write_pointer] <= first_byte;
    end
    if (take_second) begin
      entry[step(write_pointer)] <= second_byte;
    end
    if (switch_now && retire) begin
      stale_ctx  <= ctx;
      stale_rank <= rank;
    end
  end

  assign head = entry[read_pointer];

  // a retired byte for the replay bus
  assign stale_lane = stale_rank[2:0];
  assign stale_byte = entry[stale_pointer];

endmodule
