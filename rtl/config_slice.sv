module config_slice #(
  parameter logic [1:0] INDEX = 2'd0
) (
  input  logic        clk,
  input  logic        rst_n,

  // bus from the west
  input  logic        in_valid,
  input  logic [1:0]  in_target,
  input  logic [1:0]  in_index,
  input  logic        in_write,
  input  logic [9:0]  in_addr,
  input  logic [31:0] in_wdata,
  output logic        out_ack,
  output logic [31:0] out_rdata,

  // bus to the east
  output logic        east_valid,
  output logic [1:0]  east_target,
  output logic [1:0]  east_index,
  output logic        east_write,
  output logic [9:0]  east_addr,
  output logic [31:0] east_wdata,
  input  logic        east_ack,
  input  logic [31:0] east_rdata,

  // partition below this slice
  output logic        part_cfg_valid,
  output logic        part_cfg_write,
  output logic [9:0]  part_cfg_addr,
  output logic [31:0] part_cfg_wdata,
  input  logic        part_cfg_ack,
  input  logic [31:0] part_cfg_rdata,

  // engine of this line
  output logic        engine_cfg_valid,
  output logic        engine_cfg_write,
  output logic [7:0]  engine_cfg_addr,
  output logic [31:0] engine_cfg_wdata,
  input  logic        engine_cfg_ack,
  input  logic [31:0] engine_cfg_rdata,

  // client counters of this column
  output logic        client_read_valid,
  output logic        client_read_fill,
  output logic [2:0]  client_read_lane,
  input  logic        client_read_ack,
  input  logic [15:0] client_read_data
);

  localparam logic [1:0] TARGET_PARTITION = 2'd0;
  localparam logic [1:0] TARGET_LINE      = 2'd1;
  localparam logic [1:0] TARGET_CLIENT    = 2'd2;

  // request register, passed on east and held for the local targets
  logic here;

  assign here = in_valid && in_index == INDEX;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      east_valid        <= 1'b0;
      part_cfg_valid    <= 1'b0;
      engine_cfg_valid  <= 1'b0;
      client_read_valid <= 1'b0;
    end else begin
      east_valid        <= in_valid && in_index != INDEX;
      part_cfg_valid    <= here && in_target == TARGET_PARTITION;
      engine_cfg_valid  <= here && in_target == TARGET_LINE;
      client_read_valid <= here && in_target == TARGET_CLIENT;
    end
  end

  always_ff @(posedge clk) begin
    east_target <= in_target;
    east_index  <= in_index;
    east_write  <= in_write;
    east_addr   <= in_addr;
    east_wdata  <= in_wdata;
  end

  assign part_cfg_write   = east_write;
  assign part_cfg_addr    = east_addr;
  assign part_cfg_wdata   = east_wdata;
  assign engine_cfg_write = east_write;
  assign engine_cfg_addr  = east_addr[7:0];
  assign engine_cfg_wdata = east_wdata;
  assign client_read_fill = east_addr[5];
  assign client_read_lane = east_addr[2:0];

  // A target that gives no cfg_ack within 16 cycles, a partition or engine
  // held in reset among them, is answered here with data 0. A late cfg_ack
  // finds no access waiting and is dropped.
  logic        waiting;
  logic        waiting_engine;
  logic [3:0]  wait_cycles;
  logic        target_ack;
  logic        timed_out;

  assign target_ack = waiting & (waiting_engine ? engine_cfg_ack : part_cfg_ack);
  assign timed_out  = waiting & (wait_cycles == 4'd15);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting        <= 1'b0;
      waiting_engine <= 1'b0;
      wait_cycles    <= '0;
    end else if (here && in_target != TARGET_CLIENT) begin
      waiting        <= 1'b1;
      waiting_engine <= in_target == TARGET_LINE;
      wait_cycles    <= '0;
    end else if (target_ack || timed_out) begin
      waiting <= 1'b0;
    end else if (waiting) begin
      wait_cycles <= wait_cycles + 4'd1;
    end
  end

  // response towards the west, merged with what comes from the east
  logic [31:0] local_rdata;

  always_comb begin
    local_rdata = '0;
    if (target_ack) begin
      local_rdata = waiting_engine ? engine_cfg_rdata : part_cfg_rdata;
    end else if (client_read_ack) begin
      local_rdata = {16'd0, client_read_data};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_ack   <= 1'b0;
      out_rdata <= '0;
    end else begin
      out_ack   <= target_ack | timed_out | client_read_ack | east_ack;
      out_rdata <= local_rdata | east_rdata;
    end
  end

endmodule
