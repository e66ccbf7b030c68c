// ----------------------------------------------------------------
// window_map.sv: address windows, match and translation
// ----------------------------------------------------------------
module window_map (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,

  // Lookup in two stages
  input  logic             lookup_load,
  input  logic [51:0]      lookup_page,
  output logic             lookup_hit,
  input  logic             select_load,
  output logic             window_hit,
  output logic [2:0]       window_index,
  input  logic [51:0]      select_page,
  output logic [51:0]      window_page,
  output logic [51:0]      window_page_next,
  output logic [15:0]      window_requester_id,
  output logic [2:0]       window_tc,
  output logic             window_ro,
  output logic             window_ido,

  // Configuration access
  input  logic             cfg_write,
  input  logic [4:0]       cfg_index,
  input  logic [63:0]      cfg_data,
  input  logic [7:0]       cfg_be,
  output logic [63:0]      cfg_read_data,
  output logic             cfg_requester_id_change,

  // Requester IDs for ID-based ordering
  output logic [7:0][15:0] requester_ids
);

  // ----------------------------------------------------------------
  // Window registers
  // ----------------------------------------------------------------

  logic [51:0] fabric_base [8];
  logic [51:0] fabric_size [8];
  logic [51:0] pcie_base [8];
  logic [15:0] requester_id [8];
  logic [2:0]  traffic_class [8];
  logic [7:0]  relaxed_order;
  logic [7:0]  id_order;
  logic [7:0]  enable;

  // Derived end of range and translation offset
  logic [52:0] fabric_limit [8];
  logic [51:0] translation [8];

  logic       update_pending;
  logic [2:0] update_window;

  logic [2:0] write_window;
  logic [1:0] write_register;
  logic [63:12] byte_mask;

  assign write_window   = cfg_index[4:2];
  assign write_register = cfg_index[1:0];

  always_comb begin
    for (int i = 12; i < 64; i++) begin
      byte_mask[i] = cfg_be[i/8];
    end
  end

  // Window registers only clock on a configuration write, the derived
  // update after it, or reset
  logic register_clock_enable;
  logic register_clock;

  assign register_clock_enable = cfg_write | update_pending | ~rst_n;

  clock_gate u_register_gate (
    .clk         (clk),
    .enable      (register_clock_enable),
    .test_enable (scan_en),
    .gated_clk   (register_clock)
  );

  // The written window's new base, size and PCIe base are captured in the
  // write cycle, so that the cycle after it is a plain add between flops.
  // The write cycle already adds bits 15:0, and bits 31:16 for both
  // carries, so that the update cycle adds only bits 51:32 and selects.
  logic [51:0]  selected_base;
  logic [51:0]  selected_size;
  logic [51:0]  selected_pcie;
  logic [15:0]  selected_requester_id;
  logic [51:0]  written_base;
  logic [51:0]  written_size;
  logic [51:0]  written_pcie;
  logic [51:32] operand_base;
  logic [51:32] operand_size;
  logic [51:32] operand_pcie;
  logic [16:0]  low_limit;
  logic [16:0]  low_translation;
  logic [16:0]  middle_limit       [2];
  logic [16:0]  middle_translation [2];
  logic [16:0]  update_middle_limit;
  logic [16:0]  update_middle_translation;
  logic [52:0]  update_limit;
  logic [51:0]  update_translation;

  assign selected_base         = fabric_base[write_window];
  assign selected_size         = fabric_size[write_window];
  assign selected_pcie         = pcie_base[write_window];
  assign selected_requester_id = requester_id[write_window];

  assign written_base = write_register == 2'd0 ? (selected_base & ~byte_mask) | (cfg_data[63:12] & byte_mask)
                                              : selected_base;
  assign written_size = write_register == 2'd1 ? (selected_size & ~byte_mask) | (cfg_data[63:12] & byte_mask)
                                              : selected_size;
  assign written_pcie = write_register == 2'd2 ? (selected_pcie & ~byte_mask) | (cfg_data[63:12] & byte_mask)
                                              : selected_pcie;

  // Bit 16 of each partial sum is its carry, or its borrow. Index 1 of
  // the middle sums takes a carry or borrow from bit 15.
  always_ff @(posedge register_clock) begin
    if (!update_pending) begin
      operand_base          <= written_base[51:32];
      operand_size          <= written_size[51:32];
      operand_pcie          <= written_pcie[51:32];
      low_limit             <= {1'b0, written_base[15:0]} + {1'b0, written_size[15:0]};
      low_translation       <= {1'b0, written_pcie[15:0]} - {1'b0, written_base[15:0]};
      middle_limit[0]       <= {1'b0, written_base[31:16]} + {1'b0, written_size[31:16]};
      middle_limit[1]       <= {1'b0, written_base[31:16]} + {1'b0, written_size[31:16]} + 17'd1;
      middle_translation[0] <= {1'b0, written_pcie[31:16]} - {1'b0, written_base[31:16]};
      middle_translation[1] <= {1'b0, written_pcie[31:16]} - {1'b0, written_base[31:16]} - 17'd1;
    end
  end

  assign update_middle_limit       = middle_limit[low_limit[16]];
  assign update_middle_translation = middle_translation[low_translation[16]];

  assign update_limit       = {{1'b0, operand_base} + {1'b0, operand_size} + {20'd0, update_middle_limit[16]},
                               update_middle_limit[15:0], low_limit[15:0]};
  assign update_translation = {operand_pcie - operand_base - {19'd0, update_middle_translation[16]},
                               update_middle_translation[15:0], low_translation[15:0]};

  always_ff @(posedge register_clock) begin
    for (int w = 0; w < 8; w++) begin
      if (!rst_n) begin
        fabric_base[w]   <= '0;
        fabric_size[w]   <= '0;
        pcie_base[w]     <= '0;
        requester_id[w]  <= '0;
        traffic_class[w] <= '0;
        relaxed_order[w] <= 1'b0;
        id_order[w]      <= 1'b0;
        enable[w]        <= 1'b0;
        fabric_limit[w]  <= '0;
        translation[w]   <= '0;
      end else begin
        // The gated clock ticks outside reset only for a write or the
        // update after it, so a tick without an update is a write
        if (!update_pending && write_window == w[2:0]) begin
          case (write_register)
            2'd0: fabric_base[w] <= (fabric_base[w] & ~byte_mask[63:12]) | (cfg_data[63:12] & byte_mask[63:12]);
            2'd1: fabric_size[w] <= (fabric_size[w] & ~byte_mask[63:12]) | (cfg_data[63:12] & byte_mask[63:12]);
            2'd2: pcie_base[w]   <= (pcie_base[w] & ~byte_mask[63:12]) | (cfg_data[63:12] & byte_mask[63:12]);
            default: begin
              if (cfg_be[0]) begin
                requester_id[w][7:0] <= cfg_data[7:0];
              end
              if (cfg_be[1]) begin
                requester_id[w][15:8] <= cfg_data[15:8];
              end
              if (cfg_be[2]) begin
                traffic_class[w] <= cfg_data[18:16];
                relaxed_order[w] <= cfg_data[20];
                id_order[w]      <= cfg_data[21];
              end
              if (cfg_be[3]) begin
                enable[w] <= cfg_data[31];
              end
            end
          endcase
        end
        if (update_pending && update_window == w[2:0]) begin
          fabric_limit[w] <= update_limit;
          translation[w]  <= update_translation;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_pending <= 1'b0;
    end else begin
      update_pending <= cfg_write && write_register != 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_write) begin
      update_window <= write_window;
    end
  end

  // ----------------------------------------------------------------
  // Configuration read and requester ID change
  // ----------------------------------------------------------------

  logic [15:0] merged_requester_id;

  always_comb begin
    case (write_register)
      2'd0:    cfg_read_data = {selected_base, 12'd0};
      2'd1:    cfg_read_data = {selected_size, 12'd0};
      2'd2:    cfg_read_data = {selected_pcie, 12'd0};
      default: cfg_read_data = {32'd0, enable[write_window], 9'd0, id_order[write_window],
                                relaxed_order[write_window], 1'b0, traffic_class[write_window],
                                selected_requester_id};
    endcase
  end

  assign merged_requester_id[7:0]  = cfg_be[0] ? cfg_data[7:0] : selected_requester_id[7:0];
  assign merged_requester_id[15:8] = cfg_be[1] ? cfg_data[15:8] : selected_requester_id[15:8];
  assign cfg_requester_id_change   = cfg_write && write_register == 2'd3
                                     && merged_requester_id != selected_requester_id;

  for (genvar w = 0; w < 8; w++) begin : g_requester_id
    assign requester_ids[w] = requester_id[w];
  end

  // ----------------------------------------------------------------
  // Compare against every window
  // ----------------------------------------------------------------

  logic [7:0] page_above;
  logic [7:0] page_below;
  logic [7:0] above_base;
  logic [7:0] below_limit;

  always_comb begin
    for (int w = 0; w < 8; w++) begin
      page_above[w] = lookup_page >= fabric_base[w];
      page_below[w] = {1'b0, lookup_page} < fabric_limit[w];
    end
  end

  // Whether any window matches is needed in the compare cycle, so that the
  // intake can register the beat valid
  assign lookup_hit = |(enable & page_above & page_below);

  always_ff @(posedge clk) begin
    if (lookup_load) begin
      above_base  <= page_above;
      below_limit <= page_below;
    end
  end

  // ----------------------------------------------------------------
  // Lowest matching window
  // ----------------------------------------------------------------

  logic [7:0] matched;
  logic [7:0] winner;
  logic [2:0] winner_index;
  logic       match_hit;

  assign matched   = enable & above_base & below_limit;
  assign match_hit = |matched;

  always_comb begin
    winner       = '0;
    winner_index = '0;
    for (int w = 7; w >= 0; w--) begin
      if (matched[w]) begin
        winner       = '0;
        winner[w]    = 1'b1;
        winner_index = w[2:0];
      end
    end
  end

  logic [51:0] select_translation;
  logic [15:0] select_requester_id;
  logic [2:0]  select_tc;
  logic        select_ro;
  logic        select_ido;

  always_comb begin
    select_translation  = '0;
    select_requester_id = '0;
    select_tc           = '0;
    select_ro           = 1'b0;
    select_ido          = 1'b0;
    for (int w = 0; w < 8; w++) begin
      select_translation  = select_translation | ({52{winner[w]}} & translation[w]);
      select_requester_id = select_requester_id | ({16{winner[w]}} & requester_id[w]);
      select_tc           = select_tc | ({3{winner[w]}} & traffic_class[w]);
      select_ro           = select_ro | (winner[w] & relaxed_order[w]);
      select_ido          = select_ido | (winner[w] & id_order[w]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_hit <= 1'b0;
    end else if (select_load) begin
      window_hit <= match_hit;
    end
  end

  logic select_clock;

  clock_gate u_select_gate (
    .clk         (clk),
    .enable      (select_load),
    .test_enable (scan_en),
    .gated_clk   (select_clock)
  );

  always_ff @(posedge select_clock) begin
    window_index        <= winner_index;
    window_page         <= select_page + select_translation;
    // Page plus translation plus one: a subtraction of the complement
    // maps to one adder with its carry in set
    window_page_next    <= select_page - ~select_translation;
    window_requester_id <= select_requester_id;
    window_tc           <= select_tc;
    window_ro           <= select_ro;
    window_ido          <= select_ido;
  end

endmodule
