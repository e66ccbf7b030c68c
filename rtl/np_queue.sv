// ----------------------------------------------------------------
// np_queue.sv: non-posted request window and SRAM spill
// ----------------------------------------------------------------
module np_queue #(
  parameter int ISSUE_ENTRIES = 24,
  localparam int WINDOW       = ISSUE_ENTRIES - 16 > 8 ? ISSUE_ENTRIES - 16 : 8
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,

  // Requests from the intake
  input  logic                    np_push_valid,
  output logic                    np_push_ready,
  input  logic [127:0]            np_push_entry,

  // Window seen by the issue arbiter
  output logic [WINDOW-1:0]        np_valid,
  output logic [WINDOW-1:0][127:0] np_entry,
  output logic [WINDOW-1:0]        np_new,
  output logic [7:0]              np_pending,
  input  logic [WINDOW-1:0]        np_release
);

  localparam int INDEX_WIDTH = $clog2(WINDOW);

  // ----------------------------------------------------------------
  // Free window slots
  // ----------------------------------------------------------------

  logic                   landing;
  logic [INDEX_WIDTH-1:0] landing_slot;
  logic [WINDOW-1:0]       reserved;
  logic [WINDOW-1:0]       free_slots;
  logic [WINDOW-1:0]       free_lowest;
  logic [INDEX_WIDTH-1:0] free_index;
  logic                   free_any;

  always_comb begin
    reserved = '0;
    if (landing) begin
      reserved[landing_slot] = 1'b1;
    end
  end

  assign free_slots  = ~np_valid & ~reserved;
  assign free_lowest = free_slots & (~free_slots + 1'b1);
  assign free_any    = |free_slots;

  always_comb begin
    free_index = '0;
    for (int i = 0; i < WINDOW; i++) begin
      free_index = free_index | ({INDEX_WIDTH{free_lowest[i]}} & i[INDEX_WIDTH-1:0]);
    end
  end

  // ----------------------------------------------------------------
  // Push straight into the window, or into the spill SRAM
  // ----------------------------------------------------------------

  logic       push;
  logic       push_direct;
  logic       push_spill;
  logic       refill;
  logic [7:0] spill_count;
  logic [6:0] write_pointer;
  logic [6:0] read_pointer;

  assign push        = np_push_valid && np_push_ready;
  // An entry goes straight to the window only when nothing older is in
  // the SRAM or on its way out of it
  assign push_direct = push && spill_count == '0 && !landing && free_any;
  assign push_spill  = push && !push_direct;
  assign refill      = !push_spill && spill_count != '0 && free_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spill_count   <= '0;
      write_pointer <= '0;
      read_pointer  <= '0;
    end else begin
      spill_count <= spill_count + {7'd0, push_spill} - {7'd0, refill};
      if (push_spill) begin
        write_pointer <= write_pointer + 7'd1;
      end
      if (refill) begin
        read_pointer <= read_pointer + 7'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      landing <= 1'b0;
    end else begin
      landing <= refill;
    end
  end

  always_ff @(posedge clk) begin
    if (refill) begin
      landing_slot <= free_index;
    end
  end

  // ----------------------------------------------------------------
  // Spill store
  // ----------------------------------------------------------------

  logic         sram_enable;
  logic [6:0]   sram_address;
  logic [127:0] sram_read_data;

  assign sram_enable  = push_spill || refill;
  assign sram_address = push_spill ? write_pointer : read_pointer;

  sram_128x64 u_nph0 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (push_spill),
    .address    (sram_address),
    .write_data (np_push_entry[63:0]),
    .read_data  (sram_read_data[63:0])
  );

  sram_128x64 u_nph1 (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (push_spill),
    .address    (sram_address),
    .write_data (np_push_entry[127:64]),
    .read_data  (sram_read_data[127:64])
  );

  // ----------------------------------------------------------------
  // Window slots
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      np_valid <= '0;
      np_new   <= '0;
    end else begin
      np_new <= '0;
      for (int i = 0; i < WINDOW; i++) begin
        if (np_release[i]) begin
          np_valid[i] <= 1'b0;
        end
        if ((push_direct && free_index == i[INDEX_WIDTH-1:0]) || (landing && landing_slot == i[INDEX_WIDTH-1:0])) begin
          np_valid[i] <= 1'b1;
          np_new[i]   <= 1'b1;
        end
      end
    end
  end

  // One slot loads per cycle, from the SRAM read data or the request
  logic [127:0] load_entry;

  assign load_entry = landing ? sram_read_data : np_push_entry;

  for (genvar i = 0; i < WINDOW; i++) begin : g_slot
    logic slot_load;
    logic slot_clock;

    assign slot_load = (landing && landing_slot == i) || (push_direct && free_index == i);

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (slot_load),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    logic [127:0] entry;

    always_ff @(posedge slot_clock) begin
      entry <= load_entry;
    end

    assign np_entry[i] = entry;
  end

  // ----------------------------------------------------------------
  // Ready and pending count
  // ----------------------------------------------------------------

  logic [7:0] spill_next;
  logic       free_next_any;
  logic       refill_next;

  assign spill_next = spill_count + {7'd0, push_spill} - {7'd0, refill};

  // A slot is free in the next cycle when one is released now, or when
  // more slots are free now than the one that a direct push or a refill
  // takes. The landing slot is already reserved, so it never counts.
  assign free_next_any = |(np_release & np_valid)
                       | |(free_slots & ~free_lowest)
                       | (free_any & !push_direct & !refill);

  // The shortcut must agree with the slots that the next cycle holds.
  // The check starts after the first reset, since flops power up at
  // random in simulation.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n) begin
      logic [WINDOW-1:0] taken_next;
      taken_next = np_valid & ~np_release;
      if (landing)
        taken_next[landing_slot] = 1'b1;
      if (push_direct || refill)
        taken_next[free_index] = 1'b1;
      assert (free_next_any == (taken_next != '1));
    end
  end

  // A refill takes the SRAM port ahead of a new request
  assign refill_next = spill_next != '0 && free_next_any;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      np_push_ready <= 1'b0;
      np_pending    <= '0;
    end else begin
      np_push_ready <= spill_next < 8'd128 && !refill_next;
      np_pending    <= spill_next + {7'd0, refill};
    end
  end

endmodule
