// ----------------------------------------------------------------
// tag_allocator.sv: read tags, tag state and completion timeout
// ----------------------------------------------------------------
module tag_allocator (
  input  logic         clk,
  input  logic         rst_n,

  // Read issue
  output logic         tag_available,
  output logic [13:0]  tag_next,
  input  logic         tag_take,
  input  logic [15:0]  tag_take_id,
  input  logic [11:0]  tag_take_bytes,
  input  logic [13:0]  tag_take_tag,

  // Configuration and RX lanes
  input  logic [31:0]  cfg_timeout_period,
  input  logic         rx_resume,

  // Completion lookup: TAG read in the request cycle, result one cycle later
  input  logic         lookup_valid,
  input  logic [13:0]  lookup_tag,
  input  logic         lookup_release,
  output logic         lookup_hit,
  output logic [15:0]  lookup_id,
  output logic [11:0]  lookup_bytes,
  output logic         lookup_suspect,

  // Reads ended by the timeout
  output logic         timeout_valid,
  output logic [15:0]  timeout_id,
  input  logic         timeout_ready
);

  localparam int TAGS       = 2048;
  localparam int WORD_TAGS  = 8;
  localparam int STATE_BITS = 39;

  // ----------------------------------------------------------------
  // State word
  // ----------------------------------------------------------------
  // [15:0] return ID, [27:16] byte count, [30:28] generation,
  // [32:31] epoch, [38:33] zero
  function automatic logic [STATE_BITS-1:0] state_word(logic [15:0] id, logic [11:0] bytes,
                                                       logic [2:0] gen, logic [1:0] epoch);
    return {6'd0, epoch, gen, bytes, id};
  endfunction

  // ----------------------------------------------------------------
  // Timeout epoch and sweep pass
  // ----------------------------------------------------------------
  // One sweep pass per period, from index 0 after each epoch step. The
  // epoch steps only when the period has ended and the pass is complete,
  // so every read is visited while its age is 2 or 3. A pass still
  // running at mid-period takes the TAG port ahead of state writes, and
  // read issue waits meanwhile.
  logic [31:0] period_count_q;
  logic        period_low_ones_q;
  logic        tick_due_q;
  logic        pass_done_q;
  logic        late_q;
  logic [1:0]  epoch_q;
  logic [10:0] sweep_index_q;
  logic        sweep_read;
  logic        period_end;
  logic        epoch_advance;

  // The period counter counts up to TIMEOUT, so a TIMEOUT write takes
  // effect in the running period. TIMEOUT is registered here first to
  // keep the 32-bit compares off the configuration register's wires.
  logic [31:0] timeout_period_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_period_q <= '1;
    end else begin
      timeout_period_q <= cfg_timeout_period;
    end
  end

  assign period_end    = (period_count_q >= timeout_period_q);
  assign epoch_advance = tick_due_q & pass_done_q;

  // The counter's carry into its high half is registered a cycle ahead.
  // Left as one 32-bit increment, it was mapped to a chain of 18 OR gates.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      period_count_q    <= 32'd1;
      period_low_ones_q <= 1'b0;
    end else if (period_end) begin
      period_count_q    <= 32'd1;
      period_low_ones_q <= 1'b0;
    end else begin
      period_count_q    <= {period_count_q[31:16] + {15'd0, period_low_ones_q}, period_count_q[15:0] + 16'd1};
      period_low_ones_q <= period_count_q[15:0] == 16'hFFFE;
    end
  end

  // The registered carry must match the counter's low half. The check
  // starts after the first reset, since flops power up at random.
  logic checks_armed;

  initial checks_armed = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n)
      checks_armed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (checks_armed && rst_n)
      assert (period_low_ones_q == (&period_count_q[15:0]));
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tick_due_q     <= 1'b0;
      pass_done_q    <= 1'b0;
      late_q         <= 1'b0;
      epoch_q        <= 2'd0;
      sweep_index_q  <= 11'd0;
    end else begin
      if (epoch_advance) begin
        tick_due_q <= 1'b0;
      end else if (period_end) begin
        tick_due_q <= 1'b1;
      end

      if (epoch_advance) begin
        pass_done_q <= 1'b0;
      end else if (sweep_read && (sweep_index_q == 11'(TAGS - 1))) begin
        pass_done_q <= 1'b1;
      end

      late_q <= ~pass_done_q & (tick_due_q | (period_count_q > {1'b0, timeout_period_q[31:1]}));

      if (epoch_advance) begin
        epoch_q <= epoch_q + 2'd1;
      end

      if (epoch_advance) begin
        sweep_index_q <= 11'd0;
      end else if (sweep_read) begin
        sweep_index_q <= sweep_index_q + 11'd1;
      end
    end
  end

  // ----------------------------------------------------------------
  // State write buffer
  // ----------------------------------------------------------------
  logic [1:0]            buffer_valid_q;
  logic [10:0]           buffer_index_q [2];
  logic [STATE_BITS-1:0] buffer_word_q  [2];
  logic                  buffer_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid_q <= 2'b00;
    end else begin
      case ({tag_take, buffer_write})
        2'b10: buffer_valid_q <= {buffer_valid_q[0], 1'b1};
        2'b01: buffer_valid_q <= {1'b0, buffer_valid_q[1]};
        default: buffer_valid_q <= buffer_valid_q;
      endcase
    end
  end

  // Entry 0 is the older one and is written first
  always_ff @(posedge clk) begin
    if (buffer_write) begin
      buffer_index_q[0] <= buffer_index_q[1];
      buffer_word_q[0]  <= buffer_word_q[1];
    end
    if (tag_take) begin
      if (buffer_write ? ~buffer_valid_q[1] : ~buffer_valid_q[0]) begin
        buffer_index_q[0] <= tag_take_tag[10:0];
        buffer_word_q[0]  <= state_word(tag_take_id, tag_take_bytes, tag_take_tag[13:11], epoch_q);
      end else begin
        buffer_index_q[1] <= tag_take_tag[10:0];
        buffer_word_q[1]  <= state_word(tag_take_id, tag_take_bytes, tag_take_tag[13:11], epoch_q);
      end
    end
  end

  // ----------------------------------------------------------------
  // TAG port
  // ----------------------------------------------------------------
  // Lookups first, then a late sweep, then state writes, then the sweep.
  // The sweep reads only with room for its result in the timeout queue.
  logic [1:0]            timeout_count_q;
  logic                  stage_valid_q;
  logic                  stage_sweep_q;
  logic                  sweep_room;
  logic                  port_read;
  logic [10:0]           port_index;
  logic [STATE_BITS-1:0] tag_read_data;
  logic [5:0]            reserved_unused;

  assign sweep_room   = ({1'b0, timeout_count_q} + {2'd0, stage_valid_q & stage_sweep_q}) < 3'd2;
  assign sweep_read   = ~lookup_valid & ~pass_done_q & sweep_room & (late_q | ~buffer_valid_q[0]);
  assign buffer_write = ~lookup_valid & ~sweep_read & buffer_valid_q[0];
  assign port_read    = lookup_valid | sweep_read;
  assign port_index   = lookup_valid ? lookup_tag[10:0] : sweep_index_q;

  sram_2048x39 u_tag (
    .clk        (clk),
    .enable     (port_read | buffer_write),
    .write      (buffer_write),
    .address    (buffer_write ? buffer_index_q[0] : port_index),
    .write_data (buffer_word_q[0]),
    .read_data  (tag_read_data)
  );

  // A state word still in the buffer is newer than the macro's. The
  // compares are made for the lookup and the sweep index alike and
  // selected last, because the lookup valid arrives late.
  logic                  buffer_hit;
  logic [STATE_BITS-1:0] buffer_hit_word;
  logic [1:0]            buffer_lookup_match;
  logic [1:0]            buffer_sweep_match;

  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      buffer_lookup_match[entry] = buffer_valid_q[entry] & (buffer_index_q[entry] == lookup_tag[10:0]);
      buffer_sweep_match[entry]  = buffer_valid_q[entry] & (buffer_index_q[entry] == sweep_index_q);
    end
    buffer_hit = lookup_valid ? |buffer_lookup_match : |buffer_sweep_match;
    if (lookup_valid) begin
      buffer_hit_word = buffer_lookup_match[1] ? buffer_word_q[1] : buffer_word_q[0];
    end else begin
      buffer_hit_word = buffer_sweep_match[1] ? buffer_word_q[1] : buffer_word_q[0];
    end
  end

  // ----------------------------------------------------------------
  // Data stage
  // ----------------------------------------------------------------
  logic [10:0]           stage_index_q;
  logic [63:0]           stage_group_q;
  logic [31:0]           stage_bit_q;
  logic [2:0]            stage_gen_q;
  logic                  stage_buffered_q;
  logic [STATE_BITS-1:0] stage_buffer_word_q;
  logic                  stage_killed_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid_q <= 1'b0;
    end else begin
      stage_valid_q <= port_read;
    end
  end

  // A read granted in the cycle of the TAG read makes that read stale,
  // because the new state word reaches the buffer only at the edge
  always_ff @(posedge clk) begin
    stage_sweep_q       <= ~lookup_valid;
    stage_index_q       <= port_index;
    stage_group_q       <= lookup_valid ? (64'(1) << lookup_tag[10:5]) : (64'(1) << sweep_index_q[10:5]);
    stage_bit_q         <= lookup_valid ? (32'(1) << lookup_tag[4:0]) : (32'(1) << sweep_index_q[4:0]);
    stage_gen_q         <= lookup_tag[13:11];
    stage_buffered_q    <= buffer_hit;
    stage_buffer_word_q <= buffer_hit_word;
    stage_killed_q      <= tag_take & (lookup_valid ? (tag_take_tag[10:0] == lookup_tag[10:0])
                                                    : (tag_take_tag[10:0] == sweep_index_q));
  end

  logic [TAGS-1:0]       outstanding_q;
  logic [TAGS-1:0]       suspect_q;
  logic                  stage_outstanding;
  logic                  stage_suspect;

  // Vector bits of the accessed index, selected by one-hot group and bit
  // registers decoded in the port cycle, which keeps the 2,048-input
  // selection shallow
  always_comb begin
    logic [31:0] outstanding_word;
    logic [31:0] suspect_word;
    outstanding_word = '0;
    suspect_word     = '0;
    for (int group = 0; group < 64; group++) begin
      outstanding_word = outstanding_word | ({32{stage_group_q[group]}} & outstanding_q[32*group +: 32]);
      suspect_word     = suspect_word | ({32{stage_group_q[group]}} & suspect_q[32*group +: 32]);
    end
    stage_outstanding = |(stage_bit_q & outstanding_word);
    stage_suspect     = |(stage_bit_q & suspect_word);
  end
  logic [STATE_BITS-1:0] stage_word;
  logic                  stage_live;
  logic                  timeout_now;
  logic                  release_now;
  logic                  release_match;
  logic [13:0]           release_tag;

  // Bits 38:33 of the state word are always zero
  assign reserved_unused = stage_word[38:33];
  assign stage_word     = stage_buffered_q ? stage_buffer_word_q : tag_read_data;
  assign stage_live     = stage_valid_q & stage_outstanding & ~stage_killed_q & ~release_match;
  assign lookup_hit     = stage_live & ~stage_sweep_q & (stage_word[30:28] == stage_gen_q);
  assign lookup_id      = stage_word[15:0];
  assign lookup_bytes   = stage_word[27:16];
  assign lookup_suspect = stage_suspect;
  assign timeout_now    = stage_live & stage_sweep_q & ((epoch_q - stage_word[32:31]) >= 2'd2);
  assign release_now    = (lookup_hit & lookup_release) | timeout_now;

  // A timeout moves the index to the next generation
  assign release_tag = {stage_word[30:28] + {2'd0, stage_sweep_q}, stage_index_q};

  // A release reaches the vectors and the free list one cycle later, to
  // keep the 2,048-bit fanout out of the lookup cycle. The data stage of
  // the next access sees it through the compare below.
  logic        release_q;
  logic [13:0] release_tag_q;
  logic [63:0] release_group_q;
  logic [31:0] release_bit_q;

  assign release_match = release_q & (release_tag_q[10:0] == stage_index_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q <= 1'b0;
    end else begin
      release_q <= release_now;
    end
  end

  always_ff @(posedge clk) begin
    release_tag_q   <= release_tag;
    release_group_q <= stage_group_q;
    release_bit_q   <= stage_bit_q;
  end

  // ----------------------------------------------------------------
  // Outstanding and suspect vectors
  // ----------------------------------------------------------------
  // On a resume every read outstanding then becomes suspect. Allocation
  // and release clear the suspect bit, so it needs no reset: it is read
  // only for outstanding indices.
  logic [TAGS-1:0] taken;
  logic [TAGS-1:0] released;

  always_comb begin
    for (int index = 0; index < TAGS; index++) begin
      taken[index]    = tag_take & (tag_take_tag[10:0] == 11'(index));
      released[index] = release_q & release_group_q[index / 32] & release_bit_q[index % 32];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding_q <= '0;
    end else begin
      outstanding_q <= taken | (outstanding_q & ~released);
    end
  end

  always_ff @(posedge clk) begin
    suspect_q <= ~taken & ~released & (suspect_q | ({TAGS{rx_resume}} & outstanding_q));
  end

  // ----------------------------------------------------------------
  // Timeout responses
  // ----------------------------------------------------------------
  logic [15:0] timeout_entry_q [2];
  logic        timeout_pop;

  assign timeout_pop   = timeout_valid & timeout_ready;
  assign timeout_valid = (timeout_count_q != 2'd0);
  assign timeout_id    = timeout_entry_q[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timeout_count_q <= 2'd0;
    end else begin
      timeout_count_q <= timeout_count_q + {1'b0, timeout_now} - {1'b0, timeout_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (timeout_pop) begin
      timeout_entry_q[0] <= timeout_entry_q[1];
    end
    if (timeout_now) begin
      if (timeout_count_q == (timeout_pop ? 2'd1 : 2'd0)) begin
        timeout_entry_q[0] <= stage_word[15:0];
      end else begin
        timeout_entry_q[1] <= stage_word[15:0];
      end
    end
  end

  // ----------------------------------------------------------------
  // Free list
  // ----------------------------------------------------------------
  // Released tags gather in the assembly register, and each full word
  // waits in the push register for its write to FREE. An empty pop
  // register is refilled a word at a time, and that read goes first.
  logic [11:0]  fresh_q;
  logic [13:0]  assembly_q [WORD_TAGS-1];
  logic [2:0]   assembly_count_q;
  logic         push_full_q;
  logic [111:0] push_word_q;
  logic [13:0]  pop_q [WORD_TAGS];
  logic [3:0]   pop_count_q;
  logic         free_read_q;
  logic [7:0]   free_head_q;
  logic [7:0]   free_tail_q;
  logic [8:0]   free_words_q;
  logic         word_done;
  logic         free_read;
  logic         free_write;
  logic [127:0] free_read_data;

  assign word_done  = release_q & (assembly_count_q == 3'(WORD_TAGS - 1));
  assign free_read  = (pop_count_q == 4'd0) & ~free_read_q & (free_words_q != 9'd0);
  assign free_write = push_full_q & ~free_read;

  sram_256x128 u_free (
    .clk        (clk),
    .enable     (free_read | free_write),
    .write      (free_write),
    .address    (free_write ? free_tail_q : free_head_q),
    .write_data ({16'd0, push_word_q}),
    .read_data  (free_read_data)
  );

  logic fresh_left;
  logic pop_take;

  assign fresh_left = ~fresh_q[11];
  assign pop_take   = tag_take & ~fresh_left;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fresh_q          <= 12'd0;
      assembly_count_q <= 3'd0;
      push_full_q      <= 1'b0;
      pop_count_q      <= 4'd0;
      free_read_q      <= 1'b0;
      free_head_q      <= 8'd0;
      free_tail_q      <= 8'd0;
      free_words_q     <= 9'd0;
    end else begin
      if (tag_take & fresh_left) begin
        fresh_q <= fresh_q + 12'd1;
      end

      if (release_q) begin
        assembly_count_q <= assembly_count_q + 3'd1;
      end

      if (word_done) begin
        push_full_q <= 1'b1;
      end else if (free_write) begin
        push_full_q <= 1'b0;
      end

      free_read_q <= free_read;
      if (free_read_q) begin
        pop_count_q <= 4'(WORD_TAGS);
      end else if (pop_take) begin
        pop_count_q <= pop_count_q - 4'd1;
      end

      if (free_write) begin
        free_tail_q <= free_tail_q + 8'd1;
      end
      if (free_read) begin
        free_head_q <= free_head_q + 8'd1;
      end
      free_words_q <= free_words_q + {8'd0, free_write} - {8'd0, free_read};
    end
  end

  always_ff @(posedge clk) begin
    if (release_q & ~word_done) begin
      assembly_q[assembly_count_q] <= release_tag_q;
    end
    if (word_done) begin
      for (int slot = 0; slot < WORD_TAGS - 1; slot++) begin
        push_word_q[14*slot +: 14] <= assembly_q[slot];
      end
      push_word_q[14*(WORD_TAGS-1) +: 14] <= release_tag_q;
    end
    if (free_read_q) begin
      for (int slot = 0; slot < WORD_TAGS; slot++) begin
        pop_q[slot] <= free_read_data[14*slot +: 14];
      end
    end
  end

  // ----------------------------------------------------------------
  // Offer to the arbiter
  // ----------------------------------------------------------------
  // The pop register hands out its word from slot 0 upwards. Both
  // candidates are prepared from registers and a take selects late.
  logic [11:0] fresh_next;
  logic [3:0]  pop_count_next;
  logic [13:0] pop_next;
  logic [1:0]  buffer_count_next;

  always_comb begin
    fresh_next     = (tag_take & fresh_left) ? fresh_q + 12'd1 : fresh_q;
    pop_count_next = free_read_q ? 4'(WORD_TAGS) : pop_count_q - {3'd0, pop_take};
    if (free_read_q) begin
      pop_next = free_read_data[13:0];
    end else if (pop_take) begin
      pop_next = pop_q[3'(4'(WORD_TAGS) - pop_count_q + 4'd1)];
    end else begin
      pop_next = pop_q[3'(4'(WORD_TAGS) - pop_count_q)];
    end
    buffer_count_next = {1'b0, buffer_valid_q[0]} + {1'b0, buffer_valid_q[1]}
                      + {1'b0, tag_take} - {1'b0, buffer_write};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_available <= 1'b0;
      tag_next      <= 14'd0;
    end else begin
      tag_available <= (~fresh_next[11] | (pop_count_next != 4'd0)) & (buffer_count_next != 2'd2) & ~late_q;
      tag_next      <= ~fresh_next[11] ? {3'd0, fresh_next[10:0]} : pop_next;
    end
  end

endmodule
