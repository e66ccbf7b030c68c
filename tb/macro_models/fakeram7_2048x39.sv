// ----------------------------------------------------------------
// fakeram7_2048x39.sv: behavioural model of the 2048-word SRAM macro
// ----------------------------------------------------------------
module fakeram7_2048x39 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [10:0] addr_in,
  input  logic [38:0] wd_in,
  output logic [38:0] rd_out
);

  logic [38:0] memory [0:2047];

  // Write replaces the word, and a read in the same cycle returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
