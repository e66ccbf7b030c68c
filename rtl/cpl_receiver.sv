// ----------------------------------------------------------------
// cpl_receiver.sv: completion lookup, payload alignment, responses
// ----------------------------------------------------------------
module cpl_receiver (
  input  logic         clk,
  input  logic         rst_n,

  // Beat in the parse stage and the running payload in it
  input  logic [511:0] rx_beat_data,
  input  logic         rx_cont_valid,
  input  logic         rx_cont_first,
  input  logic [4:0]   rx_cont_count,
  input  logic         rx_cont_end,
  input  logic [3:0]   rx_cont_rotate,

  // Parse results of that beat, one cycle later
  input  logic         rx_abort,
  input  logic         rx_new_valid,
  input  logic [3:0]   rx_new_rotate,
  input  logic [511:0] rx_new_data,
  input  logic         rx_hdr_valid,
  input  logic [13:0]  rx_hdr_tag,
  input  logic [9:0]   rx_hdr_length,
  input  logic [11:0]  rx_hdr_byte_count,
  input  logic [2:0]   rx_hdr_status,
  input  logic [5:0]   rx_error_valid,
  input  logic [83:0]  rx_error_tag,

  // Tag lookup
  output logic         lookup_valid,
  output logic [13:0]  lookup_tag,
  output logic         lookup_release,
  input  logic         lookup_hit,
  input  logic [15:0]  lookup_id,
  input  logic [11:0]  lookup_bytes,
  input  logic         lookup_suspect,
  input  logic         timeout_valid,
  input  logic [15:0]  timeout_id,
  output logic         timeout_ready,

  // Intake responses
  input  logic         intake_rsp_valid,
  input  logic [15:0]  intake_rsp_id,
  input  logic         intake_rsp_error,
  input  logic [63:0]  intake_rsp_data,
  output logic         intake_rsp_ready,

  // Status counters
  output logic [15:0]  stat_unknown_tag,
  output logic [15:0]  stat_overflow,
  output logic [15:0]  stat_timeout,

  // Response port
  output logic         rsp_valid,
  output logic [511:0] rsp_data,
  output logic [15:0]  rsp_id,
  output logic [11:0]  rsp_offset,
  output logic         rsp_last,
  output logic         rsp_error
);

  localparam int QUEUE_DEPTH = 40;
  localparam int QUEUE_ROWS  = QUEUE_DEPTH / 8;
  localparam int LINK_DEPTH  = 9;
  localparam int LINK_SPARE  = 5;

  // ----------------------------------------------------------------
  // Error queue
  // ----------------------------------------------------------------
  // Up to six tags a beat, one per slot, written at consecutive entries
  // one cycle after they are ranked. Tags that find no room are dropped
  // and counted; the timeout ends their reads. Entry n sits in bank
  // n mod 8, so each bank takes at most one tag a beat.
  logic [13:0]            queue_tag_q [QUEUE_DEPTH];
  logic [2:0]             queue_write_bank_q;
  logic [2:0]             queue_write_row_q;
  logic [QUEUE_DEPTH-1:0] queue_read_hot_q;
  logic [QUEUE_DEPTH-1:0] queue_read_hot_next;
  logic [5:0]             queue_count_q;
  logic [5:0]             queue_room_q;
  logic                   queue_pop;
  logic [2:0]             slot_rank [6];
  logic [5:0]             slot_accept;
  logic [2:0]             accept_total;
  logic [2:0]             drop_total;
  logic [3:0]             low_hot;
  logic [3:0]             high_hot;
  logic [6:0]             total_hot;
  logic [5:0]             room_left;
  logic [5:0]             room_left_popped;

  // Ranks are counted in parallel, and the queue takes the first tags up
  // to its room. The tag count is formed one-hot from the two halves of
  // the slots, and it selects the accepted count and the room left from
  // values prepared from the room register.
  always_comb begin
    for (int slot = 0; slot < 6; slot++) begin
      slot_rank[slot] = 3'd0;
      for (int lower = 0; lower < slot; lower++) begin
        slot_rank[slot] = slot_rank[slot] + {2'd0, rx_error_valid[lower]};
      end
      slot_accept[slot] = rx_error_valid[slot] & ({3'd0, slot_rank[slot]} < queue_room_q);
    end

    for (int count = 0; count < 4; count++) begin
      low_hot[count]  = ({1'b0, rx_error_valid[0]} + {1'b0, rx_error_valid[1]} + {1'b0, rx_error_valid[2]}) == 2'(count);
      high_hot[count] = ({1'b0, rx_error_valid[3]} + {1'b0, rx_error_valid[4]} + {1'b0, rx_error_valid[5]}) == 2'(count);
    end
    total_hot = 7'd0;
    for (int low = 0; low < 4; low++) begin
      for (int high = 0; high < 4; high++) begin
        total_hot[low + high] = total_hot[low + high] | (low_hot[low] & high_hot[high]);
      end
    end

    accept_total     = 3'd0;
    drop_total       = 3'd0;
    room_left        = 6'd0;
    room_left_popped = 6'd0;
    for (int count = 0; count < 7; count++) begin
      logic       fits;
      logic [5:0] left;
      fits             = queue_room_q > 6'(count);
      left             = fits ? queue_room_q - 6'(count) : 6'd0;
      accept_total     = accept_total | ({3{total_hot[count]}} & (fits ? 3'(count) : queue_room_q[2:0]));
      drop_total       = drop_total | ({3{total_hot[count]}} & (fits ? 3'd0 : 3'(6'(count) - queue_room_q)));
      room_left        = room_left | ({6{total_hot[count]}} & left);
      room_left_popped = room_left_popped | ({6{total_hot[count]}} & (left + 6'd1));
    end
  end

  // Ranked tags
  logic [5:0]  write_valid_q;
  logic [2:0]  write_rank_q [6];
  logic [13:0] write_tag_q  [6];
  logic [2:0]  write_total_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid_q <= 6'd0;
      write_total_q <= 3'd0;
    end else begin
      write_valid_q <= slot_accept;
      write_total_q <= accept_total;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 6; slot++) begin
      write_rank_q[slot] <= slot_rank[slot];
      write_tag_q[slot]  <= rx_error_tag[14*slot +: 14];
    end
  end

  // Each bank's distance from the write pointer and its row are kept in
  // registers, so a tag reaches its bank through one compare of ranks.
  // Five rows are not a power of two, so the write pointer is held as a
  // bank and a row that wraps on its own.
  logic [3:0] write_bank_sum;
  logic [2:0] queue_write_bank_next;
  logic [2:0] queue_write_row_next;
  logic [5:0] queue_count_next;
  logic [2:0] bank_offset_q [8];
  logic [2:0] bank_row_q    [8];

  function automatic logic [2:0] row_advance(logic [2:0] row);
    return (row == 3'(QUEUE_ROWS - 1)) ? 3'd0 : row + 3'd1;
  endfunction

  assign write_bank_sum        = {1'b0, queue_write_bank_q} + {1'b0, write_total_q};
  assign queue_write_bank_next = write_bank_sum[2:0];
  assign queue_write_row_next  = write_bank_sum[3] ? row_advance(queue_write_row_q) : queue_write_row_q;
  assign queue_count_next      = queue_count_q + {3'd0, write_total_q} - {5'd0, queue_pop};

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_offset_q[bank] <= 3'(bank) - queue_write_bank_next;
      bank_row_q[bank]    <= (3'(bank) < queue_write_bank_next) ? row_advance(queue_write_row_next)
                                                                : queue_write_row_next;
    end
  end

  logic [13:0] queue_tag_next [QUEUE_DEPTH];

  always_comb begin
    queue_tag_next = queue_tag_q;
    for (int bank = 0; bank < 8; bank++) begin
      logic        bank_write;
      logic [13:0] bank_tag;
      bank_write = 1'b0;
      bank_tag   = 14'd0;
      for (int slot = 0; slot < 6; slot++) begin
        if (write_valid_q[slot] && (write_rank_q[slot] == bank_offset_q[bank])) begin
          bank_write = 1'b1;
          bank_tag   = bank_tag | write_tag_q[slot];
        end
      end
      for (int row = 0; row < QUEUE_ROWS; row++) begin
        if (bank_write && (bank_row_q[bank] == 3'(row))) begin
          queue_tag_next[8*row + bank] = bank_tag;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    queue_tag_q <= queue_tag_next;
  end

  // The room seen by the next ranking leaves out the tags ranked now.
  // It equals the depth minus the stored and the ranked tags, so it
  // follows from its own value without the count.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_bank_q <= 3'd0;
      queue_write_row_q  <= 3'd0;
      queue_read_hot_q   <= QUEUE_DEPTH'(1);
      queue_count_q      <= 6'd0;
      queue_room_q       <= 6'(QUEUE_DEPTH);
    end else begin
      queue_write_bank_q <= queue_write_bank_next;
      queue_write_row_q  <= queue_write_row_next;
      queue_read_hot_q   <= queue_read_hot_next;
      queue_count_q      <= queue_count_next;
      queue_room_q       <= queue_pop ? room_left_popped : room_left;
    end
  end

  // ----------------------------------------------------------------
  // Lookup issue
  // ----------------------------------------------------------------
  // A completion with data takes the TAG port at once. The error queue
  // uses the other cycles while its results leave five entries of the
  // link error queue free for the completions with data.
  logic [3:0]  link_count_q;
  logic [3:0]  link_base;
  logic        link_push;
  logic        link_candidate;
  logic        link_push_q;
  logic [15:0] link_push_id_q;
  logic        link_pop;
  logic        stage_valid_q;
  logic        stage_main_q;
  logic        pop_ready_q;
  logic        pop_ready;
  logic [13:0] queue_head;

  // The pop condition is registered a cycle ahead, so the lookup valid
  // and tag leave through one gate and one select. A queue lookup in
  // flight counts against the link error queue as if already pushed,
  // and so does a result on its way into that queue. Such a result is
  // counted whether its tag hits or not, which keeps the tag lookup off
  // this register. A miss can then hold back the next pop by a cycle.
  //
  // A pop every cycle keeps four results counted at once, from the pop
  // itself to the entry that the link error queue is sending. The queue
  // has nine entries so that those four still leave five free.
  assign link_base = link_count_q + {3'd0, link_push_q} - {3'd0, link_pop} + {3'd0, queue_pop};
  assign pop_ready = (queue_count_next != 6'd0)
                   & (link_candidate ? (link_base < 4'(LINK_DEPTH - LINK_SPARE - 1))
                                     : (link_base < 4'(LINK_DEPTH - LINK_SPARE)));
  assign queue_pop = ~rx_hdr_valid & pop_ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_ready_q <= 1'b0;
    end else begin
      pop_ready_q <= pop_ready;
    end
  end

  // The head tag is registered from the next state of the queue, so a
  // tag written in this cycle reaches the head at once
  logic [13:0] queue_head_next;

  assign queue_read_hot_next = queue_pop ? {queue_read_hot_q[QUEUE_DEPTH-2:0], queue_read_hot_q[QUEUE_DEPTH-1]}
                                         : queue_read_hot_q;

  always_comb begin
    queue_head_next = 14'd0;
    for (int entry = 0; entry < QUEUE_DEPTH; entry++) begin
      queue_head_next = queue_head_next | ({14{queue_read_hot_next[entry]}} & queue_tag_next[entry]);
    end
  end

  always_ff @(posedge clk) begin
    queue_head <= queue_head_next;
  end

  assign lookup_valid = rx_hdr_valid | queue_pop;
  assign lookup_tag   = rx_hdr_valid ? rx_hdr_tag : queue_head;

  // Completion facts needed when the tag state is read
  logic        stage_failed_q;
  logic        stage_ends_q;
  logic [11:0] stage_count_q;
  logic [1:0]  stage_order_q;
  logic [1:0]  header_order_q;
  logic [12:0] header_bytes;
  logic [12:0] payload_bytes;

  assign header_bytes  = (rx_hdr_byte_count == 12'd0) ? 13'd4096 : {1'b0, rx_hdr_byte_count};
  assign payload_bytes = (rx_hdr_length == 10'd0) ? 13'd4096 : {1'b0, rx_hdr_length, 2'b00};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q  <= 1'b0;
      header_order_q <= 2'd0;
    end else begin
      stage_valid_q  <= lookup_valid;
      header_order_q <= header_order_q + {1'b0, rx_hdr_valid};
    end
  end

  // A completion ends its read when its Byte Count is covered by its
  // payload, or with an error status
  always_ff @(posedge clk) begin
    stage_main_q   <= rx_hdr_valid;
    stage_failed_q <= (rx_hdr_status != 3'd0);
    stage_ends_q   <= (rx_hdr_status != 3'd0) | (header_bytes <= payload_bytes);
    stage_count_q  <= rx_hdr_byte_count;
    stage_order_q  <= header_order_q;
  end

  assign lookup_release = ~stage_main_q | stage_ends_q;

  // ----------------------------------------------------------------
  // Completion record
  // ----------------------------------------------------------------
  logic        record_valid_q;
  logic        record_accept_q;
  logic [1:0]  record_order_q;
  logic [15:0] record_id_q;
  logic [11:0] record_base_q;
  logic        record_ends_q;
  logic        record_suspect_q;
  logic        main_result;

  assign main_result    = stage_valid_q & stage_main_q;
  assign link_candidate = stage_valid_q & (~stage_main_q | stage_failed_q);
  assign link_push      = link_candidate & lookup_hit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      record_valid_q <= 1'b0;
    end else if (main_result) begin
      record_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (main_result) begin
      record_accept_q  <= lookup_hit & ~stage_failed_q;
      record_order_q   <= stage_order_q;
      record_id_q      <= lookup_id;
      record_base_q    <= lookup_bytes - stage_count_q;
      record_ends_q    <= stage_ends_q;
      record_suspect_q <= lookup_suspect;
    end
  end

  // ----------------------------------------------------------------
  // Payload rotation
  // ----------------------------------------------------------------
  // Input DW p moves to position (p + rotate) mod 16. The running piece
  // is rotated by the payload count so far, a starting piece by minus its
  // start DW, so both line up with 64-byte response beats.
  function automatic logic [511:0] rotate_beat(logic [511:0] beat, logic [3:0] amount);
    logic [511:0] stage;
    logic [511:0] shifted;
    stage = beat;
    for (int level = 0; level < 4; level++) begin
      for (int dw = 0; dw < 16; dw++) begin
        shifted[32*dw +: 32] = stage[32*((dw + 16 - (1 << level)) % 16) +: 32];
      end
      if (amount[level]) begin
        stage = shifted;
      end
    end
    return stage;
  endfunction

  logic         new_valid_q;
  logic [511:0] new_rotated_q;
  logic         cont_valid_q;
  logic         cont_first_q;
  logic         cont_end_q;
  logic [4:0]   cont_count_q;
  logic [3:0]   cont_rotate_q;
  logic [511:0] cont_rotated_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      new_valid_q  <= 1'b0;
      cont_valid_q <= 1'b0;
    end else begin
      new_valid_q  <= rx_new_valid;
      cont_valid_q <= rx_cont_valid;
    end
  end

  always_ff @(posedge clk) begin
    new_rotated_q  <= rotate_beat(rx_new_data, rx_new_rotate);
    cont_rotated_q <= rotate_beat(rx_beat_data, rx_cont_rotate);
    cont_first_q   <= rx_cont_first;
    cont_end_q     <= rx_cont_end;
    cont_count_q   <= rx_cont_count;
    cont_rotate_q  <= rx_cont_rotate;
  end

  // ----------------------------------------------------------------
  // Beat assembly
  // ----------------------------------------------------------------
  // The first DWs of a response beat come from the hold register, the
  // rest from the rotated running piece. A starting piece replaces the
  // hold register first, because its payload continues in this beat.
  logic [511:0] hold_q;
  logic [511:0] hold_now;
  logic [511:0] chunk;
  logic         chunk_valid;
  logic         payload_start;
  logic [1:0]   payload_order_q;
  logic [1:0]   payload_order;
  logic [5:0]   chunk_index_q;
  logic [5:0]   chunk_index;

  assign hold_now      = new_valid_q ? new_rotated_q : hold_q;
  assign chunk_valid   = cont_valid_q & (({1'b0, cont_rotate_q} + cont_count_q) >= 5'd16);
  assign payload_start = new_valid_q | (cont_valid_q & cont_first_q);
  assign payload_order = payload_start ? payload_order_q + 2'd1 : payload_order_q;
  assign chunk_index   = payload_start ? 6'd0 : chunk_index_q;

  always_comb begin
    for (int dw = 0; dw < 16; dw++) begin
      chunk[32*dw +: 32] = (dw < int'(cont_rotate_q)) ? hold_now[32*dw +: 32] : cont_rotated_q[32*dw +: 32];
    end
  end

  // The hold register keeps what the running piece adds beyond the
  // response beat, or the whole piece while no beat is complete
  always_ff @(posedge clk) begin
    for (int dw = 0; dw < 16; dw++) begin
      if (cont_valid_q && (chunk_valid || (dw >= int'(cont_rotate_q)))) begin
        hold_q[32*dw +: 32] <= cont_rotated_q[32*dw +: 32];
      end else begin
        hold_q[32*dw +: 32] <= hold_now[32*dw +: 32];
      end
    end
  end

  // After a lost flit the next payload belongs to the next header, so
  // headers whose payload was lost are skipped
  logic payload_active_q;
  logic payload_active;

  assign payload_active = (payload_active_q | payload_start) & ~(chunk_valid & cont_end_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      payload_order_q  <= 2'd3;
      payload_active_q <= 1'b0;
      chunk_index_q    <= 6'd0;
    end else begin
      payload_order_q  <= rx_abort ? header_order_q - 2'd1 : payload_order;
      payload_active_q <= payload_active & ~rx_abort;
      chunk_index_q    <= chunk_index + {5'd0, chunk_valid};
    end
  end

  // A completion that ends its read has released its tag at the lookup,
  // so when its payload is lost its final response becomes an error
  // response. At most one completion is cut: the running one, or one
  // whose header arrived and whose payload did not start.
  logic       orphan_valid_q;
  logic [1:0] orphan_order_q;
  logic       orphan_send_q;
  logic [15:0] orphan_id_q;
  logic       orphan_pop;
  logic       header_waiting;

  assign header_waiting = (header_order_q - 2'd1 - payload_order) == 2'd1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      orphan_valid_q <= 1'b0;
      orphan_send_q  <= 1'b0;
    end else begin
      orphan_valid_q <= rx_abort & (payload_active | header_waiting);
      if (orphan_valid_q & record_valid_q & (record_order_q == orphan_order_q)
          & record_accept_q & record_ends_q) begin
        orphan_send_q <= 1'b1;
      end else if (orphan_pop) begin
        orphan_send_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    orphan_order_q <= payload_active ? payload_order : header_order_q - 2'd1;
    if (orphan_valid_q) begin
      orphan_id_q <= record_id_q;
    end
  end

  // ----------------------------------------------------------------
  // Beat release
  // ----------------------------------------------------------------
  // A beat waits one cycle in the delay register when its lookup result
  // is not yet in the record. Later beats of that completion follow it
  // through the register, so beats never overtake each other.
  logic         delay_valid_q;
  logic [511:0] delay_data_q;
  logic [1:0]   delay_order_q;
  logic [5:0]   delay_index_q;
  logic         delay_last_q;
  logic         delay_ready;
  logic         chunk_ready;
  logic         beat_out;
  logic         beat_from_delay;
  logic         beat_send;
  logic [511:0] beat_data;
  logic [5:0]   beat_index;
  logic         beat_last;

  assign delay_ready     = record_valid_q & (record_order_q == delay_order_q);
  assign chunk_ready     = record_valid_q & (record_order_q == payload_order);
  assign beat_from_delay = delay_valid_q & delay_ready;
  assign beat_out        = beat_from_delay | (chunk_valid & chunk_ready & ~delay_valid_q);
  assign beat_send       = beat_out & record_accept_q;
  assign beat_data       = beat_from_delay ? delay_data_q : chunk;
  assign beat_index      = beat_from_delay ? delay_index_q : chunk_index;
  assign beat_last       = beat_from_delay ? delay_last_q : cont_end_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid_q <= 1'b0;
    end else begin
      delay_valid_q <= (chunk_valid & ~(chunk_ready & ~delay_valid_q)) | (delay_valid_q & ~delay_ready);
    end
  end

  always_ff @(posedge clk) begin
    if (chunk_valid) begin
      delay_data_q  <= chunk;
      delay_order_q <= payload_order;
      delay_index_q <= chunk_index;
      delay_last_q  <= cont_end_q;
    end
  end

  // ----------------------------------------------------------------
  // Link error responses
  // ----------------------------------------------------------------
  logic [15:0] link_id_q [LINK_DEPTH];
  logic [3:0]  link_read_q;
  logic [3:0]  link_write_q;
  logic        link_valid;

  function automatic logic [3:0] link_advance(logic [3:0] pointer);
    return (pointer == 4'(LINK_DEPTH - 1)) ? 4'd0 : pointer + 4'd1;
  endfunction

  assign link_valid = (link_count_q != 4'd0);

  // A lookup result enters the queue one cycle after the lookup, which
  // keeps the TAG data stage off the queue write enables
  always_ff @(posedge clk) begin
    link_push_id_q <= lookup_id;
    if (link_push_q) begin
      link_id_q[link_write_q] <= link_push_id_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      link_push_q  <= 1'b0;
      link_read_q  <= 4'd0;
      link_write_q <= 4'd0;
      link_count_q <= 4'd0;
    end else begin
      link_push_q  <= link_push;
      link_read_q  <= link_pop ? link_advance(link_read_q) : link_read_q;
      link_write_q <= link_push_q ? link_advance(link_write_q) : link_write_q;
      link_count_q <= link_count_q + {3'd0, link_push_q} - {3'd0, link_pop};
    end
  end

  // ----------------------------------------------------------------
  // Response register
  // ----------------------------------------------------------------
  // Completion data first, then errors from the link, then timeouts,
  // then intake responses
  logic link_error;

  assign link_error       = orphan_send_q | link_valid;
  assign orphan_pop       = orphan_send_q & ~beat_send;
  assign link_pop         = link_valid & ~beat_send & ~orphan_send_q;
  assign timeout_ready    = ~beat_send & ~link_error;
  assign intake_rsp_ready = ~beat_send & ~link_error & ~timeout_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= beat_send | link_error | timeout_valid | intake_rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_send) begin
      rsp_data   <= beat_data;
      rsp_id     <= record_id_q;
      rsp_offset <= record_base_q + {beat_index, 6'd0};
      rsp_last   <= record_ends_q & beat_last;
      rsp_error  <= record_ends_q & beat_last & record_suspect_q;
    end else if (link_error) begin
      rsp_data   <= '0;
      rsp_id     <= orphan_send_q ? orphan_id_q : link_id_q[link_read_q];
      rsp_offset <= 12'd0;
      rsp_last   <= 1'b1;
      rsp_error  <= 1'b1;
    end else if (timeout_valid) begin
      rsp_data   <= '0;
      rsp_id     <= timeout_id;
      rsp_offset <= 12'd0;
      rsp_last   <= 1'b1;
      rsp_error  <= 1'b1;
    end else begin
      rsp_data   <= {448'd0, intake_rsp_data};
      rsp_id     <= intake_rsp_id;
      rsp_offset <= 12'd0;
      rsp_last   <= 1'b1;
      // Known when idle: the intake's error flag has no reset
      rsp_error  <= intake_rsp_valid & intake_rsp_error;
    end
  end

  // ----------------------------------------------------------------
  // Status counters
  // ----------------------------------------------------------------
  // Events are registered before they are counted, so the counters lag
  // their events by one cycle
  logic [2:0]  drop_total_q;
  logic        unknown_tag_q;
  logic [16:0] overflow_sum;
  logic        timeout_low_ones_q;

  assign overflow_sum = {1'b0, stat_overflow} + {14'd0, drop_total_q};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_total_q       <= 3'd0;
      unknown_tag_q      <= 1'b0;
      stat_unknown_tag   <= 16'd0;
      stat_overflow      <= 16'd0;
      stat_timeout       <= 16'd0;
      timeout_low_ones_q <= 1'b0;
    end else begin
      drop_total_q  <= drop_total;
      unknown_tag_q <= stage_valid_q & ~lookup_hit;
      if (unknown_tag_q & (stat_unknown_tag != 16'hFFFF)) begin
        stat_unknown_tag <= stat_unknown_tag + 16'd1;
      end
      stat_overflow <= overflow_sum[16] ? 16'hFFFF : overflow_sum[15:0];
      // The timeout event comes late in the cycle, so the carry into the
      // high byte is registered and no 16-bit chain follows the event
      if (timeout_valid & timeout_ready & (stat_timeout != 16'hFFFF)) begin
        stat_timeout       <= {stat_timeout[15:8] + {7'd0, timeout_low_ones_q}, stat_timeout[7:0] + 8'd1};
        timeout_low_ones_q <= stat_timeout[7:0] == 8'hFE;
      end
    end
  end

  // The registered carry must match the counter's low byte. The check
  // starts after the first reset, since flops power up at random.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n)
      assert (timeout_low_ones_q == (&stat_timeout[7:0]));
  end

endmodule
