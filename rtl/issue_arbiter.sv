// ----------------------------------------------------------------
// issue_arbiter.sv: one-cycle oldest-first TLP pick
// ----------------------------------------------------------------
module issue_arbiter #(
  parameter int ISSUE_ENTRIES = 24,
  localparam int NP_WINDOW    = ISSUE_ENTRIES - 16 > 8 ? ISSUE_ENTRIES - 16 : 8
) (
  input  logic                        clk,
  input  logic                        rst_n,

  // Posted head
  input  logic                        ph_valid,
  input  logic [6:0]                  ph_length,
  input  logic [9:0]                  posted_count,

  // Non-posted window
  input  logic [NP_WINDOW-1:0]        np_valid,
  input  logic [NP_WINDOW-1:0][127:0] np_entry,
  input  logic [NP_WINDOW-1:0]        np_new,
  input  logic [7:0]                  np_pending,
  output logic [NP_WINDOW-1:0]        np_release,

  // Completion slots
  input  logic [15:0]                 slot_ready,
  input  logic [15:0]                 slot_new,
  input  logic [15:0][95:0]           slot_header,
  input  logic [15:0][9:0]            slot_posted_count,
  input  logic [15:0][8:0]            slot_posted_delta,
  input  logic [15:0][2:0]            slot_buffer_beat,
  output logic [15:0]                 slot_release,

  // Credit room
  input  logic [2:0]                  posted_header_room,
  input  logic [6:0]                  posted_data_room,
  input  logic [2:0]                  np_header_room,
  input  logic [2:0]                  cpl_header_room,
  input  logic [6:0]                  cpl_data_room,

  // Tags
  input  logic                        tag_available,
  input  logic [13:0]                 tag_next,
  output logic                        tag_take,
  output logic [15:0]                 tag_take_id,
  output logic [11:0]                 tag_take_bytes,
  output logic [13:0]                 tag_take_tag,

  // Grant to the packer and the credit tracker
  input  logic                        packer_ready,
  output logic                        grant_valid,
  output logic [1:0]                  grant_kind,
  output logic [127:0]                grant_header,
  output logic [2:0]                  grant_header_dw,
  output logic [6:0]                  grant_payload_dw,
  output logic [2:0]                  grant_buffer_beat,
  output logic [4:0]                  grant_data_credits
);

  localparam int NW = NP_WINDOW;

  localparam logic [1:0] KIND_POSTED     = 2'd0;
  localparam logic [1:0] KIND_READ       = 2'd1;
  localparam logic [1:0] KIND_COMPLETION = 2'd2;

  // ----------------------------------------------------------------
  // Grant register and the grant before it
  // ----------------------------------------------------------------

  logic             pick_posted;
  logic [NW-1:0]    pick_read;
  logic [15:0]      pick_completion;
  logic             pick_any;

  logic             last_posted;
  logic             previous_valid;
  logic [1:0]       previous_kind;
  logic [4:0]       previous_credits;

  assign last_posted = grant_valid && grant_kind == KIND_POSTED;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid    <= 1'b0;
      tag_take       <= 1'b0;
      np_release     <= '0;
      slot_release   <= '0;
      previous_valid <= 1'b0;
    end else begin
      grant_valid    <= pick_any;
      tag_take       <= pick_read != '0;
      np_release     <= pick_read;
      slot_release   <= pick_completion;
      previous_valid <= grant_valid;
    end
  end

  always_ff @(posedge clk) begin
    previous_kind    <= grant_kind;
    previous_credits <= grant_data_credits;
  end

  // ----------------------------------------------------------------
  // Credit room after the two grants the tracker has not yet counted
  // ----------------------------------------------------------------

  logic [2:0] posted_header_left;
  logic [6:0] posted_data_left;
  logic [2:0] np_header_left;
  logic [2:0] cpl_header_left;
  logic [6:0] cpl_data_left;

  function automatic logic [2:0] header_taken(input logic valid_a, input logic [1:0] kind_a,
                                              input logic valid_b, input logic [1:0] kind_b,
                                              input logic [1:0] kind);
    header_taken = {2'd0, valid_a && kind_a == kind} + {2'd0, valid_b && kind_b == kind};
  endfunction

  function automatic logic [6:0] data_taken(input logic valid_a, input logic [1:0] kind_a, input logic [4:0] credits_a,
                                            input logic valid_b, input logic [1:0] kind_b, input logic [4:0] credits_b,
                                            input logic [1:0] kind);
    data_taken = (valid_a && kind_a == kind ? {2'd0, credits_a} : 7'd0)
                 + (valid_b && kind_b == kind ? {2'd0, credits_b} : 7'd0);
  endfunction

  assign posted_header_left = posted_header_room - header_taken(grant_valid, grant_kind, previous_valid, previous_kind, KIND_POSTED);
  assign np_header_left     = np_header_room - header_taken(grant_valid, grant_kind, previous_valid, previous_kind, KIND_READ);
  assign cpl_header_left    = cpl_header_room - header_taken(grant_valid, grant_kind, previous_valid, previous_kind, KIND_COMPLETION);
  assign posted_data_left   = posted_data_room - data_taken(grant_valid, grant_kind, grant_data_credits,
                                                            previous_valid, previous_kind, previous_credits, KIND_POSTED);
  assign cpl_data_left      = cpl_data_room - data_taken(grant_valid, grant_kind, grant_data_credits,
                                                         previous_valid, previous_kind, previous_credits, KIND_COMPLETION);

  // ----------------------------------------------------------------
  // Posted TLPs each candidate still waits for
  // ----------------------------------------------------------------
  // Each candidate counts down the posted TLPs that it must let pass
  // (order) and the posted TLPs older than itself (age). A count starts
  // two cycles after the candidate appears: the first cycle forms its
  // wait-for number, the second tests it against the queued range.

  logic [9:0] retire_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_count <= '0;
    end else if (pick_posted) begin
      retire_count <= retire_count + 10'd1;
    end
  end

  // Posted TLPs queued, registered from the posted count of the cycle
  // before. A tested number was recorded at least two cycles earlier, so
  // the posted count one cycle old always covers it.
  logic [9:0] queued_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_count <= '0;
    end else begin
      queued_count <= posted_count - retire_count - {9'd0, pick_posted};
    end
  end

  // A number in the queued range (retire_count, posted_count] has not
  // passed, and its distance from retire_count is the count
  function automatic logic [8:0] waiting(input logic [9:0] number, input logic [9:0] retired, input logic [9:0] queued);
    logic [9:0] ahead;
    ahead   = number - retired;
    waiting = ahead != '0 && ahead <= queued ? ahead[8:0] : 9'd0;
  endfunction

  logic [NW-1:0]       np_counted;
  logic [NW-1:0][8:0]  np_order_wait;
  logic [NW-1:0][8:0]  np_age_wait;
  logic [15:0]         cpl_counted;
  logic [15:0][8:0]    cpl_order_wait;
  logic [15:0][8:0]    cpl_age_wait;

  // Read arrivals
  logic                np_start;
  logic [NW-1:0]       np_start_slot;
  logic [9:0]          np_start_order;
  logic [9:0]          np_start_age;
  logic                np_adjust;
  logic [NW-1:0]       np_adjust_slot;
  logic [9:0]          np_new_age;
  logic [8:0]          np_new_delta;

  always_comb begin
    np_new_age   = '0;
    np_new_delta = '0;
    for (int i = 0; i < NW; i++) begin
      np_new_age   = np_new_age | ({10{np_new[i]}} & 10'(np_entry[i] >> 101));
      np_new_delta = np_new_delta | ({9{np_new[i]}} & 9'(np_entry[i] >> 111));
    end
  end

  // Completion arrivals
  logic                cpl_start;
  logic [15:0]         cpl_start_slot;
  logic [9:0]          cpl_start_order;
  logic [9:0]          cpl_start_age;
  logic                cpl_adjust;
  logic [15:0]         cpl_adjust_slot;
  logic [9:0]          cpl_new_age;
  logic [8:0]          cpl_new_delta;

  always_comb begin
    cpl_new_age   = '0;
    cpl_new_delta = '0;
    for (int j = 0; j < 16; j++) begin
      cpl_new_age   = cpl_new_age | ({10{slot_new[j]}} & slot_posted_count[j]);
      cpl_new_delta = cpl_new_delta | ({9{slot_new[j]}} & slot_posted_delta[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      np_start   <= 1'b0;
      cpl_start  <= 1'b0;
      np_adjust  <= 1'b0;
      cpl_adjust <= 1'b0;
    end else begin
      np_start   <= np_new != '0;
      cpl_start  <= slot_new != '0;
      np_adjust  <= np_start && pick_posted;
      cpl_adjust <= cpl_start && pick_posted;
    end
  end

  always_ff @(posedge clk) begin
    np_start_slot   <= np_new;
    np_start_age    <= np_new_age;
    np_start_order  <= np_new_age - {1'b0, np_new_delta};
    np_adjust_slot  <= np_start_slot;
    cpl_start_slot  <= slot_new;
    cpl_start_age   <= cpl_new_age;
    cpl_start_order <= cpl_new_age - {1'b0, cpl_new_delta};
    cpl_adjust_slot <= cpl_start_slot;
  end

  logic [8:0] np_init_order;
  logic [8:0] np_init_age;
  logic [8:0] cpl_init_order;
  logic [8:0] cpl_init_age;

  assign np_init_order  = waiting(np_start_order, retire_count, queued_count);
  assign np_init_age    = waiting(np_start_age, retire_count, queued_count);
  assign cpl_init_order = waiting(cpl_start_order, retire_count, queued_count);
  assign cpl_init_age   = waiting(cpl_start_age, retire_count, queued_count);

  // A posted pick in the test cycle is taken off one cycle later, which
  // is free of posted picks, and the candidate waits for that cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      np_counted  <= '0;
      cpl_counted <= '0;
    end else begin
      for (int i = 0; i < NW; i++) begin
        if (np_new[i] || pick_read[i]) begin
          np_counted[i] <= 1'b0;
        end else if (np_start && np_start_slot[i]) begin
          np_counted[i] <= !pick_posted;
        end else if (np_adjust && np_adjust_slot[i]) begin
          np_counted[i] <= 1'b1;
        end
      end
      for (int j = 0; j < 16; j++) begin
        if (slot_new[j] || pick_completion[j]) begin
          cpl_counted[j] <= 1'b0;
        end else if (cpl_start && cpl_start_slot[j]) begin
          cpl_counted[j] <= !pick_posted;
        end else if (cpl_adjust && cpl_adjust_slot[j]) begin
          cpl_counted[j] <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NW; i++) begin
      if (np_start && np_start_slot[i]) begin
        np_order_wait[i] <= np_init_order;
        np_age_wait[i]   <= np_init_age;
      end else if (pick_posted || (np_adjust && np_adjust_slot[i])) begin
        np_order_wait[i] <= np_order_wait[i] - {8'd0, np_order_wait[i] != '0};
        np_age_wait[i]   <= np_age_wait[i] - {8'd0, np_age_wait[i] != '0};
      end
    end
    for (int j = 0; j < 16; j++) begin
      if (cpl_start && cpl_start_slot[j]) begin
        cpl_order_wait[j] <= cpl_init_order;
        cpl_age_wait[j]   <= cpl_init_age;
      end else if (pick_posted || (cpl_adjust && cpl_adjust_slot[j])) begin
        cpl_order_wait[j] <= cpl_order_wait[j] - {8'd0, cpl_order_wait[j] != '0};
        cpl_age_wait[j]   <= cpl_age_wait[j] - {8'd0, cpl_age_wait[j] != '0};
      end
    end
  end

  // ----------------------------------------------------------------
  // Age among the candidates
  // ----------------------------------------------------------------
  // Reads enter the window in request order and completions the slots in
  // arrival order. A completion counts the reads accepted before it that
  // have not reached the window yet; those are older than it when they do.

  logic [NW-1:0] read_older [NW];
  logic [15:0]   completion_older [16];
  logic [15:0]   read_before_completion [NW];
  logic [7:0]    reads_ahead [16];

  always_ff @(posedge clk) begin
    for (int i = 0; i < NW; i++) begin
      if (np_new[i]) begin
        for (int k = 0; k < NW; k++) begin
          read_older[i][k] <= 1'b0;
          read_older[k][i] <= k != i;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (slot_new[j]) begin
        for (int l = 0; l < 16; l++) begin
          completion_older[j][l] <= 1'b0;
          completion_older[l][j] <= l != j;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int j = 0; j < 16; j++) begin
      if (slot_new[j]) begin
        reads_ahead[j] <= np_pending;
        for (int i = 0; i < NW; i++) begin
          read_before_completion[i][j] <= np_valid[i];
        end
      end else if (np_new != '0) begin
        for (int i = 0; i < NW; i++) begin
          if (np_new[i]) begin
            read_before_completion[i][j] <= reads_ahead[j] != '0;
          end
        end
        reads_ahead[j] <= reads_ahead[j] - {7'd0, reads_ahead[j] != '0};
      end
    end
  end

  // ----------------------------------------------------------------
  // Eligibility, registered for the next pick
  // ----------------------------------------------------------------
  // Three versions by the kind of this cycle's pick: none or other, a
  // posted TLP (one more posted TLP passed), a completion (completion
  // credits need room for the largest completion as well). The pick
  // selects the version at the end of the cycle, so the next pick starts
  // from flops.

  logic [4:0]          posted_need;
  logic                posted_select;
  logic [NW-1:0]       read_now;
  logic [NW-1:0]       read_after_posted;
  logic [NW-1:0]       read_select;
  logic [NW-1:0]       read_older_than_posted;
  logic [15:0]         completion_now;
  logic [15:0]         completion_after_posted;
  logic [15:0]         completion_after_completion;
  logic [15:0]         completion_select;
  logic [15:0]         completion_older_than_posted;
  logic [15:0][4:0]    completion_need;
  logic [15:0][6:0]    completion_payload;
  logic                pick_read_any;
  logic                pick_completion_any;

  assign posted_need = 5'((ph_length + 7'd3) >> 2);

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      completion_payload[j] = 7'(slot_header[j] >> 24);
      completion_need[j]    = 5'(({2'(slot_header[j] >> 16), 8'(slot_header[j] >> 24)} + 10'd3) >> 2);
    end
  end

  // A posted head seen in this cycle is the head of the next cycle unless
  // this cycle pops it. A head that appears next cycle needs room for the
  // largest posted TLP.
  logic posted_room_any;
  logic posted_room_head;

  assign posted_room_any  = posted_header_left != '0 && posted_data_left >= 7'd16;
  assign posted_room_head = posted_header_left != '0 && ph_valid && !last_posted
                            && posted_data_left >= {2'd0, posted_need};

  always_comb begin
    for (int i = 0; i < NW; i++) begin
      logic read_base;
      read_base = np_valid[i] && np_counted[i] && !np_new[i] && !np_release[i] && np_header_left != '0;
      read_now[i]          = read_base && np_order_wait[i] == '0;
      read_after_posted[i] = read_base && np_order_wait[i] <= 9'd1;
    end
    for (int j = 0; j < 16; j++) begin
      logic completion_base;
      logic credit_now;
      logic credit_after;
      completion_base = slot_ready[j] && cpl_counted[j] && !slot_new[j] && !slot_release[j];
      credit_now      = cpl_header_left != '0 && cpl_data_left >= {2'd0, completion_need[j]};
      credit_after    = cpl_header_left >= 3'd2 && cpl_data_left >= {2'd0, completion_need[j]} + 7'd16;
      completion_now[j]              = completion_base && credit_now && cpl_order_wait[j] == '0;
      completion_after_posted[j]     = completion_base && credit_now && cpl_order_wait[j] <= 9'd1;
      completion_after_completion[j] = completion_base && credit_after && cpl_order_wait[j] == '0;
    end
  end

  // The posted head is not picked while its pop is presented, and a read
  // never follows a read grant directly
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      posted_select     <= 1'b0;
      read_select       <= '0;
      completion_select <= '0;
    end else begin
      posted_select <= !pick_posted && (posted_room_any || posted_room_head);
      if (pick_read_any) begin
        read_select <= '0;
      end else if (pick_posted) begin
        read_select <= read_after_posted;
      end else begin
        read_select <= read_now;
      end
      if (pick_posted) begin
        completion_select <= completion_after_posted;
      end else if (pick_completion_any) begin
        completion_select <= completion_after_completion & ~pick_completion;
      end else begin
        completion_select <= completion_now;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < NW; i++) begin
      read_older_than_posted[i] <= np_age_wait[i] == '0;
    end
    for (int j = 0; j < 16; j++) begin
      completion_older_than_posted[j] <= cpl_age_wait[j] == '0;
    end
  end

  // ----------------------------------------------------------------
  // Pick: oldest eligible candidate
  // ----------------------------------------------------------------

  logic select_posted;

  assign select_posted = posted_select && ph_valid;

  // The oldest read and the oldest completion, and what may block them,
  // are found from registered state alone. The late inputs tag_available,
  // packer_ready and ph_valid only gate the result, and the grant
  // contents are selected by the registered-state winners.
  logic [NW-1:0] read_first;
  logic [NW-1:0] read_clear;
  logic [15:0]   completion_first;
  logic [15:0]   completion_read_block;
  logic          posted_read_block;
  logic          posted_completion_block;

  always_comb begin
    posted_read_block       = 1'b0;
    posted_completion_block = 1'b0;
    for (int i = 0; i < NW; i++) begin
      read_first[i] = read_select[i];
      read_clear[i] = 1'b1;
      for (int k = 0; k < NW; k++) begin
        if (k != i && read_select[k] && !read_older[i][k]) begin
          read_first[i] = 1'b0;
        end
      end
      for (int j = 0; j < 16; j++) begin
        if (completion_select[j] && !read_before_completion[i][j]) begin
          read_clear[i] = 1'b0;
        end
      end
      posted_read_block = posted_read_block || (read_select[i] && read_older_than_posted[i]);
    end
    for (int j = 0; j < 16; j++) begin
      completion_first[j]      = completion_select[j];
      completion_read_block[j] = 1'b0;
      for (int l = 0; l < 16; l++) begin
        if (l != j && completion_select[l] && !completion_older[j][l]) begin
          completion_first[j] = 1'b0;
        end
      end
      for (int i = 0; i < NW; i++) begin
        if (read_select[i] && read_before_completion[i][j]) begin
          completion_read_block[j] = 1'b1;
        end
      end
      posted_completion_block = posted_completion_block || (completion_select[j] && completion_older_than_posted[j]);
    end
  end

  always_comb begin
    pick_posted = select_posted && packer_ready && !(tag_available && posted_read_block) && !posted_completion_block;
    for (int i = 0; i < NW; i++) begin
      pick_read[i] = read_first[i] && read_clear[i] && tag_available && packer_ready
                     && (!select_posted || read_older_than_posted[i]);
    end
    for (int j = 0; j < 16; j++) begin
      pick_completion[j] = completion_first[j] && packer_ready && !(tag_available && completion_read_block[j])
                           && (!select_posted || completion_older_than_posted[j]);
    end
    pick_read_any       = pick_read != '0;
    pick_completion_any = pick_completion != '0;
    pick_any            = pick_posted || pick_read_any || pick_completion_any;
  end

  // ----------------------------------------------------------------
  // Grant contents
  // ----------------------------------------------------------------

  logic [127:0] read_header;
  logic [15:0]  read_id;
  logic [5:0]   read_length;
  logic [95:0]  completion_header;
  logic [6:0]   completion_dw;
  logic [2:0]   completion_beat;
  logic [4:0]   completion_credits;

  // Memory read header without its tag
  function automatic logic [127:0] memory_read(input logic [84:0] entry);
    logic [63:0] address;
    logic [5:0]  length;
    address     = {entry[57:0], 6'd0};
    length      = entry[63:58];
    memory_read = '0;
    memory_read[7:0]   = 8'h20;
    memory_read[15:8]  = {entry[82:80], 5'd0};
    memory_read[23:16] = {3'd0, entry[84], entry[83], 1'b0, length[5:4]};
    memory_read[31:24] = {length[3:0], 4'd0};
    memory_read[39:32] = entry[79:72];
    memory_read[47:40] = entry[71:64];
    for (int b = 0; b < 8; b++) begin
      memory_read[64 + 8*b +: 8] = address[63 - 8*b -: 8];
    end
  endfunction

  always_comb begin
    read_header        = '0;
    read_id            = '0;
    read_length        = '0;
    completion_header  = '0;
    completion_dw      = '0;
    completion_beat    = '0;
    completion_credits = '0;
    for (int i = 0; i < NW; i++) begin
      read_header = read_header | ({128{read_first[i]}} & memory_read(85'(np_entry[i])));
      read_id     = read_id | ({16{read_first[i]}} & 16'(np_entry[i] >> 85));
      read_length = read_length | ({6{read_first[i]}} & 6'(np_entry[i] >> 58));
    end
    for (int j = 0; j < 16; j++) begin
      completion_header  = completion_header | ({96{completion_first[j]}} & slot_header[j]);
      completion_dw      = completion_dw | ({7{completion_first[j]}} & completion_payload[j]);
      completion_beat    = completion_beat | ({3{completion_first[j]}} & slot_buffer_beat[j]);
      completion_credits = completion_credits | ({5{completion_first[j]}} & completion_need[j]);
    end
  end

  // Tag bytes 6 and 7 of a read
  logic [127:0] read_tag;

  assign read_tag = {64'd0, tag_next[7:0], 2'd0, tag_next[13:8], 48'd0};

  always_ff @(posedge clk) begin
    if (pick_read != '0) begin
      grant_kind      <= KIND_READ;
      grant_header_dw <= 3'd4;
    end else if (pick_completion != '0) begin
      grant_kind      <= KIND_COMPLETION;
      grant_header_dw <= 3'd3;
    end else begin
      grant_kind      <= KIND_POSTED;
      grant_header_dw <= 3'd4;
    end
    if (pick_read_any) begin
      grant_header <= read_header | read_tag;
    end else if (pick_completion_any) begin
      grant_header <= {32'd0, completion_header};
    end else begin
      grant_header <= '0;
    end
    grant_payload_dw   <= pick_completion_any ? completion_dw : 7'd0;
    grant_buffer_beat  <= pick_completion_any ? completion_beat : 3'd0;
    grant_data_credits <= pick_posted ? posted_need : pick_completion_any ? completion_credits : 5'd0;
    tag_take_id        <= pick_read_any ? read_id : 16'd0;
    tag_take_bytes     <= pick_read_any ? {read_length, 6'd0} : 12'd0;
    tag_take_tag       <= tag_next;
  end

endmodule
