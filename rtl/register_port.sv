module register_port (
  // reg_clk side, reset by reg_rst_n and core_rst_n together
  input  logic        reg_clk,
  input  logic        reg_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [15:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // core_clk side, reset by core_rst_n and reg_rst_n together
  input  logic        core_clk,
  input  logic        handshake_rst_n,
  output logic        access_start,
  output logic        access_write,
  output logic [15:0] access_addr,
  output logic [31:0] access_wdata,
  input  logic        access_ready,
  input  logic        access_done,
  input  logic [31:0] access_rdata
);

  logic        request_open;
  logic        request_seen;
  logic        ack_open;
  logic        ack_seen;
  logic        held_write;
  logic [15:0] held_addr;
  logic [31:0] held_wdata;
  logic [31:0] held_rdata;
  logic        waiting;

  // reg_clk side
  // A new request waits until the core side has dropped its acknowledge of
  // the last one, so reg_ack can fall as soon as reg_req does.
  logic start;

  assign start = reg_req & !request_open & !reg_ack & !ack_seen;

  always_ff @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      request_open <= 1'b0;
      reg_ack      <= 1'b0;
      reg_rdata    <= '0;
    end else if (start) begin
      request_open <= 1'b1;
    end else if (request_open && ack_seen) begin
      request_open <= 1'b0;
      reg_ack      <= 1'b1;
      reg_rdata    <= held_rdata;
    end else if (reg_ack && !reg_req) begin
      reg_ack <= 1'b0;
    end
  end

  // the requester holds these from the rise of reg_req, and they stay here
  // unchanged until the core side has finished with them
  always_ff @(posedge reg_clk) begin
    if (start) begin
      held_write <= reg_write;
      held_addr  <= reg_addr;
      held_wdata <= reg_wdata;
    end
  end

  sync_2ff u_ack_sync (
    .clk      (reg_clk),
    .rst_n    (reg_rst_n),
    .async_in (ack_open),
    .sync_out (ack_seen)
  );

  // core_clk side
  sync_2ff u_request_sync (
    .clk      (core_clk),
    .rst_n    (handshake_rst_n),
    .async_in (request_open),
    .sync_out (request_seen)
  );

  always_ff @(posedge core_clk) begin
    if (!handshake_rst_n) begin
      access_start <= 1'b0;
      waiting      <= 1'b0;
      ack_open     <= 1'b0;
    end else begin
      access_start <= 1'b0;
      if (request_seen && !ack_open && !waiting && access_ready) begin
        access_start <= 1'b1;
        waiting      <= 1'b1;
      end else if (waiting && access_done) begin
        waiting  <= 1'b0;
        ack_open <= 1'b1;
      end else if (ack_open && !request_seen) begin
        ack_open <= 1'b0;
      end
    end
  end

  // read data stays put while ack_open is high
  always_ff @(posedge core_clk) begin
    if (waiting && access_done) begin
      held_rdata <= access_rdata;
    end
  end

  assign access_write = held_write;
  assign access_addr  = held_addr;
  assign access_wdata = held_wdata;

endmodule
