module reset_select (
  input  logic test_mode,
  input  logic pin_rst_n,
  input  logic sync_rst_n,
  output logic rst_n
);

  logic functional;

  // kit cells, so that synthesis cannot add a term through which the pin
  // reaches the output while test_mode is held at 0
  INVx1_ASAP7_75t_L u_mode_inverter (
    .A (test_mode),
    .Y (functional)
  );

  AO22x1_ASAP7_75t_L u_select (
    .A1 (test_mode),
    .A2 (pin_rst_n),
    .B1 (functional),
    .B2 (sync_rst_n),
    .Y  (rst_n)
  );

endmodule
