// ----------------------------------------------------------------
// clock_mux.sv: static two-input clock select
// ----------------------------------------------------------------
module clock_mux (
  input  logic clk_func,
  input  logic clk_test,
  input  logic select_test,
  output logic clk_out
);

  logic select_func;

  // The select is static in each mode, so an AND-OR needs no glitch guard
  INVx2_ASAP7_75t_L u_select_inv (
    .A (select_test),
    .Y (select_func)
  );

  AO22x2_ASAP7_75t_L u_mux (
    .A1 (clk_func),
    .A2 (select_func),
    .B1 (clk_test),
    .B2 (select_test),
    .Y  (clk_out)
  );

endmodule
