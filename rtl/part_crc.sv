module part_crc #(
  parameter logic [15:0] POLY = 16'h1021,
  parameter int          DATA_BITS = 16
) (
  input  logic [15:0]          start,
  input  logic [DATA_BITS-1:0] data,
  output logic [15:0]          result
);

  localparam int INPUT_BITS = 16 + DATA_BITS;

  // serial crc
  function automatic logic [15:0] serial(logic [INPUT_BITS-1:0] bits);
    logic [15:0] value;
    logic        feedback;
    value = bits[INPUT_BITS-1 -: 16];
    for (int i = DATA_BITS - 1; i >= 0; i--) begin
      feedback = value[15] ^ bits[i];
      value = {value[14:0], 1'b0} ^ (feedback ? POLY : 16'h0000);
    end
    return value;
  endfunction

  // taps of one result bit
  function automatic logic [INPUT_BITS-1:0] taps(logic [3:0] position);
    logic [INPUT_BITS-1:0] mask;
    logic [INPUT_BITS-1:0] single;
    logic [15:0]           response;
    mask = '0;
    for (int j = 0; j < INPUT_BITS; j++) begin
      single = '0;
      single[j] = 1'b1;
      response = serial(single);
      mask[j] = response[position];
    end
    return mask;
  endfunction

  // one parity tree per bit
  // written as taps because the serial form synthesizes into a deep chain
  for (genvar i = 0; i < 16; i++) begin : g_bit
    localparam logic [INPUT_BITS-1:0] TAPS = taps(4'(i));

    assign result[i] = ^({start, data} & TAPS);
  end

endmodule
