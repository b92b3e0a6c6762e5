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
  input  logic [1:0][31:0] op_second,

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
  output logic [63:0]      stale_word,
  output logic [7:0]       stale_mask
);

  // one entry more than the depth holds a retired row beside a full column
  localparam int SIZE = DEPTH + 1;
  localparam int PW   = $clog2(SIZE);

  logic [7:0]    entry [SIZE];
  logic [PW-1:0] write_pointer;
  logic [PW-1:0] read_pointer;
  logic [PW-1:0] stale_pointer;
  logic [PW-1:0] write_next;
  logic [PW-1:0] write_after;
  logic [PW-1:0] read_after;
  logic [PW:0]   difference;
  logic [PW-1:0] occupancy;
  logic [PW-1:0] stale_count;
  logic [3:0]    stale_ctx;
  logic [6:0]    stale_rank;
  logic          stale_hit;

  logic [1:0]       hit;
  logic [1:0]       lane_first;
  logic [1:0]       lane_second;
  logic [1:0][7:0]  lane_first_byte;
  logic [1:0][7:0]  lane_second_byte;
  logic             take_first;
  logic             take_second;
  logic [7:0]       first_byte;
  logic [7:0]       second_byte;

  function automatic logic [PW-1:0] step(logic [PW-1:0] pointer);
    return (pointer == PW'(SIZE - 1)) ? '0 : pointer + PW'(1);
  endfunction

  // position of this rank in each placed window; the two lanes never carry one context
  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [7:0] offset;
    logic [6:0] delta;

    assign offset                 = {1'b0, rank} - {1'b0, op_first[lane]};
    assign delta                  = offset[7] ? 7'(offset[6:0] + op_ts[lane]) : offset[6:0];
    assign hit[lane]              = op_valid[lane] && used && (ctx == op_ctx[lane]);
    assign lane_first[lane]       = hit[lane] && ({1'b0, delta} < {4'd0, op_count[lane]});
    assign lane_second[lane]      = hit[lane] && ({1'b0, delta} < {4'd0, op_second_count[lane]});
    assign lane_first_byte[lane]  = op_data[lane][{~delta[2:0], 3'b000} +: 8];
    assign lane_second_byte[lane] = op_second[lane][{~delta[1:0], 3'b000} +: 8];
  end

  assign take_first  = lane_first != 2'b00;
  assign take_second = lane_second != 2'b00;
  assign first_byte  = hit[1] ? lane_first_byte[1] : lane_first_byte[0];
  assign second_byte = hit[1] ? lane_second_byte[1] : lane_second_byte[0];

  // the second byte lands a row later, so it follows the first
  assign write_next  = step(write_pointer);
  assign write_after = take_second ? step(write_next) : (take_first ? write_next : write_pointer);
  assign read_after  = pop ? step(read_pointer) : read_pointer;

  // bytes left after this cycle, retired at a switch
  assign difference = {1'b0, write_after} - {1'b0, read_after};
  assign occupancy  = difference[PW] ? PW'(difference + (PW + 1)'(SIZE)) : difference[PW-1:0];

  assign stale_hit = replay_valid && (stale_count != '0) && (stale_ctx == replay_ctx)
                  && (stale_rank[6:3] == replay_chunk);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stale_pointer <= '0;
      stale_count   <= '0;
    end else if (switch_now && retire) begin
      write_pointer <= write_after;
      read_pointer  <= write_after;
      stale_pointer <= read_after;
      stale_count   <= occupancy;
    end else if (switch_now && !keep) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stale_count   <= '0;
    end else begin
      write_pointer <= write_after;
      read_pointer  <= read_after;
      if (switch_now) begin
        stale_count <= '0;
      end else if (stale_hit) begin
        stale_pointer <= step(stale_pointer);
        stale_count   <= stale_count - PW'(1);
      end
    end
  end

  // mapping of the retired bytes
  always_ff @(posedge clk) begin
    if (switch_now && retire) begin
      stale_ctx  <= ctx;
      stale_rank <= rank;
    end
  end

  for (genvar e = 0; e < SIZE; e++) begin : g_entry
    always_ff @(posedge clk) begin
      if (take_first && (write_pointer == PW'(e))) begin
        entry[e] <= first_byte;
      end else if (take_second && (write_next == PW'(e))) begin
        entry[e] <= second_byte;
      end
    end
  end

  assign head = entry[read_pointer];

  // a retired byte on its lane of the replay bus
  assign stale_mask = stale_hit ? (8'h80 >> stale_rank[2:0]) : 8'h00;
  assign stale_word = stale_hit ? ({entry[stale_pointer], 56'd0} >> {stale_rank[2:0], 3'b000}) : 64'd0;

endmodule
