// ----------------------------------------------------------------
// rx_lane.sv: RX lane capture and elastic buffer
// ----------------------------------------------------------------
module rx_lane (
  // RX lane domain
  input  logic         rx_clk,
  input  logic         rx_rst_n,
  input  logic [255:0] rx_data,
  input  logic [7:0]   rx_ctrl,

  // Link clock domain
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,
  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [7:0]   beat_ctrl,
  output logic [47:0]  beat_size,
  input  logic         beat_ready,
  input  logic         beat_flush,
  output logic         lane_in_reset
);

  localparam int DEPTH      = 8;
  localparam int SIZE_BITS  = 48;
  localparam int WORD_BITS  = 256 + 7 + SIZE_BITS;

  // ----------------------------------------------------------------
  // Resets
  // ----------------------------------------------------------------
  // Both sides are held while either domain is in reset
  logic link_and_lane_rst_n;
  logic write_rst_n;
  logic read_rst_n;

  assign link_and_lane_rst_n = rx_rst_n & rst_n;

  reset_sync u_write_reset (
    .clk         (rx_clk),
    .async_rst_n (link_and_lane_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (write_rst_n)
  );

  reset_sync u_read_reset (
    .clk         (clk),
    .async_rst_n (link_and_lane_rst_n),
    .test_mode   (test_mode),
    .sync_rst_n  (read_rst_n)
  );

  assign lane_in_reset = ~read_rst_n;

  // ----------------------------------------------------------------
  // Capture register at the pins
  // ----------------------------------------------------------------
  logic [255:0] capture_data_q;
  logic [7:0]   capture_ctrl_q;

  always_ff @(posedge rx_clk) begin
    capture_data_q <= rx_data;
  end

  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      capture_ctrl_q <= 8'd0;
    end else begin
      capture_ctrl_q <= rx_ctrl;
    end
  end

  // ----------------------------------------------------------------
  // TLP size code per DW
  // ----------------------------------------------------------------
  // Size in DW of a TLP that would start at this DW, saturated at 32:
  // a zero type byte is a one-DW NOP, the header is 3 DW plus the
  // 64-bit address DW (type bit 5) plus one DW per OHC bit, and types
  // with bit 6 set carry Length DW of payload (0 means 1024). Only the
  // low five Length bits are added, because any higher bit saturates.
  logic [SIZE_BITS-1:0] size_code;

  always_comb begin
    for (int dw = 0; dw < 8; dw++) begin
      logic [7:0] dw_type;
      logic [4:0] dw_ohc;
      logic [9:0] dw_length;
      logic [3:0] header_dw;
      logic [5:0] low_sum;
      logic       saturated;

      dw_type   = capture_data_q[32*dw +: 8];
      dw_ohc    = capture_data_q[32*dw+8 +: 5];
      dw_length = {capture_data_q[32*dw+16 +: 2], capture_data_q[32*dw+24 +: 8]};

      header_dw = 4'd3 + {3'd0, dw_type[5]}
                + {3'd0, dw_ohc[0]} + {3'd0, dw_ohc[1]} + {3'd0, dw_ohc[2]}
                + {3'd0, dw_ohc[3]} + {3'd0, dw_ohc[4]};
      low_sum   = {1'b0, dw_length[4:0]} + {2'd0, header_dw};
      saturated = (dw_length == 10'd0) | (dw_length[9:5] != 5'd0) | low_sum[5];

      if (dw_type == 8'd0) begin
        size_code[6*dw +: 6] = 6'd1;
      end else if (!dw_type[6]) begin
        size_code[6*dw +: 6] = {2'd0, header_dw};
      end else if (saturated) begin
        size_code[6*dw +: 6] = 6'd32;
      end else begin
        size_code[6*dw +: 6] = low_sum;
      end
    end
  end

  // ----------------------------------------------------------------
  // Elastic buffer, write side
  // ----------------------------------------------------------------
  logic [3:0] write_pointer_q;
  logic [3:0] write_gray_q;
  logic [3:0] write_pointer_next;
  logic       write_enable;

  assign write_enable       = capture_ctrl_q[0];
  assign write_pointer_next = write_pointer_q + 4'd1;

  always_ff @(posedge rx_clk) begin
    if (!write_rst_n) begin
      write_pointer_q <= 4'd0;
      write_gray_q    <= 4'd0;
    end else if (write_enable) begin
      write_pointer_q <= write_pointer_next;
      write_gray_q    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // Each entry sits on its own gated branch of the lane clock, so the
  // storage needs no hold multiplexers
  logic [WORD_BITS-1:0] write_word;
  logic [WORD_BITS-1:0] storage [DEPTH];

  assign write_word = {size_code, capture_ctrl_q[7:1], capture_data_q};

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic entry_clk;
    logic entry_enable;

    assign entry_enable = write_enable & (write_pointer_q[2:0] == entry[2:0]);

    clock_gate u_entry_gate (
      .clk         (rx_clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [WORD_BITS-1:0] word_q;

    always_ff @(posedge entry_clk) begin
      word_q <= write_word;
    end

    assign storage[entry] = word_q;
  end

  // ----------------------------------------------------------------
  // Elastic buffer, read side
  // ----------------------------------------------------------------
  logic [3:0] write_gray_sync;

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_pointer_sync
    sync_bit u_sync (
      .clk      (clk),
      .async_in (write_gray_q[bit_index]),
      .sync_out (write_gray_sync[bit_index])
    );
  end

  logic [3:0] read_pointer_q;
  logic [3:0] read_gray_q;
  logic [3:0] read_pointer_next;
  logic [3:0] write_pointer_sync;
  logic       buffer_empty;
  logic       read_enable;

  assign buffer_empty      = (read_gray_q == write_gray_sync);
  assign read_enable       = ~buffer_empty & ~beat_flush & (~beat_valid | beat_ready);
  assign read_pointer_next = read_pointer_q + 4'd1;

  assign write_pointer_sync[3] = write_gray_sync[3];
  assign write_pointer_sync[2] = ^write_gray_sync[3:2];
  assign write_pointer_sync[1] = ^write_gray_sync[3:1];
  assign write_pointer_sync[0] = ^write_gray_sync[3:0];

  // A flush drops every beat the read side can see, so the next beat
  // shown is the next to arrive
  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      read_pointer_q <= 4'd0;
      read_gray_q    <= 4'd0;
    end else if (beat_flush) begin
      read_pointer_q <= write_pointer_sync;
      read_gray_q    <= write_gray_sync;
    end else if (read_enable) begin
      read_pointer_q <= read_pointer_next;
      read_gray_q    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  // Output register
  logic [WORD_BITS-1:0] read_word;

  assign read_word = storage[read_pointer_q[2:0]];

  always_ff @(posedge clk) begin
    if (!read_rst_n) begin
      beat_valid <= 1'b0;
    end else if (beat_flush) begin
      beat_valid <= 1'b0;
    end else if (read_enable) begin
      beat_valid <= 1'b1;
    end else if (beat_ready) begin
      beat_valid <= 1'b0;
    end
  end

  logic [7:1] beat_ctrl_q;

  always_ff @(posedge clk) begin
    if (read_enable) begin
      beat_data   <= read_word[255:0];
      beat_ctrl_q <= read_word[262:256];
      beat_size   <= read_word[WORD_BITS-1:263];
    end
  end

  assign beat_ctrl = {beat_ctrl_q, beat_valid};

endmodule
