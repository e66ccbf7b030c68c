// ----------------------------------------------------------------
// xcheck.sv: control outputs known after reset, in func
// ----------------------------------------------------------------
`timescale 1ps/1ps

module xcheck_tb;

  localparam int PERIOD       = 1000;
  localparam int RESET_CYCLES = 16;
  localparam int CHECK_CYCLES = 50;

  // ----------------------------------------------------------------
  // Ports, idle in func
  // ----------------------------------------------------------------
  logic         lclk      = 1'b0;
  logic         rx_ck0    = 1'b0;
  logic         rx_ck1    = 1'b0;
  logic         scan_ck   = 1'b0;
  logic         lrst_n    = 1'b0;
  logic         rx_rst0_n = 1'b0;
  logic         rx_rst1_n = 1'b0;
  logic         test_mode = 1'b0;
  logic         scan_en   = 1'b0;
  logic [15:0]  scan_in   = '0;

  logic         req_valid = 1'b0;
  logic [1:0]   req_kind  = '0;
  logic [63:0]  req_addr  = '0;
  logic [511:0] req_data  = '0;
  logic [63:0]  req_be    = '0;
  logic [15:0]  req_id    = '0;
  logic [6:0]   req_len   = '0;
  logic         req_last  = 1'b0;

  logic         cpl_hdr_valid  = 1'b0;
  logic [127:0] cpl_hdr        = '0;
  logic         cpl_data_valid = 1'b0;
  logic [511:0] cpl_data       = '0;

  logic [255:0] rx0_data = '0;
  logic [7:0]   rx0_ctrl = '0;
  logic [255:0] rx1_data = '0;
  logic [7:0]   rx1_ctrl = '0;

  wire          req_ready;
  wire          rsp_valid;
  wire  [511:0] rsp_data;
  wire  [15:0]  rsp_id;
  wire  [11:0]  rsp_offset;
  wire          rsp_last;
  wire          rsp_error;
  wire          cpl_hdr_ready;
  wire          cpl_grant_valid;
  wire  [7:0]   cpl_grant_handle;
  wire  [255:0] tx0_data;
  wire  [7:0]   tx0_ctrl;
  wire          tx_ck0;
  wire  [255:0] tx1_data;
  wire  [7:0]   tx1_ctrl;
  wire          tx_ck1;
  wire  [15:0]  scan_out;

  tully_tlp dut (.*);

  // ----------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------
  // The lane clocks share the source of lclk at an unknown phase
  always #(PERIOD / 2) lclk = ~lclk;

  initial begin
    #230;
    forever #(PERIOD / 2) rx_ck0 = ~rx_ck0;
  end

  initial begin
    #610;
    forever #(PERIOD / 2) rx_ck1 = ~rx_ck1;
  end

  // ----------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------
  localparam int OUTPUTS = 11;

  string names   [OUTPUTS];
  string seen    [OUTPUTS];
  int    unknown [OUTPUTS];
  int    first   [OUTPUTS];
  int    samples = 0;

  task automatic check(int index, string name, logic is_unknown, string value, int cycle);
    names[index] = name;
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        first[index] = cycle;
        seen[index]  = value;
      end
      unknown[index]++;
    end
  endtask

  task automatic check_outputs(int cycle);
    check(0,  "req_ready",       $isunknown(req_ready),       $sformatf("%b", req_ready),       cycle);
    check(1,  "rsp_valid",       $isunknown(rsp_valid),       $sformatf("%b", rsp_valid),       cycle);
    check(2,  "rsp_last",        $isunknown(rsp_last),        $sformatf("%b", rsp_last),        cycle);
    check(3,  "rsp_error",       $isunknown(rsp_error),       $sformatf("%b", rsp_error),       cycle);
    check(4,  "cpl_hdr_ready",   $isunknown(cpl_hdr_ready),   $sformatf("%b", cpl_hdr_ready),   cycle);
    check(5,  "cpl_grant_valid", $isunknown(cpl_grant_valid), $sformatf("%b", cpl_grant_valid), cycle);
    check(6,  "tx0_ctrl",        $isunknown(tx0_ctrl),        $sformatf("%b", tx0_ctrl),        cycle);
    check(7,  "tx1_ctrl",        $isunknown(tx1_ctrl),        $sformatf("%b", tx1_ctrl),        cycle);
    check(8,  "tx_ck0",          $isunknown(tx_ck0),          $sformatf("%b", tx_ck0),          cycle);
    check(9,  "tx_ck1",          $isunknown(tx_ck1),          $sformatf("%b", tx_ck1),          cycle);
    check(10, "scan_out",        $isunknown(scan_out),        $sformatf("%b", scan_out),        cycle);
    samples++;
  endtask

  // Reset, then both phases of each cycle, away from the clock edges
  initial begin
    int faults;

    repeat (RESET_CYCLES) @(posedge lclk);
    #(PERIOD / 4);
    lrst_n    = 1'b1;
    rx_rst0_n = 1'b1;
    rx_rst1_n = 1'b1;

    for (int cycle = 1; cycle <= CHECK_CYCLES; cycle++) begin
      @(posedge lclk);
      #(PERIOD / 4);
      check_outputs(cycle);
      #(PERIOD / 2);
      check_outputs(cycle);
    end

    faults = 0;
    for (int index = 0; index < OUTPUTS; index++) begin
      if (unknown[index] != 0) begin
        $display("xcheck: %s unknown in %0d of %0d samples, first in cycle %0d after reset as %s",
                 names[index], unknown[index], samples, first[index], seen[index]);
        faults++;
      end
    end
    $display("xcheck: %0d outputs sampled %0d times over %0d cycles, %0d unknown",
             OUTPUTS, samples, CHECK_CYCLES, faults);
    if (faults == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

endmodule
