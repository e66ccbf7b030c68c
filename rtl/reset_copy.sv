// ----------------------------------------------------------------
// reset_copy.sv: registered copy of a synchronous reset
// ----------------------------------------------------------------
module reset_copy (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

  always_ff @(posedge clk) begin
    rst_n_out <= rst_n_in;
  end

endmodule
