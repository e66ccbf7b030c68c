// ----------------------------------------------------------------
// posted_queue.sv: posted descriptors and payload with SRAM spill
// ----------------------------------------------------------------
module posted_queue (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // Payload beats from fabric_intake
  input  logic         pq_beat_valid,
  output logic         pq_beat_ready,
  input  logic [511:0] pq_beat_data,

  // Descriptors from fabric_intake
  input  logic         pq_hdr_valid,
  output logic         pq_hdr_ready,
  input  logic [63:2]  pq_hdr_addr,
  input  logic [6:0]   pq_hdr_length,
  input  logic [3:0]   pq_hdr_first_be,
  input  logic [3:0]   pq_hdr_last_be,
  input  logic [15:0]  pq_hdr_requester_id,
  input  logic [2:0]   pq_hdr_tc,
  input  logic         pq_hdr_ro,
  input  logic         pq_hdr_ido,
  input  logic [5:0]   pq_hdr_start_dw,
  input  logic [2:0]   pq_hdr_release_beats,
  input  logic         pq_hdr_packet_end,

  // Head descriptor to issue_arbiter and tlp_packer
  output logic         ph_valid,
  output logic [6:0]   ph_length,
  output logic         ph_enqueue,
  output logic [63:2]  ph_addr,
  output logic [3:0]   ph_first_be,
  output logic [3:0]   ph_last_be,
  output logic [15:0]  ph_requester_id,
  output logic [2:0]   ph_tc,
  output logic         ph_ro,
  output logic         ph_ido,
  output logic [3:0]   ph_start_dw,
  output logic [2:0]   ph_first_beat,
  output logic [2:0]   ph_release_beats,
  input  logic         ph_pop,

  // Payload reads and beat releases from tlp_packer
  input  logic [2:0]   pq_read_index_a,
  output logic [511:0] pq_read_data_a,
  input  logic [2:0]   pq_read_index_b,
  output logic [511:0] pq_read_data_b,
  input  logic [3:0]   pq_release_beats
);

  typedef struct packed {
    logic        packet_end;
    logic [2:0]  release_beats;
    logic [5:0]  start_dw;
    logic        ido;
    logic        ro;
    logic [2:0]  tc;
    logic [15:0] requester_id;
    logic [3:0]  last_be;
    logic [3:0]  first_be;
    logic [6:0]  length;
    logic [61:0] addr;
  } descriptor_t;

  localparam int DescriptorBits = $bits(descriptor_t);

  // ----------------------------------------------------------------
  // Beat head and PDAT spill store
  // ----------------------------------------------------------------

  logic [511:0] head_data [8];
  logic [3:0]   beat_alloc_seq;
  logic [3:0]   beat_fill_seq;
  logic [3:0]   beat_release_seq;
  logic [8:0]   beat_spill_count;
  logic [7:0]   beat_spill_write_address;
  logic [7:0]   beat_spill_read_address;
  logic         beat_refill_q;
  logic         beat_landing_q;
  logic         beat_route_head_q;
  logic         head_clock;

  logic         beat_accept;
  logic         beat_direct;
  logic         beat_spill;
  logic         head_write;
  logic [511:0] head_write_data;
  logic [511:0] pdat_read_data;
  logic [3:0]   beat_alloc_next;
  logic [3:0]   beat_fill_next;
  logic [3:0]   beat_release_next;
  logic [8:0]   beat_spill_count_next;
  logic [3:0]   beat_used_next;
  logic         beat_room_next;
  logic         beat_refill_next;
  logic         beat_route_head_next;
  logic         beat_ready_next;

  assign beat_accept = pq_beat_valid & pq_beat_ready;
  assign beat_direct = beat_accept & beat_route_head_q;
  assign beat_spill  = beat_accept & ~beat_route_head_q;
  assign head_write  = beat_direct | beat_landing_q;

  assign head_write_data = beat_landing_q ? pdat_read_data : pq_beat_data;

  // Slots are allocated in order and filled in order, so the fill pointer
  // is also the slot of the next write
  assign beat_alloc_next       = beat_alloc_seq + {3'b000, beat_direct} + {3'b000, beat_refill_q};
  assign beat_fill_next        = beat_fill_seq + {3'b000, head_write};
  assign beat_release_next     = beat_release_seq + pq_release_beats;
  assign beat_spill_count_next = beat_spill_count + {8'd0, beat_spill} - {8'd0, beat_refill_q};
  assign beat_used_next        = beat_alloc_next - beat_release_next;
  assign beat_room_next        = beat_used_next < 4'd8;

  // Refill first, and a refill landing blocks a direct write that cycle
  assign beat_refill_next     = (beat_spill_count_next != 9'd0) & beat_room_next;
  assign beat_route_head_next = (beat_spill_count_next == 9'd0) & beat_room_next;
  assign beat_ready_next      = ~beat_refill_next
                              & (beat_route_head_next ? ~beat_refill_q : ~beat_spill_count_next[8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_alloc_seq           <= '0;
      beat_fill_seq            <= '0;
      beat_release_seq         <= '0;
      beat_spill_count         <= '0;
      beat_spill_write_address <= '0;
      beat_spill_read_address  <= '0;
      beat_refill_q            <= 1'b0;
      beat_landing_q           <= 1'b0;
      beat_route_head_q        <= 1'b0;
      pq_beat_ready            <= 1'b0;
    end else begin
      beat_alloc_seq           <= beat_alloc_next;
      beat_fill_seq            <= beat_fill_next;
      beat_release_seq         <= beat_release_next;
      beat_spill_count         <= beat_spill_count_next;
      beat_spill_write_address <= beat_spill_write_address + {7'd0, beat_spill};
      beat_spill_read_address  <= beat_spill_read_address + {7'd0, beat_refill_q};
      beat_refill_q            <= beat_refill_next;
      beat_landing_q           <= beat_refill_q;
      beat_route_head_q        <= beat_route_head_next;
      pq_beat_ready            <= beat_ready_next;
    end
  end

  // The head is a shift register clocked only by a write, so its 4,096
  // flops need no hold multiplexers. The enable is a short gate of flop
  // outputs and the registered intake valid, so it settles early.
  clock_gate u_head_clock_gate (
    .clk         (clk),
    .enable      (head_write),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    head_data[0] <= head_write_data;
    for (int slot = 1; slot < 8; slot++)
      head_data[slot] <= head_data[slot-1];
  end

  // Read ports by ring index. The newest beat sits in slot 0. The packer
  // never reads two different beats in one slot parity, so each port
  // selects among four slots of its bank.
  logic [2:0]   read_slot_a;
  logic [2:0]   read_slot_b;
  logic [1:0]   even_slot;
  logic [1:0]   odd_slot;
  logic [511:0] even_data;
  logic [511:0] odd_data;

  assign read_slot_a = beat_fill_seq[2:0] - pq_read_index_a - 3'd1;
  assign read_slot_b = beat_fill_seq[2:0] - pq_read_index_b - 3'd1;
  assign even_slot   = read_slot_a[0] ? read_slot_b[2:1] : read_slot_a[2:1];
  assign odd_slot    = read_slot_a[0] ? read_slot_a[2:1] : read_slot_b[2:1];
  assign even_data   = head_data[{even_slot, 1'b0}];
  assign odd_data    = head_data[{odd_slot, 1'b1}];

  assign pq_read_data_a = read_slot_a[0] ? odd_data : even_data;
  assign pq_read_data_b = read_slot_b[0] ? odd_data : even_data;

  // PDAT0-3 hold 128 bits each of one beat
  for (genvar part = 0; part < 4; part++) begin : g_pdat
    sram_256x128 u_pdat (
      .clk        (clk),
      .enable     (beat_refill_q | beat_spill),
      .write      (beat_spill),
      .address    (beat_refill_q ? beat_spill_read_address : beat_spill_write_address),
      .write_data (pq_beat_data[128*part +: 128]),
      .read_data  (pdat_read_data[128*part +: 128])
    );
  end

  // ----------------------------------------------------------------
  // Descriptor head and PHDR spill store
  // ----------------------------------------------------------------

  descriptor_t  desc_ring [4];
  descriptor_t  desc_incoming;
  descriptor_t  desc_spilled;
  descriptor_t  desc_write_data;
  descriptor_t  head_q;
  descriptor_t  head_next;
  logic [2:0]   desc_alloc_seq;
  logic [2:0]   desc_fill_seq;
  logic [2:0]   desc_pop_seq;
  logic [8:0]   desc_spill_count;
  logic [7:0]   desc_spill_write_address;
  logic [7:0]   desc_spill_read_address;
  logic         desc_refill_q;
  logic         desc_landing_q;
  logic         desc_route_head_q;
  // The descriptor leaves the top bits of the PHDR word unused
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] phdr_read_data;
  /* verilator lint_on UNUSEDSIGNAL */

  logic         desc_accept;
  logic         desc_direct;
  logic         desc_spill;
  logic         desc_write;
  logic [2:0]   desc_alloc_next;
  logic [2:0]   desc_fill_next;
  logic [2:0]   desc_pop_next;
  logic [8:0]   desc_spill_count_next;
  logic [2:0]   desc_used_next;
  logic         desc_room_next;
  logic         desc_refill_next;
  logic         desc_route_head_next;
  logic         desc_ready_next;

  assign desc_incoming = '{
    packet_end:    pq_hdr_packet_end,
    release_beats: pq_hdr_release_beats,
    start_dw:      pq_hdr_start_dw,
    ido:           pq_hdr_ido,
    ro:            pq_hdr_ro,
    tc:            pq_hdr_tc,
    requester_id:  pq_hdr_requester_id,
    last_be:       pq_hdr_last_be,
    first_be:      pq_hdr_first_be,
    length:        pq_hdr_length,
    addr:          pq_hdr_addr
  };

  assign desc_spilled = descriptor_t'(phdr_read_data[DescriptorBits-1:0]);

  // Last payload beat of a descriptor, relative to its packet
  function automatic logic [2:0] last_beat(descriptor_t desc);
    return 3'(({1'b0, desc.start_dw} + desc.length - 7'd1) >> 4);
  endfunction

  // The spill store keeps each descriptor's last beat above it, so that
  // no add follows the macro's read on the way to ph_valid
  logic [2:0] desc_incoming_last;
  logic [2:0] desc_write_last;

  assign desc_incoming_last = last_beat(desc_incoming);
  assign desc_write_last    = desc_landing_q ? phdr_read_data[DescriptorBits +: 3] : desc_incoming_last;

  assign desc_accept     = pq_hdr_valid & pq_hdr_ready;
  assign desc_direct     = desc_accept & desc_route_head_q;
  assign desc_spill      = desc_accept & ~desc_route_head_q;
  assign desc_write      = desc_direct | desc_landing_q;
  assign desc_write_data = desc_landing_q ? desc_spilled : desc_incoming;

  assign desc_alloc_next       = desc_alloc_seq + {2'b00, desc_direct} + {2'b00, desc_refill_q};
  assign desc_fill_next        = desc_fill_seq + {2'b00, desc_write};
  assign desc_pop_next         = desc_pop_seq + {2'b00, ph_pop};
  assign desc_spill_count_next = desc_spill_count + {8'd0, desc_spill} - {8'd0, desc_refill_q};
  assign desc_used_next        = desc_alloc_next - desc_pop_next;
  assign desc_room_next        = desc_used_next < 3'd4;

  assign desc_refill_next     = (desc_spill_count_next != 9'd0) & desc_room_next;
  assign desc_route_head_next = (desc_spill_count_next == 9'd0) & desc_room_next;
  assign desc_ready_next      = ~desc_refill_next
                              & (desc_route_head_next ? ~desc_refill_q : ~desc_spill_count_next[8]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_alloc_seq           <= '0;
      desc_fill_seq            <= '0;
      desc_pop_seq             <= '0;
      desc_spill_count         <= '0;
      desc_spill_write_address <= '0;
      desc_spill_read_address  <= '0;
      desc_refill_q            <= 1'b0;
      desc_landing_q           <= 1'b0;
      desc_route_head_q        <= 1'b0;
      pq_hdr_ready             <= 1'b0;
      ph_enqueue               <= 1'b0;
    end else begin
      desc_alloc_seq           <= desc_alloc_next;
      desc_fill_seq            <= desc_fill_next;
      desc_pop_seq             <= desc_pop_next;
      desc_spill_count         <= desc_spill_count_next;
      desc_spill_write_address <= desc_spill_write_address + {7'd0, desc_spill};
      desc_spill_read_address  <= desc_spill_read_address + {7'd0, desc_refill_q};
      desc_refill_q            <= desc_refill_next;
      desc_landing_q           <= desc_refill_q;
      desc_route_head_q        <= desc_route_head_next;
      pq_hdr_ready             <= desc_ready_next;
      ph_enqueue               <= desc_accept;
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < 4; slot++) begin
      if (desc_write && desc_fill_seq[1:0] == 2'(slot))
        desc_ring[slot] <= desc_write_data;
    end
  end

  sram_256x128 u_phdr (
    .clk        (clk),
    .enable     (desc_refill_q | desc_spill),
    .write      (desc_spill),
    .address    (desc_refill_q ? desc_spill_read_address : desc_spill_write_address),
    .write_data ({{(125-DescriptorBits){1'b0}}, desc_incoming_last, desc_incoming}),
    .read_data  (phdr_read_data)
  );

  // ----------------------------------------------------------------
  // Head descriptor register and readiness
  // ----------------------------------------------------------------

  logic [3:0] packet_base_seq;
  logic [2:0] packet_released;
  logic [3:0] packet_base_next;
  logic [2:0] packet_released_next;
  logic       head_ready    [2];

  // Beats of one packet are released by its own TLPs, so the next packet
  // starts where the sum of their release counts ends
  always_comb begin
    packet_base_next     = packet_base_seq;
    packet_released_next = packet_released;
    if (ph_pop) begin
      if (head_q.packet_end) begin
        packet_base_next     = packet_base_seq + {1'b0, packet_released} + {1'b0, head_q.release_beats};
        packet_released_next = 3'd0;
      end else begin
        packet_released_next = packet_released + head_q.release_beats;
      end
    end
  end

  // The slot that becomes the head may be written in this same cycle
  assign head_next = (desc_write && desc_fill_seq == desc_pop_next) ? desc_write_data
                                                                    : desc_ring[desc_pop_next[1:0]];

  // Readiness of the next head is found for a cycle without and with a
  // pop, and for the ring slot and the descriptor written now, and the
  // bypass and ph_pop select last. Through the pop, the ring select and
  // two adds, it had been the deepest cone outside the packer.
  function automatic logic beats_present(logic [2:0] end_beat, logic [3:0] base,
                                         logic [3:0] fill, logic [3:0] release_seq);
    logic [3:0] last_seq;
    last_seq = base + {1'b0, end_beat};
    return (last_seq - release_seq) < (fill - release_seq);
  endfunction

  always_comb begin
    for (int pop = 0; pop < 2; pop++) begin
      logic [2:0] pop_seq;
      logic [3:0] base;
      logic       ring_present;
      logic       write_present;
      pop_seq       = desc_pop_seq + 3'(pop);
      base          = (pop == 1 && head_q.packet_end) ? packet_base_seq + {1'b0, packet_released}
                                                        + {1'b0, head_q.release_beats}
                                                      : packet_base_seq;
      ring_present  = beats_present(last_beat(desc_ring[pop_seq[1:0]]), base, beat_fill_next,
                                    beat_release_next);
      write_present = beats_present(desc_write_last, base, beat_fill_next, beat_release_next);
      head_ready[pop] = (desc_fill_next != pop_seq)
                      & ((desc_write && desc_fill_seq == pop_seq) ? write_present : ring_present);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packet_base_seq <= '0;
      packet_released <= '0;
      ph_valid        <= 1'b0;
    end else begin
      packet_base_seq <= packet_base_next;
      packet_released <= packet_released_next;
      ph_valid        <= ph_pop ? head_ready[1] : head_ready[0];
    end
  end

  always_ff @(posedge clk) begin
    head_q        <= head_next;
    ph_first_beat <= packet_base_next[2:0] + {1'b0, head_next.start_dw[5:4]};
  end

  assign ph_length        = head_q.length;
  assign ph_addr          = head_q.addr;
  assign ph_first_be      = head_q.first_be;
  assign ph_last_be       = head_q.last_be;
  assign ph_requester_id  = head_q.requester_id;
  assign ph_tc            = head_q.tc;
  assign ph_ro            = head_q.ro;
  assign ph_ido           = head_q.ido;
  assign ph_start_dw      = head_q.start_dw[3:0];
  assign ph_release_beats = head_q.release_beats;

endmodule
