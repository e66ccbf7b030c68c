// ----------------------------------------------------------------
// flit_receiver.sv: RX flit framing and TLP boundary parse
// ----------------------------------------------------------------
module flit_receiver (
  input  logic         clk,
  input  logic         rst_n,

  // RX lane 0
  input  logic         lane0_valid,
  input  logic [255:0] lane0_data,
  input  logic [7:0]   lane0_ctrl,
  input  logic [47:0]  lane0_size,
  input  logic         lane0_in_reset,
  output logic         lane0_ready,
  output logic         lane0_flush,

  // RX lane 1
  input  logic         lane1_valid,
  input  logic [255:0] lane1_data,
  input  logic [7:0]   lane1_ctrl,
  input  logic [47:0]  lane1_size,
  input  logic         lane1_in_reset,
  output logic         lane1_ready,
  output logic         lane1_flush,

  // Flow control DLLP
  output logic         dllp_valid,
  output logic [31:0]  dllp_bytes,

  // Both lanes resumed after a loss
  output logic         rx_resume,

  // Beat in the parse stage and the running payload in it
  output logic [511:0] rx_beat_data,
  output logic         rx_cont_valid,
  output logic         rx_cont_first,
  output logic [4:0]   rx_cont_count,
  output logic         rx_cont_end,
  output logic [3:0]   rx_cont_rotate,

  // Parse results of that beat, one cycle later
  output logic         rx_abort,
  output logic         rx_new_valid,
  output logic [3:0]   rx_new_rotate,
  output logic [511:0] rx_new_data,
  output logic         rx_hdr_valid,
  output logic [13:0]  rx_hdr_tag,
  output logic [9:0]   rx_hdr_length,
  output logic [11:0]  rx_hdr_byte_count,
  output logic [2:0]   rx_hdr_status,
  output logic [5:0]   rx_error_valid,
  output logic [83:0]  rx_error_tag
);

  localparam logic [7:0] TYPE_CPL  = 8'h0A;
  localparam logic [7:0] TYPE_CPLD = 8'h4A;

  // ----------------------------------------------------------------
  // Lane pairing and flit framing
  // ----------------------------------------------------------------
  logic       framed_q;
  logic       synced_q;
  logic       resume_pending_q;
  logic [1:0] beat_index_q;
  logic [1:0] wait_count_q;

  logic lane_in_reset;
  logic either_in_reset;
  logic start0;
  logic start1;
  logic pair_valid;
  logic framing_error;
  logic lose_framing;
  logic frame_found;
  logic start_timeout;
  logic framed_beat;
  logic resume_now;
  logic parse_load;
  logic load_short;

  // Beats that one lane captured while the other was in reset can still
  // surface after the reset ends. Outside a flit they are popped, and a
  // lone flit start is flushed after two cycles. No extra flush is added,
  // because it would also drop the first flit start that both lanes
  // present.
  assign lane_in_reset   = lane0_in_reset | lane1_in_reset;
  assign either_in_reset = lane_in_reset;
  assign start0          = lane0_valid & lane0_ctrl[1];
  assign start1          = lane1_valid & lane1_ctrl[1];
  assign pair_valid      = lane0_valid & lane1_valid;

  // A paired beat must carry equal control on both lanes and a flit
  // start exactly after the fourth beat
  assign framing_error = framed_q & pair_valid
                       & ((lane0_ctrl != lane1_ctrl) | (lane0_ctrl[1] != (beat_index_q == 2'd3)));
  assign lose_framing  = framed_q & (either_in_reset | framing_error);
  assign frame_found   = ~framed_q & ~either_in_reset & start0 & start1;

  // Flit starts of the two lanes arrive within two cycles of each
  // other. A start that waited longer has lost its partner, and only its
  // own lane is flushed, which also ends the skew of the wait. The other
  // lane is kept because, when it leads by a cycle, it already holds the
  // start of the next flit.
  assign start_timeout = ~framed_q & ~either_in_reset & (start0 ^ start1) & (wait_count_q == 2'd2);

  assign framed_beat = (framed_q & pair_valid & ~either_in_reset & ~framing_error) | frame_found;
  assign resume_now  = framed_beat & ~synced_q & lane0_ctrl[1] & (lane0_ctrl[7:2] != 6'd63);
  assign parse_load  = framed_beat & (synced_q | resume_now);

  // The fourth beat of a flit is short. A flit start in its place is a
  // framing error, and that beat is not loaded, so ctrl[1] is left out.
  assign load_short  = framed_q & (beat_index_q == 2'd2);

  always_comb begin
    if (framed_q) begin
      lane0_ready = pair_valid | lane_in_reset;
      lane1_ready = pair_valid | lane_in_reset;
    end else begin
      lane0_ready = ~lane0_ctrl[1] | frame_found;
      lane1_ready = ~lane1_ctrl[1] | frame_found;
    end
  end

  assign lane0_flush = (~framed_q & either_in_reset) | (start_timeout & start0);
  assign lane1_flush = (~framed_q & either_in_reset) | (start_timeout & start1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      framed_q         <= 1'b0;
      synced_q         <= 1'b0;
      resume_pending_q <= 1'b0;
      beat_index_q     <= 2'd0;
      wait_count_q     <= 2'd0;
    end else begin
      if (lose_framing) begin
        framed_q <= 1'b0;
      end else if (frame_found) begin
        framed_q <= 1'b1;
      end

      if (lose_framing) begin
        synced_q <= 1'b0;
      end else if (resume_now) begin
        synced_q <= 1'b1;
      end

      if (lose_framing) begin
        resume_pending_q <= 1'b1;
      end else if (resume_now) begin
        resume_pending_q <= 1'b0;
      end

      if (framed_beat) begin
        beat_index_q <= lane0_ctrl[1] ? 2'd0 : beat_index_q + 2'd1;
      end

      if (framed_q | either_in_reset | ~(start0 ^ start1) | start_timeout) begin
        wait_count_q <= 2'd0;
      end else begin
        wait_count_q <= wait_count_q + 2'd1;
      end
    end
  end

  // DLLP in flit bytes 238 to 241, lane 1 bytes 14 to 17 of beat 3
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dllp_valid <= 1'b0;
    end else begin
      dllp_valid <= framed_beat & load_short;
    end
  end

  always_ff @(posedge clk) begin
    dllp_bytes <= lane1_data[112 +: 32];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_resume <= 1'b0;
    end else begin
      rx_resume <= resume_now & resume_pending_q;
    end
  end

  // ----------------------------------------------------------------
  // Chain tables of the incoming beat
  // ----------------------------------------------------------------
  // For every DW the lane gives the size of a TLP that would start
  // there. The chain of TLP starts is resolved per block of four DW,
  // then per half beat; the parse stage then only selects by entry.
  logic [511:0] load_data;
  logic [95:0]  load_size;

  assign load_data  = {lane1_data, lane0_data};
  assign load_size  = {lane1_size, lane0_size};

  // Landing positions are kept one-hot and limited to the valid DWs of
  // the beat. A size is compared with constant distances, so no adder
  // sits in the chain.
  logic [15:0] valid_load;
  logic [15:0] target_hot  [16];
  logic [15:0] local_last  [16];
  logic [15:0] local_visit [16];
  logic [15:0] local_exit  [16];
  logic [15:0] half_last   [16];
  logic [15:0] half_visit  [16];
  logic [15:0] half_exit   [16];
  logic [15:0] half_land   [8];

  assign valid_load = load_short ? 16'h07FF : 16'hFFFF;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      target_hot[i] = 16'd0;
      for (int p = i + 1; p < 16; p++) begin
        target_hot[i][p] = valid_load[p] & (load_size[6*i +: 6] == 6'(p - i));
      end
    end

    // Walk inside each block of four
    for (int block = 0; block < 4; block++) begin
      for (int j = 3; j >= 0; j--) begin
        int i;
        i = 4 * block + j;
        local_last[i]  = 16'(1) << i;
        local_visit[i] = 16'(1) << i;
        local_exit[i]  = target_hot[i];
        for (int k = j + 1; k < 4; k++) begin
          if (target_hot[i][4 * block + k]) begin
            local_last[i]  = local_last[4 * block + k];
            local_visit[i] = (16'(1) << i) | local_visit[4 * block + k];
            local_exit[i]  = local_exit[4 * block + k];
          end
        end
      end
    end

    // Join the blocks of each half; at most one landing matches
    for (int i = 0; i < 16; i++) begin
      half_last[i]  = local_last[i];
      half_visit[i] = local_visit[i];
      half_exit[i]  = local_exit[i];
      if ((i % 8) < 4) begin
        logic        landed;
        logic [15:0] landed_last;
        logic [15:0] landed_visit;
        logic [15:0] landed_exit;
        landed       = 1'b0;
        landed_last  = 16'd0;
        landed_visit = 16'd0;
        landed_exit  = 16'd0;
        for (int landing = (i / 8) * 8 + 4; landing < (i / 8) * 8 + 8; landing++) begin
          landed       = landed | local_exit[i][landing];
          landed_last  = landed_last | ({16{local_exit[i][landing]}} & local_last[landing]);
          landed_visit = landed_visit | ({16{local_exit[i][landing]}} & local_visit[landing]);
          landed_exit  = landed_exit | ({16{local_exit[i][landing]}} & local_exit[landing]);
        end
        if (landed) begin
          half_last[i]  = landed_last;
          half_visit[i] = local_visit[i] | landed_visit;
          half_exit[i]  = landed_exit;
        end
      end
    end

    // Landing of the first half's chain in the second half
    for (int i = 0; i < 8; i++) begin
      half_land[i] = {half_exit[i][15:8], 8'd0};
    end
  end

  // Last start and starts of the whole chain from each entry DW, joined
  // here so that the parse stage selects once by its entry
  logic [15:0] entry_last  [16];
  logic [15:0] entry_visit [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (i < 8) begin
        logic [15:8] high_last;
        logic [15:8] high_visit;
        high_last  = 8'd0;
        high_visit = 8'd0;
        for (int k = 8; k < 16; k++) begin
          if (half_land[i][k]) begin
            high_last  = high_last | half_last[k][15:8];
            high_visit = high_visit | half_visit[k][15:8];
          end
        end
        entry_last[i]  = (half_land[i] == 16'd0) ? {8'd0, half_last[i][7:0]} : {high_last, 8'd0};
        entry_visit[i] = {high_visit, half_visit[i][7:0]};
      end else begin
        entry_last[i]  = {half_last[i][15:8], 8'd0};
        entry_visit[i] = {half_visit[i][15:8], 8'd0};
      end
    end
  end

  // Header DWs of a TLP at each DW plus its position, less the beat
  // limit (from -15 to 13). The payload length is added in the parse
  // stage, where that add runs beside the start chain.
  logic [5:0] load_near [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [7:0] dw_type;
      logic [4:0] dw_ohc;
      logic [3:0] dw_header;

      dw_type   = load_data[32*i +: 8];
      dw_ohc    = load_data[32*i+8 +: 5];
      dw_header = 4'd3 + {3'd0, dw_type[5]}
                + {3'd0, dw_ohc[0]} + {3'd0, dw_ohc[1]} + {3'd0, dw_ohc[2]}
                + {3'd0, dw_ohc[3]} + {3'd0, dw_ohc[4]};
      if (dw_type == 8'd0) begin
        dw_header = 4'd1;
      end

      load_near[i] = 6'(i) + {2'd0, dw_header} - (load_short ? 6'd11 : 6'd16);
    end
  end

  // ----------------------------------------------------------------
  // Parse stage input register
  // ----------------------------------------------------------------
  logic         parse_valid_q;
  logic         parse_abort_q;
  logic         parse_short_q;
  logic [511:0] parse_data_q;
  logic [95:0]  parse_size_q;
  logic [15:0]  parse_last_q      [16];
  logic [15:0]  parse_visit_q     [16];
  logic [5:0]   parse_near_q      [16];
  logic [5:0]   parse_offset_q;
  logic [15:0]  parse_offset_hot_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      parse_valid_q      <= 1'b0;
      parse_abort_q      <= 1'b0;
      parse_offset_q     <= 6'd0;
      parse_offset_hot_q <= 16'd0;
    end else begin
      parse_valid_q      <= parse_load;
      parse_abort_q      <= lose_framing & synced_q;
      parse_offset_q     <= resume_now ? lane0_ctrl[7:2] : 6'd0;
      parse_offset_hot_q <= (resume_now & (lane0_ctrl[7:6] == 2'd0)) ? (16'(1) << lane0_ctrl[5:2]) : 16'd0;
    end
  end

  // Free-running: the contents are used only with parse_valid_q
  always_ff @(posedge clk) begin
    parse_short_q  <= load_short;
    parse_data_q   <= load_data;
    parse_size_q   <= load_size;
    parse_near_q   <= load_near;
    parse_last_q   <= entry_last;
    parse_visit_q  <= entry_visit;
  end

  // ----------------------------------------------------------------
  // Parse stage
  // ----------------------------------------------------------------
  // State of the TLP that runs into the next beat
  logic [10:0] remain_q;
  logic [15:0] remain_hot_q;
  logic        current_data_q;
  logic [3:0]  fill_q;
  logic        payload_start_q;
  logic [3:0]  payload_position_q;
  logic        header_pending_q;
  logic        header_split_q;
  logic [13:0] pending_tag_q;
  logic [9:0]  pending_length_q;
  logic        error_tag_next_q;

  logic [4:0]  limit;
  logic [15:0] valid_positions;
  logic [10:0] remain;
  logic [15:0] remain_hot;

  // A resumed flit starts its first TLP at the offset in ctrl[7:2]. The
  // offset comes with the beat and is merged here, because the running
  // state is held at zero until the resume.
  assign remain     = remain_q | {5'd0, parse_offset_q};
  assign remain_hot = remain_hot_q | parse_offset_hot_q;

  assign limit           = parse_short_q ? 5'd11 : 5'd16;
  assign valid_positions = parse_short_q ? 16'h07FF : 16'hFFFF;

  // Per-DW fields of a TLP that starts at each position
  logic [31:0] dword         [16];
  logic [3:0]  header_dw     [16];
  logic [10:0] carry         [16];
  logic [15:0] carry_hot     [16];
  logic        completion    [16];
  logic        data_cpl      [16];
  logic [4:0]  payload_at    [16];
  logic [3:0]  payload_rotate[16];
  logic [13:0] tag_field     [16];
  logic [11:0] count_field   [16];
  logic [2:0]  status_field  [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      logic [7:0]  dw_type;
      logic [4:0]  dw_ohc;
      logic [9:0]  dw_length;
      logic [10:0] payload_dw;
      logic [6:0]  reach;

      dword[i]  = parse_data_q[32*i +: 32];
      dw_type   = dword[i][7:0];
      dw_ohc    = dword[i][12:8];
      dw_length = {dword[i][17:16], dword[i][31:24]};

      header_dw[i] = 4'd3 + {3'd0, dw_type[5]}
                   + {3'd0, dw_ohc[0]} + {3'd0, dw_ohc[1]} + {3'd0, dw_ohc[2]}
                   + {3'd0, dw_ohc[3]} + {3'd0, dw_ohc[4]};

      if ((dw_type == 8'd0) || !dw_type[6]) begin
        payload_dw = 11'd0;
      end else if (dw_length == 10'd0) begin
        payload_dw = 11'd1024;
      end else begin
        payload_dw = {1'b0, dw_length};
      end
      carry[i] = payload_dw + {{5{parse_near_q[i][5]}}, parse_near_q[i]};

      reach        = 7'(i) + {1'b0, parse_size_q[6*i +: 6]} - {2'd0, limit};
      carry_hot[i] = 16'd0;
      if ((parse_size_q[6*i +: 6] != 6'd32) && (reach < 7'd16)) begin
        carry_hot[i] = 16'(1) << reach[3:0];
      end

      completion[i] = (dw_type == TYPE_CPL) | (dw_type == TYPE_CPLD);
      data_cpl[i]   = (dw_type == TYPE_CPLD) & (dw_length[3:0] == 4'd0);
      payload_at[i] = 5'(i) + {1'b0, header_dw[i]};
      payload_rotate[i] = 4'd0 - payload_at[i][3:0];
    end

    // Header DW1 and DW2 fields for a TLP starting at each position.
    // Near the end of the beat they come from the next beat, which is
    // valid at the lane outputs when it enters the parse register.
    for (int i = 0; i < 16; i++) begin
      tag_field[i]    = {dword[(i + 1) % 16][21:16], dword[(i + 1) % 16][31:24]};
      count_field[i]  = {dword[(i + 2) % 16][19:16], dword[(i + 2) % 16][31:24]};
      status_field[i] = dword[(i + 2) % 16][23:21];
      if ((i == 15) || ((i == 10) && parse_short_q)) begin
        tag_field[i]    = {lane0_data[21:16], lane0_data[31:24]};
        count_field[i]  = {lane0_data[51:48], lane0_data[63:56]};
        status_field[i] = lane0_data[55:53];
      end
      if ((i == 14) || ((i == 9) && parse_short_q)) begin
        count_field[i]  = {lane0_data[19:16], lane0_data[31:24]};
        status_field[i] = lane0_data[23:21];
      end
    end
  end

  // Entry and last start of the beat
  logic [15:0] entry;
  logic [15:0] last_start;
  logic [15:0] starts;
  logic        has_start;

  always_comb begin
    entry      = remain_hot & valid_positions;
    has_start  = |entry;
    last_start = 16'd0;
    starts     = 16'd0;
    for (int i = 0; i < 16; i++) begin
      if (entry[i]) begin
        last_start = last_start | parse_last_q[i];
        starts     = starts | parse_visit_q[i];
      end
    end
  end

  // The joined tables hold for a one-hot entry only
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n && parse_valid_q)
      assert ($onehot0(entry));
  end

  // Fields of the last start, selected by its one-hot position
  logic [10:0] next_remain;
  logic [15:0] next_remain_hot;
  logic        last_data;
  logic        last_completion;
  logic [4:0]  last_payload_at;
  logic [3:0]  last_rotate;
  logic [13:0] last_tag;
  logic [9:0]  last_length;
  logic [11:0] last_count;
  logic [2:0]  last_status;
  logic        last_at_end;
  logic        last_before_end;

  always_comb begin
    next_remain     = 11'd0;
    next_remain_hot = 16'd0;
    last_data       = 1'b0;
    last_completion = 1'b0;
    last_payload_at = 5'd0;
    last_rotate     = 4'd0;
    last_tag        = 14'd0;
    last_length     = 10'd0;
    last_count      = 12'd0;
    last_status     = 3'd0;
    for (int i = 0; i < 16; i++) begin
      if (last_start[i]) begin
        next_remain     = next_remain | carry[i];
        next_remain_hot = next_remain_hot | carry_hot[i];
        last_data       = last_data | data_cpl[i];
        last_completion = last_completion | completion[i];
        last_payload_at = last_payload_at | payload_at[i];
        last_rotate     = last_rotate | payload_rotate[i];
        last_tag        = last_tag | tag_field[i];
        last_length     = last_length | {dword[i][17:16], dword[i][31:24]};
        last_count      = last_count | count_field[i];
        last_status     = last_status | status_field[i];
      end
    end
    last_at_end     = parse_short_q ? last_start[10] : last_start[15];
    last_before_end = parse_short_q ? last_start[9] : last_start[14];
  end

  // Beat without a start: the running TLP covers it
  logic [10:0] skip_remain;
  logic [15:0] skip_remain_hot;

  always_comb begin
    skip_remain     = remain - {6'd0, limit};
    skip_remain_hot = (skip_remain < 11'd16) ? (16'(1) << skip_remain[3:0]) : 16'd0;
  end

  // Payload pieces of this beat
  logic        continuing;
  logic        new_from_running;
  logic        new_from_last;
  logic        payload_last_here;
  logic [3:0]  payload_next_position;
  logic        header_here;
  logic        header_late;

  assign continuing        = current_data_q & (remain != 11'd0) & (~payload_start_q | (payload_position_q == 4'd0));
  assign new_from_running  = current_data_q & payload_start_q & (payload_position_q != 4'd0);
  assign new_from_last     = has_start & last_data & ({1'b0, last_payload_at} < {1'b0, limit});
  assign payload_last_here = remain <= {6'd0, limit};
  assign payload_next_position = 4'(last_payload_at - limit);

  // The running payload of this beat is known from the state before
  // it, so it leaves with the beat and its rotation can start at once.
  // The rotation is the payload DW count so far, mod 16.
  assign rx_beat_data   = parse_data_q;
  assign rx_cont_valid  = parse_valid_q & continuing;
  assign rx_cont_first  = payload_start_q;
  assign rx_cont_end    = payload_last_here;
  assign rx_cont_count  = payload_last_here ? remain[4:0] : limit;
  assign rx_cont_rotate = fill_q;

  // A header that runs into the next beat is completed from it when
  // that beat is entering the parse register, so the lookup is not
  // delayed by a beat; otherwise it completes with that beat
  assign header_here = has_start & last_data & (~(last_at_end | last_before_end) | parse_load);
  assign header_late = has_start & last_data & (last_at_end | last_before_end) & ~parse_load;

  // ----------------------------------------------------------------
  // Parse stage registers
  // ----------------------------------------------------------------
  logic        stream_valid_q;
  logic        stream_short_q;
  logic [15:0] stream_starts_q;
  logic [15:0] stream_completion_q;
  logic        stream_tag_first_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !synced_q) begin
      remain_q     <= 11'd0;
      remain_hot_q <= 16'd0;
    end else if (parse_valid_q) begin
      remain_q     <= has_start ? next_remain : skip_remain;
      remain_hot_q <= has_start ? next_remain_hot : skip_remain_hot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current_data_q     <= 1'b0;
      fill_q             <= 4'd0;
      payload_start_q    <= 1'b0;
      payload_position_q <= 4'd0;
      header_pending_q   <= 1'b0;
      error_tag_next_q   <= 1'b0;
    end else if (parse_abort_q) begin
      current_data_q   <= 1'b0;
      fill_q           <= 4'd0;
      payload_start_q  <= 1'b0;
      header_pending_q <= 1'b0;
      error_tag_next_q <= 1'b0;
    end else if (parse_valid_q) begin
      if (new_from_last) begin
        fill_q <= last_rotate + limit[3:0];
      end else if (new_from_running) begin
        fill_q <= limit[3:0] - payload_position_q;
      end else if (continuing) begin
        fill_q <= rx_cont_rotate + rx_cont_count[3:0];
      end

      if (has_start) begin
        current_data_q     <= last_data;
        payload_start_q    <= last_data & ~new_from_last;
        payload_position_q <= payload_next_position;
        header_pending_q   <= header_late;
        error_tag_next_q   <= last_at_end & last_completion & ~last_data;
      end else begin
        current_data_q     <= current_data_q & ~payload_last_here;
        payload_start_q    <= 1'b0;
        header_pending_q   <= 1'b0;
        error_tag_next_q   <= 1'b0;
      end
    end
  end

  // Completion stream outputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_abort      <= 1'b0;
      rx_new_valid  <= 1'b0;
      stream_valid_q <= 1'b0;
      rx_hdr_valid  <= 1'b0;
    end else begin
      rx_abort      <= parse_abort_q;
      rx_new_valid  <= parse_valid_q & (new_from_running | new_from_last);
      stream_valid_q <= parse_valid_q;
      rx_hdr_valid  <= parse_valid_q & (header_pending_q | header_here);
    end
  end

  // Free-running: the contents are used only with their valid bits
  always_ff @(posedge clk) begin
    rx_new_data    <= parse_data_q;
    stream_short_q <= parse_short_q;

    if (new_from_running) begin
      rx_new_rotate <= 4'd0 - payload_position_q;
    end else begin
      rx_new_rotate <= last_rotate;
    end

    if (header_pending_q) begin
      rx_hdr_tag        <= header_split_q ? {dword[0][21:16], dword[0][31:24]} : pending_tag_q;
      rx_hdr_length     <= pending_length_q;
      rx_hdr_byte_count <= header_split_q ? {dword[1][19:16], dword[1][31:24]} : {dword[0][19:16], dword[0][31:24]};
      rx_hdr_status     <= header_split_q ? dword[1][23:21] : dword[0][23:21];
    end else begin
      rx_hdr_tag        <= last_tag;
      rx_hdr_length     <= last_length;
      rx_hdr_byte_count <= last_count;
      rx_hdr_status     <= last_status;
    end

    // Loaded for every header at the end of the beat and used only when
    // it waits for the next beat
    if (parse_valid_q & has_start & last_data & (last_at_end | last_before_end)) begin
      header_split_q   <= last_at_end;
      pending_tag_q    <= last_tag;
      pending_length_q <= last_length;
    end

    // Completions other than the one that runs on go to the error queue
    stream_starts_q     <= starts & valid_positions;
    stream_tag_first_q  <= error_tag_next_q;
    for (int i = 0; i < 16; i++) begin
      stream_completion_q[i] <= completion[i] & ~(last_start[i] & last_data);
    end
  end

  // ----------------------------------------------------------------
  // Error completion tags
  // ----------------------------------------------------------------
  // The tag sits in DW1, so a completion starting at DW i has its tag
  // at i+1, or at DW0 of the next beat when it starts at the last DW.
  // Tags of different completions lie at least three DW apart, so each
  // group of three positions holds at most one and feeds its own slot.
  logic [15:0] tag_positions;

  always_comb begin
    tag_positions[0] = stream_valid_q & stream_tag_first_q;
    for (int p = 1; p < 16; p++) begin
      tag_positions[p] = stream_valid_q & stream_starts_q[p - 1] & stream_completion_q[p - 1]
                       & ~(stream_short_q & (p >= 11));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rx_error_valid <= 6'd0;
    end else begin
      for (int slot = 0; slot < 6; slot++) begin
        logic found;
        found = 1'b0;
        for (int p = 3 * slot; p < 3 * slot + 3 && p < 16; p++) begin
          found = found | tag_positions[p];
        end
        rx_error_valid[slot] <= found;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 6; slot++) begin
      logic [13:0] slot_tag;
      slot_tag = 14'd0;
      for (int p = 3 * slot; p < 3 * slot + 3 && p < 16; p++) begin
        if (tag_positions[p]) begin
          slot_tag = slot_tag | {rx_new_data[32*p+16 +: 6], rx_new_data[32*p+24 +: 8]};
        end
      end
      rx_error_tag[14*slot +: 14] <= slot_tag;
    end
  end

endmodule
