// ----------------------------------------------------------------
// tlp_packer.sv: flit-mode TLP assembly and lane split
// ----------------------------------------------------------------
module tlp_packer (
  input  logic         clk,
  input  logic         rst_n,

  // Grant from issue_arbiter
  input  logic         grant_valid,
  input  logic [1:0]   grant_kind,
  input  logic [127:0] grant_header,
  input  logic [2:0]   grant_header_dw,
  input  logic [6:0]   grant_payload_dw,
  input  logic [2:0]   grant_buffer_beat,
  output logic         packer_ready,

  // Posted head descriptor
  input  logic [6:0]   ph_length,
  input  logic [63:2]  ph_addr,
  input  logic [3:0]   ph_first_be,
  input  logic [3:0]   ph_last_be,
  input  logic [15:0]  ph_requester_id,
  input  logic [2:0]   ph_tc,
  input  logic         ph_ro,
  input  logic         ph_ido,
  input  logic [3:0]   ph_start_dw,
  input  logic [2:0]   ph_first_beat,
  input  logic [2:0]   ph_release_beats,
  output logic         ph_pop,

  // Posted payload in the flop head
  output logic [2:0]   pq_read_index_a,
  input  logic [511:0] pq_read_data_a,
  output logic [2:0]   pq_read_index_b,
  input  logic [511:0] pq_read_data_b,
  output logic [3:0]   pq_release_beats,

  // Completion data buffer in cpl_slots
  output logic [2:0]   cpl_buffer_read_index,
  input  logic [511:0] cpl_buffer_read_data,
  output logic         cpl_buffer_release,
  output logic [2:0]   cpl_buffer_release_beats,

  // Beats to both tx_lane instances
  output logic [255:0] lane0_data,
  output logic [255:0] lane1_data,
  output logic [7:0]   lane_ctrl
);

  localparam logic [1:0] KindPosted     = 2'd0;
  localparam logic [1:0] KindCompletion = 2'd2;
  localparam int         QueueDepth     = 4;
  localparam int         Options        = 3;

  // A TLP as the scheduler sees it. Header and payload sit on one DW line:
  // payload DW i at line position first_dw + i, header DW h at
  // first_dw - header_dw + h. Line beat k (16 DW) is payload beat k of the
  // source, and line beat -1 holds only header DWs.
  typedef struct packed {
    logic         posted;
    logic         completion;
    logic         header_only;
    logic [6:0]   total_dw;
    logic [3:0]   first_dw;
    logic [4:0]   line_start;
    logic [2:0]   payload_beats;
    logic         payload_one;
    logic [2:0]   source_beat;
    logic [2:0]   source_next;
    logic [2:0]   source_previous;
    logic [2:0]   release_beats;
    logic [127:0] fields;
  } tlp_t;

  // Start limits of an option, from its entry, the header DWs of the
  // options ahead of it (prefix) and the beat width
  typedef struct packed {
    logic [3:0] prefix;
    logic [5:0] fit_limit;
    logic [6:0] line_limit;
    logic [6:0] header_limit;
    logic [7:0] end_limit;
    logic [6:0] room_limit;
    logic [4:0] room_base;
    logic [6:0] rest_base;
  } limits_t;

  function automatic limits_t start_limits(logic [3:0] prefix, logic [4:0] line_start,
                                           logic [6:0] total_dw, logic [4:0] width);
    limits_t limits;
    limits.prefix       = prefix;
    limits.fit_limit    = {1'b0, width} - {2'b00, prefix};
    limits.line_limit   = {{2{line_start[4]}}, line_start} - {3'b000, prefix};
    limits.header_limit = limits.line_limit + 7'd16;
    limits.end_limit    = {3'b000, width} - {4'b0000, prefix} - {1'b0, total_dw};
    limits.room_limit   = {2'b00, width} - {3'b000, prefix} - 7'd1;
    limits.room_base    = width - {1'b0, prefix};
    limits.rest_base    = total_dw + {3'b000, prefix} - {2'b00, width};
    return limits;
  endfunction

  // ----------------------------------------------------------------
  // Grant decode and posted header build
  // ----------------------------------------------------------------

  tlp_t         posted_entry;
  tlp_t         posted_preview;
  tlp_t         request_entry;
  tlp_t         incoming;
  logic         posted_grant;
  logic         posted_ohc;
  logic [2:0]   posted_header_dw;
  logic [2:0]   posted_last_beat;
  logic [3:0]   request_first_dw;
  logic [2:0]   request_last_beat;

  assign posted_grant = grant_kind == KindPosted;
  assign ph_pop       = grant_valid & posted_grant;

  // OHC-A1 unless both byte enables are full (a 1-DW write has last BE 0)
  assign posted_ohc = ~((ph_first_be == 4'hF)
                     & ((ph_last_be == 4'hF) | ((ph_length == 7'd1) & (ph_last_be == 4'h0))));

  assign posted_header_dw = posted_ohc ? 3'd5 : 3'd4;
  assign posted_last_beat = 3'(({3'b000, ph_start_dw} + ph_length - 7'd1) >> 4);

  // A posted TLP waits with its raw descriptor fields, built into a header
  // only when it starts
  assign posted_entry = '{
    posted:          1'b1,
    completion:      1'b0,
    header_only:     1'b0,
    total_dw:        {4'd0, posted_header_dw} + ph_length,
    first_dw:        ph_start_dw,
    line_start:      {1'b0, ph_start_dw} - {2'b00, posted_header_dw},
    payload_beats:   posted_last_beat + 3'd1,
    payload_one:     posted_last_beat == 3'd0,
    source_beat:     ph_first_beat,
    source_next:     ph_first_beat + 3'd1,
    source_previous: ph_first_beat - 3'd1,
    release_beats:   ph_release_beats,
    fields:          {29'd0, posted_ohc, ph_last_be, ph_first_be, ph_length, ph_ido, ph_ro, ph_tc,
                      ph_requester_id, ph_addr}
  };

  // The posted head is decoded in the pick cycle, ahead of its grant. It
  // cannot change in between, because it is popped only by that grant.
  always_ff @(posedge clk) begin
    posted_preview <= posted_entry;
  end

  // Reads and completions
  assign request_first_dw  = (grant_payload_dw == 0) ? {1'b0, grant_header_dw} : 4'd0;
  assign request_last_beat = 3'(({3'b000, request_first_dw} + grant_payload_dw - 7'd1) >> 4);

  assign request_entry = '{
    posted:          1'b0,
    completion:      grant_kind == KindCompletion,
    header_only:     grant_payload_dw == 7'd0,
    total_dw:        {4'd0, grant_header_dw} + grant_payload_dw,
    first_dw:        request_first_dw,
    line_start:      {1'b0, request_first_dw} - {2'b00, grant_header_dw},
    payload_beats:   (grant_payload_dw == 0) ? 3'd0 : request_last_beat + 3'd1,
    payload_one:     (grant_payload_dw != 0) & (request_last_beat == 3'd0),
    source_beat:     grant_buffer_beat,
    source_next:     grant_buffer_beat + 3'd1,
    source_previous: grant_buffer_beat - 3'd1,
    release_beats:   3'd0,
    fields:          grant_header
  };

  assign incoming = posted_grant ? posted_preview : request_entry;

  // ----------------------------------------------------------------
  // Granted TLPs waiting to start
  // ----------------------------------------------------------------

  // The start decision sees only registered entries. Head, tail and fill
  // level are one-hot or thermometer coded to keep the option select to
  // one AND-OR.
  tlp_t                  queue [QueueDepth];
  logic [QueueDepth-1:0] queue_head;
  logic [QueueDepth-1:0] queue_tail;
  logic [QueueDepth-1:0] queue_filled;
  logic [QueueDepth-1:0] queue_granted;
  logic [QueueDepth-1:0] queue_filled_next;
  logic [1:0]            taken;
  tlp_t                  option        [Options];
  logic                  option_valid  [Options];
  logic [2:0]            option_short_dw [Options];
  logic                  option_queued   [Options];
  limits_t               option_limits   [Options];
  logic [1:0]            short_start;
  logic [1:0]            pick;
  logic                  start;

  function automatic logic [QueueDepth-1:0] rotate_up(logic [QueueDepth-1:0] value, int amount);
    return QueueDepth'({value, value} >> (QueueDepth - amount));
  endfunction

  // Option i is the i-th oldest granted TLP not yet started. A posted grant
  // may start in its own cycle from the preview register, while reads and
  // completions wait one cycle in the queue.
  // Each option's source is selected one-hot from registers set with the
  // head and fill level. The fields that the start decision reads have
  // their own copy of the select, apart from the header fields, to keep
  // its fanout low.
  localparam int SelectCopies = 2;

  logic [QueueDepth-1:0] queue_head_next;
  logic [QueueDepth-1:0] option_slot_q    [SelectCopies][Options];
  logic                  option_preview_q [SelectCopies][Options];

  always_comb begin
    for (int i = 0; i < Options; i++) begin
      logic                  queued;
      logic                  tail_next;
      tlp_t                  source [SelectCopies];
      queued    = queue_filled[i];
      tail_next = (i == 0) | queue_filled[(i == 0) ? 0 : i - 1];
      for (int copy = 0; copy < SelectCopies; copy++) begin
        source[copy] = {$bits(tlp_t){option_preview_q[copy][i]}} & posted_preview;
        for (int entry = 0; entry < QueueDepth; entry++)
          source[copy] = source[copy] | ({$bits(tlp_t){option_slot_q[copy][i][entry]}} & queue[entry]);
      end
      option[i]          = source[0];
      option[i].fields   = source[1].fields;
      option_valid[i]    = queued | (~queued & tail_next & ph_pop);
      option_queued[i]   = queued;
      option_short_dw[i] = option[i].total_dw[2:0];
    end
  end

  // The engine start takes the oldest option left after the short path
  /* verilator lint_off UNUSEDSIGNAL */
  tlp_t       candidate;
  /* verilator lint_on UNUSEDSIGNAL */

  assign pick      = {short_start[1], short_start[0] & ~short_start[1]};
  assign candidate = option[pick];

  // Posted header from the raw fields: address 61:0, requester ID 77:62,
  // TC 80:78, RO 81, IDO 82, length 89:83, first BE 93:90, last BE 97:94,
  // OHC-A1 98
  logic [159:0] candidate_header;
  logic [63:0]  candidate_address;

  assign candidate_address = {candidate.fields[61:0], 2'b00};
  assign candidate_header  = ~candidate.posted ? {32'd0, candidate.fields} : {
    candidate.fields[97:90], 24'd0,
    candidate_address[7:0], candidate_address[15:8], candidate_address[23:16], candidate_address[31:24],
    candidate_address[39:32], candidate_address[47:40], candidate_address[55:48], candidate_address[63:56],
    16'd0, candidate.fields[69:62], candidate.fields[77:70],
    {1'b0, candidate.fields[89:83]}, {3'b000, candidate.fields[82:81], 3'b000},
    {candidate.fields[80:78], 4'b0000, candidate.fields[98]}, 8'h60
  };

  // Every grant is written at the tail. One that starts at once is passed
  // by the head in the same cycle.
  assign taken = pick + {1'b0, start};

  always_comb begin
    for (int i = 0; i < QueueDepth; i++)
      queue_granted[i] = queue_filled[i] | (grant_valid & ((i == 0) | queue_filled[(i == 0) ? 0 : i - 1]));
    queue_filled_next = queue_granted >> taken;
  end

  assign queue_head_next = rotate_up(queue_head, 0) & {QueueDepth{taken == 2'd0}}
                         | rotate_up(queue_head, 1) & {QueueDepth{taken == 2'd1}}
                         | rotate_up(queue_head, 2) & {QueueDepth{taken == 2'd2}}
                         | rotate_up(queue_head, 3) & {QueueDepth{taken == 2'd3}};

  always_ff @(posedge clk) begin
    for (int copy = 0; copy < SelectCopies; copy++) begin
      for (int i = 0; i < Options; i++) begin
        if (!rst_n) begin
          option_slot_q[copy][i]    <= '0;
          option_preview_q[copy][i] <= 1'b1;
        end else begin
          option_slot_q[copy][i]    <= {QueueDepth{queue_filled_next[i]}} & rotate_up(queue_head_next, i);
          option_preview_q[copy][i] <= ~queue_filled_next[i];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_filled <= '0;
      queue_head   <= QueueDepth'(1);
      queue_tail   <= QueueDepth'(1);
      packer_ready <= 1'b0;
    end else begin
      queue_filled <= queue_filled_next;
      queue_head   <= queue_head_next;
      if (grant_valid)
        queue_tail <= rotate_up(queue_tail, 1);
      // Room for a grant in flight from this cycle's pick and one more
      packer_ready <= packer_ready ? ~queue_filled_next[QueueDepth - 2] : ~queue_filled_next[QueueDepth - 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < QueueDepth; entry++) begin
      if (grant_valid && queue_tail[entry])
        queue[entry] <= incoming;
    end
  end

  // ----------------------------------------------------------------
  // Beat schedule
  // ----------------------------------------------------------------

  // Two engines take turns, so the TLP that ends in a beat and the TLP that
  // starts in it each have their own window and rotator. Up to two reads or
  // Cpls that fit wholly in the rest of the beat go by the short path, which
  // carries only their headers, and the next TLP may start on the free
  // engine right after them.
  logic               busy          [2];
  logic               engine_posted [2];
  logic               engine_cpl    [2];
  logic signed [7:0]  line          [2];
  logic        [6:0]  remaining     [2];
  logic signed [3:0]  loaded        [2];
  logic        [2:0]  fetched       [2];
  logic        [2:0]  payload_beats [2];
  logic        [3:0]  first_dw      [2];
  logic        [2:0]  source_beat   [2];
  logic       [159:0] header;
  logic       [3:0]   header_rotate;

  logic [1:0] flit_beat;
  logic       flit_open;

  function automatic logic [15:0] header_mask(logic signed [3:0] line_beat,
                                              logic [2:0] beats, logic [3:0] first);
    logic [15:0] mask;
    if (line_beat < 0)
      mask = 16'hFFFF;
    else if (line_beat == 0 && beats == 3'd0)
      mask = 16'hFFFF;
    else if (line_beat == 0)
      mask = (16'd1 << first) - 16'd1;
    else
      mask = 16'h0000;
    return mask;
  endfunction

  function automatic logic [15:0] ones_from(logic [5:0] from);
    logic [15:0] mask;
    for (int dw = 0; dw < 16; dw++)
      mask[dw] = 6'(dw) >= from;
    return mask;
  endfunction

  logic [4:0]        beat_width;
  logic              x_busy;
  logic              x;
  logic              y;
  logic              x_ends;
  logic [4:0]        x_count;
  logic signed [3:0] x_load_beat;
  logic              x_slide;
  logic              x_read;
  logic [2:0]        x_fetched_next;
  logic              start_room;
  logic signed [7:0] y_line;
  logic signed [3:0] y_line_beat;
  logic signed [3:0] y_high_beat;
  logic              y_low_read;
  logic              y_high_read;
  logic              y_ends;
  logic [4:0]        y_count;
  logic [4:0]        y_offset;
  logic [2:0]        y_fetched;
  logic [2:0]        x_read_index;
  logic [2:0]        y_high_index;
  logic              x_header;
  logic              emit;
  logic [5:0]        flit_offset;

  assign beat_width = (flit_beat == 2'd3) ? 5'd11 : 5'd16;
  assign x_busy     = busy[0] | busy[1];
  assign x          = busy[1];
  assign y          = x_busy & ~x;

  // Whether the continuing TLP ends in this beat, and the DWs it places,
  // come from registers set a beat ahead, so that the short path and the
  // start plan begin at a flop. A TLP continues into the next beat only
  // when a beat is emitted now, so that beat's width is known from
  // flit_beat alone.
  logic       cont_ends_q;
  logic [4:0] cont_count_q;
  logic       cont_partial_q;
  logic [4:0] next_width;
  logic [6:0] x_rest;
  logic       x_rest_ends;
  logic       x_rest_partial;
  logic [4:0] x_rest_count;

  assign next_width     = (flit_beat == 2'd2) ? 5'd11 : 5'd16;
  assign x_rest         = remaining[x] - {2'b00, beat_width};
  assign x_rest_ends    = x_rest <= {2'b00, next_width};
  assign x_rest_partial = x_rest < {2'b00, next_width};
  assign x_rest_count   = x_rest_ends ? x_rest[4:0] : next_width;

  // Continuing TLP. Its terms are found on both engines and selected by x
  // last, so that the engine select stays off the start decision.
  logic signed [3:0] engine_load_beat  [2];
  logic              engine_slide      [2];
  logic              engine_read       [2];
  logic [2:0]        engine_read_index [2];
  logic              engine_header     [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      engine_load_beat[e]  = line[e][7:4] + 4'sd1;
      engine_slide[e]      = busy[e] & (engine_load_beat[e] > loaded[e]);
      engine_read[e]       = engine_slide[e] & ~engine_load_beat[e][3]
                           & (engine_load_beat[e][2:0] < payload_beats[e]);
      engine_read_index[e] = source_beat[e] + engine_load_beat[e][2:0];
      engine_header[e]     = engine_slide[e] & (engine_load_beat[e][3] | ((engine_load_beat[e] == 4'sd0)
                           & ((first_dw[e] != 4'd0) | (payload_beats[e] == 3'd0))));
    end
  end

  assign x_ends         = cont_ends_q;
  assign x_count        = cont_count_q;
  assign x_load_beat    = engine_load_beat[x];
  assign x_slide        = engine_slide[x];
  assign x_read         = engine_read[x];
  assign x_fetched_next = fetched[x] + {2'b00, x_read};

  // Short path, one or two header-only TLPs
  logic [4:0] option_offset [Options];
  logic [4:0] start_offset_q [Options + 1];
  logic [5:0] short_end     [Options - 1];
  logic       short_fits    [Options - 1];

  assign start_room = ~x_busy | cont_partial_q;

  // Header lengths and the limits they leave are registered a cycle
  // ahead, so only one compare or adder follows x_count
  always_comb begin
    option_offset[0] = start_offset_q[Options];
    for (int i = 0; i < Options - 1; i++) begin
      short_end[i]         = {1'b0, option_offset[0]} + {2'b00, option_limits[i + 1].prefix};
      short_fits[i]        = option_queued[i] & option[i].header_only
                           & ({1'b0, option_offset[0]} <= option_limits[i + 1].fit_limit);
      option_offset[i + 1] = short_end[i][4:0];
    end
    short_start[0] = start_room & short_fits[0];
    short_start[1] = short_start[0] & short_fits[1];
  end

  // Starting TLP, planned for every option and picked late so the short
  // path decision stays off the start logic. Where the start lands in the
  // line is found by comparing x_count against limits taken from the
  // queue, not by subtracting it first.
  logic signed [7:0] plan_line          [Options];
  logic signed [3:0] plan_high_beat     [Options];
  logic              plan_low_read      [Options];
  logic              plan_high_read     [Options];
  logic              plan_ends          [Options];
  logic [4:0]        plan_count         [Options];
  logic [2:0]        plan_fetched       [Options];
  logic [2:0]        plan_high_index    [Options];
  logic              plan_start         [Options];
  logic              plan_cpl_done      [Options];
  logic              plan_rest_ends     [Options];
  logic              plan_rest_partial  [Options];
  logic [4:0]        plan_rest_count    [Options];

  assign x_read_index = engine_read_index[x];

  // One header register serves both engines. It still holds the continuing
  // TLP's header when that TLP began too late in a beat to reach its payload.
  assign x_header = engine_header[x];

  always_comb begin
    for (int o = 0; o < Options; o++) begin
      logic signed [6:0] line_limit;
      logic signed [6:0] header_limit;
      logic signed [7:0] end_limit;
      logic signed [6:0] room_limit;
      logic signed [6:0] offset;
      logic signed [7:0] offset_wide;
      logic              line_payload;
      logic              line_header;
      logic [4:0]        room;
      logic [6:0]        rest;
      logic              clash_same;
      logic              clash_next;
      logic              engine_clash [2];
      logic              bank_clash;
      logic              conflict;

      // Limits from the queue entry and the beat width
      line_limit   = option_limits[o].line_limit;
      header_limit = option_limits[o].header_limit;
      end_limit    = option_limits[o].end_limit;
      room_limit   = option_limits[o].room_limit;
      offset       = {2'b00, start_offset_q[o]};
      offset_wide  = {3'b000, start_offset_q[o]};

      // Line beat at the start: 0 (payload), -1 (header) or -2
      line_payload = offset <= line_limit;
      line_header  = offset <= header_limit;

      plan_line[o]      = {line_limit[6], line_limit} - {1'b0, offset};
      plan_high_beat[o] = line_payload ? 4'sd1 : line_header ? 4'sd0 : -4'sd1;
      plan_low_read[o]  = line_payload & (option[o].payload_beats != 3'd0);
      plan_high_read[o] = line_header & (option[o].payload_beats != 3'd0) & ~(line_payload & option[o].payload_one);
      plan_ends[o]      = offset_wide <= end_limit;
      room              = option_limits[o].room_base - start_offset_q[o];
      plan_count[o]     = plan_ends[o] ? option[o].total_dw[4:0] : room;
      // DWs left after this beat when the TLP does not end in it, summed
      // from the queue entry and the continuing TLP's registered count, so
      // that the start plan is not in its path
      rest              = option_limits[o].rest_base + {2'b00, start_offset_q[o]};
      plan_rest_ends[o]    = rest <= {2'b00, next_width};
      plan_rest_partial[o] = rest < {2'b00, next_width};
      plan_rest_count[o]   = plan_rest_ends[o] ? rest[4:0] : next_width;
      plan_fetched[o]   = {2'b00, plan_low_read[o]} + {2'b00, plan_high_read[o]};

      // Source beat index, in the posted head ring or the completion buffer
      plan_high_index[o] = line_payload ? option[o].source_next
                         : line_header  ? option[o].source_beat
                         :                option[o].source_previous;

      // Posted head ports read one bank of four slots each, by slot parity
      for (int e = 0; e < 2; e++) begin
        clash_same      = (engine_read_index[e] != option[o].source_beat)
                        & (engine_read_index[e][0] == option[o].source_beat[0]);
        clash_next      = (engine_read_index[e] != option[o].source_next)
                        & (engine_read_index[e][0] == option[o].source_next[0]);
        engine_clash[e] = engine_read[e] & engine_posted[e] & (line_payload ? clash_next : clash_same);
      end
      bank_clash = engine_clash[x] & plan_high_read[o] & option[o].posted;

      // The low window half of a starting TLP reads through the other
      // engine's posted port, and both engines share the one completion port
      conflict = (plan_low_read[o] & x_read & engine_posted[x])
               | (plan_high_read[o] & option[o].completion & x_read & engine_cpl[x])
               | x_header
               | bank_clash;

      plan_start[o]    = option_valid[o] & start_room & (offset <= room_limit) & ~conflict;
      plan_cpl_done[o] = option[o].completion & plan_high_read[o] & (plan_fetched[o] == option[o].payload_beats);
    end
  end

  assign y_line          = plan_line[pick];
  assign y_line_beat     = y_line[7:4];
  assign y_high_beat     = plan_high_beat[pick];
  assign y_low_read      = plan_low_read[pick];
  assign y_high_read     = plan_high_read[pick];
  assign y_ends          = plan_ends[pick];
  assign y_count         = plan_count[pick];
  assign y_fetched       = plan_fetched[pick];
  assign y_high_index    = plan_high_index[pick];
  assign y_offset        = option_offset[pick];
  assign start           = plan_start[pick];
  assign emit            = flit_open | x_busy | short_start[0] | start;

  // First TLP or NOP start in a flit, 63 when the flit holds none
  assign flit_offset = ~x_busy                      ? 6'd0
                     : (remaining[x] >= 7'd59)       ? 6'd63
                     :                                 remaining[x][5:0];

  // ----------------------------------------------------------------
  // Start limits a cycle ahead
  // ----------------------------------------------------------------

  // Position k lists the entry that becomes option k - taken next cycle,
  // or the next posted preview when that option will not be queued. The
  // short path picks the entries of the next options, for a cycle without
  // a start and for one with a start, which takes one option more and
  // always emits a beat. Both sets of limits are built for both beat
  // widths, and the start selects last.
  localparam int Positions = QueueDepth + Options - 1;

  logic [QueueDepth-1:0] last_slot;
  tlp_t                  queue_last;
  tlp_t                  listed       [QueueDepth];
  logic [4:0]            position_line_start [Positions];
  logic [6:0]            position_total_dw   [Positions];
  logic [4:0]            idle_line_start  [Options];
  logic [6:0]            idle_total_dw    [Options];
  logic [4:0]            start_line_start [Options];
  logic [6:0]            start_total_dw   [Options];
  limits_t               limits_idle  [2][Options];
  limits_t               limits_start [2][Options];
  logic                  idle_emit;
  logic                  idle_narrow;
  logic                  start_narrow;

  assign last_slot = rotate_up(queue_head, QueueDepth - 1);

  always_comb begin
    queue_last = '0;
    for (int entry = 0; entry < QueueDepth; entry++)
      queue_last = queue_last | ({$bits(tlp_t){last_slot[entry]}} & queue[entry]);

    for (int k = 0; k < Options; k++)
      listed[k] = queue_filled[k] ? option[k] : incoming;
    listed[QueueDepth - 1] = queue_filled[QueueDepth - 1] ? queue_last : incoming;

    for (int k = 0; k < Positions; k++) begin
      position_line_start[k] = posted_entry.line_start;
      position_total_dw[k]   = posted_entry.total_dw;
    end
    for (int k = 0; k < QueueDepth; k++) begin
      if (rst_n && queue_granted[k]) begin
        position_line_start[k] = listed[k].line_start;
        position_total_dw[k]   = listed[k].total_dw;
      end
    end

    for (int o = 0; o < Options; o++) begin
      idle_line_start[o]  = position_line_start[int'(pick) + o];
      idle_total_dw[o]    = position_total_dw[int'(pick) + o];
      start_line_start[o] = position_line_start[int'(pick) + o + 1];
      start_total_dw[o]   = position_total_dw[int'(pick) + o + 1];
    end

    for (int narrow = 0; narrow < 2; narrow++) begin
      logic [3:0] idle_prefix;
      logic [3:0] start_prefix;
      idle_prefix  = '0;
      start_prefix = '0;
      for (int o = 0; o < Options; o++) begin
        limits_idle[narrow][o]  = start_limits(idle_prefix, idle_line_start[o], idle_total_dw[o],
                                               (narrow == 1) ? 5'd11 : 5'd16);
        limits_start[narrow][o] = start_limits(start_prefix, start_line_start[o], start_total_dw[o],
                                               (narrow == 1) ? 5'd11 : 5'd16);
        idle_prefix  = idle_prefix + {1'b0, idle_total_dw[o][2:0]};
        start_prefix = start_prefix + {1'b0, start_total_dw[o][2:0]};
      end
    end
  end

  assign idle_emit    = flit_open | x_busy | short_start[0];
  assign idle_narrow  = idle_emit ? flit_beat == 2'd2 : flit_beat == 2'd3;
  assign start_narrow = flit_beat == 2'd2;

  always_ff @(posedge clk) begin
    for (int o = 0; o < Options; o++) begin
      if (!rst_n)
        option_limits[o] <= limits_idle[0][o];
      else if (start)
        option_limits[o] <= limits_start[start_narrow][o];
      else
        option_limits[o] <= limits_idle[idle_narrow][o];
    end
  end

  // Engine state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cont_ends_q    <= 1'b0;
      cont_partial_q <= 1'b0;
      cont_count_q   <= '0;
    end else if (x_busy && !x_ends) begin
      cont_ends_q    <= x_rest_ends;
      cont_partial_q <= x_rest_partial;
      cont_count_q   <= x_rest_count;
    end else begin
      cont_ends_q    <= plan_rest_ends[pick];
      cont_partial_q <= plan_rest_partial[pick];
      cont_count_q   <= plan_rest_count[pick];
    end
  end

  // Where a start may land in the next beat: the continuing TLP's count,
  // or 0 when no TLP continues. It is kept in one copy for each option and
  // one for the short path, to keep its fanout off the start decision.
  logic [4:0] start_offset_next;

  assign start_offset_next = (x_busy && !x_ends)     ? x_rest_count
                           : (start && !y_ends)      ? plan_rest_count[pick]
                           :                           5'd0;

  always_ff @(posedge clk) begin
    for (int copy = 0; copy <= Options; copy++) begin
      if (!rst_n)
        start_offset_q[copy] <= '0;
      else
        start_offset_q[copy] <= start_offset_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy[0]     <= 1'b0;
      busy[1]     <= 1'b0;
      flit_beat   <= '0;
      flit_open   <= 1'b0;
    end else begin
      if (x_busy)
        busy[x] <= ~x_ends;
      if (start)
        busy[y] <= ~y_ends;
      if (emit) begin
        flit_beat <= flit_beat + 2'd1;
        flit_open <= flit_beat != 2'd3;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (x_busy) begin
      line[x]         <= line[x] + {3'b000, x_count};
      remaining[x]    <= remaining[x] - {2'b00, x_count};
      fetched[x]      <= x_fetched_next;
      if (x_slide)
        loaded[x] <= x_load_beat;
    end
    if (start) begin
      engine_posted[y] <= candidate.posted;
      engine_cpl[y]    <= candidate.completion;
      line[y]          <= {{3{candidate.line_start[4]}}, candidate.line_start} + {3'b000, y_count};
      remaining[y]     <= candidate.total_dw - {2'b00, y_count};
      loaded[y]        <= y_high_beat;
      fetched[y]       <= y_fetched;
      payload_beats[y] <= candidate.payload_beats;
      first_dw[y]      <= candidate.first_dw;
      source_beat[y]   <= candidate.source_beat;
    end
  end

  // ----------------------------------------------------------------
  // Posted beat release
  // ----------------------------------------------------------------

  // Posted beats are released as they are fetched, within each TLP's count.
  // A TLP starts only as the continuing one ends, which has then fetched
  // every beat and frees its whole remaining count. So the release of a
  // starting TLP is planned from registered state for each option and
  // fetch count, and only picked by the start decision.
  logic [2:0] release_seq;
  logic [2:0] release_left [2];
  logic [2:0] x_release;
  logic [2:0] engine_release_end [2];
  logic [2:0] plan_release [Options];
  logic [2:0] plan_seq     [Options];
  logic [3:0] plan_total   [Options];

  // The continuing TLP's release is found for both outcomes of its fetch,
  // which selects last
  logic [2:0] engine_release [2];

  always_comb begin
    for (int e = 0; e < 2; e++) begin
      logic [2:0] release_read [2];
      for (int read = 0; read < 2; read++) begin
        logic [2:0] room;
        room               = source_beat[e] + fetched[e] + 3'(read) - release_seq;
        release_read[read] = (~busy[e] | ~engine_posted[e]) ? 3'd0
                           : (release_left[e] < room)        ? release_left[e]
                           :                                   room;
      end
      engine_release[e] = engine_read[e] ? release_read[1] : release_read[0];
    end
  end

  assign x_release = engine_release[x];

  // Counts, sequence and totals for each engine, option and fetch count,
  // selected by x and by the plan's reads last
  always_comb begin
    for (int e = 0; e < 2; e++)
      engine_release_end[e] = (busy[e] & engine_posted[e]) ? release_left[e] : 3'd0;

    for (int o = 0; o < Options; o++) begin
      logic [2:0] release_count [3];
      logic [2:0] release_seq_k [3];
      logic [3:0] release_total [3];
      for (int k = 0; k < 3; k++) begin
        logic [2:0] engine_count [2];
        logic [2:0] engine_seq   [2];
        logic [3:0] engine_total [2];
        for (int e = 0; e < 2; e++) begin
          logic [2:0] start_seq;
          logic [2:0] room;
          logic       whole;
          start_seq       = release_seq + engine_release_end[e];
          room            = option[o].source_beat + 3'(k) - start_seq;
          whole           = option[o].release_beats < room;
          // Sums for both outcomes of the compare, which selects last
          engine_count[e] = ~option[o].posted ? 3'd0
                          : whole             ? option[o].release_beats
                          :                     room;
          engine_seq[e]   = ~option[o].posted ? start_seq
                          : whole             ? start_seq + option[o].release_beats
                          :                     option[o].source_beat + 3'(k);
          engine_total[e] = ~option[o].posted ? {1'b0, engine_release_end[e]}
                          : whole             ? {1'b0, engine_release_end[e]} + {1'b0, option[o].release_beats}
                          :                     {1'b0, engine_release_end[e]} + {1'b0, room};
        end
        release_count[k] = engine_count[x];
        release_seq_k[k] = engine_seq[x];
        release_total[k] = engine_total[x];
      end
      if (plan_low_read[o] & plan_high_read[o]) begin
        plan_release[o] = release_count[2];
        plan_seq[o]     = release_seq_k[2];
        plan_total[o]   = release_total[2];
      end else if (plan_low_read[o] | plan_high_read[o]) begin
        plan_release[o] = release_count[1];
        plan_seq[o]     = release_seq_k[1];
        plan_total[o]   = release_total[1];
      end else begin
        plan_release[o] = release_count[0];
        plan_seq[o]     = release_seq_k[0];
        plan_total[o]   = release_total[0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_seq      <= '0;
      pq_release_beats <= '0;
    end else begin
      release_seq      <= start ? plan_seq[pick] : release_seq + x_release;
      pq_release_beats <= start ? plan_total[pick] : {1'b0, x_release};
    end
  end

  always_ff @(posedge clk) begin
    if (x_busy)
      release_left[x] <= release_left[x] - x_release;
    if (start)
      release_left[y] <= candidate.release_beats - plan_release[pick];
  end

  // The registered continuation must match the engine it describes.
  // The check starts after the first reset, since flops power up at
  // random in simulation.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && x_busy)
      assert (cont_ends_q == (remaining[x] <= {2'b00, beat_width})
              && cont_partial_q == (remaining[x] < {2'b00, beat_width})
              && cont_count_q == (cont_ends_q ? remaining[x][4:0] : beat_width));
  end

  // The start plan relies on the continuing TLP freeing its whole count
  always_ff @(posedge clk) begin
    if (rst_n && start && x_busy && engine_posted[x])
      assert (x_release == release_left[x]);
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n)
      for (int copy = 0; copy <= Options; copy++)
        assert (start_offset_q[copy] == (x_busy ? x_count : 5'd0));
  end

  // The option selects must match the head and fill level
  always_ff @(posedge clk) begin
    if (checks_armed && rst_n)
      for (int copy = 0; copy < SelectCopies; copy++)
        for (int o = 0; o < Options; o++)
          assert (option_slot_q[copy][o] == ({QueueDepth{queue_filled[o]}} & rotate_up(queue_head, o))
                  && option_preview_q[copy][o] == ~queue_filled[o]);
  end

  // The registered start limits must match the options they describe
  logic [3:0] option_prefix [Options];

  always_comb begin
    option_prefix[0] = '0;
    for (int i = 0; i < Options - 1; i++)
      option_prefix[i + 1] = option_prefix[i] + {1'b0, option_short_dw[i]};
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n)
      for (int o = 0; o < Options; o++)
        assert (option_limits[o] == start_limits(option_prefix[o], option[o].line_start,
                                                 option[o].total_dw, beat_width));
  end

  // The header register is read only in the cycle after a start or after
  // the continuing TLP loads header DWs. It is held while that TLP may
  // still load some, and rewritten in every other cycle, so that its
  // enable stays off the start decision. A start needs the continuing TLP
  // to end in the beat without loading a header, so it is never held.
  logic header_keep;

  assign header_keep = x_header | (x_busy & ~x_ends & (x_load_beat <= 4'sd0));

  always_ff @(posedge clk) begin
    if (rst_n && start)
      assert (!header_keep);
  end

  always_ff @(posedge clk) begin
    if (!header_keep) begin
      header        <= candidate_header;
      header_rotate <= candidate.line_start[3:0];
    end
  end

  // Short path headers, packed back to back
  logic [255:0] short_header;
  logic [3:0]   short_rotate;
  logic [15:0]  short_span;

  always_ff @(posedge clk) begin
    if (!rst_n)
      short_span <= '0;
    else
      short_span <= short_start[0] ? ones_from({1'b0, option_offset[0]})
                                     & ~ones_from(short_start[1] ? short_end[1] : short_end[0])
                                   : 16'd0;
  end

  // Loaded in every cycle, since short_span clears the select of every
  // cycle that did not start a short TLP
  always_ff @(posedge clk) begin
    short_header <= (option_short_dw[0] == 3'd4) ? {option[1].fields, option[0].fields}
                                                 : {32'd0, option[1].fields, option[0].fields[95:0]};
    short_rotate <= option_offset[0][3:0];
  end

  // ----------------------------------------------------------------
  // Fetch controls and releases
  // ----------------------------------------------------------------

  logic        fetch_high_load  [2];
  logic [15:0] fetch_high_mask  [2];
  logic        fetch_low_slide  [2];
  logic        fetch_low_load   [2];
  logic [15:0] fetch_low_mask   [2];
  logic [3:0]  fetch_rotate     [2];
  logic [4:0]  fetch_from       [2];
  logic [4:0]  fetch_count      [2];
  logic [7:0]  fetch_ctrl;

  logic        x_cpl_done;
  logic        y_cpl_done;

  logic        port_a_used;
  logic        port_b_used;
  logic [2:0]  port_a_index;
  logic [2:0]  port_b_index;

  // Port of engine e serves its own high half, and the low half of a TLP
  // starting on the other engine
  assign port_a_used  = (x_read & engine_posted[x] & ~x)
                      | (start & candidate.posted & ((y_high_read & ~y) | (y_low_read & y)));
  assign port_b_used  = (x_read & engine_posted[x] & x)
                      | (start & candidate.posted & ((y_high_read & y) | (y_low_read & ~y)));
  assign port_a_index = (start && y && y_low_read) ? candidate.source_beat
                      : (x_busy && !x)             ? x_read_index
                      :                              y_high_index;
  assign port_b_index = (start && !y && y_low_read) ? candidate.source_beat
                      : (x_busy && x)               ? x_read_index
                      :                               y_high_index;
  assign x_cpl_done   = x_read & engine_cpl[x] & (x_fetched_next == payload_beats[x]);
  assign y_cpl_done   = start & plan_cpl_done[pick];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int e = 0; e < 2; e++) begin
        fetch_high_load[e] <= 1'b0;
        fetch_low_slide[e] <= 1'b0;
        fetch_low_load[e]  <= 1'b0;
        fetch_from[e]      <= '0;
        fetch_count[e]     <= '0;
      end
      fetch_ctrl               <= '0;
      cpl_buffer_release       <= 1'b0;
      cpl_buffer_release_beats <= '0;
    end else begin
      for (int e = 0; e < 2; e++) begin
        if (x_busy && x == 1'(e)) begin
          fetch_high_load[e] <= x_slide;
          fetch_low_slide[e] <= x_slide;
          fetch_low_load[e]  <= 1'b0;
          fetch_from[e]      <= '0;
          fetch_count[e]     <= x_count;
        end else if (start && y == 1'(e)) begin
          fetch_high_load[e] <= 1'b1;
          fetch_low_slide[e] <= 1'b0;
          fetch_low_load[e]  <= 1'b1;
          fetch_from[e]      <= y_offset;
          fetch_count[e]     <= y_count;
        end else begin
          fetch_high_load[e] <= 1'b0;
          fetch_low_slide[e] <= 1'b0;
          fetch_low_load[e]  <= 1'b0;
          fetch_from[e]      <= '0;
          fetch_count[e]     <= '0;
        end
      end
      fetch_ctrl               <= emit ? {(flit_beat == 2'd0) ? flit_offset : 6'd0, flit_beat == 2'd0, 1'b1}
                                       : 8'd0;
      cpl_buffer_release       <= x_cpl_done | y_cpl_done;
      cpl_buffer_release_beats <= x_cpl_done ? payload_beats[x] : candidate.payload_beats;
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      if (x_busy && x == 1'(e)) begin
        fetch_high_mask[e] <= header_mask(x_load_beat, payload_beats[x], first_dw[x]);
        fetch_rotate[e]    <= line[x][3:0];
      end else begin
        fetch_high_mask[e] <= header_mask(y_high_beat, candidate.payload_beats, candidate.first_dw);
        fetch_rotate[e]    <= y_line[3:0];
      end
      fetch_low_mask[e] <= header_mask(y_line_beat, candidate.payload_beats, candidate.first_dw);
    end

    // An idle port repeats the other port's index, so it never claims the
    // other bank of the posted head
    pq_read_index_a <= port_a_used ? port_a_index : port_b_index;
    pq_read_index_b <= port_b_used ? port_b_index : port_a_index;
    cpl_buffer_read_index <= (x_read && engine_cpl[x]) ? x_read_index : y_high_index;
  end

  // ----------------------------------------------------------------
  // Window fetch
  // ----------------------------------------------------------------

  logic [511:0] window_low    [2];
  logic [511:0] window_high   [2];
  logic [255:0] short_window;
  logic [7:0]   short_place   [16];
  logic [511:0] header_beat;
  logic [3:0]   rotate_amount [2];
  logic [15:0]  rotate_span   [2];
  logic [7:0]   rotate_ctrl;

  assign header_beat = 512'({2{352'd0, header}} >> (11'd512 - {2'b00, header_rotate, 5'd0}));

  // Each window DW takes exactly one source, selected one-hot per DW
  always_ff @(posedge clk) begin
    for (int e = 0; e < 2; e++) begin
      for (int dw = 0; dw < 16; dw++) begin
        logic low_hold;
        logic low_header;
        logic low_port;
        logic high_hold;
        logic high_header;
        logic high_posted;
        logic high_cpl;

        low_hold    = ~fetch_low_slide[e] & ~fetch_low_load[e];
        low_header  = fetch_low_load[e] & fetch_low_mask[e][dw];
        low_port    = fetch_low_load[e] & ~fetch_low_mask[e][dw];
        high_hold   = ~fetch_high_load[e];
        high_header = fetch_high_load[e] & fetch_high_mask[e][dw];
        high_posted = fetch_high_load[e] & ~fetch_high_mask[e][dw] & ~engine_cpl[e];
        high_cpl    = fetch_high_load[e] & ~fetch_high_mask[e][dw] & engine_cpl[e];

        window_low[e][32*dw +: 32]  <= ({32{low_hold}}            & window_low[e][32*dw +: 32])
                                     | ({32{fetch_low_slide[e]}}  & window_high[e][32*dw +: 32])
                                     | ({32{low_header}}          & header_beat[32*dw +: 32])
                                     | ({32{low_port}}            & ((e == 0) ? pq_read_data_b[32*dw +: 32]
                                                                              : pq_read_data_a[32*dw +: 32]));
        window_high[e][32*dw +: 32] <= ({32{high_hold}}           & window_high[e][32*dw +: 32])
                                     | ({32{high_header}}         & header_beat[32*dw +: 32])
                                     | ({32{high_posted}}         & ((e == 0) ? pq_read_data_a[32*dw +: 32]
                                                                              : pq_read_data_b[32*dw +: 32]))
                                     | ({32{high_cpl}}            & cpl_buffer_read_data[32*dw +: 32]);
      end
      rotate_amount[e] <= fetch_rotate[e];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_span[0] <= '0;
      rotate_span[1] <= '0;
      rotate_ctrl    <= '0;
    end else begin
      for (int e = 0; e < 2; e++)
        rotate_span[e] <= ones_from({1'b0, fetch_from[e]}) & ~ones_from({1'b0, fetch_from[e]} + {1'b0, fetch_count[e]});
      rotate_ctrl    <= fetch_ctrl;
    end
  end

  // Short path header DW select, one-hot per beat DW
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int dw = 0; dw < 16; dw++)
        short_place[dw] <= '0;
    end else begin
      for (int dw = 0; dw < 16; dw++)
        for (int h = 0; h < 8; h++)
          short_place[dw][h] <= short_span[dw] & (4'(dw - h) == short_rotate);
    end
  end

  always_ff @(posedge clk) begin
    short_window <= short_header;
  end

  // ----------------------------------------------------------------
  // DW rotate and flit assembly
  // ----------------------------------------------------------------

  logic [511:0] rotated [2];
  logic [511:0] assembled;
  logic [7:0]   assemble_ctrl;

  always_comb begin
    for (int e = 0; e < 2; e++)
      rotated[e] = 512'({window_high[e], window_low[e]} >> {rotate_amount[e], 5'd0});
  end

  always_ff @(posedge clk) begin
    for (int dw = 0; dw < 16; dw++) begin
      logic [31:0] short_dw;
      short_dw = '0;
      for (int h = 0; h < 8; h++)
        short_dw = short_dw | ({32{short_place[dw][h]}} & short_window[32*h +: 32]);
      assembled[32*dw +: 32] <= ({32{rotate_span[0][dw]}} & rotated[0][32*dw +: 32])
                              | ({32{rotate_span[1][dw]}} & rotated[1][32*dw +: 32])
                              | short_dw;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      assemble_ctrl <= '0;
    else
      assemble_ctrl <= rotate_ctrl;
  end

  // ----------------------------------------------------------------
  // Lane split and wire stage
  // ----------------------------------------------------------------

  always_ff @(posedge clk) begin
    lane0_data <= assembled[255:0];
    lane1_data <= assembled[511:256];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      lane_ctrl <= '0;
    else
      lane_ctrl <= assemble_ctrl;
  end

endmodule
