module register_decoder (
  input  logic        clk,
  input  logic        rst_n,

  // access from the register port, fields held until access_done
  input  logic        access_start,
  input  logic        access_write,
  input  logic [15:0] access_addr,
  input  logic [31:0] access_wdata,
  output logic        access_ready,
  output logic        access_done,
  output logic [31:0] access_rdata,

  // configuration bus
  output logic        bus_valid,
  output logic [1:0]  bus_target,
  output logic [1:0]  bus_index,
  output logic        bus_write,
  output logic [9:0]  bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata
);

  localparam logic [31:0] ID_VALUE = 32'h534B4D31;

  localparam logic [1:0] TARGET_PARTITION = 2'd0;
  localparam logic [1:0] TARGET_LINE      = 2'd1;
  localparam logic [1:0] TARGET_CLIENT    = 2'd2;

  // address decode
  logic is_id;
  logic is_scratch;
  logic is_partition;
  logic is_line;
  logic is_client;
  logic on_bus;

  assign is_id        = access_addr == 16'h0000;
  assign is_scratch   = access_addr == 16'h0001;
  assign is_partition = access_addr[15:12] == 4'h1;
  assign is_line      = access_addr[15:10] == 6'b0010_00;
  assign is_client    = access_addr[15:6] == 10'h0C0;

  // client counters are read-only, so a write to them ends here
  assign on_bus = is_partition | is_line | (is_client & !access_write);

  logic [31:0] scratch;
  logic [31:0] local_rdata;
  logic        busy;

  always_comb begin
    local_rdata = '0;
    if (!access_write && is_id) begin
      local_rdata = ID_VALUE;
    end else if (!access_write && is_scratch) begin
      local_rdata = scratch;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scratch      <= '0;
      busy         <= 1'b0;
      bus_valid    <= 1'b0;
      access_done  <= 1'b0;
      access_rdata <= '0;
    end else begin
      bus_valid   <= access_start & on_bus;
      access_done <= (access_start & !on_bus) | (busy & bus_ack);

      if (access_start) begin
        busy <= on_bus;
      end else if (bus_ack) begin
        busy <= 1'b0;
      end

      if (access_start & is_scratch & access_write) begin
        scratch <= access_wdata;
      end

      if (access_start & !on_bus) begin
        access_rdata <= local_rdata;
      end else if (busy & bus_ack) begin
        access_rdata <= bus_rdata;
      end
    end
  end

  assign access_ready = !busy;

  // bus request fields, held for the whole access
  always_ff @(posedge clk) begin
    if (access_start) begin
      bus_write <= access_write;
      bus_addr  <= access_addr[9:0];
      bus_wdata <= access_wdata;
      if (is_partition) begin
        bus_target <= TARGET_PARTITION;
        bus_index  <= access_addr[11:10];
      end else if (is_line) begin
        bus_target <= TARGET_LINE;
        bus_index  <= access_addr[9:8];
      end else begin
        bus_target <= TARGET_CLIENT;
        bus_index  <= access_addr[4:3];
      end
    end
  end

endmodule
