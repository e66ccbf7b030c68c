// ----------------------------------------------------------------
// tx_clock_forward.sv: inverted lane clock with matched delay
// ----------------------------------------------------------------
module tx_clock_forward (
  input  logic clk,
  output logic tx_clk
);

  logic inverted;
  logic delayed;

  CKINVDCx5p33_ASAP7_75t_L u_invert (
    .A (clk),
    .Y (inverted)
  );

  // Delay after the inverter stands in for the output flop's clock-to-output,
  // so the forwarded edge and the lane data leave the pins together
  HB2xp67_ASAP7_75t_L u_match (
    .A (inverted),
    .Y (delayed)
  );

  BUFx6f_ASAP7_75t_L u_drive (
    .A (delayed),
    .Y (tx_clk)
  );

endmodule
