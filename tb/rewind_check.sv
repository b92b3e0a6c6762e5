// A rewind moves a lane's read pointer back, and the reads that follow take
// those words again. Each such read must find its word as it was when first
// read, so a write to the address in between is an error. A move forward of
// more than one word is a re-centre, after which nothing is read again.
module rewind_check (
  input logic       clk,
  input logic       rst_n,
  input logic [7:0] write_enable,
  input logic [6:0] write_address,
  input logic [7:0] read_enable,
  input logic [6:0] read_address,
  input logic [6:0] read_pointer [8]
);

  logic [127:0] written [8];
  logic [6:0]   last_pointer [8];
  int           replay [8];

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 8; lane++) begin
      logic [6:0] step;

      step = read_pointer[lane] - last_pointer[lane];
      if (!rst_n) begin
        written[lane]      <= '0;
        last_pointer[lane] <= '0;
        replay[lane]       <= 0;
      end else begin
        // words stepped back over, and the reads that take them again
        last_pointer[lane] <= read_pointer[lane];
        if (step > 7'd1 && step <= 7'd64) begin
          replay[lane] <= 0;
        end else begin
          replay[lane] <= replay[lane]
                        + ((step > 7'd64) ? 128 - int'(step) : 0)
                        - int'(read_enable[lane] && replay[lane] > 0);
        end

        if (read_enable[lane] && replay[lane] > 0
            && (written[lane][read_address] || (write_enable[lane] && write_address == read_address))) begin
          $error("rewind_check: %m lane %0d reads word %0d again after the link overwrote it", lane, read_address);
        end

        if (read_enable[lane]) begin
          written[lane][read_address] <= 1'b0;
        end
        if (write_enable[lane]) begin
          written[lane][write_address] <= 1'b1;
        end
      end
    end
  end

endmodule

bind buffer_column rewind_check u_rewind_check (
  .clk           (clk),
  .rst_n         (rst_n),
  .write_enable  (write_enable),
  .write_address (write_address),
  .read_enable   (read_enable),
  .read_address  (read_address),
  .read_pointer  (read_pointer)
);
