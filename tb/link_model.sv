`timescale 1ns/1ps
// ----------------------------------------------------------------
// link_model.sv: link controller model on the TX and RX lanes
// ----------------------------------------------------------------
module link_model
  import tully_tlp_pkg::*;
  import tully_tlp_model_pkg::*;
(
  input  logic         lclk,
  input  logic         lrst_n,
  input  longint       cycle,

  input  logic [255:0] tx0_data,
  input  logic [7:0]   tx0_ctrl,
  input  logic         tx_ck0,
  input  logic [255:0] tx1_data,
  input  logic [7:0]   tx1_ctrl,
  input  logic         tx_ck1,

  output logic         rx_ck0 = 1'b0,
  output logic         rx_rst0_n,
  output logic [255:0] rx0_data,
  output logic [7:0]   rx0_ctrl,
  output logic         rx_ck1 = 1'b0,
  output logic         rx_rst1_n,
  output logic [255:0] rx1_data,
  output logic [7:0]   rx1_ctrl
);

  // ================================================================
  // Settings
  // ================================================================

  localparam int        LOOKAHEAD    = 4;
  localparam int        RING         = 64;
  localparam bit [15:0] COMPLETER_ID = 16'h0A5C;

  typedef struct packed {
    bit [7:0]   ctrl;
    bit [511:0] data;
  } lane_beat_t;

  typedef struct {
    int     fc_class;
    int     kind;
    longint hdr;
    longint data;
    int     hdr_scale;
    int     data_scale;
  } dllp_t;

  typedef struct {
    longint due;
    int     fc_class;
    longint hdr;
    longint data;
  } credit_return_t;

  typedef struct {
    bit [7:0]  ttype;
    longint    first_cycle;
    int        gap;
    bit [15:0] tag;
    bit [15:0] rid;
    int        bytes;
  } tx_record_t;

  tully_ref   model        = null;
  real        period_ns    = 1.0;
  bit         clock_start  = 0;
  real        phase[2]     = '{0.25, 0.40};
  real        stretch[2]   = '{0.0, 0.0};
  bit         noise        = 0;
  int         gap_percent  = 0;

  // Link partner answering reads
  int         respond_mode  = RESPOND_AUTO;
  int         delay_min     = 4;
  int         delay_max     = 40;
  int         split_max     = 256;
  int         error_percent = 0;
  bit         reorder       = 1;
  bit         hold_id[int];

  // Flow control advertised by the link partner (0 is infinite)
  bit         auto_init       = 1;
  int         init_delay      = 16;
  longint     init_hdr[3]     = '{0, 0, 0};
  longint     init_data[3]    = '{0, 0, 0};
  int         hdr_scale[3]    = '{3, 3, 3};
  int         data_scale[3]   = '{3, 3, 3};
  bit         auto_return[3]  = '{0, 0, 0};
  int         return_delay    = 8;
  bit         check_fresh_tags = 1;

  // ================================================================
  // RX clocks
  // ================================================================

  // Each lane starts phase[n] of a period after an lclk rising edge. A
  // stretch of its low time moves that phase later without a short pulse.
  // Both clocks start low where they are declared. Driving them low at time
  // 0 instead makes a falling edge on a clock whose random start value is 1,
  // which counts a beat on that lane alone and puts the lanes a beat apart.
  initial begin : rx_clock_0
    real extra;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    wait (clock_start);
    #(period_ns / 2.0 + phase[0] * period_ns);
    forever begin
      rx_ck0 = 1;
      #(period_ns / 2.0);
      rx_ck0 = 0;
      extra = stretch[0];
      stretch[0] = 0.0;
      #(period_ns / 2.0 + extra);
    end
  end

  initial begin : rx_clock_1
    real extra;
    wait (clock_start);
    #(period_ns / 2.0 + phase[1] * period_ns);
    forever begin
      rx_ck1 = 1;
      #(period_ns / 2.0);
      rx_ck1 = 0;
      extra = stretch[1];
      stretch[1] = 0.0;
      #(period_ns / 2.0 + extra);
    end
  end

  function automatic void shift_phase(int lane, real fraction);
    stretch[lane] = stretch[lane] + fraction * period_ns;
    phase[lane] = phase[lane] + fraction;
  endfunction

  function automatic void fail(string message);
    if (model != null)
      model.fail(message);
  endfunction

  function automatic bit [511:0] random_bits();
    bit [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  // ================================================================
  // TX lanes
  // ================================================================

  logic [263:0] tx_sample[2];
  int           tx_edges[2]    = '{0, 0};
  bit           tx_active      = 0;
  bit           tx_watch       = 1;
  int           tx_reset_edges = 0;
  int           tx_flit_pos    = -1;
  tlp_c         tx_tlp         = null;
  int           tx_remaining   = 0;
  int           tx_gap         = 0;
  longint       tx_count[3]    = '{0, 0, 0};
  longint       tx_nop_dws     = 0;
  longint       tx_flits       = 0;
  longint       mrd_since_reset = 0;
  tx_record_t   tx_log[$];

  always @(posedge tx_ck0) begin
    tx_sample[0] = {tx0_ctrl, tx0_data};
    tx_edges[0] = tx_edges[0] + 1;
  end

  always @(posedge tx_ck1) begin
    tx_sample[1] = {tx1_ctrl, tx1_data};
    tx_edges[1] = tx_edges[1] + 1;
  end

  // The beat sampled by tx_ckN belongs to the lclk cycle before this edge.
  // In test mode tx_ckN follows scan_ck, so the TX lanes are not decoded.
  always @(posedge lclk) begin
    if (!lrst_n || !tx_watch) begin
      tx_active = 0;
      tx_flit_pos = -1;
      tx_tlp = null;
      tx_gap = 0;
      mrd_since_reset = 0;
      if (tx_reset_edges < 3)
        tx_reset_edges++;
      else if (tx_watch && (tx_sample[0][256] || tx_sample[1][256]))
        fail("TX ctrl[0] is 1 while lrst_n is asserted");
    end else begin
      tx_reset_edges = 0;
      if (tx_active) begin
        if (tx_edges[0] != 1 || tx_edges[1] != 1)
          fail($sformatf("tx_ck0 and tx_ck1 rose %0d and %0d times in one lclk cycle", tx_edges[0], tx_edges[1]));
        tx_beat(tx_sample[0][263:256], tx_sample[0][255:0], tx_sample[1][263:256], tx_sample[1][255:0], cycle - 1);
      end
      tx_active = 1;
    end
    tx_edges[0] = 0;
    tx_edges[1] = 0;
    credit_returns();
    rx_window_close();
  end

  function automatic void tx_beat(bit [7:0] ctrl0, bit [255:0] data0, bit [7:0] ctrl1, bit [255:0] data1,
                                  longint when);
    bit [7:0] flit_byte[64];
    int       expected;
    int       base;
    if (ctrl0 != ctrl1) begin
      fail($sformatf("tx0_ctrl %02x differs from tx1_ctrl %02x", ctrl0, ctrl1));
      return;
    end

    // Framing
    if (tx_flit_pos < 0) begin
      if (!ctrl0[0]) begin
        if (tx_tlp != null)
          fail($sformatf("packer idle inside a TLP: invalid beat with %0d bytes of %s still due",
                         tx_remaining, tlp_type_text(tx_tlp.bytes[0])));
        tx_gap += 16;
        return;
      end
      if (!ctrl0[1]) begin
        fail($sformatf("valid TX beat between flits without ctrl[1] (ctrl %02x)", ctrl0));
        return;
      end
      expected = 0;
      if (tx_tlp != null)
        expected = (tx_remaining / 4 >= FLIT_TLP_DWS) ? OFFSET_CONTINUES : tx_remaining / 4;
      if (int'(ctrl0[7:2]) != expected)
        fail($sformatf("TX flit start ctrl[7:2] is %0d, expected %0d", ctrl0[7:2], expected));
      tx_flit_pos = 0;
      tx_flits++;
    end else begin
      if (!ctrl0[0]) begin
        fail($sformatf("TX flit beat %0d missing: ctrl[0] is 0 inside a flit", tx_flit_pos));
        return;
      end
      if (ctrl0[7:1] != 7'd0)
        fail($sformatf("TX flit beat %0d has ctrl %02x, expected 01", tx_flit_pos, ctrl0));
    end

    // Bytes
    for (int i = 0; i < 32; i++) begin
      flit_byte[i] = data0[8*i +: 8];
      flit_byte[32 + i] = data1[8*i +: 8];
    end
    base = BEAT_BYTES * tx_flit_pos;
    for (int d = 0; d < 16; d++) begin
      if (base + 4*d < FLIT_TLP_BYTES) begin
        tx_dword(flit_byte[4*d], flit_byte[4*d + 1], flit_byte[4*d + 2], flit_byte[4*d + 3], when);
      end else begin
        for (int b = 0; b < 4; b++)
          if (flit_byte[4*d + b] != 8'h00)
            fail($sformatf("TX flit byte %0d is %02x, expected 00", base + 4*d + b, flit_byte[4*d + b]));
      end
    end
    tx_flit_pos++;
    if (tx_flit_pos == 4)
      tx_flit_pos = -1;
  endfunction

  function automatic string tlp_type_text(bit [7:0] ttype);
    case (ttype)
      TYPE_MWR: return "MWr";
      TYPE_MRD: return "MRd";
      TYPE_CPL: return "Cpl";
      TYPE_CPLD: return "CplD";
      default: return $sformatf("type %02x", ttype);
    endcase
  endfunction

  function automatic void tx_dword(bit [7:0] b0, bit [7:0] b1, bit [7:0] b2, bit [7:0] b3, longint when);
    int size;
    if (tx_tlp == null) begin
      if ({b0, b1, b2, b3} == 32'd0) begin
        tx_gap++;
        tx_nop_dws++;
        return;
      end
      size = tlp_c::total_size(b0, b1, b2, b3);
      if (size == 0) begin
        fail($sformatf("TX DW %02x%02x%02x%02x starts no known TLP", b0, b1, b2, b3));
        return;
      end
      tx_tlp = new();
      tx_tlp.first_cycle = when;
      tx_tlp.gap = tx_gap;
      tx_gap = 0;
      tx_remaining = size;
    end
    tx_tlp.bytes.push_back(b0);
    tx_tlp.bytes.push_back(b1);
    tx_tlp.bytes.push_back(b2);
    tx_tlp.bytes.push_back(b3);
    tx_remaining -= 4;
    if (tx_remaining == 0) begin
      tlp_done(tx_tlp);
      tx_tlp = null;
    end
  endfunction

  function automatic void tlp_done(tlp_c tlp);
    read_c          read;
    int             fc_class;
    tx_record_t     record;
    credit_return_t credit;
    fc_class = (tlp.bytes[0] == TYPE_MWR) ? FC_P : (tlp.bytes[0] == TYPE_MRD) ? FC_NP : FC_CPL;
    tx_count[fc_class]++;
    read = null;
    if (model != null)
      read = model.tx_tlp(tlp);
    record.ttype = tlp.ttype;
    record.first_cycle = tlp.first_cycle;
    record.gap = tlp.gap;
    record.tag = tlp.tag_field;
    record.rid = tlp.rid;
    record.bytes = tlp.bytes.size();
    tx_log.push_back(record);

    // Fresh tags after lrst_n
    if (tlp.ttype == TYPE_MRD) begin
      if (check_fresh_tags && mrd_since_reset < 2048 && tlp.tag_field != 16'(mrd_since_reset))
        fail($sformatf("read %0d after reset took tag %04x, expected the fresh tag %04x",
                       mrd_since_reset, tlp.tag_field, 16'(mrd_since_reset)));
      mrd_since_reset++;
    end

    // Credits come back after the partner has taken the TLP
    if (auto_return[fc_class]) begin
      credit.due = cycle + return_delay;
      credit.fc_class = fc_class;
      credit.hdr = 1;
      credit.data = (fc_class == FC_NP) ? 0 : data_credits(tlp.payload_bytes());
      return_queue.push_back(credit);
    end

    if (read != null)
      answer_later(read);
  endfunction

  // ================================================================
  // Link partner: completions for the reads it receives
  // ================================================================

  rx_tlp_c stream[$];
  rx_tlp_c resume_queue[$];
  rx_job_c jobs[$];
  read_c   held[$];

  function automatic void answer_later(read_c read);
    rx_job_c job;
    read.data.delete();
    for (int i = 0; i < read.len; i++)
      read.data.push_back(8'($urandom));
    if (respond_mode == RESPOND_HOLD || hold_id.exists(read.id)) begin
      held.push_back(read);
      return;
    end
    job = new(read, cycle + longint'($urandom_range(delay_max, delay_min)));
    if (error_percent > 0 && $urandom_range(99) < error_percent) begin
      job.error_offset = 64 * $urandom_range(read.len / 64 - 1);
      job.error_status = ($urandom_range(2) == 0) ? STATUS_CA : STATUS_UR;
    end
    jobs.push_back(job);
  endfunction

  // Answer held reads now, in the order given
  function automatic void answer_now(read_c read);
    rx_job_c job;
    foreach (held[i])
      if (held[i] == read) begin
        held.delete(i);
        break;
      end
    job = new(read, cycle);
    jobs.push_back(job);
  endfunction

  function automatic void drop_held(read_c read);
    foreach (held[i])
      if (held[i] == read) begin
        held.delete(i);
        return;
      end
  endfunction

  function automatic read_c held_by_id(int id);
    foreach (held[i])
      if (held[i].id == id)
        return held[i];
    return null;
  endfunction

  function automatic rx_tlp_c completion(read_c read, int offset, int length, int status, bit ending);
    rx_tlp_c item;
    int      remaining;
    item = new();
    remaining = read.len - offset;
    if (status != STATUS_SC) begin
      put_cpl_header(item.bytes, 0, read.tc, 1'b0, 1'b0, 1'b0, 0, read.rid, read.tag, COMPLETER_ID,
                     status, remaining);
    end else begin
      put_cpl_header(item.bytes, 1, read.tc, 1'($urandom), 1'($urandom), 1'b0, length / 4, read.rid,
                     read.tag, COMPLETER_ID, STATUS_SC, remaining);
      for (int i = 0; i < length; i++)
        item.bytes.push_back(read.data[offset + i]);
    end
    item.read = read;
    item.offset = offset;
    item.length = (status != STATUS_SC) ? 0 : length;
    item.status = status;
    item.ending = ending || status != STATUS_SC;
    return item;
  endfunction

  // A completion that the block must drop, with its own tag and payload
  function automatic rx_tlp_c stale_completion(bit [15:0] rid, bit [13:0] tag, int length, int byte_count);
    rx_tlp_c item;
    item = new();
    put_cpl_header(item.bytes, length > 0, 0, 1'b0, 1'b0, 1'b0, length / 4, rid, tag, COMPLETER_ID,
                   (length > 0) ? STATUS_SC : STATUS_UR, byte_count);
    for (int i = 0; i < length; i++)
      item.bytes.push_back(8'($urandom));
    item.stale = 1;
    return item;
  endfunction

  function automatic rx_tlp_c nop_dwords(int count);
    rx_tlp_c item;
    item = new();
    for (int i = 0; i < 4 * count; i++)
      item.bytes.push_back(8'h00);
    return item;
  endfunction

  function automatic void queue_tlp(rx_tlp_c item);
    stream.push_back(item);
  endfunction

  function automatic bit idle();
    if (stream.size() > 0 || current != null || jobs.size() > 0 || resume_queue.size() > 0)
      return 0;
    foreach (held[i])
      if (!held[i].waived && !held[i].done)
        return 0;
    return 1;
  endfunction

  // Next completion of a due job, in a random order across reads when asked
  function automatic void feed_stream();
    rx_job_c job;
    rx_tlp_c item;
    int      pick;
    int      start;
    int      remaining;
    int      chunk;
    if (jobs.size() == 0)
      return;
    pick = -1;
    start = reorder ? $urandom_range(jobs.size() - 1) : 0;
    for (int k = 0; k < jobs.size(); k++) begin
      if (jobs[(start + k) % jobs.size()].due <= cycle) begin
        pick = (start + k) % jobs.size();
        break;
      end
    end
    if (pick < 0)
      return;
    job = jobs[pick];
    remaining = job.read.len - job.next_offset;
    if (job.error_offset >= 0 && job.next_offset >= job.error_offset) begin
      item = completion(job.read, job.next_offset, 0, job.error_status, 1);
    end else begin
      chunk = 64 * $urandom_range(split_max / 64, 1);
      if (chunk > remaining)
        chunk = remaining;
      if (job.error_offset >= 0 && job.next_offset + chunk > job.error_offset)
        chunk = job.error_offset - job.next_offset;
      item = completion(job.read, job.next_offset, chunk, STATUS_SC, chunk == remaining);
      job.next_offset += chunk;
    end
    stream.push_back(item);
    if (item.ending)
      jobs.delete(pick);
  endfunction

  function automatic void item_sent(rx_tlp_c item);
    if (model == null)
      return;
    if (item.stale)
      model.stale_sent();
    else if (item.read != null)
      model.cpl_sent(item.read, item.offset, item.length, item.status, item.ending);
  endfunction

  // ================================================================
  // Flow control DLLPs
  // ================================================================

  dllp_t          dllp_queue[$];
  credit_return_t return_queue[$];
  bit             fc_initialized[3] = '{0, 0, 0};
  bit             fc_hdr_infinite[3];
  bit             fc_data_infinite[3];
  longint         advertised_hdr[3];
  longint         advertised_data[3];
  bit             update_due[3] = '{0, 0, 0};
  int             refresh_count = 0;
  int             refresh_class = 0;

  function automatic void send_initfc(int fc_class, int kind, longint hdr, longint data, int hscale, int dscale);
    dllp_t dllp;
    if (!fc_initialized[fc_class]) begin
      fc_initialized[fc_class] = 1;
      fc_hdr_infinite[fc_class] = (hdr == 0);
      fc_data_infinite[fc_class] = (data == 0);
      advertised_hdr[fc_class] = hdr;
      advertised_data[fc_class] = data;
      hdr_scale[fc_class] = hscale;
      data_scale[fc_class] = dscale;
    end
    dllp.fc_class = fc_class;
    dllp.kind = kind;
    dllp.hdr = hdr;
    dllp.data = data;
    dllp.hdr_scale = hscale;
    dllp.data_scale = dscale;
    dllp_queue.push_back(dllp);
  endfunction

  function automatic void send_updatefc(int fc_class, longint hdr, longint data);
    dllp_t dllp;
    if (fc_initialized[fc_class]) begin
      if (!fc_hdr_infinite[fc_class])
        advertised_hdr[fc_class] = hdr;
      if (!fc_data_infinite[fc_class])
        advertised_data[fc_class] = data;
    end
    dllp.fc_class = fc_class;
    dllp.kind = DLLP_UPDATEFC;
    dllp.hdr = hdr;
    dllp.data = data;
    dllp.hdr_scale = hdr_scale[fc_class];
    dllp.data_scale = data_scale[fc_class];
    dllp_queue.push_back(dllp);
  endfunction

  function automatic void send_all_initfc();
    for (int c = 0; c < 3; c++)
      send_initfc(c, DLLP_INITFC1, init_hdr[c], init_data[c], hdr_scale[c], data_scale[c]);
    for (int c = 0; c < 3; c++)
      send_initfc(c, DLLP_INITFC2, init_hdr[c], init_data[c], hdr_scale[c], data_scale[c]);
  endfunction

  function automatic void credit_returns();
    credit_return_t credit;
    while (return_queue.size() > 0 && return_queue[0].due <= cycle) begin
      credit = return_queue.pop_front();
      if (!fc_initialized[credit.fc_class])
        continue;
      if (!fc_hdr_infinite[credit.fc_class])
        advertised_hdr[credit.fc_class] += credit.hdr;
      if (!fc_data_infinite[credit.fc_class])
        advertised_data[credit.fc_class] += credit.data;
      update_due[credit.fc_class] = 1;
    end
  endfunction

  // Limits are kept whole here and wrap only in the DLLP fields. A partner
  // never advertises more than half a field beyond the credits consumed.
  function automatic bit [31:0] place_dllp(dllp_t dllp);
    longint hscale;
    longint dscale;
    longint hdr;
    longint data;
    bit     counted;
    hscale = fc_scale(2'(dllp.hdr_scale));
    dscale = fc_scale(2'(dllp.data_scale));
    hdr = (dllp.hdr / hscale) * hscale;
    data = (dllp.data / dscale) * dscale;
    if (model != null) begin
      counted = model.fc[dllp.fc_class].init || dllp.kind != DLLP_UPDATEFC;
      if (counted && ((dllp.hdr != 0 && hdr - model.fc[dllp.fc_class].hdr_used > 127 * hscale) ||
                      (dllp.data != 0 && data - model.fc[dllp.fc_class].data_used > 2047 * dscale)))
        fail($sformatf("testbench: credit limit %0d/%0d lies more than half the field at scales %0d/%0d beyond %0d/%0d used",
                       hdr, data, hscale, dscale, model.fc[dllp.fc_class].hdr_used,
                       model.fc[dllp.fc_class].data_used));
    end
    if (model != null) begin
      if (dllp.kind == DLLP_UPDATEFC)
        model.fc_update(dllp.fc_class, hdr, data);
      else
        model.fc_initfc(dllp.fc_class, hdr, data);
    end
    return dllp_word(dllp_type(dllp.kind, dllp.fc_class), 2'(dllp.hdr_scale), 8'((dllp.hdr / hscale) % 256),
                     2'(dllp.data_scale), 12'((dllp.data / dscale) % 4096));
  endfunction

  function automatic bit next_dllp(output dllp_t dllp);
    int fc_class;
    if (dllp_queue.size() > 0) begin
      dllp = dllp_queue.pop_front();
      return 1;
    end
    for (int k = 0; k < 3; k++) begin
      fc_class = (refresh_class + k) % 3;
      if (update_due[fc_class]) begin
        update_due[fc_class] = 0;
        refresh_class = (fc_class + 1) % 3;
        dllp = updatefc_of(fc_class);
        return 1;
      end
    end

    // Repeat a finite limit now and then, since one can be lost in an RX lane reset
    refresh_count++;
    if (refresh_count < 8)
      return 0;
    refresh_count = 0;
    for (int k = 0; k < 3; k++) begin
      fc_class = (refresh_class + k) % 3;
      if (fc_initialized[fc_class] && !(fc_hdr_infinite[fc_class] && fc_data_infinite[fc_class])) begin
        refresh_class = (fc_class + 1) % 3;
        dllp = updatefc_of(fc_class);
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic dllp_t updatefc_of(int fc_class);
    dllp_t dllp;
    dllp.fc_class = fc_class;
    dllp.kind = DLLP_UPDATEFC;
    dllp.hdr = fc_hdr_infinite[fc_class] ? 0 : advertised_hdr[fc_class];
    dllp.data = fc_data_infinite[fc_class] ? 0 : advertised_data[fc_class];
    dllp.hdr_scale = hdr_scale[fc_class];
    dllp.data_scale = data_scale[fc_class];
    return dllp;
  endfunction

  // ================================================================
  // RX beat generation
  // ================================================================

  lane_beat_t ring[RING];
  longint     lane_count[2]     = '{0, 0};
  int         flit_pos          = -1;
  bit [7:0]   flit[256];
  bit [5:0]   flit_lead         = 0;
  bit         flit_marked       = 0;
  rx_tlp_c    current           = null;
  int         current_pos       = 0;
  bit         link_up           = 0;
  int         link_wait         = 0;
  longint     rx_flits          = 0;

  // Lane resets
  bit         reset_request[2]  = '{0, 0};
  int         reset_hold[2]     = '{0, 0};
  bit         release_pending[2] = '{0, 0};
  longint     assert_index[2]   = '{-1, -1};
  longint     release_index[2]  = '{-1, -1};
  longint     resume_cycle      = 0;
  bit         close_pending     = 0;
  longint     close_at          = 0;
  int         lane_resets       = 0;

  // Idle beats after a flit, and the lane reset that waits for them
  int         pause_beats       = 0;
  int         pause_count       = 0;
  bit         pause_reset       = 0;
  int         pause_lane        = -1;
  int         pause_hold        = 0;

  // Idle beats between a lane release and the resumed flit
  int         resume_gap        = 0;
  int         resume_idle       = 0;
  bit         resume_late       = 0;

  // Capture time of a marked flit's first beat
  longint     mark_index        = -1;
  real        mark_capture[2]   = '{-1.0, -1.0};

  initial begin
    for (int i = 0; i < RING; i++)
      ring[i] = '0;
    rx_rst0_n = 0;
    rx_rst1_n = 0;
    rx0_ctrl = 8'h00;
    rx1_ctrl = 8'h00;
    rx0_data = '0;
    rx1_data = '0;
  end

  function automatic void hold_lanes();
    rx_rst0_n = 0;
    rx_rst1_n = 0;
  endfunction

  function automatic void release_lanes();
    rx_rst0_n = 1;
    rx_rst1_n = 1;
  endfunction

  // Reset one lane after the first beat of the next flit, for at least hold cycles
  function automatic void lane_reset(int lane, int hold);
    reset_request[lane] = 1;
    reset_hold[lane] = hold;
  endfunction

  function automatic void link_reset();
    stream.delete();
    resume_queue.delete();
    jobs.delete();
    held.delete();
    dllp_queue.delete();
    return_queue.delete();
    current = null;
    flit_pos = -1;
    resume_idle = 0;
    resume_late = 0;
    link_up = 0;
    link_wait = 0;
    for (int c = 0; c < 3; c++) begin
      fc_initialized[c] = 0;
      update_due[c] = 0;
    end
  endfunction

  always @(negedge rx_ck0) begin
    lane_count[0] = lane_count[0] + 1;
    generate_beat(lane_count[0] + LOOKAHEAD);
    drive_lane(0);
  end

  always @(negedge rx_ck1) begin
    lane_count[1] = lane_count[1] + 1;
    drive_lane(1);
  end

  always @(posedge rx_ck0)
    if (lane_count[0] == mark_index)
      mark_capture[0] = $realtime;

  always @(posedge rx_ck1)
    if (lane_count[1] == mark_index)
      mark_capture[1] = $realtime;

  function automatic void drive_lane(int lane);
    lane_beat_t beat;
    longint     index;
    index = lane_count[lane];
    if (index == assert_index[lane]) begin
      if (lane == 0)
        rx_rst0_n = 0;
      else
        rx_rst1_n = 0;
    end
    if (index == release_index[lane]) begin
      if (lane == 0)
        rx_rst0_n = 1;
      else
        rx_rst1_n = 1;
    end
    beat = ring[index % RING];
    if (lane == 0) begin
      rx0_ctrl = beat.ctrl;
      rx0_data = beat.data[255:0];
    end else begin
      rx1_ctrl = beat.ctrl;
      rx1_data = beat.data[511:256];
    end
  endfunction

  function automatic void generate_beat(longint index);
    lane_beat_t beat;
    bit         start;
    bit         resumed;
    bit         released;
    beat.ctrl = 8'h00;
    beat.data = noise ? random_bits() : '0;
    start = 0;
    resumed = 0;

    if (!lrst_n) begin
      link_reset();
      ring[index % RING] = beat;
      return;
    end
    if (!link_up) begin
      link_wait++;
      if (link_wait >= init_delay) begin
        link_up = 1;
        if (auto_init)
          send_all_initfc();
      end
      ring[index % RING] = beat;
      return;
    end

    // Idle beats after a flit. A lane reset is asserted in their middle, or
    // requested at their end for the next flit.
    if (flit_pos < 0 && pause_beats > 0) begin
      pause_beats--;
      pause_count++;
      if (pause_lane >= 0 && (pause_reset ? pause_count == 8 : pause_beats == 0)) begin
        reset_request[pause_lane] = 1;
        reset_hold[pause_lane] = pause_hold;
        if (pause_reset && !release_pending[pause_lane])
          assert_lane_reset(pause_lane, index);
        pause_lane = -1;
      end
      ring[index % RING] = beat;
      return;
    end

    if (flit_pos < 0 && resume_idle > 0) begin
      resume_idle--;
      resume_late = (resume_idle == 0);
      ring[index % RING] = beat;
      return;
    end

    // Flit start: planned lane release, resume flit, or content
    if (flit_pos < 0) begin
      resumed = resume_late;
      start = resume_late;
      resume_late = 0;
      released = 0;
      for (int lane = 0; lane < 2; lane++) begin
        if (release_pending[lane] && index - 2 > assert_index[lane] + reset_hold[lane]) begin
          release_index[lane] = index - 2;
          release_pending[lane] = 0;
          released = 1;
          resumed = 1;
          start = 1;
        end
        if (reset_request[lane] && !release_pending[lane])
          start = 1;
      end

      // Hold both lanes idle after the release, so the resumed flit comes
      // after the receiver's flush has ended
      if (released && resume_gap > 0) begin
        resume_idle = resume_gap;
        ring[index % RING] = beat;
        return;
      end
      if (current == null && stream.size() == 0)
        feed_stream();
      if (current != null || stream.size() > 0 || dllp_queue.size() > 0 || update_due[0] || update_due[1] || update_due[2])
        start = 1;
      if (start) begin
        build_flit(resumed);
        if (resumed) begin
          resume_cycle = cycle + LOOKAHEAD;
          close_pending = 1;
          close_at = resume_cycle + 48;
        end
        for (int lane = 0; lane < 2; lane++)
          if (reset_request[lane] && !release_pending[lane])
            assert_lane_reset(lane, index);
        flit_pos = 0;
      end
    end

    // Beat of the flit, or a gap inside it
    if (flit_pos >= 0) begin
      if (flit_pos > 0 && gap_percent > 0 && $urandom_range(99) < gap_percent) begin
        ring[index % RING] = beat;
        return;
      end
      beat.ctrl = (flit_pos == 0) ? {flit_lead, 2'b11} : 8'h01;
      for (int i = 0; i < BEAT_BYTES; i++)
        beat.data[8*i +: 8] = flit[BEAT_BYTES * flit_pos + i];
      if (flit_pos == 0 && flit_marked) begin
        mark_index = index;
        mark_capture[0] = -1.0;
        mark_capture[1] = -1.0;
      end
      flit_pos++;
      if (flit_pos == 4)
        flit_pos = -1;
    end
    ring[index % RING] = beat;
  endfunction

  function automatic void assert_lane_reset(int lane, longint index);
    reset_request[lane] = 0;
    release_pending[lane] = 1;
    assert_index[lane] = index + 1;
    lane_resets++;
    if (model != null)
      model.rx_reset_open();
  endfunction

  function automatic void build_flit(bit resumed);
    int        remaining;
    dllp_t     dllp;
    bit [31:0] word;
    if (resumed)
      for (int i = resume_queue.size() - 1; i >= 0; i--)
        stream.push_front(resume_queue[i]);
    if (resumed)
      resume_queue.delete();
    flit_marked = 0;
    flit_lead = 0;
    if (current != null) begin
      remaining = (current.bytes.size() - current_pos) / 4;
      flit_lead = (remaining >= FLIT_TLP_DWS) ? 6'(OFFSET_CONTINUES) : 6'(remaining);
    end

    // TLP bytes, NOPs where nothing is ready
    for (int dw = 0; dw < FLIT_TLP_DWS; dw++) begin
      if (current == null && stream.size() == 0)
        feed_stream();
      if (current == null && stream.size() > 0 && !(stream[0].flit_start && dw > 0)) begin
        current = stream.pop_front();
        current_pos = 0;
        if (current.mark && dw == 0)
          flit_marked = 1;
        if (current.pause_after > 0) begin
          pause_beats = current.pause_after;
          pause_count = 0;
          pause_reset = current.reset_in_pause;
          pause_lane = current.reset_lane;
          pause_hold = current.reset_hold;
        end else if (current.reset_lane >= 0) begin
          reset_request[current.reset_lane] = 1;
          reset_hold[current.reset_lane] = current.reset_hold;
        end
      end
      if (current != null) begin
        for (int b = 0; b < 4; b++)
          flit[4*dw + b] = current.bytes[current_pos + b];
        current_pos += 4;
        if (current_pos >= current.bytes.size()) begin
          item_sent(current);
          current = null;
        end
      end else begin
        for (int b = 0; b < 4; b++)
          flit[4*dw + b] = 8'h00;
      end
    end

    // Data link payload, one DLLP at bytes 238 to 241
    for (int b = FLIT_TLP_BYTES; b < FLIT_BYTES; b++)
      flit[b] = noise ? 8'($urandom) : 8'h00;
    word = 32'd0;
    if (next_dllp(dllp))
      word = place_dllp(dllp);
    flit[DLLP_FIRST_BYTE] = word[31:24];
    flit[DLLP_FIRST_BYTE + 1] = word[23:16];
    flit[DLLP_FIRST_BYTE + 2] = word[15:8];
    flit[DLLP_FIRST_BYTE + 3] = word[7:0];
    rx_flits++;
  endfunction

  // Reads outstanding at the resume become suspect once the window closes
  function automatic void rx_window_close();
    if (close_pending && cycle >= close_at) begin
      close_pending = 0;
      if (model != null)
        model.rx_reset_close(resume_cycle);
    end
  endfunction

endmodule
