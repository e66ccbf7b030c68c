// ----------------------------------------------------------------
// scan_shift.sv: shift a pattern through every scan chain
// ----------------------------------------------------------------
`timescale 1ps/1ps

module scan_shift_tb;

  // scan_shift.py writes chain_length() from the chain report, and BURST_BITS
  `include "scan_lengths.svh"

  localparam int PERIOD = 10000;
  localparam int CHAINS = 16;

  // ----------------------------------------------------------------
  // Ports, shift mode
  // ----------------------------------------------------------------
  logic         scan_ck   = 1'b0;
  logic         test_mode = 1'b1;
  logic         scan_en   = 1'b1;
  logic [15:0]  scan_in   = '0;
  logic         lclk      = 1'b0;
  logic         rx_ck0    = 1'b0;
  logic         rx_ck1    = 1'b0;
  logic         lrst_n    = 1'b1;
  logic         rx_rst0_n = 1'b1;
  logic         rx_rst1_n = 1'b1;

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
  // Pattern
  // ----------------------------------------------------------------
  // A random burst, then zeros. Few flops switch while the burst travels,
  // which keeps the run short, and the burst still shows a cut, a wrong
  // length or two chains swapped.
  function automatic logic pattern(int chain, int bit_index);
    logic [31:0] mixed;
    if (bit_index >= BURST_BITS) begin
      return 1'b0;
    end
    mixed = bit_index * 32'h9E3779B1 + chain * 32'h85EBCA77 + 32'h165667B1;
    mixed = mixed ^ (mixed >> 15);
    mixed = mixed * 32'h2C1B3C6D;
    mixed = mixed ^ (mixed >> 12);
    return mixed[7];
  endfunction

  // ----------------------------------------------------------------
  // Shift
  // ----------------------------------------------------------------
  // Bit k enters on edge k. Every SDFH inverts, so after edge t the last
  // flop of a chain of length L holds bit t - L + 1, inverted L times.
  int longest = 0;
  int checked    [CHAINS];
  int mismatches [CHAINS];
  int first_bad  [CHAINS];
  int failed_chains = 0;

  initial begin
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = chain_length(chain) > longest ? chain_length(chain) : longest;
      checked[chain]    = 0;
      mismatches[chain] = 0;
      first_bad[chain]  = -1;
    end

    for (int edge_index = 0; edge_index < longest + BURST_BITS; edge_index++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern(chain, edge_index);
      end
      #(PERIOD / 2) scan_ck = 1'b1;
      #(PERIOD / 2) scan_ck = 1'b0;

      for (int chain = 0; chain < CHAINS; chain++) begin
        int length;
        logic expected;
        length = chain_length(chain);
        if (edge_index >= length - 1) begin
          expected = pattern(chain, edge_index - length + 1) ^ length[0];
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (first_bad[chain] < 0) begin
              first_bad[chain] = edge_index;
            end
            mismatches[chain]++;
          end
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] != 0) begin
        failed_chains++;
        $display("scan_shift: chain%0d length %0d: %0d of %0d bits wrong, first after edge %0d",
                 chain, chain_length(chain), mismatches[chain], checked[chain], first_bad[chain]);
      end else begin
        $display("scan_shift: chain%0d length %0d: %0d bits right", chain, chain_length(chain),
                 checked[chain]);
      end
    end
    $display("scan_shift: %0d edges, %0d of %0d chains failed", longest + BURST_BITS, failed_chains, CHAINS);
    if (failed_chains == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
