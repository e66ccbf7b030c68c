// ----------------------------------------------------------------
// credit_tracker.sv: flow control limits and room per type
// ----------------------------------------------------------------
module credit_tracker (
  input  logic        clk,
  input  logic        rst_n,

  // Flow control DLLP from the flit receiver
  input  logic        dllp_valid,
  input  logic [31:0] dllp_bytes,

  // Grant register of the issue arbiter
  input  logic        grant_valid,
  input  logic [1:0]  grant_kind,
  input  logic [4:0]  grant_data_credits,

  // Room per type, saturated
  output logic [2:0]  posted_header_room,
  output logic [6:0]  posted_data_room,
  output logic [2:0]  np_header_room,
  output logic [2:0]  cpl_header_room,
  output logic [6:0]  cpl_data_room
);

  localparam int POSTED     = 0;
  localparam int NONPOSTED  = 1;
  localparam int COMPLETION = 2;

  // ----------------------------------------------------------------
  // DLLP decode
  // ----------------------------------------------------------------

  logic [7:0]  dllp_type;
  logic [1:0]  dllp_credit_type;
  logic        dllp_init;
  logic        dllp_update;
  logic [7:0]  header_field;
  logic [11:0] data_field;
  logic [11:0] header_scaled;
  logic [15:0] data_scaled;

  assign dllp_type        = dllp_bytes[7:0];
  assign dllp_credit_type = dllp_type[5:4];
  assign header_field     = {dllp_bytes[13:8], dllp_bytes[23:22]};
  assign data_field       = {dllp_bytes[19:16], dllp_bytes[31:24]};

  // InitFC1, InitFC2 and UpdateFC of the three types
  assign dllp_init   = dllp_valid && dllp_type[3:0] == 4'd0 && dllp_type[5:4] != 2'd3 && dllp_type[6];
  assign dllp_update = dllp_valid && dllp_type[3:0] == 4'd0 && dllp_type[5:4] != 2'd3 && dllp_type[7:6] == 2'b10;

  // Scale 0 and 1 multiply by 1, 2 by 4 and 3 by 16
  always_comb begin
    case (dllp_bytes[15:14])
      2'd2:    header_scaled = {2'd0, header_field, 2'd0};
      2'd3:    header_scaled = {header_field, 4'd0};
      default: header_scaled = {4'd0, header_field};
    endcase
    case (dllp_bytes[21:20])
      2'd2:    data_scaled = {2'd0, data_field, 2'd0};
      2'd3:    data_scaled = {data_field, 4'd0};
      default: data_scaled = {4'd0, data_field};
    endcase
  end

  // ----------------------------------------------------------------
  // Per type: limit, available credits and room
  // ----------------------------------------------------------------

  logic [2:0]       initialized;
  logic [2:0]       header_room [3];
  logic [6:0]       data_room [3];

  for (genvar k = 0; k < 3; k++) begin : g_type
    logic        this_type;
    logic        first_init;
    logic        consume;
    logic        header_infinite;
    logic        header_update;
    logic [11:0] header_limit;
    logic [11:0] header_available;
    logic [11:0] header_increase;
    logic [11:0] header_next;
    logic [11:0] header_mask;

    assign this_type     = dllp_credit_type == k;
    assign first_init    = dllp_init && this_type && !initialized[k];
    assign header_update = dllp_update && this_type && initialized[k] && !header_infinite;
    assign consume       = grant_valid && grant_kind == k;

    // An UpdateFC moves the available count by the change of its limit,
    // one cycle later, together with the consumption of that cycle. The count
    // wraps at the field width of the scale fixed by the InitFC (8, 10 or 12
    // bits), as the link partner's limit does.
    assign header_next = (header_available + header_increase - {11'd0, consume}) & header_mask;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        initialized[k]   <= 1'b0;
        header_infinite  <= 1'b0;
        header_available <= '0;
        header_increase  <= '0;
        header_mask      <= 12'h0ff;
      end else begin
        if (first_init) begin
          initialized[k]   <= 1'b1;
          header_infinite  <= header_field == '0;
          header_available <= header_scaled;
          header_mask      <= dllp_bytes[15] ? {{2{dllp_bytes[14]}}, 10'h3ff} : 12'h0ff;
        end else begin
          header_available <= header_next;
        end
        header_increase <= header_update ? header_scaled - header_limit : 12'd0;
      end
    end

    always_ff @(posedge clk) begin
      if (first_init || header_update) begin
        header_limit <= header_scaled;
      end
    end

    // Room is zero until the InitFC and while the count lies in the upper
    // half of its range, and saturates at 7 headers and 127 data credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        header_room[k] <= '0;
      end else if (!initialized[k] || (!header_infinite && header_available > (header_mask >> 1))) begin
        header_room[k] <= '0;
      end else if (header_infinite || header_available > 12'd7) begin
        header_room[k] <= 3'd7;
      end else begin
        header_room[k] <= header_available[2:0];
      end
    end

    // Reads take no data credits, so NPD is not tracked
    if (k != NONPOSTED) begin : g_data
      logic        data_infinite;
      logic        data_update;
      logic [15:0] data_limit;
      logic [15:0] data_available;
      logic [15:0] data_increase;
      logic [15:0] data_next;
      logic [15:0] data_mask;

      assign data_update = dllp_update && this_type && initialized[k] && !data_infinite;
      assign data_next   = (data_available + data_increase - (consume ? {11'd0, grant_data_credits} : 16'd0)) & data_mask;

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          data_infinite  <= 1'b0;
          data_available <= '0;
          data_increase  <= '0;
          data_mask      <= 16'h0fff;
        end else begin
          if (first_init) begin
            data_infinite  <= data_field == '0;
            data_available <= data_scaled;
            data_mask      <= dllp_bytes[21] ? {{2{dllp_bytes[20]}}, 14'h3fff} : 16'h0fff;
          end else begin
            data_available <= data_next;
          end
          data_increase <= data_update ? data_scaled - data_limit : 16'd0;
        end
      end

      always_ff @(posedge clk) begin
        if (first_init || data_update) begin
          data_limit <= data_scaled;
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          data_room[k] <= '0;
        end else if (!initialized[k] || (!data_infinite && data_available > (data_mask >> 1))) begin
          data_room[k] <= '0;
        end else if (data_infinite || data_available > 16'd127) begin
          data_room[k] <= 7'd127;
        end else begin
          data_room[k] <= data_available[6:0];
        end
      end
    end
  end

  assign posted_header_room = header_room[POSTED];
  assign posted_data_room   = data_room[POSTED];
  assign np_header_room     = header_room[NONPOSTED];
  assign cpl_header_room    = header_room[COMPLETION];
  assign cpl_data_room      = data_room[COMPLETION];

endmodule
