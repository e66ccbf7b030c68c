// ----------------------------------------------------------------
// fabric_intake.sv: request port, registers and write splitting
// ----------------------------------------------------------------
module fabric_intake (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             port_rst_n,
  input  logic             scan_en,

  // Fabric request port
  input  logic             req_valid,
  output logic             req_ready,
  input  logic [1:0]       req_kind,
  input  logic [63:0]      req_addr,
  input  logic [511:0]     req_data,
  input  logic [63:0]      req_be,
  input  logic [15:0]      req_id,
  input  logic [6:0]       req_len,
  input  logic             req_last,

  // Window lookup
  output logic             lookup_load,
  output logic [51:0]      lookup_page,
  input  logic             lookup_hit,
  output logic             select_load,
  input  logic             window_hit,
  input  logic [2:0]       window_index,
  output logic [51:0]      select_page,
  input  logic [51:0]      window_page,
  input  logic [51:0]      window_page_next,
  input  logic [15:0]      window_requester_id,
  input  logic [2:0]       window_tc,
  input  logic             window_ro,
  input  logic             window_ido,
  input  logic [7:0][15:0] requester_ids,

  // Window configuration
  output logic             cfg_write,
  output logic [4:0]       cfg_index,
  output logic [63:0]      cfg_data,
  output logic [7:0]       cfg_be,
  input  logic [63:0]      cfg_read_data,
  input  logic             cfg_requester_id_change,

  // Posted queue
  output logic             pq_beat_valid,
  input  logic             pq_beat_ready,
  output logic [511:0]     pq_beat_data,
  output logic             pq_hdr_valid,
  input  logic             pq_hdr_ready,
  output logic [63:2]      pq_hdr_addr,
  output logic [6:0]       pq_hdr_length,
  output logic [3:0]       pq_hdr_first_be,
  output logic [3:0]       pq_hdr_last_be,
  output logic [15:0]      pq_hdr_requester_id,
  output logic [2:0]       pq_hdr_tc,
  output logic             pq_hdr_ro,
  output logic             pq_hdr_ido,
  output logic [5:0]       pq_hdr_start_dw,
  output logic [2:0]       pq_hdr_release_beats,
  output logic             pq_hdr_packet_end,

  // Non-posted queue
  output logic             np_push_valid,
  input  logic             np_push_ready,
  output logic [127:0]     np_push_entry,

  // Responses to the response port
  output logic             intake_rsp_valid,
  input  logic             intake_rsp_ready,
  output logic [15:0]      intake_rsp_id,
  output logic             intake_rsp_error,
  output logic [63:0]      intake_rsp_data,

  // Tag allocator and status counters
  output logic [31:0]      cfg_timeout_period,
  input  logic [15:0]      stat_unknown_tag,
  input  logic [15:0]      stat_overflow,
  input  logic [15:0]      stat_timeout,

  // Posted order for wait-for numbers
  output logic [9:0]       posted_count,
  output logic [7:0][8:0]  window_posted_delta,
  output logic [8:0]       floor_posted_delta,
  output logic [1:0]       writes_pending,
  output logic             write_settled,
  output logic [1:0]       configs_pending
);

  localparam logic [1:0] KIND_WRITE      = 2'd0;
  localparam logic [1:0] KIND_READ       = 2'd1;
  localparam logic [1:0] KIND_CFG_WRITE  = 2'd2;
  localparam logic [1:0] KIND_CFG_READ   = 2'd3;

  localparam logic [8:0] DELTA_SATURATED = 9'h1ff;

  // ----------------------------------------------------------------
  // Packet framing at the port
  // ----------------------------------------------------------------

  logic       accept;
  logic       open_packet;
  logic [1:0] open_beats;
  logic       incoming_first;
  logic [1:0] incoming_kind;
  logic [1:0] incoming_beat;
  logic       incoming_last;

  assign accept         = req_valid && req_ready;
  assign incoming_first = !open_packet;
  assign incoming_kind  = incoming_first ? req_kind : KIND_WRITE;
  assign incoming_beat  = incoming_first ? 2'd0 : open_beats;
  // A fourth beat always ends the packet
  assign incoming_last  = incoming_kind != KIND_WRITE || req_last || incoming_beat == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_packet <= 1'b0;
      open_beats  <= '0;
    end else if (accept) begin
      open_packet <= incoming_kind == KIND_WRITE && !incoming_last;
      open_beats  <= incoming_beat + 2'd1;
    end
  end

  // ----------------------------------------------------------------
  // Request register
  // ----------------------------------------------------------------

  logic         request_valid;
  logic [1:0]   request_kind;
  logic         request_first;
  logic         request_last;
  logic [1:0]   request_beat;
  logic [63:3]  request_addr;
  logic [511:0] request_data;
  logic [63:0]  request_be;
  logic [15:0]  request_id;
  logic [6:0]   request_len;

  logic         request_to_forward;
  logic         config_execute;
  logic         request_load;

  // The skid register holds a beat accepted while the request register
  // stalls, because req_ready comes from a flop
  logic         skid_valid;
  logic [1:0]   skid_kind;
  logic         skid_first;
  logic         skid_last;
  logic [1:0]   skid_beat;
  logic [63:3]  skid_addr;
  logic [511:0] skid_data;
  logic [63:0]  skid_be;
  logic [15:0]  skid_id;
  logic [6:0]   skid_len;
  logic         skid_valid_next;

  // After a configuration write the request register stays empty for a
  // cycle, so that the next request compares against window limits
  // updated one cycle after the write
  assign request_load = !request_valid || request_to_forward
                        || (config_execute && request_kind == KIND_CFG_READ);

  assign skid_valid_next = skid_valid ? !request_load : accept && !request_load;

  // The ready flop resets to 1 and is masked by the reset, so that the
  // port is ready in the first cycle after reset
  logic ready_q;

  // The port also follows a reset synchronizer of its own, which
  // asserts a cycle ahead of this unit's registered copy
  assign req_ready = ready_q && rst_n && port_rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_valid <= 1'b0;
      skid_valid    <= 1'b0;
      ready_q       <= 1'b1;
    end else begin
      if (request_load) begin
        request_valid <= skid_valid || accept;
      end else if (config_execute) begin
        request_valid <= 1'b0;
      end
      skid_valid <= skid_valid_next;
      ready_q    <= !skid_valid_next;
    end
  end

  // Port inputs are captured on the ungated clock
  always_ff @(posedge clk) begin
    if (request_load) begin
      if (skid_valid) begin
        request_kind  <= skid_kind;
        request_first <= skid_first;
        request_last  <= skid_last;
        request_beat  <= skid_beat;
        request_addr  <= skid_addr;
        request_data  <= skid_data;
        request_be    <= skid_be;
        request_id    <= skid_id;
        request_len   <= skid_len;
      end else begin
        request_kind  <= incoming_kind;
        request_first <= incoming_first;
        request_last  <= incoming_last;
        request_beat  <= incoming_beat;
        request_addr  <= req_addr[63:3];
        request_data  <= req_data;
        request_be    <= req_be;
        request_id    <= req_id;
        request_len   <= req_len;
      end
    end
  end

  // The skid register loads whenever it is empty, which matches loading
  // on accept without the request register, because its contents matter
  // only once skid_valid is set. This keeps request_load off its enable.
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_kind  <= incoming_kind;
      skid_first <= incoming_first;
      skid_last  <= incoming_last;
      skid_beat  <= incoming_beat;
      skid_addr  <= req_addr[63:3];
      skid_data  <= req_data;
      skid_be    <= req_be;
      skid_id    <= req_id;
      skid_len   <= req_len;
    end
  end

  // ----------------------------------------------------------------
  // Byte-enable analysis of the beat in the request register
  // ----------------------------------------------------------------

  logic [15:0] dword_any;
  logic [15:0] dword_low;
  logic [15:0] dword_high;
  logic [14:0] inner_link;
  logic        cross_link;
  logic        page_boundary;
  logic        previous_high;
  logic        previous_any;
  logic        previous_end;
  logic [15:0] beat_starts;
  logic [15:0] beat_ends;
  logic        beat_any;
  logic [3:0]  beat_last_dword;

  logic [5:0]  context_offset;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      dword_any[i]  = |request_be[4*i +: 4];
      dword_low[i]  = request_be[4*i +: 4] == 4'b0001 || request_be[4*i +: 4] == 4'b0011
                      || request_be[4*i +: 4] == 4'b0111 || request_be[4*i +: 4] == 4'b1111;
      dword_high[i] = request_be[4*i +: 4] == 4'b1000 || request_be[4*i +: 4] == 4'b1100
                      || request_be[4*i +: 4] == 4'b1110 || request_be[4*i +: 4] == 4'b1111;
    end
    for (int i = 0; i < 15; i++) begin
      inner_link[i] = dword_high[i] && dword_low[i+1];
    end
  end

  // Beat k starts a new 4 KB page when the packet offset plus k reaches 64
  assign page_boundary = {1'b0, context_offset} + {5'd0, request_beat} == 7'd64;
  assign cross_link    = !request_first && previous_high && dword_low[0] && !page_boundary;
  assign previous_end  = !request_first && previous_any && !cross_link;
  assign beat_any      = |dword_any;

  always_comb begin
    beat_starts[0] = dword_any[0] && !cross_link;
    for (int i = 1; i < 16; i++) begin
      beat_starts[i] = dword_any[i] && !inner_link[i-1];
    end
    for (int i = 0; i < 15; i++) begin
      beat_ends[i] = dword_any[i] && !inner_link[i];
    end
    beat_ends[15] = dword_any[15] && request_last;
  end

  always_comb begin
    beat_last_dword = '0;
    for (int i = 0; i < 16; i++) begin
      if (dword_any[i]) begin
        beat_last_dword = i[3:0];
      end
    end
  end

  // Lowest start and end inside the beat
  logic [15:0] beat_start_lowest;
  logic [3:0]  beat_start_index;
  logic [15:0] beat_end_lowest;
  logic [3:0]  beat_end_index;

  assign beat_start_lowest = beat_starts & (~beat_starts + 16'd1);
  assign beat_end_lowest   = beat_ends & (~beat_ends + 16'd1);

  always_comb begin
    beat_start_index = '0;
    beat_end_index   = '0;
    for (int i = 0; i < 16; i++) begin
      beat_start_index = beat_start_index | ({4{beat_start_lowest[i]}} & i[3:0]);
      beat_end_index   = beat_end_index | ({4{beat_end_lowest[i]}} & i[3:0]);
    end
  end

  // ----------------------------------------------------------------
  // Read checks
  // ----------------------------------------------------------------

  logic [2:0] max_read_request;
  logic [6:0] read_limit;
  logic       length_ok;

  always_comb begin
    case (max_read_request)
      3'd0:    read_limit = 7'd2;
      3'd1:    read_limit = 7'd4;
      3'd2:    read_limit = 7'd8;
      3'd3:    read_limit = 7'd16;
      3'd4:    read_limit = 7'd32;
      default: read_limit = 7'd64;
    endcase
  end

  assign length_ok = request_len != 7'd0 && request_len <= read_limit
                     && {2'b0, request_addr[11:6]} + {1'b0, request_len} <= 8'd64;

  // ----------------------------------------------------------------
  // Forward stage and read commit
  // ----------------------------------------------------------------

  logic         forward_valid;
  logic         forward_read;
  logic         forward_first;
  logic         forward_last;
  logic         forward_commit;
  logic         forward_length_ok;
  logic [15:0]  forward_id;
  logic [511:0] forward_data;

  logic         forward_write;
  logic         forward_done;
  logic         forward_free;
  logic         send_next;
  logic         packet_hit;
  logic         read_error;
  logic         read_commit;
  logic         response_free;
  logic         push_free;

  logic         context_busy;
  logic         context_free;
  logic         packet_done;

  assign forward_write = forward_valid && !forward_read;
  assign pq_beat_data  = forward_data;

  // Beats with an enabled byte of a packet that matched a window are sent
  assign send_next = beat_any && (request_first ? lookup_hit : packet_hit);

  // The response register must be empty, not just taken this cycle, to
  // keep the ready of the response path out of the request flow control
  assign response_free = !intake_rsp_valid;
  assign push_free     = !np_push_valid || np_push_ready;
  assign read_error    = !window_hit || !forward_length_ok;
  assign read_commit   = forward_valid && forward_read && forward_commit && !pq_hdr_valid
                         && (read_error ? response_free : push_free && translation_valid);

  assign forward_done  = forward_read ? read_commit : !pq_beat_valid || pq_beat_ready;
  assign forward_free  = !forward_valid || forward_done;
  assign context_free  = !context_busy || packet_done;

  assign request_to_forward = request_valid && !request_kind[1] && forward_free
                              && (!request_first || context_free);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_valid <= 1'b0;
    end else if (request_to_forward) begin
      forward_valid <= 1'b1;
    end else if (forward_done) begin
      forward_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pq_beat_valid <= 1'b0;
    end else if (request_to_forward) begin
      pq_beat_valid <= request_kind == KIND_WRITE && send_next;
    end else if (pq_beat_ready) begin
      pq_beat_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_hit <= 1'b0;
    end else if (request_to_forward && request_first) begin
      packet_hit <= lookup_hit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      forward_commit <= 1'b0;
    end else if (request_to_forward) begin
      forward_commit <= 1'b0;
    end else if (forward_valid && forward_read) begin
      forward_commit <= 1'b1;
    end
  end

  logic forward_clock;

  clock_gate u_forward_gate (
    .clk         (clk),
    .enable      (request_to_forward),
    .test_enable (scan_en),
    .gated_clk   (forward_clock)
  );

  always_ff @(posedge forward_clock) begin
    forward_read      <= request_kind == KIND_READ;
    forward_first     <= request_first;
    forward_last      <= request_last;
    forward_length_ok <= length_ok;
    forward_id        <= request_id;
    forward_data      <= request_data;
  end

  assign lookup_load = request_to_forward;
  assign lookup_page = request_addr[63:12];
  assign select_load = forward_valid && forward_first;

  // ----------------------------------------------------------------
  // Packet context
  // ----------------------------------------------------------------

  logic        new_context;
  logic        write_move;
  logic [51:0] context_page;
  logic [5:0]  context_length;
  logic        packet_complete;
  logic        translation_valid;
  logic        beats_sent;
  logic        split_ready;
  logic        split_done_ready;
  logic        no_tlp_ready;
  logic        context_read;
  logic        split_go;
  logic        split_last;
  logic        header_free;

  logic        start_found;
  logic [5:0]  start_position;
  logic        end_found;
  logic [5:0]  end_position;
  logic [63:0] remaining_starts;
  logic [63:0] remaining_ends;

  assign new_context = request_to_forward && request_first;
  assign write_move  = request_to_forward && request_kind == KIND_WRITE;

  assign beats_sent  = packet_complete && !(forward_write && forward_last && pq_beat_valid && !pq_beat_ready);
  assign header_free = !pq_hdr_valid || pq_hdr_ready;
  assign split_go    = split_ready && beats_sent && header_free;

  // Terms of registered state first, the ready inputs last
  assign split_ready      = context_busy && translation_valid && window_hit && start_found;
  assign split_done_ready = split_ready && split_last;
  assign no_tlp_ready     = context_busy && packet_complete && (!start_found || !packet_hit);

  always_comb begin
    if (context_read) begin
      packet_done = read_commit;
    end else begin
      packet_done = (split_done_ready && beats_sent && header_free) || (no_tlp_ready && beats_sent);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_read <= 1'b0;
    end else if (new_context) begin
      context_read <= request_kind == KIND_READ;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      context_busy <= 1'b0;
    end else if (new_context) begin
      context_busy <= 1'b1;
    end else if (packet_done) begin
      context_busy <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_complete <= 1'b0;
    end else if (write_move) begin
      packet_complete <= request_last;
    end else if (packet_done) begin
      packet_complete <= 1'b0;
    end
  end

  logic context_clock;

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (new_context),
    .test_enable (scan_en),
    .gated_clk   (context_clock)
  );

  always_ff @(posedge context_clock) begin
    context_page   <= request_addr[63:12];
    context_offset <= request_addr[11:6];
    context_length <= request_len[5:0];
  end

  // The window map registers the translated page and the page after it
  // in the select cycle, so a one-beat packet leaves the context two
  // cycles after it entered and reads sustain one every two cycles
  assign select_page = context_page;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      translation_valid <= 1'b0;
    end else if (new_context) begin
      translation_valid <= 1'b0;
    end else if (select_load) begin
      translation_valid <= 1'b1;
    end
  end

  // ----------------------------------------------------------------
  // Write packet collection
  // ----------------------------------------------------------------

  logic [63:0] collect_be [4];
  logic [1:0]  stored_index [4];
  logic [3:0]  last_dword [4];
  logic [2:0]       stored_total;
  logic [2:0]       released_beats;

  for (genvar beat = 0; beat < 4; beat++) begin : g_collect
    logic collect_clock;

    clock_gate u_collect_gate (
      .clk         (clk),
      .enable      (write_move && request_beat == 2'(beat)),
      .test_enable (scan_en),
      .gated_clk   (collect_clock)
    );

    logic [63:0] beat_be;
    logic [3:0]  beat_last;
    logic [1:0]  beat_index;

    always_ff @(posedge collect_clock) begin
      beat_be    <= request_be;
      beat_last  <= beat_last_dword;
      beat_index <= request_first ? 2'd0 : stored_total[1:0];
    end

    assign collect_be[beat]   = beat_be;
    assign last_dword[beat]   = beat_last;
    assign stored_index[beat] = beat_index;
  end

  always_ff @(posedge clk) begin
    if (write_move) begin
      previous_high <= dword_high[15];
      previous_any  <= dword_any[15];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stored_total <= '0;
    end else if (write_move) begin
      stored_total <= (request_first ? 3'd0 : stored_total) + {2'd0, beat_any};
    end
  end

  // ----------------------------------------------------------------
  // Write split, one TLP per cycle
  // ----------------------------------------------------------------

  logic        start_found_before;
  logic        end_found_before;
  logic [63:0] next_start_lowest;
  logic [63:0] next_end_lowest;
  logic [5:0]  next_start_index;
  logic [5:0]  next_end_index;

  assign start_found_before = !request_first && start_found;
  assign end_found_before   = !request_first && end_found;

  // Lowest set bit, searched within each group of 16 and gated by the
  // registered flags of the groups below. Over all 64 bits the search
  // was mapped to a chain of 17 AND levels, whatever form it was given.
  logic [3:0] starts_group_q;
  logic [3:0] ends_group_q;

  function automatic logic [63:0] lowest_one(input logic [63:0] bits, input logic [3:0] groups);
    logic [63:0] lowest;
    for (int g = 0; g < 4; g++) begin
      logic [15:0] below;
      below = {bits[16*g +: 15], 1'b0};
      for (int span = 1; span < 16; span = span * 2)
        below = below | (below << span);
      lowest[16*g +: 16] = ((groups & ((4'd1 << g) - 4'd1)) != '0) ? 16'd0 : bits[16*g +: 16] & ~below;
    end
    return lowest;
  endfunction

  assign next_start_lowest = lowest_one(remaining_starts, starts_group_q);
  assign next_end_lowest   = lowest_one(remaining_ends, ends_group_q);

  always_comb begin
    next_start_index = '0;
    next_end_index   = '0;
    for (int i = 0; i < 64; i++) begin
      next_start_index = next_start_index | ({6{next_start_lowest[i]}} & i[5:0]);
      next_end_index   = next_end_index | ({6{next_end_lowest[i]}} & i[5:0]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_found <= 1'b0;
      end_found   <= 1'b0;
    end else if (write_move) begin
      start_found <= start_found_before || beat_starts != '0;
      end_found   <= end_found_before || previous_end || beat_ends != '0;
    end else if (split_go) begin
      start_found <= remaining_starts != '0;
      end_found   <= remaining_ends != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (write_move) begin
      if (!start_found_before) begin
        start_position <= {request_beat, beat_start_index};
      end
      if (!end_found_before) begin
        if (previous_end) begin
          end_position <= {request_beat - 2'd1, 4'd15};
        end else begin
          end_position <= {request_beat, beat_end_index};
        end
      end
    end else if (split_go) begin
      start_position <= next_start_index;
      end_position   <= next_end_index;
    end
  end

  logic [63:0] starts_next;
  logic [63:0] ends_next;

  always_comb begin
    starts_next = remaining_starts;
    ends_next   = remaining_ends;
    if (write_move) begin
      if (request_first) begin
        starts_next = '0;
        ends_next   = '0;
      end
      for (int b = 0; b < 4; b++) begin
        if (request_beat == b[1:0]) begin
          starts_next[16*b +: 16] = start_found_before ? beat_starts : beat_starts & ~beat_start_lowest;
          if (end_found_before || previous_end) begin
            ends_next[16*b +: 16] = beat_ends;
          end else begin
            ends_next[16*b +: 16] = beat_ends & ~beat_end_lowest;
          end
        end
        if (request_beat == b[1:0] + 2'd1 && !request_first) begin
          ends_next[16*b + 15] = previous_end && end_found_before;
        end
      end
    end else if (split_go) begin
      starts_next = remaining_starts & ~next_start_lowest;
      ends_next   = remaining_ends & ~next_end_lowest;
    end
  end

  always_ff @(posedge clk) begin
    remaining_starts <= starts_next;
    remaining_ends   <= ends_next;
    for (int g = 0; g < 4; g++) begin
      starts_group_q[g] <= starts_next[16*g +: 16] != '0;
      ends_group_q[g]   <= ends_next[16*g +: 16] != '0;
    end
  end

  // The group flags must match the masks they describe
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n)
      for (int g = 0; g < 4; g++)
        assert (starts_group_q[g] == (remaining_starts[16*g +: 16] != '0)
                && ends_group_q[g] == (remaining_ends[16*g +: 16] != '0));
  end

  // The current TLP is the last one when no start remains after it. This
  // is found from the registers and the beat, not from starts_next, so
  // that it stays off the path of the request flow control.
  logic [3:0] group_any;
  logic [3:0] group_many;
  logic       remaining_none;
  logic       remaining_many;
  logic       beat_many;
  logic       beat_adds;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_any[g]  = remaining_starts[16*g +: 16] != '0;
      group_many[g] = two_or_more(remaining_starts[16*g +: 16]);
    end
  end

  assign remaining_none = group_any == '0;
  assign remaining_many = group_many != '0 || two_or_more({12'd0, group_any});
  assign beat_many      = two_or_more(beat_starts);
  assign beat_adds      = beat_many || (start_found_before && beat_starts != '0);

  always_ff @(posedge clk) begin
    if (write_move) begin
      split_last <= (request_first || remaining_none) && !beat_adds;
    end else if (split_go) begin
      split_last <= !remaining_many;
    end
  end

  function automatic logic two_or_more(input logic [15:0] bits);
    logic seen;
    two_or_more = 1'b0;
    seen        = 1'b0;
    for (int i = 0; i < 16; i++) begin
      two_or_more = two_or_more || (seen && bits[i]);
      seen        = seen || bits[i];
    end
  endfunction

  // Descriptor of the current TLP
  logic [1:0] start_beat;
  logic [1:0] end_beat;
  logic [3:0] first_be;
  logic [3:0] last_be;
  logic [6:0] offset_sum;
  logic [2:0] release_through;

  always_ff @(posedge clk) begin
    if (new_context) begin
      released_beats <= '0;
    end else if (split_go) begin
      released_beats <= release_through;
    end
  end

  assign start_beat = start_position[5:4];
  assign end_beat   = end_position[5:4];
  assign first_be   = collect_be[start_beat][4*start_position[3:0] +: 4];
  assign last_be    = start_position == end_position ? 4'd0 : collect_be[end_beat][4*end_position[3:0] +: 4];
  assign offset_sum = {1'b0, context_offset} + {5'd0, start_beat};

  // Beats of the packet up to the end beat are free once nothing starts
  // after the end inside that beat
  assign release_through = {1'b0, stored_index[end_beat]}
                           + {2'd0, end_position[3:0] == last_dword[end_beat]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pq_hdr_valid <= 1'b0;
    end else if (split_go) begin
      pq_hdr_valid <= 1'b1;
    end else if (pq_hdr_ready) begin
      pq_hdr_valid <= 1'b0;
    end
  end

  logic header_clock;

  clock_gate u_header_gate (
    .clk         (clk),
    .enable      (split_go),
    .test_enable (scan_en),
    .gated_clk   (header_clock)
  );

  always_ff @(posedge header_clock) begin
    pq_hdr_addr          <= {offset_sum[6] ? window_page_next : window_page, offset_sum[5:0],
                             start_position[3:0]};
    pq_hdr_length        <= {1'b0, end_position} - {1'b0, start_position} + 7'd1;
    pq_hdr_first_be      <= first_be;
    pq_hdr_last_be       <= last_be;
    pq_hdr_requester_id  <= window_requester_id;
    pq_hdr_tc            <= window_tc;
    pq_hdr_ro            <= window_ro;
    pq_hdr_ido           <= window_ido;
    pq_hdr_start_dw      <= {stored_index[start_beat], start_position[3:0]};
    pq_hdr_release_beats <= release_through - released_beats;
    pq_hdr_packet_end    <= split_last;
  end

  // ----------------------------------------------------------------
  // Posted count and distance per window
  // ----------------------------------------------------------------
  // A TLP is numbered when it is split off, so that the last TLP of a
  // packet and the end of the packet are counted at the same edge.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_count        <= '0;
      window_posted_delta <= '0;
      floor_posted_delta  <= '0;
    end else if (config_execute && cfg_requester_id_change) begin
      window_posted_delta <= '0;
      floor_posted_delta  <= '0;
    end else if (split_go) begin
      posted_count <= posted_count + 10'd1;
      for (int w = 0; w < 8; w++) begin
        if (requester_ids[w] == window_requester_id) begin
          window_posted_delta[w] <= '0;
        end else if (window_posted_delta[w] != DELTA_SATURATED) begin
          window_posted_delta[w] <= window_posted_delta[w] + 9'd1;
        end
      end
      if (floor_posted_delta != DELTA_SATURATED) begin
        floor_posted_delta <= floor_posted_delta + 9'd1;
      end
    end
  end

  // Write packets accepted at the port and not yet numbered. A
  // completion without RO waits for them before it takes its posted
  // number and matches its Completer ID, because splitting a packet can
  // take far longer than the completion path. The port handshake is
  // registered first to keep the count off the input path.
  logic write_accept;
  logic write_accepted;
  logic write_finish;

  assign write_accept = accept && incoming_last && incoming_kind == KIND_WRITE;
  assign write_finish = packet_done && !context_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_accepted <= 1'b0;
      writes_pending <= '0;
      write_settled  <= 1'b0;
    end else begin
      write_accepted <= write_accept;
      writes_pending <= writes_pending + {1'b0, write_accepted} - {1'b0, write_finish};
      write_settled  <= write_finish;
    end
  end

  // The context, the request register and the skid register hold at
  // most three writes
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n)
      assert (!(writes_pending == 2'd3 && write_accepted && !write_finish));
  end

  // Configuration writes accepted at the port and not yet executed.
  // One of them can change the requester IDs and the floor, so a
  // completion without RO that arrives meanwhile waits for the newest
  // older posted TLP. It never waits for the write itself, which can sit
  // behind a read that waits for non-posted queue room.
  logic config_accept;
  logic config_accepted;
  logic config_finish;

  assign config_accept = accept && incoming_kind == KIND_CFG_WRITE;
  assign config_finish = config_execute && request_kind == KIND_CFG_WRITE;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_accepted <= 1'b0;
      configs_pending <= '0;
    end else begin
      config_accepted <= config_accept;
      configs_pending <= configs_pending + {1'b0, config_accepted} - {1'b0, config_finish};
    end
  end

  // The request and skid registers hold at most two configuration writes
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n)
      assert (!(configs_pending == 2'd2 && config_accepted && !config_finish));
  end

  // ----------------------------------------------------------------
  // Read hand-off to the non-posted queue
  // ----------------------------------------------------------------

  logic [8:0] read_delta;

  assign read_delta = window_ido ? window_posted_delta[window_index] : 9'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      np_push_valid <= 1'b0;
    end else if (read_commit && !read_error) begin
      np_push_valid <= 1'b1;
    end else if (np_push_ready) begin
      np_push_valid <= 1'b0;
    end
  end

  logic push_clock;

  clock_gate u_push_gate (
    .clk         (clk),
    .enable      (read_commit && !read_error),
    .test_enable (scan_en),
    .gated_clk   (push_clock)
  );

  always_ff @(posedge push_clock) begin
    np_push_entry <= {8'd0, read_delta, posted_count, forward_id, window_ido, window_ro, window_tc,
                      window_requester_id, context_length, window_page, context_offset};
  end

  // ----------------------------------------------------------------
  // Configuration registers
  // ----------------------------------------------------------------

  logic [8:0]  register_index;
  logic        window_register;
  logic        drained;
  logic [31:0] timeout_merged;
  logic [15:0] refused_count;
  logic [63:0] register_data;
  logic        register_unused;
  logic [63:0] register_data_q;
  logic        register_unused_q;
  logic        config_settled;
  logic        refuse_read_q;
  logic        refuse_write_q;

  assign register_index  = request_addr[11:3];
  assign window_register = register_index[8:5] == 4'd0;
  assign drained         = !forward_valid && !context_busy && !pq_hdr_valid;
  assign config_execute  = request_valid && request_kind[1] && drained
                           && (request_kind == KIND_CFG_WRITE || (response_free && config_settled));

  assign cfg_write = config_execute && request_kind == KIND_CFG_WRITE && window_register;
  assign cfg_index = register_index[4:0];
  assign cfg_data  = request_data[63:0];
  assign cfg_be    = request_be[7:0];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      timeout_merged[8*b +: 8] = request_be[b] ? request_data[8*b +: 8] : cfg_timeout_period[8*b +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      max_read_request   <= 3'd2;
      cfg_timeout_period <= 32'h0010_0000;
    end else if (config_execute && request_kind == KIND_CFG_WRITE) begin
      if (register_index == 9'h020 && request_be[0]) begin
        max_read_request <= request_data[2:0];
      end
      if (register_index == 9'h021) begin
        cfg_timeout_period <= timeout_merged[31:13] == '0 ? 32'd8192 : timeout_merged;
      end
    end
  end

  always_comb begin
    register_unused = 1'b0;
    if (window_register) begin
      register_data = cfg_read_data;
    end else if (register_index == 9'h020) begin
      register_data = {61'd0, max_read_request};
    end else if (register_index == 9'h021) begin
      register_data = {32'd0, cfg_timeout_period};
    end else if (register_index == 9'h022) begin
      register_data = {refused_count, stat_timeout, stat_overflow, stat_unknown_tag};
    end else begin
      register_data   = '0;
      register_unused = 1'b1;
    end
  end

  // A configuration read returns the read mux registered in the cycle
  // before. It waits for a cycle in which the request register held,
  // the intake was drained and no refusal was still being counted, so
  // that the registered value is the current one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_settled <= 1'b0;
    end else begin
      config_settled <= !request_load && drained && !refuse_read_q && !refuse_write_q;
    end
  end

  always_ff @(posedge clk) begin
    register_data_q   <= register_data;
    register_unused_q <= register_unused;
  end

  // Refused reads and unmatched write packets. A read can be refused in
  // the cycle in which the next write packet misses every window, so both
  // are counted. The window miss arrives late, so both events are
  // registered and counted a cycle later.
  logic        refuse_read;
  logic        refuse_write;
  logic [16:0] refused_one;
  logic [16:0] refused_two;
  logic [15:0] refused_next;

  assign refuse_read  = read_commit && read_error;
  assign refuse_write = request_to_forward && request_first && request_kind == KIND_WRITE && !lookup_hit;
  assign refused_one  = {1'b0, refused_count} + 17'd1;
  assign refused_two  = {1'b0, refused_count} + 17'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refuse_read_q  <= 1'b0;
      refuse_write_q <= 1'b0;
    end else begin
      refuse_read_q  <= refuse_read;
      refuse_write_q <= refuse_write;
    end
  end

  always_comb begin
    if (refuse_read_q && refuse_write_q) begin
      refused_next = refused_two[16] ? 16'hffff : refused_two[15:0];
    end else begin
      refused_next = refused_one[16] ? 16'hffff : refused_one[15:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refused_count <= '0;
    end else if (refuse_read_q || refuse_write_q) begin
      refused_count <= refused_next;
    end
  end

  // ----------------------------------------------------------------
  // Response register
  // ----------------------------------------------------------------

  logic config_read;

  assign config_read = config_execute && request_kind == KIND_CFG_READ;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_rsp_valid <= 1'b0;
    end else if (config_read || (read_commit && read_error)) begin
      intake_rsp_valid <= 1'b1;
    end else if (intake_rsp_ready) begin
      intake_rsp_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (config_read) begin
      intake_rsp_id    <= request_id;
      intake_rsp_error <= register_unused_q;
      intake_rsp_data  <= register_data_q;
    end else if (read_commit && read_error) begin
      intake_rsp_id    <= forward_id;
      intake_rsp_error <= 1'b1;
      intake_rsp_data  <= '0;
    end
  end

endmodule
