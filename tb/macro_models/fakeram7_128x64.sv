// ----------------------------------------------------------------
// fakeram7_128x64.sv: behavioural model of the 128-word SRAM macro
// ----------------------------------------------------------------
module fakeram7_128x64 (
  input  logic             clk,
  input  logic             ce_in,
  input  logic             we_in,
  input  logic [6:0] addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);

  logic [63:0] memory [0:127];

  // Write replaces the word, and a read in the same cycle returns the old word
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in)
        memory[addr_in] <= wd_in;
      rd_out <= memory[addr_in];
    end
  end

endmodule
