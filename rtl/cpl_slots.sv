// ----------------------------------------------------------------
// cpl_slots.sv: completer neighbor headers and data buffer
// ----------------------------------------------------------------
module cpl_slots #(
  parameter int ISSUE_ENTRIES = 24,
  localparam int NP_WINDOW    = ISSUE_ENTRIES - 16 > 8 ? ISSUE_ENTRIES - 16 : 8,
  localparam int VISIBLE      = ISSUE_ENTRIES - NP_WINDOW
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              port_rst_n,
  input  logic              scan_en,

  // Completer neighbor
  input  logic              cpl_hdr_valid,
  output logic              cpl_hdr_ready,
  input  logic [127:0]      cpl_hdr,
  output logic              cpl_grant_valid,
  output logic [7:0]        cpl_grant_handle,
  input  logic              cpl_data_valid,
  input  logic [511:0]      cpl_data,

  // Posted order at arrival
  input  logic [9:0]        posted_count,
  input  logic [7:0][15:0]  requester_ids,
  input  logic [7:0][8:0]   window_posted_delta,
  input  logic [8:0]        floor_posted_delta,
  input  logic [1:0]        writes_pending,
  input  logic              write_settled,
  input  logic [1:0]        configs_pending,

  // Slots seen by the issue arbiter
  output logic [15:0]       slot_valid,
  output logic [15:0]       slot_ready,
  output logic [15:0]       slot_new,
  output logic [15:0][95:0] slot_header,
  output logic [15:0][9:0]  slot_posted_count,
  output logic [15:0][8:0]  slot_posted_delta,
  output logic [15:0][2:0]  slot_buffer_beat,
  input  logic [15:0]       slot_release,

  // Data buffer read by the packer
  input  logic [2:0]        cpl_buffer_read_index,
  output logic [511:0]      cpl_buffer_read_data,
  input  logic              cpl_buffer_release,
  input  logic [2:0]        cpl_buffer_release_beats
);

  localparam logic [8:0] DELTA_SATURATED = 9'h1ff;

  // ----------------------------------------------------------------
  // Header input register
  // ----------------------------------------------------------------

  logic         arrival_valid;
  logic [103:0] arrival;
  logic         accept;
  logic [4:0]   occupancy;
  logic         release_any;

  assign accept      = cpl_hdr_valid && cpl_hdr_ready;
  assign release_any = |slot_release;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= accept;
    end
  end

  // Port inputs are captured on the ungated clock
  always_ff @(posedge clk) begin
    if (accept) begin
      arrival <= cpl_hdr[103:0];
    end
  end

  // Occupancy counts the slots and the input register
  logic [4:0] occupancy_next;

  assign occupancy_next = occupancy + {4'd0, accept} - {4'd0, release_any};

  // The ready flop resets to 1 and is masked by the reset, so that the
  // port is ready in the first cycle after reset
  logic ready_q;

  // The port also follows a reset synchronizer of its own, which
  // asserts a cycle ahead of this unit's registered copy
  assign cpl_hdr_ready = ready_q && rst_n && port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupancy <= '0;
      ready_q   <= 1'b1;
    end else begin
      occupancy <= occupancy_next;
      ready_q   <= occupancy_next < 5'd16;
    end
  end

  // ----------------------------------------------------------------
  // Arrival fields
  // ----------------------------------------------------------------

  logic        arrival_data;
  logic        arrival_ro;
  logic        arrival_ido;
  logic [9:0]  arrival_length;
  logic [29:0] arrival_transaction;
  logic [15:0] arrival_completer;
  logic [2:0]  arrival_beats;

  assign arrival_data        = arrival[7:0] == 8'h4a;
  assign arrival_ro          = arrival[19];
  assign arrival_ido         = arrival[20];
  assign arrival_length      = {arrival[17:16], arrival[31:24]};
  assign arrival_transaction = {arrival[47:32], arrival[53:48], arrival[63:56]};
  assign arrival_completer   = {arrival[71:64], arrival[79:72]};
  assign arrival_beats       = arrival_data ? 3'((arrival_length + 10'd15) >> 4) : 3'd0;

  // Relaxed order waits for no posted TLP, and ID-based order for the
  // newest one of the windows with the Completer ID. While a
  // configuration write waits to execute, the windows and the floor may
  // be about to change, so an IDO completion is ordered as one without IDO.
  function automatic logic [8:0] id_delta(input logic [15:0] completer);
    id_delta = floor_posted_delta;
    for (int w = 7; w >= 0; w--) begin
      if (requester_ids[w] == completer) begin
        id_delta = window_posted_delta[w];
      end
    end
  endfunction

  logic [8:0] arrival_delta;
  logic       arrival_by_id;

  assign arrival_by_id = arrival_ido && configs_pending == '0;

  always_comb begin
    if (arrival_ro) begin
      arrival_delta = DELTA_SATURATED;
    end else if (arrival_by_id) begin
      arrival_delta = id_delta(arrival_completer);
    end else begin
      arrival_delta = '0;
    end
  end

  // ----------------------------------------------------------------
  // Slot allocation
  // ----------------------------------------------------------------

  logic [15:0] free_lowest;
  logic [3:0]  free_index;
  logic [15:0] arrival_slot;

  assign free_lowest  = ~slot_valid & (slot_valid + 16'd1);
  assign arrival_slot = arrival_valid ? free_lowest : 16'd0;

  always_comb begin
    free_index = '0;
    for (int i = 0; i < 16; i++) begin
      free_index = free_index | ({4{free_lowest[i]}} & i[3:0]);
    end
  end

  // ----------------------------------------------------------------
  // Posted number and announcement to the issue arbiter
  // ----------------------------------------------------------------
  // The posted count includes a TLP only once the intake has split it off,
  // which can be many cycles after its packet was accepted. A completion
  // without RO that arrives while write packets are pending therefore
  // waits, in arrival order, until they are numbered, and then takes its
  // posted number and matches its Completer ID against the windows. A
  // completion with RO waits for no posted TLP and is announced at
  // arrival, ahead of a waiting one.

  logic [15:0][3:0] waiting_slot;
  logic [15:0]      waiting_ido;
  logic [15:0][1:0] waiting_ahead;
  logic [3:0]       waiting_read;
  logic [3:0]       waiting_write;
  logic [4:0]       waiting_count;
  logic             waiting_push;
  logic             waiting_pop;
  logic             announce_direct;
  logic [3:0]       head_slot;
  logic             head_ido;
  logic [95:0]      head_header;
  logic [15:0]      head_completer;
  logic [8:0]       head_delta;
  logic [15:0]      announce_slot;
  logic [8:0]       announce_delta;

  assign head_slot   = waiting_slot[waiting_read];
  assign head_ido    = waiting_ido[waiting_read];
  assign head_header = slot_header[head_slot];

  assign head_completer = {head_header[71:64], head_header[79:72]};

  assign announce_direct = arrival_valid
                           && (arrival_ro || (waiting_count == '0 && writes_pending == '0));
  assign waiting_push    = arrival_valid && !announce_direct;
  assign waiting_pop     = waiting_count != '0 && waiting_ahead[waiting_read] == '0 && !announce_direct;

  always_comb begin
    if (head_ido) begin
      head_delta = id_delta(head_completer);
    end else begin
      head_delta = '0;
    end
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      announce_slot[i] = announce_direct ? arrival_slot[i] : waiting_pop && head_slot == i[3:0];
    end
  end

  assign announce_delta = announce_direct ? arrival_delta : head_delta;

  always_ff @(posedge clk) begin
    if (waiting_push) begin
      waiting_slot[waiting_write]   <= free_index;
      waiting_ido[waiting_write]    <= arrival_by_id;
    end
  end

  // Write packets still to be numbered ahead of each waiting completion
  always_ff @(posedge clk) begin
    for (int e = 0; e < 16; e++) begin
      if (waiting_push && waiting_write == e[3:0]) begin
        waiting_ahead[e] <= writes_pending;
      end else if (write_settled && waiting_ahead[e] != '0) begin
        waiting_ahead[e] <= waiting_ahead[e] - 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiting_read  <= '0;
      waiting_write <= '0;
      waiting_count <= '0;
    end else begin
      waiting_count <= waiting_count + {4'd0, waiting_push} - {4'd0, waiting_pop};
      if (waiting_push) begin
        waiting_write <= waiting_write + 4'd1;
      end
      if (waiting_pop) begin
        waiting_read <= waiting_read + 4'd1;
      end
    end
  end

  // Slot state
  logic [15:0]       slot_data;
  logic [15:0]       slot_held;
  logic [15:0][7:0]  slot_handle;
  logic [15:0]       slot_blocked_by [16];
  logic [15:0]       slot_visible;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_new   <= '0;
    end else begin
      slot_valid <= (slot_valid & ~slot_release) | arrival_slot;
      slot_new   <= announce_slot;
    end
  end

  for (genvar i = 0; i < 16; i++) begin : g_slot
    logic slot_clock;
    logic order_clock;

    clock_gate u_slot_gate (
      .clk         (clk),
      .enable      (arrival_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (slot_clock)
    );

    clock_gate u_order_gate (
      .clk         (clk),
      .enable      (announce_slot[i]),
      .test_enable (scan_en),
      .gated_clk   (order_clock)
    );

    logic [95:0] header;
    logic [7:0]  handle;
    logic        data;
    logic [9:0]  count;
    logic [8:0]  delta;

    always_ff @(posedge slot_clock) begin
      header <= arrival[95:0];
      handle <= arrival[103:96];
      data   <= arrival_data;
    end

    always_ff @(posedge order_clock) begin
      count <= posted_count;
      delta <= announce_delta;
    end

    assign slot_header[i]       = header;
    assign slot_handle[i]       = handle;
    assign slot_data[i]         = data;
    assign slot_posted_count[i] = count;
    assign slot_posted_delta[i] = delta;
  end

  // Transaction ID from requester ID and tag
  logic [15:0][29:0] slot_transaction;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slot_transaction[i] = {16'(slot_header[i] >> 32), 6'(slot_header[i] >> 48), 8'(slot_header[i] >> 56)};
    end
  end

  // A completion waits for every older one with its transaction ID
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (arrival_slot[i]) begin
        for (int j = 0; j < 16; j++) begin
          slot_blocked_by[i][j] <= slot_valid[j] && !slot_release[j]
                                   && slot_transaction[j] == arrival_transaction;
        end
      end else begin
        slot_blocked_by[i] <= slot_blocked_by[i] & ~slot_release;
      end
    end
  end

  // ----------------------------------------------------------------
  // Oldest completions visible to the issue
  // ----------------------------------------------------------------

  if (VISIBLE < 16) begin : g_rank
    logic [15:0][3:0] rank;
    logic [4:0]       valid_count;
    logic [3:0]       release_rank;

    always_comb begin
      release_rank = '0;
      for (int i = 0; i < 16; i++) begin
        release_rank = release_rank | ({4{slot_release[i]}} & rank[i]);
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_count <= '0;
      end else begin
        valid_count <= valid_count + {4'd0, arrival_valid} - {4'd0, release_any};
      end
    end

    always_ff @(posedge clk) begin
      for (int i = 0; i < 16; i++) begin
        if (arrival_slot[i]) begin
          rank[i] <= 4'(valid_count - {4'd0, release_any});
        end else if (release_any && rank[i] > release_rank) begin
          rank[i] <= rank[i] - 4'd1;
        end
      end
    end

    for (genvar i = 0; i < 16; i++) begin : g_visible
      assign slot_visible[i] = rank[i] < 4'(VISIBLE);
    end
  end else begin : g_all
    assign slot_visible = '1;
  end

  logic [15:0] slot_blocked;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      slot_blocked[i] = slot_blocked_by[i] != '0;
    end
  end

  assign slot_ready = slot_valid & slot_visible & ~slot_blocked & (~slot_data | slot_held);

  // ----------------------------------------------------------------
  // Grant of the oldest ungranted completion with data
  // ----------------------------------------------------------------

  logic [15:0][6:0] grant_order;
  logic [6:0]       order_entry;
  logic [6:0]       order_head;
  logic [3:0]       order_read;
  logic [3:0]       order_write;
  logic [4:0]       order_count;
  logic             order_push;
  logic             order_pop;
  logic [3:0]       grant_slot;
  logic [2:0]       grant_beats;

  assign order_push  = arrival_valid && arrival_data;
  assign order_entry = {arrival_beats, free_index};
  assign grant_slot  = order_head[3:0];
  assign grant_beats = order_head[6:4];

  always_ff @(posedge clk) begin
    if (order_push) begin
      grant_order[order_write] <= order_entry;
    end
  end

  // The head entry is kept in a register, so that the grant starts from
  // flops. It loads the next entry on a grant and the arriving entry
  // while the order is empty or about to be.
  always_ff @(posedge clk) begin
    if (order_pop) begin
      order_head <= order_count == 5'd1 ? order_entry : grant_order[4'(order_read + 4'd1)];
    end else if (order_count == '0) begin
      order_head <= order_entry;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      order_read  <= '0;
      order_write <= '0;
      order_count <= '0;
    end else begin
      order_count <= order_count + {4'd0, order_push} - {4'd0, order_pop};
      if (order_push) begin
        order_write <= order_write + 4'd1;
      end
      if (order_pop) begin
        order_read <= order_read + 4'd1;
      end
    end
  end

  // Lowest buffer start with enough free beats
  logic [7:0]  buffer_free;
  logic [7:0]  fit;
  logic [7:0]  fit_lowest;
  logic [2:0]  fit_index;
  logic [15:0] free_twice;

  assign free_twice = {buffer_free, buffer_free};

  always_comb begin
    for (int s = 0; s < 8; s++) begin
      fit[s] = free_twice[s];
      for (int k = 1; k < 4; k++) begin
        if (grant_beats > k[2:0]) begin
          fit[s] = fit[s] && free_twice[s+k];
        end
      end
    end
  end

  assign fit_lowest = fit & (~fit + 8'd1);

  always_comb begin
    fit_index = '0;
    for (int s = 0; s < 8; s++) begin
      fit_index = fit_index | ({3{fit_lowest[s]}} & s[2:0]);
    end
  end

  // The next grant waits until every beat of the last one has been
  // written, so that the fetch state is free
  logic [2:0] bus_busy;
  logic       grant;

  assign grant     = order_count != '0 && bus_busy == '0 && fit != '0;
  assign order_pop = grant;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cpl_grant_valid <= 1'b0;
      bus_busy        <= '0;
    end else begin
      cpl_grant_valid <= grant;
      if (grant) begin
        bus_busy <= grant_beats + 3'd2;
      end else if (bus_busy != '0) begin
        bus_busy <= bus_busy - 3'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      cpl_grant_handle <= slot_handle[grant_slot];
    end
  end

  // ----------------------------------------------------------------
  // Payload capture
  // ----------------------------------------------------------------

  logic [7:0][511:0] buffer;
  logic [3:0]        fetch_slot;
  logic [2:0]        fetch_remaining;
  logic [7:0]        fetch_row;
  logic              capture;
  logic              data_valid;
  logic [511:0]      data;

  // Payload beats are registered at the port, then written to the buffer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
    end else begin
      data_valid <= cpl_data_valid;
    end
  end

  always_ff @(posedge clk) begin
    data <= cpl_data;
  end

  assign capture = data_valid && fetch_remaining != '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_remaining <= '0;
    end else if (grant) begin
      fetch_remaining <= grant_beats;
    end else if (capture) begin
      fetch_remaining <= fetch_remaining - 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (grant) begin
      fetch_slot <= grant_slot;
      fetch_row  <= fit_lowest;
    end else if (capture) begin
      fetch_row  <= {fetch_row[6:0], fetch_row[7]};
    end
  end

  for (genvar r = 0; r < 8; r++) begin : g_row
    logic row_clock;

    clock_gate u_row_gate (
      .clk         (clk),
      .enable      (capture && fetch_row[r]),
      .test_enable (scan_en),
      .gated_clk   (row_clock)
    );

    logic [511:0] row;

    always_ff @(posedge row_clock) begin
      row <= data;
    end

    assign buffer[r] = row;
  end

  assign cpl_buffer_read_data = buffer[cpl_buffer_read_index];

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (grant && grant_slot == i[3:0]) begin
        slot_buffer_beat[i] <= fit_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_held <= '0;
    end else begin
      for (int i = 0; i < 16; i++) begin
        if (arrival_slot[i]) begin
          slot_held[i] <= 1'b0;
        end else if (capture && fetch_remaining == 3'd1 && fetch_slot == i[3:0]) begin
          slot_held[i] <= 1'b1;
        end
      end
    end
  end

  // ----------------------------------------------------------------
  // Buffer release in the order the completions were issued
  // ----------------------------------------------------------------

  logic [7:0][2:0] issued_start;
  logic [2:0]      issued_read;
  logic [2:0]      issued_write;
  logic            issued_push;
  logic            issued_pop;
  logic [2:0]      release_start;
  logic [7:0]      release_mask;
  logic [7:0]      reserve_mask;
  logic [3:0]      release_slot;

  always_comb begin
    release_slot = '0;
    for (int i = 0; i < 16; i++) begin
      release_slot = release_slot | ({4{slot_release[i]}} & i[3:0]);
    end
  end

  always_comb begin
    issued_push = 1'b0;
    for (int i = 0; i < 16; i++) begin
      if (slot_release[i] && slot_data[i]) begin
        issued_push = 1'b1;
      end
    end
  end

  assign issued_pop    = cpl_buffer_release && cpl_buffer_release_beats != '0;
  assign release_start = issued_start[issued_read];

  always_ff @(posedge clk) begin
    if (issued_push) begin
      issued_start[issued_write] <= slot_buffer_beat[release_slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_read  <= '0;
      issued_write <= '0;
    end else begin
      if (issued_push) begin
        issued_write <= issued_write + 3'd1;
      end
      if (issued_pop) begin
        issued_read <= issued_read + 3'd1;
      end
    end
  end

  always_comb begin
    release_mask = '0;
    reserve_mask = '0;
    for (int k = 0; k < 4; k++) begin
      if (issued_pop && cpl_buffer_release_beats > k[2:0]) begin
        release_mask[3'(release_start + k[2:0])] = 1'b1;
      end
      if (grant && grant_beats > k[2:0]) begin
        reserve_mask[3'(fit_index + k[2:0])] = 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_free <= '1;
    end else begin
      buffer_free <= (buffer_free | release_mask) & ~reserve_mask;
    end
  end

endmodule
