`timescale 1ns/1ps
// ----------------------------------------------------------------
// tully_tlp_tb.sv: self-checking top-level testbench of tully_tlp
// ----------------------------------------------------------------
module tully_tlp_tb;
  import tully_tlp_pkg::*;
  import tully_tlp_model_pkg::*;

  // ================================================================
  // Ports and models
  // ================================================================

  logic         lclk      = 0;
  logic         lrst_n    = 0;
  logic         req_valid = 0;
  logic         req_ready;
  logic [1:0]   req_kind  = '0;
  logic [63:0]  req_addr  = '0;
  logic [511:0] req_data  = '0;
  logic [63:0]  req_be    = '0;
  logic [15:0]  req_id    = '0;
  logic [6:0]   req_len   = '0;
  logic         req_last  = 0;
  logic         rsp_valid;
  logic [511:0] rsp_data;
  logic [15:0]  rsp_id;
  logic [11:0]  rsp_offset;
  logic         rsp_last;
  logic         rsp_error;
  logic         cpl_hdr_valid;
  logic         cpl_hdr_ready;
  logic [127:0] cpl_hdr;
  logic         cpl_grant_valid;
  logic [7:0]   cpl_grant_handle;
  logic         cpl_data_valid;
  logic [511:0] cpl_data;
  logic [255:0] tx0_data;
  logic [7:0]   tx0_ctrl;
  logic         tx_ck0;
  logic [255:0] tx1_data;
  logic [7:0]   tx1_ctrl;
  logic         tx_ck1;
  logic [255:0] rx0_data;
  logic [7:0]   rx0_ctrl;
  logic         rx_ck0;
  logic         rx_rst0_n;
  logic [255:0] rx1_data;
  logic [7:0]   rx1_ctrl;
  logic         rx_ck1;
  logic         rx_rst1_n;
  logic         test_mode = 0;
  logic         scan_en   = 0;
  logic [15:0]  scan_in   = '0;
  logic [15:0]  scan_out;
  logic         scan_ck   = 0;

  longint       cycle     = 0;
  real          period_ns = 1.0;
  tully_ref     model     = null;

  tully_tlp dut (
    .lclk             (lclk),
    .lrst_n           (lrst_n),
    .req_valid        (req_valid),
    .req_ready        (req_ready),
    .req_kind         (req_kind),
    .req_addr         (req_addr),
    .req_data         (req_data),
    .req_be           (req_be),
    .req_id           (req_id),
    .req_len          (req_len),
    .req_last         (req_last),
    .rsp_valid        (rsp_valid),
    .rsp_data         (rsp_data),
    .rsp_id           (rsp_id),
    .rsp_offset       (rsp_offset),
    .rsp_last         (rsp_last),
    .rsp_error        (rsp_error),
    .cpl_hdr_valid    (cpl_hdr_valid),
    .cpl_hdr_ready    (cpl_hdr_ready),
    .cpl_hdr          (cpl_hdr),
    .cpl_grant_valid  (cpl_grant_valid),
    .cpl_grant_handle (cpl_grant_handle),
    .cpl_data_valid   (cpl_data_valid),
    .cpl_data         (cpl_data),
    .tx0_data         (tx0_data),
    .tx0_ctrl         (tx0_ctrl),
    .tx_ck0           (tx_ck0),
    .tx1_data         (tx1_data),
    .tx1_ctrl         (tx1_ctrl),
    .tx_ck1           (tx_ck1),
    .rx0_data         (rx0_data),
    .rx0_ctrl         (rx0_ctrl),
    .rx_ck0           (rx_ck0),
    .rx_rst0_n        (rx_rst0_n),
    .rx1_data         (rx1_data),
    .rx1_ctrl         (rx1_ctrl),
    .rx_ck1           (rx_ck1),
    .rx_rst1_n        (rx_rst1_n),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .scan_ck          (scan_ck)
  );

  link_model link (
    .lclk      (lclk),
    .lrst_n    (lrst_n),
    .cycle     (cycle),
    .tx0_data  (tx0_data),
    .tx0_ctrl  (tx0_ctrl),
    .tx_ck0    (tx_ck0),
    .tx1_data  (tx1_data),
    .tx1_ctrl  (tx1_ctrl),
    .tx_ck1    (tx_ck1),
    .rx_ck0    (rx_ck0),
    .rx_rst0_n (rx_rst0_n),
    .rx0_data  (rx0_data),
    .rx0_ctrl  (rx0_ctrl),
    .rx_ck1    (rx_ck1),
    .rx_rst1_n (rx_rst1_n),
    .rx1_data  (rx1_data),
    .rx1_ctrl  (rx1_ctrl)
  );

  completer_model completer (
    .lclk             (lclk),
    .lrst_n           (lrst_n),
    .cycle            (cycle),
    .cpl_hdr_valid    (cpl_hdr_valid),
    .cpl_hdr_ready    (cpl_hdr_ready),
    .cpl_hdr          (cpl_hdr),
    .cpl_grant_valid  (cpl_grant_valid),
    .cpl_grant_handle (cpl_grant_handle),
    .cpl_data_valid   (cpl_data_valid),
    .cpl_data         (cpl_data)
  );

  // ================================================================
  // Clocks
  // ================================================================

  // cycle counts lclk rising edges, and a sample taken at edge n sees cycle n-1
  initial begin : link_clock
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    model = new();
    link.model = model;
    completer.model = model;
    link.clock_start = 1;
    forever begin
      #(period_ns / 2.0);
      cycle = cycle + 1;
      model.cycle = cycle;
      lclk = 1;
      #(period_ns / 2.0);
      lclk = 0;
    end
  end

  initial begin : scan_clock
    forever begin
      #(5.0 * period_ns);
      scan_ck = ~scan_ck;
    end
  end

  // ================================================================
  // Run control
  // ================================================================

  string  test_name     = "workload";
  longint watchdog      = 10000;
  bit     ending        = 0;
  bit     monitors_on   = 0;
  int     low_edges     = 0;
  longint release_cycle = -100;
  longint handshake_cycle = -1;
  longint test_start    = 0;

  function automatic void fail(string message);
    model.fail(message);
  endfunction

  task automatic finish_run();
    if (ending)
      return;
    ending = 1;
    model.final_check();
    if (model.failed)
      $display("BENCH FAIL %s: %0d failed checks, the first: %s", test_name, model.fail_count, model.fail_message);
    else
      $display("BENCH PASS");
    $finish;
  endtask

  // A failed check lets the run go on, and only the watchdog cuts it short
  always @(posedge lclk) begin
    if (model != null && !ending && cycle - test_start > watchdog) begin
      fail($sformatf("watchdog: test %s still running after %0d cycles (%0d beats, %0d reads open, %0d posted)",
                     test_name, watchdog, fabric_q.size(), model.reads_open, model.posted_q.size()));
      finish_run();
    end
  end

  // ================================================================
  // Fabric request driver
  // ================================================================

  typedef struct {
    bit [1:0]   kind;
    bit [63:0]  addr;
    bit [511:0] data;
    bit [63:0]  be;
    bit [15:0]  id;
    bit [6:0]   len;
    bit         last;
    int         delay;
  } request_beat_t;

  request_beat_t fabric_q[$];
  bit            fabric_taken = 0;
  bit            fabric_flush = 0;
  int            fabric_wait  = -1;
  bit            fabric_noise = 0;

  function automatic bit [511:0] random_bits();
    bit [511:0] value;
    for (int i = 0; i < 16; i++)
      value[32*i +: 32] = $urandom;
    return value;
  endfunction

  always @(negedge lclk) begin
    if (fabric_taken) begin
      if (fabric_q.size() > 0)
        void'(fabric_q.pop_front());
      fabric_taken = 0;
      fabric_wait = -1;
    end
    if (fabric_flush) begin
      fabric_q.delete();
      fabric_flush = 0;
      fabric_wait = -1;
    end
    if (fabric_q.size() > 0 && fabric_wait < 0)
      fabric_wait = fabric_q[0].delay;
    if (fabric_q.size() > 0 && fabric_wait == 0) begin
      req_valid = 1;
      req_kind = fabric_q[0].kind;
      req_addr = fabric_q[0].addr;
      req_data = fabric_q[0].data;
      req_be = fabric_q[0].be;
      req_id = fabric_q[0].id;
      req_len = fabric_q[0].len;
      req_last = fabric_q[0].last;
    end else begin
      req_valid = 0;
      if (fabric_wait > 0)
        fabric_wait--;
      if (fabric_noise) begin
        req_kind = 2'($urandom);
        req_addr = {$urandom, $urandom};
        req_data = random_bits();
        req_be = {$urandom, $urandom};
        req_id = 16'($urandom);
        req_len = 7'($urandom);
        req_last = 1'($urandom);
      end
    end
  end

  // ================================================================
  // Port monitors
  // ================================================================

  always @(posedge lclk) begin
    bit in_reset;
    if (!lrst_n)
      low_edges++;
    else
      low_edges = 0;
    in_reset = (!lrst_n && low_edges >= 3) || (lrst_n && cycle <= release_cycle + 2);
    if (monitors_on && !ending) begin
      if (in_reset && (req_ready || cpl_hdr_ready || rsp_valid || cpl_grant_valid))
        fail($sformatf("in reset: req_ready %0d, cpl_hdr_ready %0d, rsp_valid %0d, cpl_grant_valid %0d",
                       req_ready, cpl_hdr_ready, rsp_valid, cpl_grant_valid));
      if (req_valid && req_ready && fabric_q.size() > 0 && !fabric_taken) begin
        void'(model.accept_beat(fabric_q[0].kind, fabric_q[0].addr, fabric_q[0].data, fabric_q[0].be,
                                fabric_q[0].id, fabric_q[0].len, fabric_q[0].last));
        fabric_taken = 1;
        handshake_cycle = cycle;
      end
      if (rsp_valid && !in_reset)
        model.response(rsp_data, rsp_id, rsp_offset, rsp_last, rsp_error, $realtime);
    end
  end

  // ================================================================
  // Requests
  // ================================================================

  bit [15:0] next_id = 16'h0000;

  function automatic bit [15:0] new_id();
    next_id = next_id + 16'd1;
    return next_id;
  endfunction

  function automatic void push_beat(bit [1:0] kind, bit [63:0] addr, bit [511:0] data, bit [63:0] be,
                                    bit [15:0] id, int len, bit last, int delay);
    request_beat_t beat;
    beat.kind = kind;
    beat.addr = addr;
    beat.data = data;
    beat.be = be;
    beat.id = id;
    beat.len = 7'(len);
    beat.last = last;
    beat.delay = delay;
    fabric_q.push_back(beat);
  endfunction

  function automatic void cfg_write(bit [11:0] offset, bit [63:0] value, bit [7:0] be = 8'hFF);
    push_beat(KIND_CFG_WRITE, {52'd0, offset}, {448'd0, value}, {56'd0, be}, new_id(), 0, 1, 0);
  endfunction

  function automatic bit [15:0] cfg_read(bit [11:0] offset);
    bit [15:0] id;
    id = new_id();
    push_beat(KIND_CFG_READ, {52'd0, offset}, '0, '0, id, 0, 1, 0);
    return id;
  endfunction

  function automatic bit [15:0] read_request(bit [63:0] addr, int len, int delay = 0);
    bit [15:0] id;
    id = new_id();
    push_beat(KIND_READ, addr, fabric_noise ? random_bits() : '0, '0, id, len, 1, delay);
    return id;
  endfunction

  // One write packet, beat k with byte enables be[k]
  function automatic void write_packet(bit [63:0] addr, bit [63:0] be[$], int delay = 0);
    bit [15:0] id;
    id = 16'($urandom);
    foreach (be[k])
      push_beat(KIND_WRITE, addr, random_bits(), be[k], id, 0, k == be.size() - 1, (k == 0) ? delay : 0);
  endfunction

  function automatic void write_full(bit [63:0] addr, int beats, int delay = 0);
    bit [63:0] be[$];
    for (int k = 0; k < beats; k++)
      be.push_back('1);
    write_packet(addr, be, delay);
  endfunction

  // Scattered enables split a beat into up to 16 TLPs, which a small credit scale cannot carry
  bit scattered_enables = 1;

  function automatic bit [63:0] random_enables();
    int first;
    int last;
    case ($urandom_range(5))
      0, 1: return '1;
      2: return scattered_enables ? {$urandom, $urandom} : '1;
      3: begin
        first = $urandom_range(63);
        last = $urandom_range(63, first);
        return ((64'd1 << last) << 1) - (64'd1 << first);
      end
      4: return '0;
      default: return ~(64'hFF << (8 * $urandom_range(7)));
    endcase
  endfunction

  function automatic void write_random(bit [63:0] addr, int beats, int delay = 0);
    bit [63:0] be[$];
    for (int k = 0; k < beats; k++)
      be.push_back(random_enables());
    write_packet(addr, be, delay);
  endfunction

  // ================================================================
  // Windows and registers
  // ================================================================

  function automatic bit [63:0] window_attr(bit [15:0] rid, int tc, bit ro, bit ido, bit enable = 1);
    return {32'd0, enable, 9'd0, ido, ro, 1'b0, 3'(tc), rid};
  endfunction

  function automatic void program_window(int w, bit [63:0] fabric_base, bit [63:0] size, bit [63:0] pcie_base,
                                         bit [63:0] attr);
    cfg_write(12'(32 * w), fabric_base);
    cfg_write(12'(32 * w + 8), size);
    cfg_write(12'(32 * w + 16), pcie_base);
    cfg_write(12'(32 * w + 24), attr);
  endfunction

  // STATUS only when no request is in flight, since its counters move with traffic
  function automatic void read_registers(bit with_status);
    for (int offset = 0; offset < 12'h118; offset += 8)
      if (offset != REG_STATUS || with_status)
        void'(cfg_read(12'(offset)));
    void'(cfg_read(12'h118));
    void'(cfg_read(12'hFF8));
  endfunction

  // ================================================================
  // Waiting
  // ================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(posedge lclk);
  endtask

  task automatic wait_fabric(int limit = 20000);
    longint start;
    start = cycle;
    while (fabric_q.size() > 0) begin
      @(posedge lclk);
      if (cycle - start > limit) begin
        fail($sformatf("%0d fabric beats not accepted within %0d cycles", fabric_q.size(), limit));
        fabric_flush = 1;
        return;
      end
    end
  endtask

  // On a timeout everything still open is waived, so the steps after it are judged on their own
  task automatic wait_quiet(string what, int limit = 30000);
    longint start;
    start = cycle;
    while (fabric_q.size() > 0 || model.busy() || completer.busy() || !link.idle()) begin
      @(posedge lclk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: not done after %0d cycles (%0d beats, %0d reads open, %0d posted, %0d neighbor)",
                       what, limit, fabric_q.size(), model.reads_open, model.posted_q.size(),
                       model.ncpl_open.size()));
        fabric_flush = 1;
        model.waive_all();
        completer.waive();
        break;
      end
    end
    wait_cycles(8);
  endtask

  // A read that never arrives is replaced by a waived one, so the test can go on
  task automatic get_read(input bit [15:0] id, output read_c read);
    longint start;
    start = cycle;
    read = null;
    while (!model.by_id.exists(int'(id))) begin
      @(posedge lclk);
      if (cycle - start > 20000) begin
        fail($sformatf("read %04x never accepted", id));
        read = new();
        read.id = int'(id);
        read.done = 1;
        read.waived = 1;
        return;
      end
    end
    read = model.by_id[int'(id)];
  endtask

  task automatic wait_issued(read_c read, int limit, string what);
    longint start;
    start = cycle;
    while (!read.issued && !read.waived) begin
      @(posedge lclk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: read %04x not sent within %0d cycles", what, read.id, limit));
        model.waive_read(read);
        return;
      end
    end
  endtask

  task automatic wait_done(read_c read, int limit, string what);
    longint start;
    start = cycle;
    while (!read.done && !read.waived) begin
      @(posedge lclk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: read %04x got no final response within %0d cycles", what, read.id, limit));
        model.waive_read(read);
        return;
      end
    end
  endtask

  // A read that the link partner holds until the test answers it
  task automatic held_read(bit [63:0] addr, int len, output read_c read);
    bit [15:0] id;
    id = read_request(addr, len);
    link.hold_id[int'(id)] = 1;
    get_read(id, read);
  endtask

  task automatic wait_held(read_c read, int limit);
    longint start;
    start = cycle;
    while (link.held_by_id(read.id) == null && !read.waived) begin
      @(posedge lclk);
      if (cycle - start > limit) begin
        fail($sformatf("read %04x was not sent within %0d cycles", read.id, limit));
        model.waive_read(read);
        return;
      end
    end
  endtask

  task automatic check_status(string what);
    wait_quiet(what);
    void'(cfg_read(REG_STATUS));
    wait_quiet(what);
  endtask

  // ================================================================
  // Resets
  // ================================================================

  localparam int ACCESS_NONE   = 0;
  localparam int ACCESS_READ   = 1;
  localparam int ACCESS_CONFIG = 2;

  // Bring the block up from power-on: every reset asserted together
  task automatic power_on();
    lrst_n = 0;
    repeat (12) @(posedge lclk);
    @(negedge lclk);
    lrst_n = 1;
    link.release_lanes();
    release_cycle = cycle;
    monitors_on = 1;
    completer.active = 1;
    wait_cycles(4);
  endtask

  // lrst_n alone, with one request and one neighbor header held from the reset on
  task automatic pulse_lrst(int hold, int access, bit [63:0] address, bit [63:0] value);
    ncpl_c  held_header;
    longint accepted;
    @(negedge lclk);
    lrst_n = 0;
    fabric_flush = 1;
    @(posedge lclk);
    @(posedge lclk);
    @(negedge lclk);
    model.clear_all();
    completer.flush();
    while (fabric_flush)
      @(negedge lclk);
    if (access == ACCESS_READ)
      void'(read_request(address, 1));
    else if (access == ACCESS_CONFIG)
      cfg_write(address[11:0], value);
    held_header = completer.create(64, 1'b1, 1'b0, 16'h0BAD, 14'h0123, 16'h0777);
    repeat (hold) @(negedge lclk);
    lrst_n = 1;
    release_cycle = cycle;
    if (access != ACCESS_NONE) begin
      wait_fabric(64);
      if (handshake_cycle - release_cycle < 3 || handshake_cycle - release_cycle > 4)
        fail($sformatf("request held through lrst_n accepted %0d edges after the release, expected 3 or 4",
                       handshake_cycle - release_cycle));
    end
    while (completer.accept_cycle < release_cycle && cycle - release_cycle < 64)
      @(posedge lclk);
    accepted = completer.accept_cycle - release_cycle;
    if (accepted < 3 || accepted > 4)
      fail($sformatf("neighbor header held through lrst_n accepted %0d edges after the release, expected 3 or 4",
                     accepted));
  endtask

  // ================================================================
  // Common setup
  // ================================================================

  longint timeout_cycle = 0;

  task automatic set_timeout();
    cfg_write(REG_TIMEOUT, 64'd8192);
    wait_fabric();
    timeout_cycle = cycle;
  endtask

  // Standard windows: eight 1 MB windows, window w at fabric 0x1000_0000 + w MB
  function automatic bit [63:0] window_base(int w);
    return 64'h1000_0000 + 64'(w) * 64'h10_0000;
  endfunction

  function automatic void standard_windows();
    program_window(0, window_base(0), 64'h10_0000, 64'h0000_0010_0000_0000, window_attr(16'h0100, 0, 0, 0));
    program_window(1, window_base(1), 64'h10_0000, 64'h0000_0011_0000_0000, window_attr(16'h0100, 1, 0, 1));
    program_window(2, window_base(2), 64'h10_0000, 64'h0000_0012_0000_0000, window_attr(16'h0200, 2, 1, 1));
    program_window(3, window_base(3), 64'h10_0000, 64'h0000_0013_0000_0000, window_attr(16'h0300, 3, 1, 0));
    program_window(4, window_base(4), 64'h10_0000, 64'h0000_0014_0000_0000, window_attr(16'h0400, 4, 0, 1));
    program_window(5, window_base(5), 64'h10_0000, 64'h0000_0015_0000_0000, window_attr(16'h0500, 5, 0, 0));
    program_window(6, window_base(6), 64'h10_0000, 64'h0000_0016_0000_0000, window_attr(16'h0600, 6, 0, 1));
    program_window(7, window_base(7), 64'h10_0000, 64'h0000_0017_0000_0000, window_attr(16'h0700, 7, 1, 1));
  endfunction

  // ================================================================
  // Random traffic
  // ================================================================

  bit [63:0] traffic_base[$];
  bit [63:0] traffic_size[$];
  int        read_slot = 0;
  bit [63:0] recent_address[$];
  bit [15:0] recent_id[$];

  // A read may not share its address with an accepted read not yet sent
  function automatic bit address_busy(bit [63:0] addr);
    for (int i = recent_id.size() - 1; i >= 0; i--) begin
      if (model.by_id.exists(int'(recent_id[i])) &&
          (model.by_id[int'(recent_id[i])].issued || model.by_id[int'(recent_id[i])].done ||
           model.by_id[int'(recent_id[i])].kind != READ_MEMORY)) begin
        recent_id.delete(i);
        recent_address.delete(i);
      end else if (recent_address[i] == addr) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void random_read(int w, int max_len);
    bit [63:0] addr;
    bit [15:0] id;
    int        len;
    for (int attempt = 0; attempt < 8; attempt++) begin
      read_slot++;
      addr = traffic_base[w] + ((64'(read_slot) * 64'd4160) % traffic_size[w]);
      addr[5:0] = 6'd0;
      if (!address_busy(addr))
        break;
    end
    len = $urandom_range(max_len, 1);
    if ($urandom_range(9) == 0)
      len = $urandom_range(9, 0);
    id = read_request(addr, len, $urandom_range(3) == 0 ? $urandom_range(4) : 0);
    recent_id.push_back(id);
    recent_address.push_back(addr);
  endfunction

  function automatic void random_write(int w);
    bit [63:0] addr;
    addr = traffic_base[w] + ((64'($urandom) * 64) % traffic_size[w]);
    if ($urandom_range(7) == 0)
      addr = traffic_base[w] + traffic_size[w] - 64 * $urandom_range(3, 1);
    write_random(addr, $urandom_range(4, 1), $urandom_range(3) == 0 ? $urandom_range(4) : 0);
  endfunction

  function automatic void random_neighbor();
    int        bytes;
    bit [15:0] completer_id;
    bytes = ($urandom_range(4) == 0) ? 0 : 4 * $urandom_range(64, 1);
    completer_id = ($urandom_range(1) == 0) ? 16'h0100 * 16'($urandom_range(7)) : 16'($urandom);
    void'(completer.create(bytes, 1'($urandom), 1'($urandom), 16'($urandom), 14'($urandom), completer_id,
                           ($urandom_range(1) == 0) ? STATUS_UR : STATUS_CA, $urandom_range(7)));
  endfunction

  function automatic void random_traffic(int count, int write_percent, int read_percent, int max_len = 8);
    int w;
    int pick;
    for (int n = 0; n < count; n++) begin
      w = $urandom_range(traffic_base.size() - 1);
      pick = $urandom_range(99);
      if (pick < write_percent)
        random_write(w);
      else if (pick < write_percent + read_percent)
        random_read(w, max_len);
      else
        random_neighbor();
    end
  endfunction

  function automatic void standard_traffic_windows();
    traffic_base.delete();
    traffic_size.delete();
    for (int w = 0; w < 8; w++) begin
      traffic_base.push_back(window_base(w));
      traffic_size.push_back(64'h10_0000);
    end
  endfunction

  // ================================================================
  // Measurements
  // ================================================================

  task automatic posted_probe(bit [63:0] addr, int beats, output int latency);
    longint ordinal;
    latency = 0;
    wait_quiet("posted latency");
    wait_cycles(20);
    ordinal = model.posted_accepted + 1;
    write_full(addr, beats);
    wait_quiet("posted latency");
    if (model.last_posted == null || model.last_posted.ordinal != ordinal) begin
      fail("posted latency: the probe write was not sent");
      return;
    end
    // The accept stamp is the edge that ends the handshake cycle (cycle 0)
    // and the TX stamp the edge that starts the cycle with the header at
    // the pins, so the cycle number is one more than their difference
    latency = int'(model.last_posted.tx_cycle - model.last_posted.accept_cycle) + 1;
  endtask

  // First RX beat captured to the lclk edge that loads rsp_valid with the first data
  task automatic completion_probe(bit [63:0] addr, output int latency);
    bit [15:0] id;
    read_c     read;
    rx_tlp_c   item;
    real       capture;
    real       load;
    int        gaps;
    latency = 0;
    gaps = link.gap_percent;
    id = read_request(addr, 1);
    link.hold_id[int'(id)] = 1;
    get_read(id, read);
    wait_held(read, 2000);
    if (read.waived)
      return;
    wait_quiet_rx();
    link.gap_percent = 0;
    link.drop_held(read);
    item = link.completion(read, 0, 64, STATUS_SC, 1);
    item.flit_start = 1;
    item.mark = 1;
    link.queue_tlp(item);
    wait_done(read, 200, "completion latency");
    link.gap_percent = gaps;
    link.hold_id.delete(int'(id));
    capture = link.mark_capture[0];
    if (link.mark_capture[1] >= 0.0 && (capture < 0.0 || link.mark_capture[1] < capture))
      capture = link.mark_capture[1];
    load = read.first_rsp_time - period_ns;
    if (capture < 0.0) begin
      fail("completion latency: first RX beat not captured");
      return;
    end
    latency = int'($floor((load - capture) / period_ns - 0.001)) + 2;
  endtask

  task automatic wait_quiet_rx();
    longint start;
    start = cycle;
    while (link.stream.size() > 0 || link.current != null || link.jobs.size() > 0) begin
      @(posedge lclk);
      if (cycle - start > 5000)
        break;
    end
    wait_cycles(40);
  endtask

  // TLPs from first on leave with no idle DW between them until the last write
  function automatic void check_back_to_back(int first, string what);
    int last_write;
    int switches;
    last_write = -1;
    switches = 0;
    for (int i = first; i < link.tx_log.size(); i++)
      if (link.tx_log[i].ttype == TYPE_MWR)
        last_write = i;
    for (int i = first + 1; i <= last_write; i++) begin
      if (link.tx_log[i].gap != 0) begin
        fail($sformatf("%s: %0d idle DWs before TLP %0d (type %02x), expected 0", what, link.tx_log[i].gap,
                       i - first, link.tx_log[i].ttype));
        return;
      end
      if (link.tx_log[i].ttype != link.tx_log[i - 1].ttype)
        switches++;
    end
    if (switches < 4)
      fail($sformatf("%s: only %0d changes of TLP type in the burst, expected at least 4", what, switches));
  endfunction

  // ================================================================
  // Test: workload
  // ================================================================

  task automatic test_workload();
    int     writes;
    int     first;
    longint starts[$];
    real    per_four;
    watchdog = 8000;
    power_on();
    program_window(0, window_base(0), 64'h10_0000, 64'h0000_0010_0000_0000, window_attr(16'h0100, 0, 0, 0));
    wait_quiet("window setup");
    wait_cycles(40);

    writes = 400;
    first = link.tx_log.size();
    for (int k = 0; k < writes; k++)
      write_full(window_base(0) + 64'(256 * (k % 4096)), 4);
    wait_quiet("workload", 6000);

    for (int i = first; i < link.tx_log.size(); i++)
      if (link.tx_log[i].ttype == TYPE_MWR)
        starts.push_back(link.tx_log[i].first_cycle);
    if (starts.size() != writes)
      fail($sformatf("workload: %0d writes seen, expected %0d", starts.size(), writes));
    if (starts.size() > 80) begin
      per_four = 4.0 * real'(starts[starts.size() - 1] - starts[40]) / real'(starts.size() - 1 - 40);
      $display("FIGURE cycles_per_four_writes %0.2f", per_four);
      if (per_four > 19.0)
        fail($sformatf("workload: %0.2f cycles for four 256-byte writes, limit 19", per_four));
    end
    check_status("workload");
  endtask

  // ================================================================
  // Test: latency and one-cycle issue
  // ================================================================

  task automatic test_latency();
    int latency;
    int worst;
    int first;
    watchdog = 10000;
    link.auto_init = 0;
    power_on();
    set_timeout();
    standard_windows();
    wait_quiet("window setup");

    // Writes and IDO reads of another requester ID queue up before InitFC
    first = link.tx_log.size();
    for (int k = 0; k < 8; k++) begin
      write_full(window_base(0) + 64'(512 * k), 4);
      write_full(window_base(0) + 64'(512 * k + 256), 4);
      void'(read_request(window_base(2) + 64'(64 * k), 1));
    end
    wait_fabric();
    wait_cycles(100);
    if (link.tx_log.size() != first)
      fail("latency: a TLP left before InitFC");
    link.send_initfc(FC_P, DLLP_INITFC1, 0, 0, 0, 0);
    link.send_initfc(FC_NP, DLLP_INITFC1, 0, 0, 0, 0);
    link.send_initfc(FC_CPL, DLLP_INITFC1, 0, 0, 0, 0);
    wait_quiet("alternating burst");
    check_back_to_back(first, "one-cycle issue");

    // Posted write latency
    worst = 0;
    for (int trial = 0; trial < 4; trial++) begin
      posted_probe(window_base(0) + 64'('h4000 + 256 * trial), (trial % 2 == 0) ? 4 : 1, latency);
      if (latency > worst)
        worst = latency;
    end
    $display("FIGURE posted_latency_cycles %0d", worst);
    if (worst > 12)
      fail($sformatf("posted write latency %0d cycles, limit 12", worst));

    // Completion latency at four RX phases
    worst = 0;
    for (int trial = 0; trial < 4; trial++) begin
      completion_probe(window_base(0) + 64'('h8000 + 64 * trial), latency);
      if (latency > worst)
        worst = latency;
      link.shift_phase(0, 0.25);
      link.shift_phase(1, 0.25);
    end
    $display("FIGURE completion_latency_cycles %0d", worst);
    if (worst > 12)
      fail($sformatf("completion latency %0d cycles, limit 12", worst));
    check_status("latency");
    packing_bursts();
    shorts_before_write();
  endtask

  // Writes of every payload offset mixed with reads and dataless
  // completions, all queued before InitFC, so short headers and payload
  // starts share beats at many flit positions
  task automatic packing_bursts();
    bit [63:0] be[$];
    int        first_byte;
    scattered_enables = 0;
    for (int round = 0; round < 6; round++) begin
      link.auto_init = 0;
      pulse_lrst(6, ACCESS_NONE, 0, 0);
      set_timeout();
      standard_windows();
      wait_fabric();
      wait_cycles(40);
      for (int k = 0; k < 16; k++) begin
        be.delete();
        first_byte = 4 * ((k + 5 * round) % 16) + ((k % 3 == 0) ? $urandom_range(3) : 0);
        be.push_back(~64'd0 << first_byte);
        for (int n = 0; n < (k + round) % 4; n++)
          be.push_back((n == (k + round) % 4 - 1) ? ~(64'hFFFF_FFFF_FFFF_FFF0 << (4 * ((3 * k + round) % 16)))
                                                  : '1);
        write_packet(window_base(0) + 64'h1_0000 + 64'(1024 * k + 16384 * round), be);
        if ((k + round) % 3 != 2)
          void'(read_request(window_base(2) + 64'h1_0000 + 64'(64 * k + 4096 * round), 1));
        if ((k + round) % 3 == 1)
          void'(completer.create(0, 1'b1, 1'b0, 16'h0777, 14'(200 + k), 16'h0100,
                                 (k % 8 == 1) ? STATUS_UR : STATUS_CA));
      end
      wait_cycles(150);
      link.send_initfc(FC_P, DLLP_INITFC1, 0, 0, 0, 0);
      link.send_initfc(FC_NP, DLLP_INITFC1, 0, 0, 0, 0);
      link.send_initfc(FC_CPL, DLLP_INITFC1, 0, 0, 0, 0);
      wait_quiet("packing burst");
    end
  endtask

  // Two short TLPs and a write start in one beat behind the tail of a
  // longer write. Both writes wait for posted header credits, and the read
  // and the completion wait for the first write, so all four are granted
  // back to back once the credits come. The first write's length moves the
  // tail over the start of the next flit. The second write's payload begins
  // late in its source beat, so that its first payload DWs in the flit come
  // from the window's low half.
  task automatic shorts_before_write();
    bit [63:0] be[$];
    int        rest;
    int        tag;
    link.auto_init = 0;
    pulse_lrst(6, ACCESS_NONE, 0, 0);
    set_timeout();
    standard_windows();
    wait_fabric();
    link.send_initfc(FC_P, DLLP_INITFC1, 1, 1000, 0, 0);
    link.send_initfc(FC_NP, DLLP_INITFC1, 0, 0, 0, 0);
    link.send_initfc(FC_CPL, DLLP_INITFC1, 0, 0, 0, 0);
    write_full(window_base(0) + 64'h1_0000, 1);
    wait_quiet("short TLPs, setup");
    tag = 300;
    for (int length = 54; length <= 61; length++) begin
      for (int first_dw = 12; first_dw < 16; first_dw += 3) begin
        be.delete();
        rest = length;
        while (rest > 0) begin
          be.push_back((rest >= 16) ? '1 : (64'd1 << (4 * rest)) - 64'd1);
          rest -= 16;
        end
        write_packet(window_base(0) + 64'h2_0000 + 64'(1024 * (tag - 300)), be);
        void'(read_request(window_base(5) + 64'h2_0000 + 64'(64 * (tag - 300)), 1));
        be.delete();
        be.push_back(~64'd0 << (4 * first_dw));
        write_packet(window_base(0) + 64'h3_0000 + 64'(1024 * (tag - 300)), be, 4);
        while (fabric_q.size() > 2)
          @(posedge lclk);
        void'(completer.create(0, 1'b0, 1'b0, 16'h0777, 14'(tag), 16'h0100, STATUS_UR));
        wait_cycles(60);
        link.send_updatefc(FC_P, model.fc[FC_P].hdr_used + 2, model.fc[FC_P].data_used + 128);
        wait_quiet("short TLPs before a write");
        tag++;
      end
    end
  endtask

  // ================================================================
  // Test: ordering
  // ================================================================

  task automatic expect_sent(bit sent, bit expected, string what);
    if (sent != expected)
      fail($sformatf("ordering: %s %s while posted writes wait for credits", what,
                     expected ? "was not sent" : "was sent"));
  endtask

  task automatic test_ordering();
    read_c read_plain;
    read_c read_shared;
    read_c read_other;
    read_c read_relaxed;
    read_c read_before;
    read_c read_after;
    ncpl_c cpl_relaxed;
    ncpl_c cpl_plain;
    ncpl_c cpl_ido_same;
    ncpl_c cpl_ido_other;
    ncpl_c cpl_first;
    ncpl_c cpl_second;
    ncpl_c cpl_other_tag;
    ncpl_c cpl_floor;
    longint posted_sent;
    watchdog = 12000;
    link.init_hdr[FC_P] = 2;
    link.init_data[FC_P] = 32;
    link.hdr_scale[FC_P] = 0;
    link.data_scale[FC_P] = 0;
    fabric_noise = 1;
    completer.noise = 1;
    link.noise = 1;
    power_on();
    set_timeout();
    standard_windows();
    wait_quiet("window setup");

    // Two writes use the posted credits, the third waits
    write_full(window_base(0), 4);
    write_full(window_base(0) + 256, 4);
    wait_quiet("ordering credits");
    write_full(window_base(0) + 64'h800, 1);
    wait_cycles(20);
    posted_sent = link.tx_count[FC_P];

    // Reads: plain and shared-ID IDO wait, another ID with IDO passes
    get_read(read_request(window_base(0) + 64'h1000, 1), read_plain);
    get_read(read_request(window_base(1) + 64'h1000, 2), read_shared);
    get_read(read_request(window_base(2) + 64'h1000, 1), read_other);
    get_read(read_request(window_base(3) + 64'h1000, 1), read_relaxed);
    wait_cycles(20);

    // Neighbor completions
    cpl_relaxed   = completer.create(64, 1'b1, 1'b0, 16'h0777, 14'd1, 16'h0100);
    cpl_plain     = completer.create(0,  1'b0, 1'b0, 16'h0777, 14'd2, 16'h0100, STATUS_UR);
    cpl_ido_same  = completer.create(0,  1'b0, 1'b1, 16'h0777, 14'd3, 16'h0100, STATUS_CA);
    cpl_ido_other = completer.create(64, 1'b0, 1'b1, 16'h0777, 14'd4, 16'h0700);
    cpl_first     = completer.create(64, 1'b0, 1'b0, 16'h0555, 14'd9, 16'h0100);
    cpl_second    = completer.create(64, 1'b1, 1'b0, 16'h0555, 14'd9, 16'h0100);
    cpl_other_tag = completer.create(64, 1'b1, 1'b0, 16'h0555, 14'd10, 16'h0100);
    wait_cycles(200);
    if (link.tx_count[FC_P] != posted_sent || posted_sent != 2)
      fail($sformatf("ordering: %0d posted TLPs sent with credits for 2", link.tx_count[FC_P]));
    expect_sent(read_plain.issued, 0, "a read without IDO");
    expect_sent(read_shared.issued, 0, "an IDO read sharing the write's requester ID through another window");
    expect_sent(read_other.issued, 1, "an IDO read of another requester ID");
    expect_sent(read_relaxed.issued, 0, "a read with RO and without IDO");
    expect_sent(cpl_relaxed.issued, 1, "a completion with RO");
    expect_sent(cpl_plain.issued, 0, "a completion without RO or IDO");
    expect_sent(cpl_ido_same.issued, 0, "an IDO completion whose Completer ID equals the write's requester ID");
    expect_sent(cpl_ido_other.issued, 1, "an IDO completion of another Completer ID");
    expect_sent(cpl_first.issued, 0, "a completion without RO");
    expect_sent(cpl_second.issued, 0, "an RO completion behind one of the same transaction ID");
    expect_sent(cpl_other_tag.issued, 1, "an RO completion of another tag");

    // Credits for exactly the waiting write
    link.send_updatefc(FC_P, 3, 36);
    wait_quiet("ordering release");

    // Floor: a requester ID change orders later IDO requests behind queued writes
    write_full(window_base(2) + 64'h2000, 1);
    wait_cycles(20);
    get_read(read_request(window_base(4) + 64'h2000, 1), read_before);
    wait_cycles(20);
    cfg_write(12'h098, window_attr(16'h0401, 4, 0, 1));
    get_read(read_request(window_base(4) + 64'h2040, 1), read_after);
    wait_cycles(24);
    cpl_floor = completer.create(64, 1'b0, 1'b1, 16'h0777, 14'd20, 16'h0999);
    wait_cycles(200);
    expect_sent(read_before.issued, 1, "an IDO read accepted before the requester ID change");
    expect_sent(read_after.issued, 0, "an IDO read accepted after the requester ID change");
    expect_sent(cpl_floor.issued, 0, "an IDO completion accepted after the requester ID change");
    link.send_updatefc(FC_P, 4, 40);
    wait_quiet("floor release");

    // Random mix under tight posted credits returned by the partner
    link.auto_return[FC_P] = 1;
    link.return_delay = 30;
    link.send_updatefc(FC_P, 8, 100);
    link.error_percent = 5;
    scattered_enables = 0;
    standard_traffic_windows();
    random_traffic(100, 30, 45, 4);
    wait_quiet("ordering mix", 20000);
    check_status("ordering");
  endtask

  // ================================================================
  // Test: credits
  // ================================================================

  task automatic expect_counts(longint posted, longint non_posted, longint completions, string what);
    if (link.tx_count[FC_P] != posted || link.tx_count[FC_NP] != non_posted || link.tx_count[FC_CPL] != completions)
      fail($sformatf("credits, %s: %0d/%0d/%0d posted/read/completion TLPs sent, expected %0d/%0d/%0d", what,
                     link.tx_count[FC_P], link.tx_count[FC_NP], link.tx_count[FC_CPL], posted, non_posted,
                     completions));
  endtask

  task automatic test_credits();
    watchdog = 24000;
    link.auto_init = 0;
    fabric_noise = 1;
    completer.noise = 1;
    link.noise = 1;
    power_on();
    set_timeout();
    standard_windows();
    wait_quiet("window setup");

    // Nothing leaves before InitFC
    for (int k = 0; k < 8; k++)
      write_full(window_base(0) + 64'(256 * k), 4);
    for (int k = 0; k < 4; k++)
      void'(read_request(window_base(2) + 64'(64 * k), 1));
    for (int k = 0; k < 20; k++)
      void'(completer.create(64, 1'b1, 1'b0, 16'h0777, 14'(k), 16'h0100));
    wait_fabric();
    wait_cycles(200);
    expect_counts(0, 0, 0, "before InitFC");
    if (completer.accepted != 16)
      fail($sformatf("credits: %0d neighbor headers accepted with no completion credits, expected 16",
                     completer.accepted));

    // UpdateFC before InitFC is ignored
    link.send_updatefc(FC_P, 8, 128);
    wait_cycles(100);
    expect_counts(0, 0, 0, "UpdateFC before InitFC");

    // InitFC2 for three posted writes, then an InitFC that is ignored
    link.send_initfc(FC_P, DLLP_INITFC2, 3, 48, 0, 0);
    wait_cycles(150);
    expect_counts(3, 0, 0, "InitFC of 3 posted headers");
    link.send_initfc(FC_P, DLLP_INITFC1, 50, 800, 0, 0);
    wait_cycles(100);
    expect_counts(3, 0, 0, "second InitFC");

    // Header limit, then data limit
    link.send_updatefc(FC_P, 5, 256);
    wait_cycles(100);
    expect_counts(5, 0, 0, "header limit 5");
    link.send_updatefc(FC_P, 50, 96);
    wait_cycles(100);
    expect_counts(6, 0, 0, "data limit 96");

    // Reads, with infinite NPD
    link.send_initfc(FC_NP, DLLP_INITFC1, 2, 0, 0, 0);
    wait_cycles(100);
    expect_counts(6, 2, 0, "InitFC of 2 read headers");

    // Infinite completion credits: no UpdateFC follows
    link.send_initfc(FC_CPL, DLLP_INITFC1, 0, 0, 0, 0);
    wait_cycles(300);
    expect_counts(6, 2, 20, "infinite completion credits");

    link.send_updatefc(FC_NP, 4, 0);
    link.send_updatefc(FC_P, 60, 2000);
    wait_quiet("credit return");
    expect_counts(8, 4, 20, "credits returned");

    // Link reset, then finite completion and read credits under random traffic
    link.init_hdr = '{0, 2, 4};
    link.init_data = '{0, 0, 32};
    link.hdr_scale = '{0, 0, 0};
    link.data_scale = '{0, 0, 0};
    link.auto_return = '{0, 1, 1};
    link.return_delay = 40;
    link.auto_init = 1;
    pulse_lrst(6, ACCESS_NONE, 0, 0);
    set_timeout();
    standard_windows();
    standard_traffic_windows();
    wait_quiet("setup after lrst_n");
    random_traffic(120, 30, 30, 4);
    wait_quiet("finite credits", 20000);
    check_status("credits");
    credit_wrap();
  endtask

  // Posted TLPs sent since lrst_n reach total and stay there
  task automatic expect_posted_total(longint total, string what);
    longint start;
    start = cycle;
    while (model.fc[FC_P].hdr_used < total && cycle - start < 2000)
      @(posedge lclk);
    wait_cycles(200);
    if (model.fc[FC_P].hdr_used != total)
      fail($sformatf("credit wrap, %s: %0d posted TLPs sent, expected %0d", what, model.fc[FC_P].hdr_used, total));
  endtask

  // Limits and consumed counts pass the wrap of the DLLP fields: posted at
  // scale 1 (8 and 12 bits), read headers at scale 4 (10 bits), completion
  // headers at scale 1 and completion data at scale 4 (8 and 14 bits)
  task automatic credit_wrap();
    int made;
    int reads;
    link.init_hdr = '{100, 200, 100};
    link.init_data = '{1600, 0, 3000};
    link.hdr_scale = '{1, 2, 0};
    link.data_scale = '{1, 0, 2};
    link.auto_return = '{0, 1, 1};
    link.return_delay = 40;
    link.auto_init = 1;
    pulse_lrst(6, ACCESS_NONE, 0, 0);
    set_timeout();
    standard_windows();
    wait_quiet("setup before the credit wrap");

    // Posted limits step up to 256 headers and 4,096 data credits, where both fields read 0, and past it
    for (int k = 0; k < 260; k++)
      write_full(window_base(0) + 64'(256 * k), 4);
    expect_posted_total(100, "InitFC of 100/1600");
    link.send_updatefc(FC_P, 200, 3200);
    expect_posted_total(200, "limit 200/3200");
    link.send_updatefc(FC_P, 256, 4096);
    expect_posted_total(256, "limit 256/4096, both fields 0");
    link.send_updatefc(FC_P, 258, 4128);
    expect_posted_total(258, "limit 258/4128");
    link.send_updatefc(FC_P, 259, 4136);
    expect_posted_total(258, "limit 259/4136, eight data credits short");
    link.send_updatefc(FC_P, 259, 4144);
    expect_posted_total(259, "limit 259/4144");
    link.send_updatefc(FC_P, 359, 5744);
    expect_posted_total(260, "limit 359/5744");

    // Every type wraps under load with the partner returning credits. The
    // read headers and completion data keep more than half of a narrower field available.
    link.auto_return[FC_P] = 1;
    made = 0;
    reads = 0;
    while (made < 1100 || reads < 1100) begin
      if (made < 1100 && completer.pending.size() < 4) begin
        void'(completer.create(256, 1'($urandom), 1'b0, 16'h0777, 14'(made), 16'h0100));
        made++;
      end
      if (reads < 1100 && fabric_q.size() < 8) begin
        void'(read_request(window_base(5) + 64'(64 * reads), 1));
        if (reads % 4 == 0)
          write_full(window_base(0) + 64'h8_0000 + 64'(256 * reads), 4);
        reads++;
      end
      @(posedge lclk);
    end
    wait_quiet("credit wrap", 20000);
    if (model.fc[FC_P].hdr_used < 512 || model.fc[FC_P].data_used < 8192 || model.fc[FC_NP].hdr_used < 1024 ||
        model.fc[FC_CPL].hdr_used < 1024 || model.fc[FC_CPL].data_used < 16384)
      fail($sformatf("testbench: credit wrap stopped short at %0d/%0d posted, %0d read, %0d/%0d completion credits",
                     model.fc[FC_P].hdr_used, model.fc[FC_P].data_used, model.fc[FC_NP].hdr_used,
                     model.fc[FC_CPL].hdr_used, model.fc[FC_CPL].data_used));
    check_status("credit wrap");
  endtask

  // ================================================================
  // Test: 2,048 reads outstanding
  // ================================================================

  task automatic test_reads2048();
    read_c     first;
    read_c     extra;
    read_c     later;
    read_c     reads[$];
    read_c     swap;
    rx_tlp_c   late;
    bit [15:0] ids[$];
    bit [15:0] id;
    int        pick;
    longint    start;
    watchdog = 40000;
    link.init_hdr[FC_NP] = 64;
    link.init_data[FC_NP] = 0;
    link.auto_return[FC_NP] = 1;
    link.split_max = 64;
    link.respond_mode = RESPOND_HOLD;
    power_on();
    set_timeout();
    program_window(0, window_base(0), 64'h100_0000, 64'h0000_0020_0000_0000, window_attr(16'h0A00, 0, 0, 0));
    wait_quiet("window setup");

    // 2,048 reads, tags handed out fresh in order
    for (int k = 0; k < 2048; k++)
      ids.push_back(read_request(window_base(0) + 64'(64 * k), ((k % 16) == 5) ? 4 : 1));
    id = read_request(window_base(0) + 64'h10_0000, 1);
    start = cycle;
    while (link.held.size() < 2048 && cycle - start < 12000)
      @(posedge lclk);
    wait_cycles(200);
    get_read(id, extra);
    if (link.held.size() != 2048 || extra.issued)
      fail($sformatf("reads2048: %0d reads outstanding, the 2049th sent %0d", link.held.size(), extra.issued));
    get_read(ids[0], first);

    // Answer all but the first, out of order
    link.respond_mode = RESPOND_AUTO;
    link.drop_held(first);
    reads = link.held;
    for (int i = reads.size() - 1; i > 0; i--) begin
      pick = $urandom_range(i);
      swap = reads[i];
      reads[i] = reads[pick];
      reads[pick] = swap;
    end
    foreach (reads[i])
      link.answer_now(reads[i]);
    start = cycle;
    while (model.reads_open > 1 && cycle - start < 12000)
      @(posedge lclk);
    if (model.reads_open != 1)
      fail($sformatf("reads2048: %0d reads open after the answers, expected 1", model.reads_open));

    // A second full set in the next timeout epoch takes every free tag
    while (cycle < timeout_cycle + 8192 + 500)
      @(posedge lclk);
    link.respond_mode = RESPOND_HOLD;
    ids.delete();
    for (int k = 0; k < 2047; k++)
      ids.push_back(read_request(window_base(0) + 64'h20_0000 + 64'(64 * k), 1));
    id = read_request(window_base(0) + 64'h40_0000, 1);
    start = cycle;
    while (link.held.size() < 2047 && cycle - start < 12000)
      @(posedge lclk);
    get_read(id, later);

    // The first read times out and its index returns with the next generation.
    // Seven more releases fill the free-list word that holds it, since tags in
    // a partly filled word are not handed out.
    wait_done(first, 16000, "reads2048 timeout");
    if (!first.done_error)
      fail("reads2048: the unanswered read ended without rsp_error");
    reads = link.held;
    for (int i = 0; i < 7 && i < reads.size(); i++)
      link.answer_now(reads[i]);
    wait_held(later, 2000);
    if (later.tag != {3'd1, first.tag[10:0]})
      fail($sformatf("reads2048: read after the timeout took tag %04x, expected %04x", later.tag,
                     {3'd1, first.tag[10:0]}));

    // A late completion of the timed-out read is dropped by its generation
    late = link.stale_completion(first.rid, first.tag, 64, 64);
    link.queue_tlp(late);
    wait_cycles(100);
    if (later.done)
      fail("reads2048: the late completion of the timed-out read answered the read that reused its tag");
    link.answer_now(later);
    wait_done(later, 500, "reads2048 reused tag");
    link.respond_mode = RESPOND_AUTO;
    reads = link.held;
    foreach (reads[i])
      link.answer_now(reads[i]);
    check_status("reads2048");
  endtask

  // ================================================================
  // Test: windows
  // ================================================================

  task automatic test_windows();
    watchdog = 14000;
    fabric_noise = 1;
    completer.noise = 1;
    link.noise = 1;
    link.gap_percent = 10;
    link.error_percent = 5;
    link.init_hdr = '{32, 32, 32};
    link.init_data = '{1024, 0, 1024};
    link.auto_return = '{1, 1, 1};
    power_on();
    set_timeout();

    // Overlaps, a 4 KB window, high addresses and a disabled window
    program_window(0, 64'h1000_0000, 64'h10_0000, 64'h0000_0001_0000_0000, window_attr(16'h0100, 0, 0, 0));
    program_window(1, 64'h1010_0000, 64'h1_0000, 64'h0000_0002_0000_0000, window_attr(16'h0101, 1, 1, 0));
    program_window(2, 64'h2000_0000, 64'h4_0000, 64'h0000_0003_0000_0000, window_attr(16'h0102, 7, 0, 1));
    program_window(3, 64'h3000_0000, 64'h1000, 64'h0000_0004_0000_0000, window_attr(16'h0103, 3, 1, 1));
    program_window(4, 64'h1008_0000, 64'h10_0000, 64'h0000_0005_0000_0000, window_attr(16'h0104, 4, 0, 0));
    program_window(5, 64'hFFFF_FFFF_FF00_0000, 64'h10_0000, 64'h0000_0006_0000_0000, window_attr(16'h0105, 5, 0, 0));
    program_window(6, 64'h4000_0000, 64'h2_0000, 64'hFFFF_FFFF_FFFE_0000, window_attr(16'h0106, 6, 1, 0));
    program_window(7, 64'h5000_0000, 64'h2_0000, 64'h0000_0007_0000_0000, window_attr(16'h0107, 7, 0, 1, 0));
    cfg_write(12'h0F8, 64'hFFFF_FFFF_FFFF_FFFF, 8'h0C);
    cfg_write(REG_STATUS, 64'hFFFF_FFFF_FFFF_FFFF);
    cfg_write(12'h200, 64'h1234);
    read_registers(1);
    wait_quiet("window setup");

    traffic_base = '{64'h1000_0000, 64'h1010_0000, 64'h2000_0000, 64'h3000_0000, 64'h1008_0000,
                     64'hFFFF_FFFF_FF00_0000, 64'h4000_0000, 64'h5000_0000, 64'h6000_0000};
    traffic_size = '{64'h10_0000, 64'h1_0000, 64'h4_0000, 64'h1000, 64'h10_0000, 64'h10_0000, 64'h1_0000,
                     64'h2_0000, 64'h1_0000};
    random_traffic(250, 40, 45);
    wait_cycles(600);

    // Reprogram while requests are in flight
    cfg_write(12'h050, 64'h0000_0003_8000_0000);
    cfg_write(12'h078, window_attr(16'h0203, 5, 0, 1));
    cfg_write(12'h018, window_attr(16'h0100, 0, 0, 0, 0));
    cfg_write(12'h028, 64'h8000);
    cfg_write(12'h0F8, window_attr(16'h0107, 7, 1, 1), 8'h0F);
    cfg_write(12'h0FB, 64'h8000_0000, 8'hF0);
    cfg_write(REG_CONTROL, 64'd1);
    read_registers(0);
    random_traffic(250, 40, 45);
    wait_cycles(400);
    cfg_write(REG_CONTROL, 64'd4);
    cfg_write(12'h000, 64'h1000_0000);
    cfg_write(12'h018, window_attr(16'h0110, 2, 1, 1));
    random_traffic(150, 40, 45, 32);
    wait_quiet("windows traffic", 20000);
    read_registers(1);
    check_status("windows");
  endtask

  // ================================================================
  // Test: resets
  // ================================================================

  task automatic lane_reset_with_probe(int lane, int hold, bit [63:0] addr);
    read_c read;
    held_read(addr, 2, read);
    wait_held(read, 3000);
    if (read.waived)
      return;

    // The first flit after the reset carries this read's completion
    read.policy = POLICY_SUSPECT_DATA;
    read.expect_mask = read.all_beats();
    link.drop_held(read);
    link.resume_queue.push_back(link.completion(read, 0, read.len, STATUS_SC, 1));
    link.lane_reset(lane, hold);
    wait_done(read, 3000, $sformatf("RX lane %0d reset", lane));
  endtask

  // The RX lanes are placed at phase0 and phase1, with an lclk edge between
  // their elastic buffer writes, so the lane that is not reset reaches the
  // receiver a cycle after the other. Its start of the lost flit is then
  // still alone when the reset lane presents the start of the resumed flit.
  task automatic skewed_lane_reset(int lane, real phase0, real phase1, bit [63:0] addr);
    read_c reads[$];
    read_c read;
    string what;
    what = $sformatf("RX lane %0d reset at phases %0.2f/%0.2f", lane, phase0, phase1);
    wait_quiet(what);
    link.shift_phase(0, phase0 - link.phase[0]);
    link.shift_phase(1, phase1 - link.phase[1]);
    wait_cycles(8);

    // Reads answered only after the resume
    for (int k = 0; k < 12; k++) begin
      held_read(addr + 64'(4096 * k), 1 + k % 4, read);
      reads.push_back(read);
    end
    foreach (reads[k])
      wait_held(reads[k], 3000);

    // Writes and neighbor completions keep the lanes busy with UpdateFC
    // flits. Reads are left out, because one lost in the reset would hold
    // the run until its completion timeout.
    random_traffic(100, 60, 0);
    wait_cycles(150);

    // Completions of the held reads fill the resumed flit and the flits behind it
    foreach (reads[k]) begin
      reads[k].policy = POLICY_SUSPECT_DATA;
      reads[k].expect_mask = reads[k].all_beats();
      link.drop_held(reads[k]);
      link.resume_queue.push_back(link.completion(reads[k], 0, reads[k].len, STATUS_SC, 1));
    end
    link.lane_reset(lane, 4);

    // The limit lies far below the completion timeout, so a lost completion fails here
    wait_reads(reads, 2000, what);
  endtask

  // Both clocks of the lclk mux are low a quarter period after a scan_ck fall
  task automatic scan_low();
    @(negedge scan_ck);
    #(period_ns / 4.0);
  endtask

  function automatic void expect_held(string what);
    if (req_ready || cpl_hdr_ready || rsp_valid || cpl_grant_valid || tx0_ctrl[0] || tx1_ctrl[0])
      fail($sformatf("test mode, %s: req_ready %0d, cpl_hdr_ready %0d, rsp_valid %0d, cpl_grant_valid %0d, TX ctrl[0] %0d/%0d",
                     what, req_ready, cpl_hdr_ready, rsp_valid, cpl_grant_valid, tx0_ctrl[0], tx1_ctrl[0]));
  endfunction

  // The release edge in test mode is not given, so the functional three edges are the limit
  task automatic expect_released(string what);
    int edges;
    edges = 0;
    while (!(req_ready && cpl_hdr_ready) && edges < 3) begin
      scan_low();
      edges++;
    end
    for (int k = 0; k < 4; k++) begin
      if (!req_ready || !cpl_hdr_ready || rsp_valid || cpl_grant_valid)
        fail($sformatf("test mode, %s: req_ready %0d, cpl_hdr_ready %0d, rsp_valid %0d, cpl_grant_valid %0d at scan_ck edge %0d",
                       what, req_ready, cpl_hdr_ready, rsp_valid, cpl_grant_valid, edges));
      scan_low();
      edges++;
    end
  endtask

  // test_mode with scan_en at 0: scan_ck clocks every domain and the reset
  // pins act directly. The models run on lclk, so they are idle meanwhile.
  task automatic test_mode_resets();
    monitors_on = 0;
    completer.active = 0;
    link.auto_init = 0;
    @(negedge lclk);
    lrst_n = 0;
    link.hold_lanes();
    fabric_flush = 1;
    wait_cycles(4);
    model.clear_all();
    completer.flush();

    // Into test mode inside the reset
    scan_low();
    link.tx_watch = 0;
    completer.reset_watch = 0;
    scan_en = 0;
    test_mode = 1;
    repeat (3)
      scan_low();
    expect_held("every reset pin low");

    // Pins released together
    lrst_n = 1;
    link.release_lanes();
    expect_released("every reset pin released");

    // lrst_n alone, away from the scan_ck edges
    lrst_n = 0;
    #(period_ns / 10.0);
    if (req_ready || cpl_hdr_ready)
      fail($sformatf("test mode: req_ready %0d, cpl_hdr_ready %0d just after lrst_n fell", req_ready, cpl_hdr_ready));
    for (int k = 0; k < 4; k++) begin
      scan_low();
      if (k >= 2)
        expect_held("lrst_n low");
      else if (req_ready || cpl_hdr_ready)
        fail($sformatf("test mode: req_ready %0d, cpl_hdr_ready %0d while lrst_n is low", req_ready, cpl_hdr_ready));
    end
    lrst_n = 1;
    expect_released("lrst_n released");

    // Back to lclk through a full reset
    lrst_n = 0;
    link.hold_lanes();
    scan_low();
    test_mode = 0;
    wait_cycles(4);
    link.tx_watch = 1;
    completer.reset_watch = 1;
    link.auto_init = 1;
    power_on();
  endtask

  task automatic test_resets();
    watchdog = 40000;
    fabric_noise = 1;
    completer.noise = 1;
    link.noise = 1;
    link.error_percent = 3;
    link.init_hdr = '{32, 32, 32};
    link.init_data = '{1024, 0, 1024};
    link.auto_return = '{1, 1, 1};
    power_on();
    set_timeout();
    standard_windows();
    standard_traffic_windows();
    wait_quiet("window setup");

    // lrst_n in mid-traffic, a read held into the first cycle
    random_traffic(150, 40, 40);
    wait_cycles(400);
    pulse_lrst(6, ACCESS_READ, window_base(0), 0);
    set_timeout();
    standard_windows();
    wait_quiet("after the first lrst_n");

    // lrst_n again, a configuration write held into the first cycle
    random_traffic(150, 40, 40);
    wait_cycles(300);
    pulse_lrst(9, ACCESS_CONFIG, 64'h0000_0000_0000_0108, 64'd8192);
    timeout_cycle = cycle;
    void'(cfg_read(REG_TIMEOUT));
    standard_windows();
    wait_quiet("after the second lrst_n");

    // Each RX lane alone in mid-traffic
    random_traffic(200, 30, 50);
    wait_cycles(300);
    lane_reset_with_probe(0, 8, window_base(5) + 64'h4_0000);
    wait_cycles(200);
    random_traffic(200, 30, 50);
    wait_cycles(300);
    lane_reset_with_probe(1, 3, window_base(6) + 64'h4_0000);

    // Lane 1 alone, with both lanes idle after its release
    for (int k = 0; k < 4; k++) begin
      wait_quiet("lane 1 reset with idle lanes");
      link.resume_gap = 6 + 2 * k;
      lane_reset_with_probe(1, 3 + k, window_base(6) + 64'h5_0000 + 64'(4096 * k));
      link.resume_gap = 0;
    end

    // Each leading lane alone, the other one lclk cycle behind
    skewed_lane_reset(0, 0.95, 1.05, window_base(7) + 64'h4_0000);
    skewed_lane_reset(1, 2.05, 1.95, window_base(7) + 64'h6_0000);
    random_traffic(100, 30, 50);
    wait_quiet("lane resets", 30000);
    check_status("resets");

    // Test mode, then functional traffic again
    test_mode_resets();
    set_timeout();
    standard_windows();
    random_traffic(60, 40, 40);
    wait_quiet("after test mode");
    check_status("after test mode");
  endtask

  // ================================================================
  // Test: RX phases
  // ================================================================

  task automatic test_rxphase();
    real step0[8] = '{0.00, 0.30, 0.00, 0.45, 0.20, 0.70, 0.00, 0.37};
    real step1[8] = '{0.00, 0.00, 0.60, 0.10, 0.20, 0.00, 0.85, 0.13};
    int  latency;
    int  worst;
    watchdog = 16000;
    fabric_noise = 1;
    completer.noise = 1;
    link.noise = 1;
    link.gap_percent = 15;
    link.error_percent = 3;
    power_on();
    set_timeout();
    standard_windows();
    standard_traffic_windows();
    wait_quiet("window setup");
    worst = 0;
    for (int step = 0; step < 8; step++) begin
      link.shift_phase(0, step0[step]);
      link.shift_phase(1, step1[step]);
      wait_cycles(4);
      random_traffic(40, 20, 70);
      wait_quiet($sformatf("RX phase %0.2f/%0.2f", link.phase[0], link.phase[1]), 8000);
      completion_probe(window_base(0) + 64'(64 * step), latency);
      if (latency > worst)
        worst = latency;
      if (latency > 12)
        fail($sformatf("completion latency %0d cycles at RX phases %0.2f/%0.2f, limit 12", latency,
                       link.phase[0], link.phase[1]));
    end
    $display("FIGURE completion_latency_cycles %0d", worst);
    check_status("rxphase");
  endtask

  // ================================================================
  // Test: design review cases
  // ================================================================

  // The partner returns posted credits in steps of at most half the DLLP
  // field (8 header and 12 data bits at scale 1), up to the field's largest value
  bit posted_top_up = 0;

  always @(posedge lclk) begin
    longint hdr;
    longint data;
    if (posted_top_up && cycle % 64 == 0) begin
      hdr = model.fc[FC_P].hdr_used + 127;
      data = model.fc[FC_P].data_used + 2047;
      if (hdr > 255)
        hdr = 255;
      if (data > 4095)
        data = 4095;
      if (hdr != link.advertised_hdr[FC_P] || data != link.advertised_data[FC_P])
        link.send_updatefc(FC_P, hdr, data);
    end
  end

  task automatic review_ordering();
    read_c read_shared;
    read_c read_own;
    read_c read_other;
    read_c read_floor;
    write_full(window_base(0), 4);
    wait_quiet("R2 credits");
    write_full(window_base(1) + 64'h400, 1);
    write_full(window_base(2) + 64'h400, 1);
    wait_cycles(20);
    get_read(read_request(window_base(0) + 64'h400, 1), read_shared);
    get_read(read_request(window_base(2) + 64'h800, 1), read_own);
    get_read(read_request(window_base(4) + 64'h800, 1), read_other);
    wait_cycles(20);
    cfg_write(12'h0B8, window_attr(16'h0501, 5, 0, 1));
    get_read(read_request(window_base(5) + 64'h400, 1), read_floor);
    wait_cycles(200);
    if (read_shared.issued)
      fail("R2: an IDO read passed a write of the same requester ID from another window");
    if (read_floor.issued)
      fail("R2: an IDO read passed a write queued before the requester ID change");
    if (read_own.issued)
      fail("R2: an IDO read passed a write of its own requester ID");
    if (!read_other.issued)
      fail("R2: an IDO read of another requester ID did not pass the waiting writes");
    posted_top_up = 1;
    wait_quiet("R2 release");
  endtask

  task automatic review_boundaries();
    read_c read;
    bit [63:0] be[$];

    // R3: 4 KB crossings and Max_Read_Request_Size
    void'(read_request(window_base(0) + 64'h1FC0, 2));
    void'(read_request(window_base(0) + 64'h2000, 9));
    void'(read_request(window_base(0) + 64'h2000, 0));
    void'(read_request(window_base(0) + 64'h2E00, 8));
    write_full(window_base(0) + 64'h3F40, 4);
    cfg_write(REG_CONTROL, 64'd5);
    get_read(read_request(window_base(0) + 64'h5000, 64), read);
    void'(read_request(window_base(0) + 64'h6040, 64));
    wait_quiet("R3");
    cfg_write(REG_CONTROL, 64'd2);

    // Byte-enable gaps
    be = '{64'h0000_0000_0000_F00F};
    write_packet(window_base(0) + 64'h7000, be);
    be = '{64'h0000_0000_0000_0006};
    write_packet(window_base(0) + 64'h7040, be);
    be = '{64'h0000_0000_0000_03FC};
    write_packet(window_base(0) + 64'h7080, be);
    be = '{'1, '1, '0, 64'hFFFF_FFFF_0000_0000};
    write_packet(window_base(0) + 64'h7100, be);
    be = '{'0, '0};
    write_packet(window_base(0) + 64'h7200, be);
    for (int k = 0; k < 12; k++)
      write_random(window_base(0) + 64'h8000 + 64'(256 * k), $urandom_range(4, 1));
    wait_quiet("byte enables");
  endtask

  task automatic review_tags();
    read_c   done_read;
    read_c   waiting;

    // R5: a repeated tag, an unknown tag and another generation are dropped
    get_read(read_request(window_base(0) + 64'h9000, 1), done_read);
    wait_done(done_read, 2000, "R5");
    link.queue_tlp(link.stale_completion(done_read.rid, done_read.tag, 64, 64));
    link.queue_tlp(link.stale_completion(16'h0100, 14'h07FF, 64, 64));
    held_read(window_base(0) + 64'h9040, 1, waiting);
    wait_held(waiting, 2000);
    link.queue_tlp(link.stale_completion(waiting.rid, waiting.tag ^ 14'h0800, 64, 64));
    link.queue_tlp(link.stale_completion(waiting.rid, waiting.tag ^ 14'h3800, 0, 64));
    wait_quiet_rx();
    if (waiting.done)
      fail("R5: a completion of another generation answered an outstanding read");
    link.answer_now(waiting);
    wait_quiet("R5");
  endtask

  // A NOP in the last DW of a beat is no completion, so the next beat's
  // DW0 is never read as its error tag, even when it holds a live tag
  task automatic review_nop_tag();
    read_c   waiting;
    rx_tlp_c item;
    held_read(window_base(0) + 64'h9080, 1, waiting);
    wait_held(waiting, 2000);
    wait_quiet_rx();
    item = link.nop_dwords(16);
    item.flit_start = 1;
    link.queue_tlp(item);
    item = link.nop_dwords(1);
    item.bytes[2] = {2'b00, waiting.tag[13:8]};
    item.bytes[3] = waiting.tag[7:0];
    link.queue_tlp(item);
    wait_quiet_rx();
    if (waiting.done)
      fail("a NOP in the last DW of a beat made the next DW an error tag");
    link.answer_now(waiting);
    wait_quiet("NOP before a tag");
  endtask

  task automatic review_neighbor();
    // R1 and R7: neighbor completions among back-to-back writes, infinite completion credits
    for (int k = 0; k < 32; k++) begin
      write_full(window_base(3) + 64'(256 * k), 4);
      void'(completer.create(4 * $urandom_range(64, 1), 1'($urandom), 1'b0, 16'h0777, 14'(100 + k), 16'h0100,
                             STATUS_SC, $urandom_range(7)));
      if (k % 4 == 0)
        void'(read_request(window_base(2) + 64'h1_0000 + 64'(64 * k), 2));
    end
    wait_quiet("R1", 6000);
  endtask

  // R6: an RX lane reset drops the flit that starts a 268-byte completion
  task automatic review_lane_reset();
    read_c   read_a;
    read_c   read_b;
    read_c   read_c_;
    rx_tlp_c first_part;
    held_read(window_base(2) + 64'h2_0000, 4, read_a);
    held_read(window_base(2) + 64'h2_1000, 8, read_b);
    held_read(window_base(2) + 64'h2_2000, 1, read_c_);
    wait_held(read_a, 2000);
    wait_held(read_b, 2000);
    wait_held(read_c_, 2000);
    wait_quiet_rx();
    link.gap_percent = 0;
    read_a.policy = POLICY_SUSPECT_DATA;
    read_a.expect_mask = read_a.all_beats();
    read_b.policy = POLICY_SUSPECT_DATA;
    read_b.expect_mask = 64'hF0;
    read_c_.policy = POLICY_SUSPECT_DATA;
    read_c_.expect_mask = read_c_.all_beats();
    link.drop_held(read_a);
    link.drop_held(read_b);
    link.drop_held(read_c_);
    first_part = link.completion(read_b, 0, 256, STATUS_SC, 0);
    first_part.flit_start = 1;
    first_part.reset_lane = 0;
    first_part.reset_hold = 0;
    link.queue_tlp(first_part);
    link.queue_tlp(link.completion(read_a, 0, 256, STATUS_SC, 1));
    link.queue_tlp(link.completion(read_b, 256, 256, STATUS_SC, 1));
    link.queue_tlp(link.completion(read_c_, 0, 64, STATUS_SC, 1));
    wait_done(read_a, 400, "R6 268-byte completion after the skip");
    wait_done(read_b, 400, "R6 512-byte read");
    wait_done(read_c_, 400, "R6 64-byte read");
    wait_quiet("R6", 4000);
  endtask

  // Twelve-byte completions packed at DW phases 0, 1 and 2
  task automatic review_error_phases();
    read_c   reads[$];
    read_c   read;
    rx_tlp_c item;
    int      status;
    for (int phase = 0; phase < 3; phase++) begin
      reads.delete();
      for (int k = 0; k < 19; k++) begin
        held_read(window_base(3) + 64'h2_0000 + 64'(4096 * phase + 64 * k), 1, read);
        reads.push_back(read);
      end
      foreach (reads[k])
        wait_held(reads[k], 2000);
      wait_quiet_rx();
      if (phase > 0) begin
        item = link.nop_dwords(phase);
        item.flit_start = 1;
        link.queue_tlp(item);
      end
      foreach (reads[k]) begin
        reads[k].policy = POLICY_PROMPT;
        link.drop_held(reads[k]);
        status = (k % 3 == 0) ? STATUS_UR : (k % 3 == 1) ? STATUS_CA : STATUS_CRS;
        item = link.completion(reads[k], 0, 0, status, 1);
        item.flit_start = (phase == 0 && k == 0);
        link.queue_tlp(item);
      end
      foreach (reads[k])
        wait_done(reads[k], 300, $sformatf("12-byte completions at DW phase %0d", phase));
    end
  endtask

  // R24: two full flits of dataless completions, each for its own outstanding read
  task automatic review_error_burst();
    read_c   reads[$];
    read_c   read;
    read_c   status_read;
    rx_tlp_c item;
    for (int k = 0; k < 40; k++) begin
      held_read(window_base(3) + 64'h3_0000 + 64'(64 * k), 1, read);
      reads.push_back(read);
    end
    foreach (reads[k])
      wait_held(reads[k], 2000);
    wait_quiet_rx();

    // The first completion starts two DWs before the end of a NOP flit, so
    // all 40 end in the eight beats of the two flits after it
    item = link.nop_dwords(FLIT_TLP_DWS - 2);
    item.flit_start = 1;
    link.queue_tlp(item);
    foreach (reads[k]) begin
      reads[k].policy = POLICY_PROMPT;
      link.drop_held(reads[k]);
      link.queue_tlp(link.completion(reads[k], 0, 0, (k % 2 == 0) ? STATUS_UR : STATUS_CA, 1));
    end
    wait_reads(reads, 300, "R24 error burst");

    // Error queue drop count
    model.status_mask = ~64'hFFFF_0000;
    get_read(cfg_read(REG_STATUS), status_read);
    wait_done(status_read, 200, "R24 STATUS read");
    model.status_mask = '1;
    if (status_read.done && status_read.cfg_got[31:16] != 16'd0)
      fail($sformatf("R24: STATUS[31:16] is %0d after two flits of dataless completions, expected 0",
                     status_read.cfg_got[31:16]));
  endtask

  // R4: a flood of dataless completions, those the error queue drops end by timeout
  task automatic review_flood();
    read_c reads[$];
    read_c errors[$];
    read_c data[$];
    read_c read;
    int    used;
    for (int k = 0; k < 220; k++) begin
      held_read(window_base(4) + 64'h3_0000 + 64'(64 * k), 1, read);
      reads.push_back(read);
    end
    for (int k = 0; k < 200; k++) begin
      held_read(window_base(4) + 64'h5_0000 + 64'(64 * k), 1, read);
      errors.push_back(read);
    end
    for (int k = 0; k < 48; k++) begin
      held_read(window_base(4) + 64'h6_0000 + 64'(64 * k), 1, read);
      data.push_back(read);
    end
    foreach (reads[k])
      wait_held(reads[k], 3000);
    foreach (errors[k])
      wait_held(errors[k], 3000);
    foreach (data[k])
      wait_held(data[k], 3000);
    wait_quiet_rx();
    foreach (reads[k]) begin
      link.drop_held(reads[k]);
      link.queue_tlp(link.completion(reads[k], 0, 0, (k % 2 == 0) ? STATUS_UR : STATUS_CA, 1));
    end
    wait_quiet_rx();

    // One to six dataless completions between 64-byte ones, whose lookups
    // hold the full error queue, and whose payload beats carry few or no
    // dataless completions
    used = 0;
    foreach (data[k]) begin
      for (int n = $urandom_range(6, 1); n > 0 && used < errors.size(); n--) begin
        link.drop_held(errors[used]);
        link.queue_tlp(link.completion(errors[used], 0, 0, (used % 2 == 0) ? STATUS_CA : STATUS_UR, 1));
        used++;
      end
      link.drop_held(data[k]);
      link.queue_tlp(link.completion(data[k], 0, 64, STATUS_SC, 1));
    end
    for (; used < errors.size(); used++) begin
      link.drop_held(errors[used]);
      link.queue_tlp(link.completion(errors[used], 0, 0, STATUS_UR, 1));
    end
    wait_quiet_rx();

    // Meanwhile the free list stays consistent for new reads
    for (int k = 0; k < 64; k++)
      void'(read_request(window_base(4) + 64'h4_0000 + 64'(128 * k), 2));
    wait_quiet("R4 flood", 26000);
  endtask

  task automatic test_review();
    watchdog = 36000;
    fabric_noise = 1;
    completer.noise = 1;
    link.noise = 1;
    link.init_hdr = '{1, 0, 0};
    link.init_data = '{16, 0, 0};
    link.hdr_scale = '{0, 0, 0};
    link.data_scale = '{0, 0, 0};
    power_on();
    set_timeout();
    standard_windows();
    cfg_write(12'h018, window_attr(16'h0100, 0, 0, 1));
    cfg_write(12'h038, window_attr(16'h0100, 1, 0, 0));
    wait_quiet("window setup");
    review_ordering();
    review_boundaries();
    review_tags();
    review_nop_tag();
    review_neighbor();
    review_lane_reset();
    review_error_phases();
    review_error_burst();
    review_flood();
    check_status("review");
  endtask

  // ================================================================
  // Helpers of the tag, timeout and credit tests
  // ================================================================

  task automatic wait_until(longint when);
    while (cycle < when)
      @(posedge lclk);
  endtask

  task automatic wait_reads(read_c reads[$], int limit, string what);
    longint start;
    start = cycle;
    foreach (reads[k]) begin
      while (!reads[k].done && !reads[k].waived && cycle - start <= limit)
        @(posedge lclk);
      if (!reads[k].done && !reads[k].waived) begin
        fail($sformatf("%s: read %04x got no final response within %0d cycles", what, reads[k].id, limit));
        model.waive_read(reads[k]);
      end
    end
  endtask

  task automatic wait_cpl_issued(ncpl_c completion, int limit, string what);
    longint start;
    start = cycle;
    while (!completion.issued) begin
      @(posedge lclk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: neighbor completion of tag %0d not sent within %0d cycles", what, completion.tag, limit));
        completion.waived = 1;
        return;
      end
    end
  endtask

  function automatic void expect_issue(bit sent, bit expected, string what);
    string outcome;
    outcome = expected ? "was not sent" : "was sent";
    if (sent != expected)
      fail($sformatf("%s %s", what, outcome));
  endfunction

  task automatic wait_posted_sent(int limit, string what);
    longint start;
    start = cycle;
    while (fabric_q.size() > 0 || model.in_packet || model.posted_q.size() > 0) begin
      @(posedge lclk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d posted TLPs not sent within %0d cycles", what, model.posted_q.size(), limit));
        return;
      end
    end
  endtask

  // Dataless completions of a tag, one header in every RX beat
  function automatic void cpl_per_beat(bit [15:0] rid, bit [13:0] tag, int count);
    rx_tlp_c item;
    for (int n = 0; n < count; n++) begin
      item = link.stale_completion(rid, tag, 0, 4);
      for (int i = 0; i < ((n % 4 == 3) ? 32 : 52); i++)
        item.bytes.push_back(8'h00);
      item.flit_start = (n % 4 == 0);
      link.queue_tlp(item);
    end
  endfunction

  function automatic void cpld_back_to_back(bit [15:0] rid, bit [13:0] tag, int count);
    for (int n = 0; n < count; n++)
      link.queue_tlp(link.stale_completion(rid, tag, 64, 64));
  endfunction

  // ================================================================
  // Test: tag races
  // ================================================================

  // Grant a read on an index in the cycle in which the sweep reads it, then
  // grant one on a timed-out index while its late completions are looked up
  task automatic test_tagrace();
    bit [15:0] ids[$];
    read_c     by_index[2048];
    read_c     read;
    read_c     targets[$];
    read_c     expired[$];
    read_c     late;
    read_c     fresh;
    read_c     swap;
    read_c     first;
    read_c     last;
    real       slope;
    real       rate;
    int        target_index[$];
    int        count;
    longint    period;
    longint    start;
    longint    newest;
    longint    pass_base;
    longint    when;
    bit [13:0] reuse_tag;
    watchdog = 80000;
    link.split_max = 64;
    link.reorder = 0;
    link.respond_mode = RESPOND_HOLD;
    power_on();
    set_timeout();
    program_window(0, window_base(0), 64'h100_0000, 64'h0000_0030_0000_0000, window_attr(16'h0C00, 0, 0, 0));
    wait_quiet("window setup");
    period = model.timeout_period();

    // Every fresh tag held
    for (int k = 0; k < 2048; k++)
      ids.push_back(read_request(window_base(0) + 64'(64 * k), 1));
    start = cycle;
    while (link.held.size() < 2048 && cycle - start < 12000)
      @(posedge lclk);
    foreach (ids[k]) begin
      get_read(ids[k], read);
      if (read.issued)
        by_index[int'(read.tag[10:0])] = read;
    end
    for (int i = 0; i < 2048; i++)
      if (by_index[i] == null) begin
        fail($sformatf("tagrace: no read holds index %0d after 2,048 reads", i));
        break;
      end

    // Release the sweep targets first, so the free list hands them out next
    for (int k = 0; k < 64; k++)
      target_index.push_back(40 + 30 * k);
    foreach (target_index[k])
      if (by_index[target_index[k]] != null)
        link.answer_now(by_index[target_index[k]]);
    for (int i = 0; i < 2048; i++)
      if (by_index[i] != null && !(i >= 40 && (i - 40) % 30 == 0 && (i - 40) / 30 < 64))
        expired.push_back(by_index[i]);

    // The rest time out, and the last pass gives the sweep timing
    start = cycle;
    count = 0;
    while (count < expired.size() && cycle - start < 3 * period + 8192) begin
      wait_cycles(64);
      count = 0;
      foreach (expired[k])
        if (expired[k].done)
          count++;
    end
    if (count < expired.size())
      fail($sformatf("tagrace: %0d of %0d unanswered reads timed out", count, expired.size()));
    for (int k = 0; k < expired.size(); k++)
      if (!expired[k].done)
        model.waive_read(expired[k]);
    for (int i = 1; i < expired.size(); i++)
      for (int k = i; k > 0 && (expired[k].done_cycle < expired[k - 1].done_cycle ||
                                 (expired[k].done_cycle == expired[k - 1].done_cycle &&
                                  expired[k].tag[10:0] < expired[k - 1].tag[10:0])); k--) begin
        swap = expired[k];
        expired[k] = expired[k - 1];
        expired[k - 1] = swap;
      end
    newest = 0;
    foreach (expired[k])
      if (expired[k].done && expired[k].done_cycle > newest)
        newest = expired[k].done_cycle;
    first = null;
    last = null;
    foreach (expired[k])
      if (expired[k].done && expired[k].done_cycle > newest - 2 * period) begin
        if (first == null || expired[k].tag[10:0] < first.tag[10:0])
          first = expired[k];
        if (last == null || expired[k].tag[10:0] > last.tag[10:0])
          last = expired[k];
      end

    // Pass start plus response latency, from the lowest index of the last pass and the pass rate
    slope = 1.0;
    pass_base = newest;
    if (first != null && last != null && last.tag[10:0] > first.tag[10:0])
      slope = real'(last.done_cycle - first.done_cycle) / real'(last.tag[10:0] - first.tag[10:0]);
    if (slope < 1.0)
      slope = 1.0;
    if (first != null)
      pass_base = first.done_cycle - longint'($rtoi(slope * real'(first.tag[10:0]) + 0.5));

    // Sweep race: target k is presented so that its grant meets the sweep on
    // its index at one of 32 consecutive offsets, which covers the unknown
    // grant and response latencies. The first half assumes a sweep of one
    // index a cycle, the second half the rate seen in the timeout pass.
    foreach (target_index[k]) begin
      rate = (k < 32) ? 1.0 : slope;
      when = pass_base + period + longint'($rtoi(rate * real'(target_index[k]))) + k - 12 + (k % 32 - 16);
      wait_until(when - 1);
      get_read(read_request(window_base(0) + 64'h40_0000 + 64'(64 * k), 1), read);
      targets.push_back(read);
    end
    foreach (targets[k]) begin
      wait_held(targets[k], 500);
      if (targets[k].issued && targets[k].tag != 14'(target_index[k]))
        fail($sformatf("tagrace: sweep race read %0d took tag %04x, expected %04x", k, targets[k].tag,
                       target_index[k]));
    end
    wait_cycles(2400);
    foreach (targets[k]) begin
      if (targets[k].done)
        fail($sformatf("tagrace: read %04x on index %0d ended before its completion was sent", targets[k].id,
                       target_index[k]));
      link.answer_now(targets[k]);
    end
    wait_reads(targets, 2000, "tagrace sweep race");

    // Late completions of a timed-out read while a new read takes its index
    for (int k = 0; k < 8 && k < expired.size(); k++) begin
      late = expired[k];
      reuse_tag = {late.tag[13:11] + 3'd1, late.tag[10:0]};
      count = (k % 2 == 0) ? 96 : 32;
      if (k % 2 == 0)
        cpl_per_beat(late.rid, late.tag, count);
      else
        cpld_back_to_back(late.rid, late.tag, count);
      start = cycle;
      while (link.stream.size() > count - 8 && cycle - start < 400)
        @(posedge lclk);
      wait_cycles((k % 2 == 0) ? 24 : 8);
      get_read(read_request(window_base(0) + 64'h80_0000 + 64'(64 * k), 1), fresh);
      wait_held(fresh, 500);
      if (fresh.issued && fresh.tag != reuse_tag)
        fail($sformatf("tagrace: read %0d after the timeouts took tag %04x, expected %04x", k, fresh.tag,
                       reuse_tag));
      wait_quiet_rx();
      if (fresh.done)
        fail($sformatf("tagrace: a late completion of tag %04x ended read %04x on tag %04x", late.tag, fresh.id,
                       fresh.tag));
      link.answer_now(fresh);
      wait_done(fresh, 1000, "tagrace late completion");
    end
    link.respond_mode = RESPOND_AUTO;
    check_status("tagrace");
    late_pass_bypass();
  endtask

  // A read granted while lookups hold the TAG port keeps its state word in
  // the write buffer. Once the pass is late it goes ahead of that write and
  // reaches the read's index first, where TAG still holds the word of a
  // read two epochs older.
  task automatic late_pass_bypass();
    bit [15:0] ids[$];
    bit [15:0] id;
    read_c     reads[$];
    read_c     probes[$];
    read_c     read;
    longint    period;
    longint    flood_end;
    longint    start;
    bit [63:0] status;
    link.respond_mode = RESPOND_HOLD;
    pulse_lrst(6, ACCESS_NONE, 0, 0);
    set_timeout();
    program_window(0, window_base(0), 64'h100_0000, 64'h0000_0030_0000_0000, window_attr(16'h0C00, 0, 0, 0));
    wait_quiet("late pass setup");
    period = model.timeout_period();

    // Every fresh tag in epoch 0, indices 2040 to 2047 released first so that they head the free list
    for (int k = 0; k < 2048; k++)
      ids.push_back(read_request(window_base(0) + 64'(64 * k), 1));
    start = cycle;
    while (link.held.size() < 2048 && cycle - start < 12000)
      @(posedge lclk);
    foreach (ids[k]) begin
      get_read(ids[k], read);
      reads.push_back(read);
    end
    foreach (reads[k])
      if (reads[k].issued && reads[k].tag[10:0] >= 11'd2040)
        link.answer_now(reads[k]);
    wait_cycles(200);
    foreach (reads[k])
      if (reads[k].issued && reads[k].tag[10:0] < 11'd2040)
        link.answer_now(reads[k]);
    wait_reads(reads, 8000, "late pass warm-up reads");

    // One lookup a cycle from before the second epoch step until past the
    // middle of the period after it. One read is granted in epoch 2 before
    // the middle and one after it.
    wait_until(timeout_cycle + period * 3 / 2);
    flood_end = timeout_cycle + period * 3 + 400;
    while (cycle < flood_end) begin
      if (link.stream.size() < 16)
        cpl_per_beat(16'h0C00, {3'd5, 11'd100}, 16);
      if ((probes.size() == 0 && cycle >= timeout_cycle + period * 11 / 5) ||
          (probes.size() == 1 && cycle >= flood_end - 300)) begin
        id = read_request(window_base(0) + 64'h20_0000 + 64'(64 * probes.size()), 1);
        link.hold_id[int'(id)] = 1;
        get_read(id, read);
        probes.push_back(read);
      end
      @(posedge lclk);
    end
    wait_quiet_rx();

    // The pass ends within 2,048 free port cycles, and neither read may time out in it
    foreach (probes[k])
      wait_held(probes[k], 6000);
    wait_cycles(2400);
    foreach (probes[k]) begin
      if (probes[k].done)
        fail($sformatf("late pass: read %04x on tag %04x ended before its completion was sent", probes[k].id,
                       probes[k].tag));
      link.answer_now(probes[k]);
      link.hold_id.delete(probes[k].id);
    end
    wait_reads(probes, 2000, "late pass reads");

    // The flood is dropped by tag or, when the error queue is full, for room
    model.status_mask = 64'hFFFF_FFFF_0000_0000;
    wait_quiet("late pass");
    id = cfg_read(REG_STATUS);
    wait_quiet("late pass STATUS");
    get_read(id, read);
    status = read.cfg_got;
    if (longint'(status[15:0]) + longint'(status[31:16]) != model.count_drop_tag + model.count_drop_full)
      fail($sformatf("late pass: STATUS %016x, drops %0d + %0d, expected %0d", status, status[15:0], status[31:16],
                     model.count_drop_tag + model.count_drop_full));
  endtask

  // ================================================================
  // Test: timeout under a busy TAG port
  // ================================================================

  // The header of the read's last completion ends a flit, and the link pauses
  // until that flit has passed the elastic buffers. The lane reset then comes
  // in the pause, so the resumed flit skips the payload, or on the next flit,
  // which it drops with the payload.
  task automatic lost_payload_read(int lane, int beats, bit in_pause, bit [63:0] addr, output read_c read);
    rx_tlp_c item;
    int      used;
    held_read(addr, beats, read);
    wait_held(read, 2000);
    if (read.waived)
      return;
    wait_quiet_rx();
    read.policy = POLICY_LOST_PAYLOAD;
    read.expect_mask = '0;
    link.drop_held(read);
    used = 0;
    if (beats > 1) begin
      item = link.completion(read, 0, 64 * (beats - 1), STATUS_SC, 0);
      item.flit_start = 1;
      link.queue_tlp(item);
      used = 3 + 16 * (beats - 1);
      read.expect_mask = (64'd1 << (beats - 1)) - 64'd1;
    end
    item = link.nop_dwords(FLIT_TLP_DWS - 3 - used);
    item.flit_start = (used == 0);
    link.queue_tlp(item);
    item = link.completion(read, 64 * (beats - 1), 64, STATUS_SC, 1);
    item.reset_lane = lane;
    item.reset_hold = 4;
    item.pause_after = in_pause ? 16 : 12;
    item.reset_in_pause = in_pause;
    link.queue_tlp(item);
    wait_quiet_rx();
    while (link.release_pending[0] || link.release_pending[1] || link.close_pending)
      @(posedge lclk);

    // NOP flits give the receiver further flit starts to resume at
    for (int k = 0; k < 3; k++) begin
      item = link.nop_dwords(FLIT_TLP_DWS);
      item.flit_start = 1;
      link.queue_tlp(item);
    end
    wait_quiet_rx();
  endtask

  task automatic test_timeout();
    read_c     lost[$];
    read_c     warm[$];
    read_c     read;
    read_c     probe;
    read_c     high;
    read_c     low;
    read_c     dropped[$];
    read_c     starved;
    read_c     slow[$];
    bit [15:0] ids[$];
    bit [15:0] id;
    bit [13:0] stale_tag;
    longint    period;
    longint    sent;
    longint    phase_end;
    longint    flood_end;
    longint    deadline;
    longint    drops;
    int        count;
    bit [63:0] status;
    watchdog = 100000;
    link.split_max = 64;
    link.reorder = 0;
    power_on();
    set_timeout();
    program_window(0, window_base(0), 64'h100_0000, 64'h0000_0031_0000_0000, window_attr(16'h0B00, 0, 0, 0));
    wait_quiet("window setup");
    period = model.timeout_period();

    // Lane reset between the header and the payload of a last completion
    lost_payload_read(0, 2, 1, window_base(0) + 64'h1000, read);
    lost.push_back(read);
    lost_payload_read(1, 1, 0, window_base(0) + 64'h2000, read);
    lost.push_back(read);
    lost_payload_read(1, 2, 0, window_base(0) + 64'h2800, read);
    lost.push_back(read);
    lost_payload_read(0, 1, 1, window_base(0) + 64'h2C00, read);
    lost.push_back(read);
    get_read(read_request(window_base(0) + 64'h3000, 2), probe);
    wait_done(probe, 2000, "timeout probe after the lane resets");

    // Push the fresh-tag counter to index 2040, beyond what a slowed sweep reaches in one period
    for (longint k = link.mrd_since_reset; k < 2040; k++)
      ids.push_back(read_request(window_base(0) + 64'h10_0000 + 64'(64 * k), 1));
    foreach (ids[k]) begin
      get_read(ids[k], read);
      warm.push_back(read);
    end
    wait_reads(warm, 12000, "timeout warm-up reads");

    // Seven reads whose error completions are spread over six flits of
    // dataless completions, so the error queue drops at least one of them.
    // Then a read on the last fresh index and one on the first free index,
    // both with their completions lost.
    for (int k = 0; k < 7; k++) begin
      held_read(window_base(0) + 64'h30_0040 + 64'(64 * k), 1, read);
      dropped.push_back(read);
    end
    held_read(window_base(0) + 64'h30_0000, 1, high);
    held_read(window_base(0) + 64'h30_1000, 1, low);
    wait_held(high, 2000);
    wait_held(low, 2000);
    link.drop_held(high);
    link.drop_held(low);
    foreach (dropped[k]) begin
      wait_held(dropped[k], 2000);
      link.drop_held(dropped[k]);
    end
    stale_tag = {3'd5, 11'd7};
    for (int n = 0; n < 118; n++) begin
      link.queue_tlp(link.stale_completion(16'h0B00, stale_tag, 0, 4));
      if (n >= 40 && n % 12 == 4 && (n - 40) / 12 < dropped.size())
        link.queue_tlp(link.completion(dropped[(n - 40) / 12], 0, 0, STATUS_UR, 1));
    end
    wait_quiet_rx();
    slow = lost;
    slow.push_back(high);
    slow.push_back(low);
    foreach (dropped[k])
      slow.push_back(dropped[k]);
    foreach (slow[k])
      slow[k].deadline = 64'h0FFF_FFFF_FFFF;
    sent = high.issue_cycle;

    // Data completions take most TAG port cycles, so a pass outlasts a period.
    // They go on until both reads would have wrapped to age 0 had the epoch
    // advanced without a finished pass.
    wait_until(sent + period * 9 / 10);
    phase_end = sent + period * 41 / 10;
    while (cycle < phase_end) begin
      if (link.stream.size() < 16)
        cpld_back_to_back(16'h0B00, stale_tag, 16);
      @(posedge lclk);
    end

    // One lookup in every cycle leaves the sweep no port cycle
    phase_end = cycle + period * 3 / 2;
    while (cycle < phase_end) begin
      if (link.stream.size() < 16)
        cpl_per_beat(16'h0B00, stale_tag, 16);
      if (starved == null && cycle > phase_end - period * 3 / 4) begin
        id = read_request(window_base(0) + 64'h30_0080, 1);
        link.hold_id[int'(id)] = 1;
        get_read(id, starved);
      end
      @(posedge lclk);
    end
    wait_quiet_rx();
    flood_end = cycle;
    wait_held(starved, 4096);
    link.answer_now(starved);
    wait_done(starved, 1000, "read sent while the TAG port was busy");

    // The reads left over end by the timeout, or for the lane resets perhaps at once
    deadline = flood_end + 3 * period + 2048;
    foreach (slow[k])
      slow[k].deadline = deadline;
    wait_reads(slow, int'(deadline - cycle) + 256, "timeout after the flood");
    foreach (slow[k]) begin
      if (slow[k].done && !slow[k].done_error)
        fail($sformatf("timeout: read %04x ended without rsp_error", slow[k].id));
      if (slow[k].done && slow[k].done_cycle > deadline)
        fail($sformatf("timeout: read %04x ended in cycle %0d, after cycle %0d", slow[k].id, slow[k].done_cycle,
                       deadline));
    end

    // Sent together, the two reads reach age 2 at one epoch step and end in
    // one pass. A pass takes at most 12,800 cycles while data lookups use up
    // to 84% of the TAG port.
    if (high.done && low.done && (high.done_cycle - low.done_cycle > 12800 || low.done_cycle - high.done_cycle > 12800))
      fail($sformatf("timeout: reads on indices %0d and %0d, sent together, ended %0d cycles apart, longer than a pass",
                     high.tag[10:0], low.tag[10:0], high.done_cycle - low.done_cycle));
    count = 0;
    foreach (dropped[k])
      if (dropped[k].timed_out || !dropped[k].done)
        count++;
    if (count == 0)
      fail("timeout: the error queue took every error completion of the burst, none was dropped");

    // STATUS[15:0] and [31:16] share the stale burst between them. The
    // model counts a dropped error completion only once its read times out.
    model.status_mask = 64'hFFFF_FFFF_0000_0000;
    wait_quiet("timeout");
    id = cfg_read(REG_STATUS);
    wait_quiet("timeout STATUS");
    get_read(id, read);
    status = read.cfg_got;
    drops = model.count_drop_tag + model.count_drop_full;
    foreach (dropped[k])
      if (!dropped[k].done)
        drops++;
    if (longint'(status[15:0]) + longint'(status[31:16]) != drops || status[31:16] == 16'd0)
      fail($sformatf("timeout: STATUS %016x, drops %0d + %0d, expected %0d, at least one for a full queue",
                     status, status[15:0], status[31:16], drops));
  endtask

  // ================================================================
  // Test: ordering and credits from the models
  // ================================================================

  // Sixteen dataless completions wait in the slots with no header credit
  // left and leave two at a time. With lone set the oldest leaves alone
  // and a new one takes its slot, so that the pairs fall on the other slots.
  task automatic completion_pairs(bit lone);
    ncpl_c waiting[$];
    int    first;
    for (int k = 0; k < 16; k++)
      waiting.push_back(completer.create(0, 1'b1, 1'b0, 16'h0777, 14'(100 + k), 16'h0300, STATUS_UR));
    wait_cycles(60);
    if (lone) begin
      link.send_updatefc(FC_CPL, model.fc[FC_CPL].hdr_used + 1, model.fc[FC_CPL].data_used + 64);
      wait_cpl_issued(waiting.pop_front(), 300, "ordercredit lone completion");
      waiting.push_back(completer.create(0, 1'b1, 1'b0, 16'h0777, 14'd116, 16'h0300, STATUS_CA));
      wait_cycles(40);
    end
    while (waiting.size() >= 2) begin
      first = link.tx_log.size();
      link.send_updatefc(FC_CPL, model.fc[FC_CPL].hdr_used + 2, model.fc[FC_CPL].data_used + 64);
      wait_cpl_issued(waiting.pop_front(), 300, "ordercredit first completion of a pair");
      wait_cpl_issued(waiting.pop_front(), 300, "ordercredit second completion of a pair");
      wait_cycles(20);
      if (link.tx_log.size() != first + 2)
        fail($sformatf("ordercredit: %0d TLPs sent for a pair of completions", link.tx_log.size() - first));
      else if (link.tx_log[first + 1].first_cycle - link.tx_log[first].first_cycle != 1)
        fail($sformatf("ordercredit: a pair of completions with two header credits left sent %0d cycles apart, expected 1",
                       link.tx_log[first + 1].first_cycle - link.tx_log[first].first_cycle));
    end
    if (waiting.size() > 0) begin
      link.send_updatefc(FC_CPL, model.fc[FC_CPL].hdr_used + 1, model.fc[FC_CPL].data_used + 64);
      wait_cpl_issued(waiting.pop_front(), 300, "ordercredit last completion");
    end
  endtask

  task automatic test_ordercredit();
    read_c  read_first;
    read_c  read_waiting;
    read_c  read_late;
    read_c  read_control;
    read_c  read_old_id;
    read_c  read_new_id;
    ncpl_c  cpl_first;
    ncpl_c  cpl_waiting;
    ncpl_c  cpl_late;
    ncpl_c  cpl_old_id;
    ncpl_c  cpl_fit[$];
    ncpl_c  cpl_over;
    ncpl_c  cpl_fill[$];
    ncpl_c  cpl_pair[2];
    int     first;
    longint hdr_room;
    longint data_room;
    longint writes;
    watchdog = 30000;
    link.init_hdr = '{64, 1, 1};
    link.init_data = '{2048, 0, 64};
    link.hdr_scale = '{3, 0, 0};
    link.data_scale = '{3, 0, 0};
    link.auto_return = '{1, 0, 0};
    link.return_delay = 8;
    power_on();
    set_timeout();
    standard_windows();
    cfg_write(12'h0B8, window_attr(16'h0100, 5, 0, 1));
    wait_quiet("window setup");

    // Stale posted numbers: a write of 0x0600 long ago, then a read and a completion wait for credits
    write_full(window_base(6), 1);
    wait_quiet("ordercredit first write");
    get_read(read_request(window_base(0) + 64'h1000, 1), read_first);
    cpl_first = completer.create(64, 1'b1, 1'b0, 16'h0777, 14'd1, 16'h0100);
    wait_issued(read_first, 200, "ordercredit first read");
    wait_cpl_issued(cpl_first, 200, "ordercredit first completion");
    get_read(read_request(window_base(6) + 64'h1000, 1), read_waiting);
    cpl_waiting = completer.create(64, 1'b0, 1'b1, 16'h0777, 14'd2, 16'h0600);

    // Enough posted TLPs of another requester ID to wrap a 9-, 10- or 11-bit number
    writes = 1850;
    for (int k = 0; k < writes; k++)
      write_full(window_base(0) + 64'h4_0000 + 64'(64 * (k % 4096)), 1);
    wait_posted_sent(8000, "ordercredit posted stream");
    wait_cycles(100);
    if (read_waiting.issued || cpl_waiting.issued)
      fail("ordercredit: an IDO request was sent without credits");
    link.send_updatefc(FC_NP, 2, 0);
    link.send_updatefc(FC_CPL, 2, 64);
    wait_issued(read_waiting, 300, "ordercredit IDO read that waited through the posted stream");
    wait_cpl_issued(cpl_waiting, 300, "ordercredit IDO completion that waited through the posted stream");

    // Stale posted numbers with nothing to wait for: the window's newest number is long retired
    link.send_updatefc(FC_NP, 40, 0);
    link.send_updatefc(FC_CPL, 10, 200);
    wait_cycles(60);
    get_read(read_request(window_base(6) + 64'h2000, 1), read_late);
    cpl_late = completer.create(64, 1'b0, 1'b1, 16'h0777, 14'd3, 16'h0600);
    wait_issued(read_late, 300, "ordercredit IDO read after the posted stream");
    wait_cpl_issued(cpl_late, 300, "ordercredit IDO completion after the posted stream");
    wait_quiet("ordercredit posted numbers");

    // Requester ID change: use up the posted credits exactly, so the next write waits
    link.auto_return[FC_P] = 0;
    wait_cycles(200);
    hdr_room = model.fc[FC_P].hdr_limit - model.fc[FC_P].hdr_used;
    data_room = (model.fc[FC_P].data_limit - model.fc[FC_P].data_used) / 4;
    for (longint k = 0; k < hdr_room && k < data_room; k++)
      write_full(window_base(0) + 64'h8_0000 + 64'(64 * k), 1);
    wait_posted_sent(4000, "ordercredit credit use");
    wait_cycles(40);

    // A write through window 1 waits, then window 1 takes a new requester ID
    write_full(window_base(1) + 64'h1000, 1);
    wait_cycles(20);
    get_read(read_request(window_base(6) + 64'h3000, 1), read_control);
    wait_cycles(20);
    cfg_write(12'h038, window_attr(16'h0111, 1, 0, 1));
    wait_fabric();
    get_read(read_request(window_base(5) + 64'h1000, 1), read_old_id);
    get_read(read_request(window_base(1) + 64'h2000, 1), read_new_id);
    wait_cycles(24);
    cpl_old_id = completer.create(64, 1'b0, 1'b1, 16'h0777, 14'd4, 16'h0100);
    wait_cycles(200);
    if (model.posted_q.size() != 1)
      fail($sformatf("ordercredit: %0d posted TLPs queued with the credits used up, expected 1",
                     model.posted_q.size()));
    expect_issue(read_control.issued, 1, "ordercredit: an IDO read of 0x0600 accepted before the requester ID change");
    expect_issue(read_old_id.issued, 0, "ordercredit: an IDO read with the old requester ID of window 1");
    expect_issue(read_new_id.issued, 0, "ordercredit: an IDO read with the new requester ID of window 1");
    expect_issue(cpl_old_id.issued, 0, "ordercredit: an IDO completion with the old requester ID of window 1");
    link.send_updatefc(FC_P, model.fc[FC_P].hdr_limit + 16, model.fc[FC_P].data_limit + 64);
    wait_quiet("ordercredit release");

    // Completion data credits used up exactly by two 256-byte completions
    link.send_updatefc(FC_CPL, model.fc[FC_CPL].hdr_used + 10, model.fc[FC_CPL].data_used + 32);
    wait_cycles(60);
    cpl_fit.push_back(completer.create(256, 1'b1, 1'b0, 16'h0777, 14'd5, 16'h0300));
    cpl_fit.push_back(completer.create(256, 1'b1, 1'b0, 16'h0777, 14'd6, 16'h0300));
    foreach (cpl_fit[k])
      wait_cpl_issued(cpl_fit[k], 300, "ordercredit completion that fits the data credits");
    cpl_over = completer.create(256, 1'b1, 1'b0, 16'h0777, 14'd7, 16'h0300);
    wait_cycles(200);
    expect_issue(cpl_over.issued, 0, "ordercredit: a 256-byte completion with no completion data credits left");
    link.send_updatefc(FC_CPL, model.fc[FC_CPL].hdr_limit, model.fc[FC_CPL].data_used + 15);
    wait_cycles(200);
    expect_issue(cpl_over.issued, 0, "ordercredit: a 256-byte completion with 15 completion data credits");
    link.send_updatefc(FC_CPL, model.fc[FC_CPL].hdr_limit, model.fc[FC_CPL].data_used + 16);
    wait_cpl_issued(cpl_over, 300, "ordercredit completion after UpdateFC");

    // Use up the completion headers, then free exactly two for two waiting
    // completions, which leave back to back when data credits are ample
    hdr_room = model.fc[FC_CPL].hdr_limit - model.fc[FC_CPL].hdr_used;
    for (longint k = 0; k < hdr_room; k++)
      cpl_fill.push_back(completer.create(0, 1'b1, 1'b0, 16'h0777, 14'(16 + k), 16'h0300, STATUS_UR));
    foreach (cpl_fill[k])
      wait_cpl_issued(cpl_fill[k], 300, "ordercredit dataless completion");
    wait_cycles(40);
    cpl_pair[0] = completer.create(0, 1'b1, 1'b0, 16'h0777, 14'd60, 16'h0300, STATUS_UR);
    cpl_pair[1] = completer.create(0, 1'b1, 1'b0, 16'h0777, 14'd61, 16'h0300, STATUS_CA);
    wait_cycles(100);
    expect_issue(cpl_pair[0].issued, 0, "ordercredit: a completion with no completion header credits left");
    first = link.tx_log.size();
    link.send_updatefc(FC_CPL, model.fc[FC_CPL].hdr_used + 2, model.fc[FC_CPL].data_used + 64);
    wait_cpl_issued(cpl_pair[0], 300, "ordercredit first of two completions");
    wait_cpl_issued(cpl_pair[1], 300, "ordercredit second of two completions");
    wait_cycles(20);
    if (link.tx_log.size() != first + 2)
      fail($sformatf("ordercredit: %0d TLPs sent for two completions", link.tx_log.size() - first));
    else if (link.tx_log[first + 1].first_cycle - link.tx_log[first].first_cycle != 1)
      fail($sformatf("ordercredit: two completions with two header credits left sent %0d cycles apart, expected 1",
                     link.tx_log[first + 1].first_cycle - link.tx_log[first].first_cycle));

    // The same with every slot holding the later completion of a pair
    completion_pairs(0);
    completion_pairs(1);

    // Random mix with the partner returning every credit
    link.auto_return = '{1, 1, 1};
    link.send_updatefc(FC_P, model.fc[FC_P].hdr_limit + 64, model.fc[FC_P].data_limit + 1024);
    link.send_updatefc(FC_NP, model.fc[FC_NP].hdr_used + 16, 0);
    link.send_updatefc(FC_CPL, model.fc[FC_CPL].hdr_used + 16, model.fc[FC_CPL].data_used + 256);
    scattered_enables = 0;
    standard_traffic_windows();
    random_traffic(80, 30, 40, 4);
    wait_quiet("ordercredit mix", 20000);
    check_status("ordercredit");
  endtask

  // ================================================================
  // Test: floor of a requester ID change
  // ================================================================

  // Cycle of the next request handshake of one kind, -1 when none comes
  task automatic wait_taken(bit [1:0] kind, int limit, output longint when);
    longint start;
    start = cycle;
    when = -1;
    while (cycle - start <= limit) begin
      @(posedge lclk);
      if (req_valid && req_ready && req_kind == kind) begin
        when = cycle;
        return;
      end
    end
  endtask

  // A packet of one-DW writes through window 0 waits for posted credits,
  // window 4 changes its requester ID in the next cycle, and an IDO
  // completion is taken delay cycles later. With own_write set, a write
  // through window 4 follows the change, and the completion is taken
  // delay cycles after that write.
  task automatic floor_case(int beats, int delay, bit with_data, bit [15:0] completer_id, bit own_write,
                            bit [13:0] tag);
    bit [63:0] be[$];
    ncpl_c     cpl;
    string     what;
    string     kind;
    string     after;
    longint    config_cycle;
    longint    write_cycle;
    longint    base;
    longint    credits;
    int        queued;
    int        first;
    int        cpl_index;
    int        passed;
    int        writes;
    kind = "Cpl";
    if (with_data)
      kind = "CplD";
    after = "the requester ID change";
    if (own_write)
      after = "a write of the new ID";
    what = $sformatf("idofloor, %0d-beat packet, IDO %s with Completer ID %04x taken in cycle %0d after %s",
                     beats, kind, completer_id, delay, after);

    // The first write takes the only posted header credit
    write_full(window_base(0) + 64'h8_0000 + 64'(64 * tag), 1);
    wait_posted_sent(400, what);
    wait_cycles(20);
    first = link.tx_log.size();

    // Packet, then the change in the next cycle
    for (int k = 0; k < beats; k++)
      be.push_back(64'h2222_2222_2222_2222);
    write_packet(window_base(0) + 64'(4096 * tag), be);
    cfg_write(12'h098, window_attr(16'h0F0F, 5, 0, 0));
    if (own_write)
      write_full(window_base(4) + 64'(4096 * tag), 1);
    wait_taken(KIND_CFG_WRITE, 400, config_cycle);
    if (config_cycle < 0) begin
      fail($sformatf("%s: the configuration write was not taken", what));
      return;
    end
    base = config_cycle;
    if (own_write) begin
      wait_taken(KIND_WRITE, 400, write_cycle);
      if (write_cycle < 0) begin
        fail($sformatf("%s: the write through window 4 was not taken", what));
        return;
      end
      base = write_cycle;
    end

    // The header is driven from the next falling edge, so it is taken delay cycles after base
    while (cycle < base + delay - 1)
      @(posedge lclk);
    cpl = completer.create(with_data ? 8 : 0, 1'b0, 1'b1, 16'h0333, tag, completer_id, STATUS_UR);
    wait_cycles(100);
    if (model.posted_q.size() == 0 || model.posted_q[0].accept_cycle != config_cycle - 1)
      fail($sformatf("testbench: %s: the configuration write did not follow the packet's last beat", what));
    if (cpl.accept_cycle != base + delay)
      fail($sformatf("testbench: %s: the completion was taken in cycle %0d, expected %0d", what, cpl.accept_cycle,
                     base + delay));
    queued = model.posted_q.size();
    if (queued != 16 * beats + int'(own_write))
      fail($sformatf("testbench: %s: %0d posted TLPs wait for credits, expected %0d", what, queued,
                     16 * beats + int'(own_write)));
    if (cpl.issued)
      fail($sformatf("%s: sent while %0d posted TLPs accepted before it waited for credits", what, queued));

    // Credits for the queue and for the next case's first write
    credits = 4;
    foreach (model.posted_q[i])
      credits += data_credits(model.posted_q[i].payload.size());
    link.send_updatefc(FC_P, model.fc[FC_P].hdr_used + queued + 1, model.fc[FC_P].data_used + credits);
    wait_quiet(what, 2000);

    // Order on the TX lanes
    cpl_index = -1;
    passed = 0;
    writes = 0;
    for (int i = first; i < link.tx_log.size(); i++) begin
      if (link.tx_log[i].ttype == TYPE_MWR) begin
        writes++;
        if (cpl_index >= 0)
          passed++;
      end else if (link.tx_log[i].tag == {2'b00, tag}) begin
        cpl_index = i;
      end
    end
    if (writes != queued)
      fail($sformatf("%s: %0d posted TLPs sent after the credit return, expected %0d", what, writes, queued));
    if (cpl_index < 0)
      fail($sformatf("%s: not seen on the TX lanes", what));
    else if (passed > 0)
      fail($sformatf("%s: sent ahead of %0d of the %0d posted TLPs accepted before it", what, passed, queued));

    cfg_write(12'h098, window_attr(16'h0E0E, 5, 0, 0));
    wait_quiet(what);
  endtask

  task automatic test_idofloor();
    int beats;
    watchdog = 12000;
    link.init_hdr = '{1, 0, 0};
    link.init_data = '{64, 0, 0};
    link.hdr_scale = '{0, 0, 0};
    link.data_scale = '{0, 0, 0};
    link.auto_return = '{0, 0, 0};
    power_on();
    program_window(0, window_base(0), 64'h10_0000, 64'h0000_0010_0000_0000, window_attr(16'h0A0A, 0, 0, 0));
    program_window(4, window_base(4), 64'h10_0000, 64'h0000_0014_0000_0000, window_attr(16'h0E0E, 5, 0, 0));
    wait_quiet("idofloor setup");

    // Four beats and a CplD seven cycles after the change, then every delay
    // up to 14 with the packet size, completion type and Completer ID varied
    floor_case(4, 7, 1, 16'h7777, 0, 14'd100);
    for (int delay = 1; delay <= 14; delay++) begin
      beats = 2 + delay % 3;
      floor_case(beats, delay, delay % 2, (delay % 4 >= 2) ? 16'h0F0F : 16'h7777, 0, 14'(100 + delay));
    end

    // The completion shares the new ID with a write taken after the change,
    // while the packet ahead of that write is still being split, and after
    floor_case(4, 16, 1, 16'h0F0F, 1, 14'd120);
    floor_case(4, 30, 0, 16'h0F0F, 1, 14'd121);
    floor_case(4, 50, 1, 16'h0F0F, 1, 14'd122);
    floor_case(2, 16, 0, 16'h0F0F, 1, 14'd123);
    floor_case(4, 88, 1, 16'h0F0F, 1, 14'd124);
    floor_case(2, 56, 0, 16'h0F0F, 1, 14'd125);
    check_status("idofloor");
  endtask

  // ================================================================
  // Test: completions past a waiting configuration write
  // ================================================================

  localparam int CFGWAIT_TIMEOUT = 0;
  localparam int CFGWAIT_ATTR    = 1;
  localparam int CFGWAIT_NEW_ID  = 2;

  // Window 7 swaps between two requester IDs, so every write of it is a change
  function automatic void cfgwait_write(int variant, int pair);
    case (variant)
      CFGWAIT_TIMEOUT: cfg_write(REG_TIMEOUT, TIMEOUT_RESET);
      CFGWAIT_ATTR:    cfg_write(12'h018, window_attr(16'h0100, 0, 0, 0));
      default:         cfg_write(12'h0F8, window_attr(16'h0700 + 16'((pair + 1) % 2), 7, 1, 1));
    endcase
  endfunction

  // One read holds the only read header credit, and reads alternate with
  // configuration writes until the request port closes. Eight completions
  // without RO are then taken, and no posted TLP is older than them.
  task automatic cfgwait_case(int variant, string what);
    bit [15:0] ids[$];
    read_c     first;
    read_c     read;
    ncpl_c     cpl[$];
    ncpl_c     slowest;
    longint    reads_before;
    longint    closed_cycle;
    longint    taken;
    longint    last_due;
    longint    worst;
    int        low;
    int        pairs;
    int        late;
    bit        pending;

    standard_windows();
    wait_quiet({what, " setup"});
    reads_before = link.tx_count[FC_NP];

    // First read takes the credit
    get_read(read_request(window_base(0), 1), first);
    wait_issued(first, 400, what);
    wait_done(first, 400, what);

    // Reads and configuration writes back to back
    low = 0;
    pairs = 0;
    closed_cycle = -1;
    while (closed_cycle < 0 && pairs < 400) begin
      if (fabric_q.size() < 4) begin
        ids.push_back(read_request(window_base(0) + 64'(64 * (pairs + 1)), 1));
        cfgwait_write(variant, pairs);
        pairs++;
      end
      @(posedge lclk);
      low = (req_valid && !req_ready) ? low + 1 : 0;
      if (low == 50)
        closed_cycle = cycle;
    end

    if (closed_cycle < 0) begin
      fail($sformatf("testbench: %s: the request port still takes requests after %0d reads with one read credit",
                     what, pairs));
    end else begin
      // Eight completions, one header a cycle
      taken = completer.accepted;
      for (int k = 0; k < 8; k++)
        cpl.push_back(completer.create((k % 2 == 0) ? 32 : 0, 1'b0, 1'((k / 2) % 2), 16'h0777, 14'(200 + k),
                                       16'h0100, (k % 4 == 1) ? STATUS_UR : STATUS_CA));
      while (completer.accepted < taken + 8 && cycle - closed_cycle < 100)
        @(posedge lclk);
      if (completer.accepted < taken + 8)
        fail($sformatf("%s: %0d of 8 neighbor headers taken with every completion slot free", what,
                       completer.accepted - taken));
      else if (cpl[7].accept_cycle - cpl[0].accept_cycle != 7)
        fail($sformatf("%s: 8 neighbor headers taken over %0d cycles, expected one a cycle", what,
                       cpl[7].accept_cycle - cpl[0].accept_cycle + 1));

      // Every completion on the TX lanes within 100 cycles of its header
      last_due = cpl[7].accept_cycle + 100;
      pending = 1;
      while (pending && cycle <= last_due) begin
        @(posedge lclk);
        pending = 0;
        foreach (cpl[k])
          pending |= !cpl[k].issued;
      end
      late = 0;
      worst = 0;
      slowest = null;
      foreach (cpl[k]) begin
        if (!cpl[k].issued || cpl[k].tx_cycle - cpl[k].accept_cycle > 100) begin
          late++;
          if (slowest == null)
            slowest = cpl[k];
        end else if (cpl[k].tx_cycle - cpl[k].accept_cycle > worst) begin
          worst = cpl[k].tx_cycle - cpl[k].accept_cycle;
        end
      end
      if (late < 8)
        $display("%s: port closed in cycle %0d after %0d reads were offered, %0d of 8 completions sent, the slowest %0d cycles after its header",
                 what, closed_cycle, pairs + 1, 8 - late, worst);
      if (late > 0)
        fail($sformatf("%s: %0d of 8 completions without RO not sent within 100 cycles of their headers while a configuration write waits behind a read without credit (first tag %0d, no posted TLP)",
                       what, late, slowest.tag));
      if (link.tx_count[FC_NP] != reads_before + 1 || handshake_cycle > closed_cycle)
        fail($sformatf("testbench: %s: the request port reopened or %0d reads were sent with one read credit",
                       what, link.tx_count[FC_NP] - reads_before));
    end

    // Credit return: every read is sent and answered once
    link.auto_return[FC_NP] = 1;
    link.send_updatefc(FC_NP, model.fc[FC_NP].hdr_used + 64, 0);
    wait_quiet({what, " after the credit return"}, 8000);
    foreach (ids[k]) begin
      get_read(ids[k], read);
      if (!read.waived && (!read.done || read.done_error))
        fail($sformatf("%s: read %04x ended with done %0d, error %0d after the credit return", what, read.id,
                       read.done, read.done_error));
    end
    if (link.tx_count[FC_NP] - reads_before != ids.size() + 1)
      fail($sformatf("%s: %0d reads sent, expected %0d", what, link.tx_count[FC_NP] - reads_before, ids.size() + 1));
    check_status(what);
    link.auto_return[FC_NP] = 0;
  endtask

  // Posted and completion credits are infinite, and the read header limit
  // stays at 1 until each case returns it
  task automatic test_cfgwait();
    watchdog = 20000;
    link.init_hdr = '{0, 1, 0};
    link.init_data = '{0, 0, 0};
    link.hdr_scale = '{0, 0, 0};
    link.data_scale = '{0, 0, 0};
    link.auto_return = '{0, 0, 0};
    power_on();
    cfgwait_case(CFGWAIT_TIMEOUT, "cfgwait, TIMEOUT rewrite");
    pulse_lrst(6, ACCESS_NONE, 0, 0);
    cfgwait_case(CFGWAIT_ATTR, "cfgwait, WIN_ATTR rewrite of window 0");
    pulse_lrst(6, ACCESS_NONE, 0, 0);
    cfgwait_case(CFGWAIT_NEW_ID, "cfgwait, requester ID change of window 7");
  endtask

  // ================================================================
  // Test: rate of 64-byte reads
  // ================================================================

  task automatic test_readrate();
    bit [15:0] ids[$];
    read_c     reads[$];
    read_c     held[$];
    read_c     read;
    longint    sent[$];
    longint    start;
    real       tx_rate;
    real       accept_rate;
    int        first;
    watchdog = 12000;
    link.respond_mode = RESPOND_HOLD;
    power_on();
    program_window(0, window_base(0), 64'h10_0000, 64'h0000_0020_0000_0000, window_attr(16'h0D00, 0, 0, 0));
    wait_quiet("readrate setup");
    wait_cycles(40);

    // 600 reads back to back, completions held for 4,000 cycles
    first = link.tx_log.size();
    start = cycle;
    for (int k = 0; k < 600; k++)
      ids.push_back(read_request(window_base(0) + 64'(64 * k), 1));
    wait_until(start + 4000);
    foreach (ids[k]) begin
      get_read(ids[k], read);
      reads.push_back(read);
    end
    for (int i = first; i < link.tx_log.size(); i++)
      if (link.tx_log[i].ttype == TYPE_MRD)
        sent.push_back(link.tx_log[i].first_cycle);
    if (sent.size() != 600 || link.held.size() != 600)
      fail($sformatf("readrate: %0d reads sent and %0d held after 4,000 cycles, expected 600", sent.size(),
                     link.held.size()));
    foreach (reads[k])
      if (reads[k].done)
        fail($sformatf("readrate: read %04x ended before its completion was sent", reads[k].id));

    // Reads 100 to 600
    if (sent.size() == 600) begin
      tx_rate = real'(sent[599] - sent[99]) / 500.0;
      accept_rate = real'(reads[599].accept_cycle - reads[99].accept_cycle) / 500.0;
      $display("FIGURE read64_cycles_per_read %0.3f", tx_rate);
      $display("readrate: %0.3f cycles per read at req_ready, %0.3f per MRd on the TX lanes", accept_rate, tx_rate);
      if (tx_rate > 2.02)
        fail($sformatf("readrate: 64-byte reads leave the TX lanes every %0.3f cycles, limit 2.0", tx_rate));
      if (accept_rate > 2.02)
        fail($sformatf("readrate: 64-byte reads are taken every %0.3f cycles, limit 2.0", accept_rate));
    end

    // Each read gets its one response
    link.respond_mode = RESPOND_AUTO;
    held = link.held;
    foreach (held[k])
      link.answer_now(held[k]);
    wait_reads(reads, 4000, "readrate completions");
    check_status("readrate");
  endtask

  // ================================================================
  // Run
  // ================================================================

  // Every port back in reset and every model setting at its start value,
  // so that the next test of a run starts as from power-on
  task automatic next_test();
    wait_quiet("end of test");
    model.final_check();
    @(negedge lclk);
    lrst_n = 0;
    link.hold_lanes();
    fabric_flush = 1;
    wait_cycles(4);
    model.clear_all();
    completer.flush();

    fabric_noise = 0;
    scattered_enables = 1;
    posted_top_up = 0;
    completer.noise = 0;
    completer.gap_percent = 0;
    link.noise = 0;
    link.gap_percent = 0;
    link.respond_mode = RESPOND_AUTO;
    link.split_max = 256;
    link.error_percent = 0;
    link.reorder = 1;
    link.hold_id.delete();
    link.auto_init = 1;
    link.init_hdr = '{0, 0, 0};
    link.init_data = '{0, 0, 0};
    link.hdr_scale = '{3, 3, 3};
    link.data_scale = '{3, 3, 3};
    link.auto_return = '{0, 0, 0};
    link.return_delay = 8;
    link.resume_gap = 0;
    model.status_mask = '1;
  endtask

  task automatic run_test(string name);
    case (name)
      "workload":    test_workload();
      "latency":     test_latency();
      "ordering":    test_ordering();
      "credits":     test_credits();
      "reads2048":   test_reads2048();
      "windows":     test_windows();
      "resets":      test_resets();
      "rxphase":     test_rxphase();
      "review":      test_review();
      "tagrace":     test_tagrace();
      "timeout":     test_timeout();
      "ordercredit": test_ordercredit();
      "idofloor":    test_idofloor();
      "cfgwait":     test_cfgwait();
      "readrate":    test_readrate();
      default:       fail($sformatf("unknown test %s", name));
    endcase
  endtask

  // +test takes one name or several with commas, run one after another
  initial begin : run
    int    seed;
    int    from;
    string names[$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    from = 0;
    for (int i = 0; i <= test_name.len(); i++)
      if (i == test_name.len() || test_name[i] == ",") begin
        names.push_back(test_name.substr(from, i - 1));
        from = i + 1;
      end
    wait (model != null);
    foreach (names[n]) begin
      if (n > 0)
        next_test();
      test_start = cycle;
      run_test(names[n]);
    end
    wait_cycles(8);
    finish_run();
  end

endmodule
