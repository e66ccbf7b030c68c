// ----------------------------------------------------------------
// tx_lane.sv: TX lane output register and forwarded clock
// ----------------------------------------------------------------
module tx_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [255:0] beat_data,
  input  logic [7:0]   beat_ctrl,
  output logic [255:0] tx_data,
  output logic [7:0]   tx_ctrl,
  output logic         tx_clk
);

  logic [255:0] data_q;
  logic [7:0]   ctrl_q;

  always_ff @(posedge clk) begin
    data_q <= beat_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ctrl_q <= '0;
    else
      ctrl_q <= beat_ctrl;
  end

  assign tx_data = data_q;
  assign tx_ctrl = ctrl_q;

  tx_clock_forward u_clock_forward (
    .clk    (clk),
    .tx_clk (tx_clk)
  );

endmodule
