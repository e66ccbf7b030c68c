// ----------------------------------------------------------------
// reference_model.sv: expected TLPs, order rules, responses and tags
// ----------------------------------------------------------------
package tully_tlp_model_pkg;
  import tully_tlp_pkg::*;

  // ================================================================
  // Records
  // ================================================================

  localparam int READ_MEMORY  = 0;
  localparam int READ_CONFIG  = 1;
  localparam int READ_REFUSED = 2;

  localparam int FINAL_CLEAN  = 0;
  localparam int FINAL_ERROR  = 1;
  localparam int FINAL_EITHER = 2;

  localparam int POLICY_NONE         = 0;
  localparam int POLICY_PROMPT       = 1;
  localparam int POLICY_SUSPECT_DATA = 2;
  localparam int POLICY_LOST_PAYLOAD = 3;

  localparam int FAILURES_SHOWN      = 20;

  // One expected response beat of a memory read
  typedef struct packed {
    int offset;
    bit last;
    bit error;
    bit error_any;
    bit error_only;
  } beat_t;

  class posted_c;
    longint    ordinal;
    longint    accept_cycle;
    longint    tx_cycle;
    longint    packet;
    bit [15:0] rid;
    bit [63:0] addr;
    int        len_dw;
    bit [3:0]  first_be;
    bit [3:0]  last_be;
    bit [7:0]  hdr[$];
    bit [7:0]  payload[$];
    int        gap;

    function new();
      tx_cycle = -1;
      gap = 0;
    endfunction
  endclass

  class read_c;
    int        kind;
    int        id;
    longint    serial;
    longint    accept_cycle;

    // Memory read
    bit [63:0] fabric_addr;
    bit [63:0] pcie_addr;
    int        len;
    int        window;
    bit [15:0] rid;
    int        tc;
    bit        ro;
    bit        ido;
    longint    wait_ordinal;
    bit        issued;
    longint    issue_cycle;
    bit [13:0] tag;
    bit [7:0]  data[$];
    beat_t     expect_q[$];
    int        cpl_count;
    longint    last_cpl_cycle;
    bit        ending_sent;
    bit        lenient;
    int        final_mode;
    bit [63:0] beats_sent;
    bit [63:0] beats_delivered;
    bit        gen_advanced;
    bit        timed_out;
    bit        error_cpl_sent;
    int        policy;
    bit [63:0] expect_mask;

    // Final response
    bit        done;
    bit        done_error;
    longint    done_cycle;
    bit        voided;
    bit        waived;
    longint    deadline;
    longint    first_rsp_cycle;
    real       first_rsp_time;

    // Configuration read
    bit [11:0] cfg_offset;
    bit [63:0] cfg_value;
    bit        cfg_error;
    bit        cfg_check;
    bit [63:0] cfg_got;

    function new();
      kind = READ_MEMORY;
      issued = 0;
      issue_cycle = -1;
      cpl_count = 0;
      last_cpl_cycle = -1;
      ending_sent = 0;
      lenient = 0;
      final_mode = FINAL_CLEAN;
      beats_sent = '0;
      beats_delivered = '0;
      gen_advanced = 0;
      timed_out = 0;
      error_cpl_sent = 0;
      policy = POLICY_NONE;
      expect_mask = '0;
      done = 0;
      done_error = 0;
      done_cycle = -1;
      voided = 0;
      waived = 0;
      deadline = -1;
      first_rsp_cycle = -1;
      first_rsp_time = 0.0;
      cfg_check = 0;
      cfg_error = 0;
      cfg_value = '0;
      cfg_got = '0;
    endfunction

    function bit [63:0] all_beats();
      int count;
      count = len / 64;
      if (count >= 64)
        return '1;
      return (64'd1 << count) - 64'd1;
    endfunction
  endclass

  class ncpl_c;
    longint    sequence_number;
    longint    accept_cycle;
    longint    tx_cycle;
    longint    grant_cycle;
    int        handle;
    bit        with_data;
    int        beats;
    bit        ro;
    bit        ido;
    bit [15:0] rid;
    bit [13:0] tag;
    bit [15:0] completer;
    longint    wait_ordinal;
    bit        granted;
    bit        issued;
    bit        waived;
    bit [7:0]  hdr[$];
    bit [7:0]  payload[$];

    function new();
      granted = 0;
      issued = 0;
      waived = 0;
      tx_cycle = -1;
      grant_cycle = -1;
    endfunction
  endclass

  // A TLP queued for the RX lanes
  class rx_tlp_c;
    bit [7:0]  bytes[$];
    read_c     read;
    int        offset;
    int        length;
    int        status;
    bit        ending;
    bit        stale;
    bit        flit_start;
    bit        mark;
    int        reset_lane;
    int        reset_hold;
    int        pause_after;
    bit        reset_in_pause;

    function new();
      read = null;
      offset = 0;
      length = 0;
      status = STATUS_SC;
      ending = 0;
      stale = 0;
      flit_start = 0;
      mark = 0;
      reset_lane = -1;
      reset_hold = 0;
      pause_after = 0;
      reset_in_pause = 0;
    endfunction
  endclass

  // A read that the link partner is answering
  class rx_job_c;
    read_c  read;
    longint due;
    int     next_offset;
    int     error_offset;
    int     error_status;

    function new(read_c r, longint when);
      read = r;
      due = when;
      next_offset = 0;
      error_offset = -1;
      error_status = STATUS_UR;
    endfunction
  endclass

  class fc_c;
    bit     init;
    bit     hdr_infinite;
    bit     data_infinite;
    longint hdr_limit;
    longint data_limit;
    longint hdr_used;
    longint data_used;

    function new();
      clear();
    endfunction

    function void clear();
      init = 0;
      hdr_infinite = 0;
      data_infinite = 0;
      hdr_limit = 0;
      data_limit = 0;
      hdr_used = 0;
      data_used = 0;
    endfunction
  endclass

  // Posted numbers by acceptance cycle
  class history_c;
    longint cycle_q[$];
    longint ordinal_q[$];

    function void add(longint cycle, longint ordinal);
      cycle_q.push_back(cycle);
      ordinal_q.push_back(ordinal);
    endfunction

    // Newest number recorded at or before the given cycle
    function longint at(longint cycle);
      for (int i = cycle_q.size() - 1; i >= 0; i--)
        if (cycle_q[i] <= cycle)
          return ordinal_q[i];
      return 0;
    endfunction
  endclass

  class read_list_c;
    read_c q[$];
  endclass

  class ncpl_list_c;
    ncpl_c q[$];
  endclass

  // ================================================================
  // Model of the block
  // ================================================================

  class tully_ref;
    longint     cycle;
    int         order_slack;
    int         rx_window_margin;
    bit         failed;
    int         fail_count;
    string      fail_message;
    longint     tlp_count[3];

    // Registers
    bit [63:0]  win_fabric_base[8];
    bit [63:0]  win_fabric_size[8];
    bit [63:0]  win_pcie_base[8];
    bit [63:0]  win_attr[8];
    bit [63:0]  control;
    bit [63:0]  timeout;

    // Event counters
    longint     count_drop_tag;
    longint     count_drop_full;
    longint     count_timeout;
    longint     count_refused;
    bit         status_check;
    bit [63:0]  status_mask;

    // Write packet being assembled
    bit         in_packet;
    int         packet_beats;
    bit [63:0]  packet_addr;
    int         packet_window;
    bit [7:0]   packet_data[$];
    bit         packet_enable[$];
    longint     packet_serial;

    // Posted stream
    posted_c    posted_q[$];
    posted_c    last_posted;
    longint     posted_accepted;
    longint     posted_retired;
    longint     waived_posted;
    longint     floor_ordinal;
    longint     last_by_rid[int];
    history_c   rid_history[int];
    history_c   all_history;
    history_c   floor_history;

    // Reads
    read_c      by_id[int];
    read_list_c pending_by_addr[bit [63:0]];
    read_c      live[2048];
    int         generation[2048];
    longint     read_serial;
    int         reads_open;

    // Completer neighbor
    ncpl_c      ncpl_open[$];
    ncpl_list_c ncpl_by_txn[int];
    ncpl_c      ncpl_by_handle[int];
    longint     sequence_number;

    // Credits
    fc_c        fc[3];

    // RX lane reset in mid-traffic
    bit         rx_window;
    longint     rx_window_start;

    function new();
      order_slack = 1;
      rx_window_margin = 32;
      failed = 0;
      fail_count = 0;
      fail_message = "";
      cycle = 0;
      read_serial = 0;
      packet_serial = 0;
      sequence_number = 0;
      for (int c = 0; c < 3; c++)
        fc[c] = new();
      clear_all();
    endfunction

    // Every failure is kept and the run goes on, so later checks and figures still report
    function void fail(string message);
      fail_count++;
      if (!failed) begin
        failed = 1;
        fail_message = message;
      end
      if (fail_count <= FAILURES_SHOWN)
        $display("BENCH FAIL cycle %0d: %s", cycle, message);
      else if (fail_count == FAILURES_SHOWN + 1)
        $display("BENCH FAIL cycle %0d: further failures are counted but not shown", cycle);
    endfunction

    // State after lrst_n
    function void clear_all();
      for (int w = 0; w < 8; w++) begin
        win_fabric_base[w] = '0;
        win_fabric_size[w] = '0;
        win_pcie_base[w] = '0;
        win_attr[w] = '0;
      end
      control = CONTROL_RESET;
      timeout = TIMEOUT_RESET;
      count_drop_tag = 0;
      count_drop_full = 0;
      count_timeout = 0;
      count_refused = 0;
      status_check = 1;
      status_mask = '1;
      in_packet = 0;
      packet_beats = 0;
      packet_data.delete();
      packet_enable.delete();
      posted_q.delete();
      last_posted = null;
      posted_accepted = 0;
      posted_retired = 0;
      waived_posted = 0;
      floor_ordinal = 0;
      last_by_rid.delete();
      rid_history.delete();
      all_history = new();
      floor_history = new();
      foreach (by_id[id])
        if (!by_id[id].done)
          by_id[id].voided = 1;
      by_id.delete();
      pending_by_addr.delete();
      for (int i = 0; i < 2048; i++) begin
        live[i] = null;
        generation[i] = 0;
      end
      reads_open = 0;
      ncpl_open.delete();
      ncpl_by_txn.delete();
      ncpl_by_handle.delete();
      for (int c = 0; c < 3; c++) begin
        fc[c].clear();
        tlp_count[c] = 0;
      end
      rx_window = 0;
      rx_window_start = 0;
    endfunction

    function longint timeout_period();
      longint period;
      period = longint'(timeout[31:0]);
      if (period < TIMEOUT_MIN)
        period = TIMEOUT_MIN;
      return period;
    endfunction

    // ==============================================================
    // Registers and windows
    // ==============================================================

    function bit [63:0] status_value();
      bit [63:0] value;
      value[15:0]  = (count_drop_tag  > 65535) ? 16'hFFFF : 16'(count_drop_tag);
      value[31:16] = (count_drop_full > 65535) ? 16'hFFFF : 16'(count_drop_full);
      value[47:32] = (count_timeout   > 65535) ? 16'hFFFF : 16'(count_timeout);
      value[63:48] = (count_refused   > 65535) ? 16'hFFFF : 16'(count_refused);
      return value;
    endfunction

    function bit [63:0] register_value(bit [11:0] offset, output bit error);
      bit [11:0] aligned;
      aligned = {offset[11:3], 3'b000};
      error = 0;
      if (aligned < 12'h100) begin
        case (aligned[4:3])
          2'd0: return win_fabric_base[aligned[7:5]];
          2'd1: return win_fabric_size[aligned[7:5]];
          2'd2: return win_pcie_base[aligned[7:5]];
          default: return win_attr[aligned[7:5]];
        endcase
      end
      if (aligned == REG_CONTROL)
        return control;
      if (aligned == REG_TIMEOUT)
        return timeout;
      if (aligned == REG_STATUS)
        return status_value();
      error = 1;
      return '0;
    endfunction

    function bit [63:0] merge(bit [63:0] old_value, bit [63:0] data, bit [7:0] be, bit [63:0] mask);
      bit [63:0] value;
      value = old_value;
      for (int i = 0; i < 8; i++)
        if (be[i])
          value[8*i +: 8] = data[8*i +: 8];
      return value & mask;
    endfunction

    function void register_write(bit [11:0] offset, bit [63:0] data, bit [7:0] be);
      bit [11:0] aligned;
      int        w;
      bit [63:0] value;
      aligned = {offset[11:3], 3'b000};
      w = int'(aligned[7:5]);
      if (aligned < 12'h100) begin
        case (aligned[4:3])
          2'd0: win_fabric_base[w] = merge(win_fabric_base[w], data, be, BASE_MASK);
          2'd1: win_fabric_size[w] = merge(win_fabric_size[w], data, be, BASE_MASK);
          2'd2: win_pcie_base[w] = merge(win_pcie_base[w], data, be, BASE_MASK);
          default: begin
            value = merge(win_attr[w], data, be, ATTR_MASK);
            if (value[15:0] != win_attr[w][15:0]) begin
              floor_ordinal = posted_accepted;
              floor_history.add(cycle, floor_ordinal);
            end
            win_attr[w] = value;
          end
        endcase
      end else if (aligned == REG_CONTROL) begin
        control = merge(control, data, be, CONTROL_MASK);
      end else if (aligned == REG_TIMEOUT) begin
        timeout = merge(timeout, data, be, TIMEOUT_MASK);
      end
    endfunction

    function int window_of(bit [63:0] addr);
      bit [51:0] page;
      bit [51:0] base;
      bit [51:0] size;
      page = addr[63:12];
      for (int w = 0; w < 8; w++) begin
        base = win_fabric_base[w][63:12];
        size = win_fabric_size[w][63:12];
        if (win_attr[w][31] && page >= base && (page - base) < size)
          return w;
      end
      return -1;
    endfunction

    function bit [63:0] translate(int w, bit [63:0] addr);
      return win_pcie_base[w] + (addr - win_fabric_base[w]);
    endfunction

    // ==============================================================
    // Fabric requests
    // ==============================================================

    function read_c accept_beat(bit [1:0] kind, bit [63:0] addr, bit [511:0] data, bit [63:0] be,
                                bit [15:0] id, bit [6:0] len, bit last);
      read_c read;
      read = null;

      // Write continuation
      if (in_packet) begin
        add_beat(data, be);
        if (last || packet_beats == 4)
          finish_packet();
        return null;
      end

      case (kind)
        KIND_WRITE: begin
          in_packet = 1;
          packet_beats = 0;
          packet_data.delete();
          packet_enable.delete();
          packet_addr = {addr[63:6], 6'b000000};
          packet_window = window_of(addr);
          add_beat(data, be);
          if (last)
            finish_packet();
        end
        KIND_READ: begin
          read = accept_read(addr, id, len);
        end
        KIND_CFG_WRITE: begin
          register_write(addr[11:0], data[63:0], be[7:0]);
        end
        default: begin
          read = new_read(id);
          read.kind = READ_CONFIG;
          read.cfg_offset = {addr[11:3], 3'b000};
          read.cfg_value = register_value(addr[11:0], read.cfg_error);
          read.cfg_check = 1;
        end
      endcase
      return read;
    endfunction

    function void add_beat(bit [511:0] data, bit [63:0] be);
      for (int i = 0; i < 64; i++) begin
        packet_data.push_back(data[8*i +: 8]);
        packet_enable.push_back(be[i]);
      end
      packet_beats++;
    endfunction

    function read_c new_read(bit [15:0] id);
      read_c read;
      read = new();
      read.id = int'(id);
      read.serial = read_serial++;
      read.accept_cycle = cycle;
      if (by_id.exists(read.id) && !by_id[read.id].done)
        fail($sformatf("testbench reused request ID %04x while its read is open", id));
      by_id[read.id] = read;
      reads_open++;
      return read;
    endfunction

    function read_c accept_read(bit [63:0] addr, bit [15:0] id, bit [6:0] len);
      read_c     read;
      int        w;
      int        bytes;
      bit [63:0] attr;
      read = new_read(id);
      w = window_of(addr);
      bytes = 64 * int'(len);
      read.fabric_addr = {addr[63:6], 6'b000000};
      if (w < 0 || len == 0 || bytes > mrrs_bytes(control[2:0]) || int'(addr[11:6]) + int'(len) > 64) begin
        read.kind = READ_REFUSED;
        count_refused++;
        return read;
      end
      attr = win_attr[w];
      read.window = w;
      read.pcie_addr = translate(w, read.fabric_addr);
      read.len = bytes;
      read.rid = attr[15:0];
      read.tc = int'(attr[18:16]);
      read.ro = attr[20];
      read.ido = attr[21];
      if (read.ido) begin
        read.wait_ordinal = floor_ordinal;
        if (last_by_rid.exists(int'(read.rid)) && last_by_rid[int'(read.rid)] > read.wait_ordinal)
          read.wait_ordinal = last_by_rid[int'(read.rid)];
      end else begin
        read.wait_ordinal = posted_accepted;
      end
      if (rx_window) begin
        read.lenient = 1;
        read.final_mode = FINAL_EITHER;
      end
      if (!pending_by_addr.exists(read.pcie_addr))
        pending_by_addr[read.pcie_addr] = new();
      pending_by_addr[read.pcie_addr].q.push_back(read);
      return read;
    endfunction

    // Write splitting: greedy from the lowest DW gives the fewest TLPs
    function void finish_packet();
      int        dws;
      bit [3:0]  dw_be[$];
      bit [63:0] pcie_base;
      int        first;
      int        last;
      in_packet = 0;
      packet_serial++;
      if (packet_window < 0) begin
        count_refused++;
        return;
      end
      dws = packet_beats * 16;
      for (int d = 0; d < dws; d++)
        dw_be.push_back({packet_enable[4*d + 3], packet_enable[4*d + 2], packet_enable[4*d + 1], packet_enable[4*d]});
      pcie_base = translate(packet_window, packet_addr);
      first = 0;
      while (first < dws) begin
        if (dw_be[first] == 4'b0000) begin
          first++;
          continue;
        end
        last = first;
        while (last + 1 < dws && split_ok(dw_be, pcie_base, first, last + 1))
          last++;
        add_posted(dw_be, pcie_base, first, last);
        first = last + 1;
      end
    endfunction

    function bit split_ok(const ref bit [3:0] dw_be[$], input bit [63:0] pcie_base, input int first, input int last);
      bit [63:0] first_addr;
      bit [63:0] last_addr;
      for (int d = first; d <= last; d++)
        if (dw_be[d] == 4'b0000)
          return 0;
      first_addr = pcie_base + 64'(4 * first);
      last_addr = pcie_base + 64'(4 * last);
      if (first_addr[63:12] != last_addr[63:12])
        return 0;
      if (first == last)
        return 1;
      if (!first_be_ok(dw_be[first]) || !last_be_ok(dw_be[last]))
        return 0;
      for (int d = first + 1; d < last; d++)
        if (dw_be[d] != 4'b1111)
          return 0;
      return 1;
    endfunction

    function void add_posted(const ref bit [3:0] dw_be[$], input bit [63:0] pcie_base, input int first, input int last);
      posted_c   posted;
      bit [63:0] attr;
      bit        with_ohc;
      attr = win_attr[packet_window];
      posted = new();
      posted.len_dw = last - first + 1;
      posted.first_be = dw_be[first];
      posted.last_be = (posted.len_dw == 1) ? 4'b0000 : dw_be[last];
      posted.addr = pcie_base + 64'(4 * first);
      posted.rid = attr[15:0];
      posted.packet = packet_serial;
      with_ohc = !(posted.first_be == 4'b1111 && (posted.last_be == 4'b1111 || posted.len_dw == 1));
      put_mem_header(posted.hdr, TYPE_MWR, int'(attr[18:16]), attr[21], attr[20], posted.len_dw,
                     attr[15:0], 14'd0, posted.addr, with_ohc, posted.first_be, posted.last_be);
      for (int i = 4 * first; i < 4 * (last + 1); i++)
        posted.payload.push_back(packet_data[i]);
      posted.ordinal = ++posted_accepted;
      posted.accept_cycle = cycle;
      all_history.add(cycle, posted.ordinal);
      if (!rid_history.exists(int'(posted.rid)))
        rid_history[int'(posted.rid)] = new();
      rid_history[int'(posted.rid)].add(cycle, posted.ordinal);
      last_by_rid[int'(posted.rid)] = posted.ordinal;
      posted_q.push_back(posted);
    endfunction

    // ==============================================================
    // Completer neighbor
    // ==============================================================

    function void ncpl_accept(ncpl_c completion);
      longint limit;
      longint value;
      int     key;
      completion.accept_cycle = cycle;
      completion.sequence_number = ++sequence_number;

      // A posted TLP or a requester ID change counts as older when it was
      // taken order_slack cycles before or earlier
      limit = cycle - order_slack;
      if (completion.ro) begin
        completion.wait_ordinal = 0;
      end else if (completion.ido) begin
        completion.wait_ordinal = floor_history.at(limit);
        if (rid_history.exists(int'(completion.completer))) begin
          value = rid_history[int'(completion.completer)].at(limit);
          if (value > completion.wait_ordinal)
            completion.wait_ordinal = value;
        end
      end else begin
        completion.wait_ordinal = all_history.at(limit);
      end

      key = int'({completion.rid, 2'b00, completion.tag});
      if (!ncpl_by_txn.exists(key))
        ncpl_by_txn[key] = new();
      ncpl_by_txn[key].q.push_back(completion);
      ncpl_open.push_back(completion);
      if (ncpl_by_handle.exists(completion.handle))
        fail($sformatf("testbench reused completion handle %0d", completion.handle));
      ncpl_by_handle[completion.handle] = completion;
    endfunction

    function ncpl_c ncpl_grant(int handle);
      ncpl_c completion;
      if (!ncpl_by_handle.exists(handle)) begin
        fail($sformatf("grant of handle %0d, which no open completion holds", handle));
        return null;
      end
      completion = ncpl_by_handle[handle];
      if (!completion.with_data)
        fail($sformatf("grant of handle %0d, a completion without data", handle));
      else if (completion.granted)
        fail($sformatf("second grant of handle %0d", handle));
      foreach (ncpl_open[i]) begin
        if (ncpl_open[i] == completion)
          break;
        if (ncpl_open[i].with_data && !ncpl_open[i].granted) begin
          fail($sformatf("grant of handle %0d passed the older ungranted handle %0d", handle, ncpl_open[i].handle));
          break;
        end
      end
      completion.granted = 1;
      completion.grant_cycle = cycle;
      return completion;
    endfunction

    // ==============================================================
    // TLPs on the TX lanes
    // ==============================================================

    function read_c tx_tlp(tlp_c tlp);
      read_c read;
      read = null;
      tlp.decode();
      case (tlp.ttype)
        TYPE_MWR: begin
          take_credits(FC_P, tlp);
          check_posted(tlp);
        end
        TYPE_MRD: begin
          take_credits(FC_NP, tlp);
          read = check_read(tlp);
        end
        TYPE_CPL, TYPE_CPLD: begin
          take_credits(FC_CPL, tlp);
          check_completion(tlp);
        end
        default: fail($sformatf("TX TLP of unknown type %02x", tlp.ttype));
      endcase
      return read;
    endfunction

    function void take_credits(int fc_class, tlp_c tlp);
      fc_c f;
      f = fc[fc_class];
      tlp_count[fc_class]++;
      if (!f.init) begin
        fail($sformatf("%s sent before the InitFC of its type", tlp.describe()));
        return;
      end
      f.hdr_used++;
      f.data_used += data_credits(tlp.payload_bytes());
      if (!f.hdr_infinite && f.hdr_used > f.hdr_limit)
        fail($sformatf("%s exceeds the header credit limit %0d (used %0d)", tlp.describe(), f.hdr_limit, f.hdr_used));
      if (!f.data_infinite && f.data_used > f.data_limit)
        fail($sformatf("%s exceeds the data credit limit %0d (used %0d)", tlp.describe(), f.data_limit, f.data_used));
    endfunction

    function void check_posted(tlp_c tlp);
      posted_c posted;
      int      dw;
      bit      enabled;
      if (posted_q.size() == 0) begin
        fail($sformatf("unexpected %s", tlp.describe()));
        return;
      end
      posted = posted_q.pop_front();
      for (int i = 0; i < posted.hdr.size(); i++) begin
        if (tlp.hdr_bytes != posted.hdr.size() || tlp.bytes[i] != posted.hdr[i]) begin
          fail($sformatf("posted TLP of packet %0d: expected header %s, seen %s (%s)", posted.packet,
                         bytes_text(posted.hdr, 0, posted.hdr.size()), tlp.header_text(), tlp.describe()));
          return;
        end
      end
      if (tlp.payload_bytes() != posted.payload.size()) begin
        fail($sformatf("posted TLP of packet %0d: %0d payload bytes, expected %0d", posted.packet,
                       tlp.payload_bytes(), posted.payload.size()));
        return;
      end
      for (int i = 0; i < posted.payload.size(); i++) begin
        dw = i / 4;
        if (dw == 0)
          enabled = posted.first_be[i % 4];
        else if (dw == posted.len_dw - 1)
          enabled = posted.last_be[i % 4];
        else
          enabled = 1;
        if (enabled && tlp.bytes[tlp.hdr_bytes + i] != posted.payload[i]) begin
          fail($sformatf("posted TLP of packet %0d at %016x: payload byte %0d is %02x, expected %02x",
                         posted.packet, posted.addr, i, tlp.bytes[tlp.hdr_bytes + i], posted.payload[i]));
          return;
        end
      end
      posted_retired = posted.ordinal;
      posted.tx_cycle = tlp.first_cycle;
      posted.gap = tlp.gap;
      last_posted = posted;
    endfunction

    function read_c check_read(tlp_c tlp);
      read_c      read;
      read_list_c list;
      int         index;
      bit [7:0]   expected[$];
      if (!pending_by_addr.exists(tlp.addr)) begin
        fail($sformatf("%s matches no accepted read", tlp.describe()));
        return null;
      end
      list = pending_by_addr[tlp.addr];
      index = -1;
      foreach (list.q[i]) begin
        if (list.q[i].len / 4 == tlp.len_dw && list.q[i].rid == tlp.rid && list.q[i].tc == tlp.tc &&
            list.q[i].ro == tlp.ro && list.q[i].ido == tlp.ido) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        read = list.q[0];
        fail($sformatf("%s differs from the read at this address: len=%0d rid=%04x tc=%0d ro=%0d ido=%0d",
                       tlp.describe(), read.len / 4, read.rid, read.tc, read.ro, read.ido));
        return null;
      end
      read = list.q[index];
      list.q.delete(index);
      if (list.q.size() == 0)
        pending_by_addr.delete(tlp.addr);

      // Header bytes, tag excepted
      put_mem_header(expected, TYPE_MRD, read.tc, read.ido, read.ro, read.len / 4, read.rid,
                     tlp.tag_field[13:0], read.pcie_addr, 0, 4'b1111, 4'b1111);
      if (tlp.tag_field[15:14] != 2'b00)
        fail($sformatf("%s: tag bits 15:14 are not zero", tlp.describe()));
      for (int i = 0; i < expected.size(); i++)
        if (tlp.bytes[i] != expected[i]) begin
          fail($sformatf("MRd header: expected %s, seen %s", bytes_text(expected, 0, expected.size()), tlp.header_text()));
          break;
        end

      // Order
      if (posted_retired < read.wait_ordinal)
        fail($sformatf("%s passed an older posted TLP (waits for posted %0d, %0d sent)",
                       tlp.describe(), read.wait_ordinal, posted_retired));

      check_tag(read, tlp.tag_field[13:0]);
      read.issued = 1;
      read.issue_cycle = cycle;
      read.tag = tlp.tag_field[13:0];
      return read;
    endfunction

    function void check_tag(read_c read, bit [13:0] tag);
      int     index;
      int     gen;
      read_c  old;
      longint age;
      index = int'(tag[10:0]);
      gen = int'(tag[13:11]);
      old = live[index];
      if (old != null && !old.done) begin
        age = cycle - old.issue_cycle;
        if (gen == generation[index] && old.ending_sent) begin
          // Released by its last completion, response still in flight
        end else if (gen == (generation[index] + 1) % 8 && age >= timeout_period() - 64) begin
          // Timed out, its error response still queued behind others
          generation[index] = gen;
          old.gen_advanced = 1;
        end else begin
          fail($sformatf("tag %04x given to read %04x while read %04x holds index %0d (generation %0d)",
                         tag, read.id, old.id, index, generation[index]));
        end
      end else if (gen != generation[index]) begin
        fail($sformatf("tag %04x for read %04x: generation %0d, expected %0d", tag, read.id, gen, generation[index]));
      end
      live[index] = read;
    endfunction

    function void check_completion(tlp_c tlp);
      int         key;
      ncpl_list_c list;
      ncpl_c      completion;
      key = int'({tlp.rid, tlp.tag_field});
      if (!ncpl_by_txn.exists(key) || ncpl_by_txn[key].q.size() == 0) begin
        fail($sformatf("%s matches no completion of the neighbor", tlp.describe()));
        return;
      end
      list = ncpl_by_txn[key];
      completion = list.q[0];
      if (!same_completion(completion, tlp)) begin
        for (int i = 1; i < list.q.size(); i++)
          if (same_completion(list.q[i], tlp)) begin
            fail($sformatf("%s passed an older completion with the same Requester ID and tag", tlp.describe()));
            return;
          end
        fail($sformatf("%s differs from the neighbor's completion, header %s, %0d payload bytes",
                       tlp.describe(), bytes_text(completion.hdr, 0, 12), completion.payload.size()));
        return;
      end
      if (completion.with_data && !completion.granted)
        fail($sformatf("%s sent before its data was granted", tlp.describe()));
      if (posted_retired < completion.wait_ordinal)
        fail($sformatf("%s passed an older posted TLP (waits for posted %0d, %0d sent)",
                       tlp.describe(), completion.wait_ordinal, posted_retired));
      void'(list.q.pop_front());
      foreach (ncpl_open[i])
        if (ncpl_open[i] == completion) begin
          ncpl_open.delete(i);
          break;
        end
      ncpl_by_handle.delete(completion.handle);
      completion.issued = 1;
      completion.tx_cycle = cycle;
    endfunction

    function bit same_completion(ncpl_c completion, tlp_c tlp);
      if (tlp.bytes.size() != 12 + completion.payload.size())
        return 0;
      for (int i = 0; i < 12; i++)
        if (tlp.bytes[i] != completion.hdr[i])
          return 0;
      for (int i = 0; i < completion.payload.size(); i++)
        if (tlp.bytes[12 + i] != completion.payload[i])
          return 0;
      return 1;
    endfunction

    // ==============================================================
    // Flow control DLLPs sent on RX (absolute values, 0 is infinite)
    // ==============================================================

    function void fc_initfc(int fc_class, longint hdr, longint data);
      fc_c f;
      f = fc[fc_class];
      if (f.init)
        return;
      f.init = 1;
      f.hdr_infinite = (hdr == 0);
      f.data_infinite = (data == 0);
      f.hdr_limit = hdr;
      f.data_limit = data;
    endfunction

    function void fc_update(int fc_class, longint hdr, longint data);
      fc_c f;
      f = fc[fc_class];
      if (!f.init)
        return;
      if (!f.hdr_infinite)
        f.hdr_limit = hdr;
      if (!f.data_infinite)
        f.data_limit = data;
    endfunction

    // ==============================================================
    // Completions sent on RX
    // ==============================================================

    function void cpl_sent(read_c read, int offset, int length, int status, bit ending);
      beat_t beat;
      if (read.voided || read.done)
        return;
      read.cpl_count++;
      read.last_cpl_cycle = cycle;
      if (ending || status != STATUS_SC)
        read.ending_sent = 1;
      if (rx_window) begin
        read.lenient = 1;
        if (read.final_mode == FINAL_CLEAN)
          read.final_mode = FINAL_EITHER;
      end
      if (status != STATUS_SC) begin
        read.error_cpl_sent = 1;
        beat = '{offset: 0, last: 1'b1, error: 1'b1, error_any: 1'b0, error_only: 1'b1};
        read.expect_q.push_back(beat);
        return;
      end
      for (int o = offset; o < offset + length; o += 64) begin
        read.beats_sent[o / 64] = 1'b1;
        beat.offset = o;
        beat.last = ending && (o + 64 == offset + length);
        beat.error = beat.last && read.final_mode == FINAL_ERROR;
        beat.error_any = beat.last && read.final_mode == FINAL_EITHER;
        beat.error_only = 0;
        read.expect_q.push_back(beat);
      end
    endfunction

    function void stale_sent();
      count_drop_tag++;
    endfunction

    function void rx_reset_open();
      rx_window = 1;
      rx_window_start = cycle;
      foreach (by_id[id]) begin
        if (by_id[id].kind == READ_MEMORY && !by_id[id].done) begin
          by_id[id].lenient = 1;
          if (by_id[id].final_mode == FINAL_CLEAN)
            by_id[id].final_mode = FINAL_EITHER;
        end
      end
    endfunction

    // Reads sent before the lanes resumed and untouched by lost flits are certainly suspect
    function void rx_reset_close(longint resume_cycle);
      read_c read;
      foreach (by_id[id]) begin
        read = by_id[id];
        if (read.kind == READ_MEMORY && !read.done && read.issued && read.issue_cycle < resume_cycle &&
            !read.ending_sent && (read.cpl_count == 0 || read.last_cpl_cycle < rx_window_start - rx_window_margin))
          read.final_mode = FINAL_ERROR;
      end
      rx_window = 0;
    endfunction

    // ==============================================================
    // Responses
    // ==============================================================

    function void response(bit [511:0] data, bit [15:0] id, bit [11:0] offset, bit last, bit error, real now);
      read_c read;
      if (error && !last)
        fail($sformatf("rsp_error without rsp_last for rsp_id %04x", id));
      if (!by_id.exists(int'(id))) begin
        fail($sformatf("response for rsp_id %04x, which no open request holds", id));
        return;
      end
      read = by_id[int'(id)];
      if (read.done) begin
        fail($sformatf("response for rsp_id %04x after its final response", id));
        return;
      end
      if (read.first_rsp_cycle < 0) begin
        read.first_rsp_cycle = cycle;
        read.first_rsp_time = now;
      end
      case (read.kind)
        READ_CONFIG: begin
          read.cfg_got = data[63:0];
          if (read.cfg_offset == REG_STATUS && !read.cfg_error)
            read.cfg_value = status_value();
          if (!last || offset != 0 || error != read.cfg_error)
            fail($sformatf("configuration read %03x: last=%0d offset=%0d error=%0d, expected 1, 0, %0d",
                           read.cfg_offset, last, offset, error, read.cfg_error));
          else if (read.cfg_offset == REG_STATUS && status_check && !read.cfg_error &&
                   (data[63:0] & status_mask) != (read.cfg_value & status_mask))
            fail($sformatf("STATUS returned %016x, expected %016x (compared bits %016x)",
                           data[63:0], read.cfg_value, status_mask));
          else if (data[63:0] != read.cfg_value && read.cfg_offset != REG_STATUS)
            fail($sformatf("configuration read %03x returned %016x, expected %016x",
                           read.cfg_offset, data[63:0], read.cfg_value));
          finish(read, error);
        end
        READ_REFUSED: begin
          if (!last || !error || offset != 0 || data != '0)
            fail($sformatf("refused read %04x: last=%0d error=%0d offset=%0d data zero=%0d, expected 1, 1, 0, 1",
                           id, last, error, offset, data == '0));
          finish(read, 1);
        end
        default: begin
          if (read.policy == POLICY_LOST_PAYLOAD)
            lost_payload_response(read, data, int'(offset), last, error);
          else if (read.lenient)
            lenient_response(read, data, int'(offset), last, error);
          else
            strict_response(read, data, int'(offset), last, error);
        end
      endcase
    endfunction

    function bit data_matches(read_c read, bit [511:0] data, int offset);
      if (offset + 64 > read.data.size())
        return 0;
      for (int i = 0; i < 64; i++)
        if (data[8*i +: 8] != read.data[offset + i])
          return 0;
      return 1;
    endfunction

    function void strict_response(read_c read, bit [511:0] data, int offset, bit last, bit error);
      beat_t beat;
      if (read.expect_q.size() > 0) begin
        beat = read.expect_q.pop_front();
        if (beat.error_only) begin
          if (!last || !error || data != '0)
            fail($sformatf("read %04x: expected one error response with zero data, seen last=%0d error=%0d offset=%0d",
                           read.id, last, error, offset));
          finish(read, 1);
          return;
        end
        if (offset != beat.offset || last != beat.last || (!beat.error_any && error != beat.error)) begin
          fail($sformatf("read %04x (tag %04x): beat offset=%0d last=%0d error=%0d, expected offset=%0d last=%0d error=%0d",
                         read.id, read.tag, offset, last, error, beat.offset, beat.last, beat.error));
          return;
        end
        if (!error && !data_matches(read, data, offset)) begin
          fail($sformatf("read %04x (tag %04x): data at offset %0d differs", read.id, read.tag, offset));
          return;
        end
        read.beats_delivered[offset / 64] = 1'b1;
        if (last)
          finish(read, error);
        return;
      end
      // Nothing left to deliver: only the completion timeout may end it
      if (last && error && offset == 0) begin
        if (data != '0)
          fail($sformatf("read %04x: timeout response carries data", read.id));
        finish(read, 1);
        return;
      end
      fail($sformatf("read %04x (tag %04x): unexpected response beat offset=%0d last=%0d error=%0d",
                     read.id, read.tag, offset, last, error));
    endfunction

    function void lenient_response(read_c read, bit [511:0] data, int offset, bit last, bit error);
      int beat;
      if (read.policy == POLICY_SUSPECT_DATA) begin
        suspect_response(read, data, offset, last, error);
        return;
      end
      if (error) begin
        finish(read, 1);
        return;
      end
      beat = offset / 64;
      if (offset % 64 != 0 || offset >= read.len || !read.beats_sent[beat] || read.beats_delivered[beat]) begin
        fail($sformatf("read %04x (tag %04x): beat at offset %0d was never sent or came twice", read.id, read.tag, offset));
        return;
      end
      if (!data_matches(read, data, offset)) begin
        fail($sformatf("read %04x (tag %04x): data at offset %0d differs", read.id, read.tag, offset));
        return;
      end
      read.beats_delivered[beat] = 1'b1;
      if (beat == read.len / 64 - 1 && !last)
        fail($sformatf("read %04x: its last beat came without rsp_last", read.id));
      if (last) begin
        if (read.final_mode == FINAL_ERROR)
          fail($sformatf("read %04x (tag %04x) was outstanding at an RX lane reset but ended without rsp_error",
                         read.id, read.tag));
        else if (read.beats_delivered != read.all_beats())
          fail($sformatf("read %04x ended cleanly with beats missing (%016x of %016x)", read.id,
                         read.beats_delivered, read.all_beats()));
        finish(read, 0);
      end
    endfunction

    // A suspect read that still gets its data: the expected beats, rsp_error on the last one
    function void suspect_response(read_c read, bit [511:0] data, int offset, bit last, bit error);
      int beat;
      int final_beat;
      final_beat = 63;
      while (final_beat > 0 && !read.expect_mask[final_beat])
        final_beat--;
      beat = offset / 64;
      if (offset % 64 != 0 || offset >= read.len || !read.expect_mask[beat] || read.beats_delivered[beat]) begin
        fail($sformatf("suspect read %04x (tag %04x): beat at offset %0d last=%0d error=%0d not expected (beats %016x)",
                       read.id, read.tag, offset, last, error, read.expect_mask));
        return;
      end
      if (!data_matches(read, data, offset)) begin
        fail($sformatf("suspect read %04x (tag %04x): data at offset %0d differs", read.id, read.tag, offset));
        return;
      end
      read.beats_delivered[beat] = 1'b1;
      if (beat == final_beat) begin
        if (!last || !error)
          fail($sformatf("suspect read %04x: final beat at offset %0d has last=%0d error=%0d, expected 1, 1",
                         read.id, offset, last, error));
        else if (read.beats_delivered != read.expect_mask)
          fail($sformatf("suspect read %04x ended with beats %016x, expected %016x", read.id,
                         read.beats_delivered, read.expect_mask));
        finish(read, 1);
      end else if (last || error) begin
        fail($sformatf("suspect read %04x: beat at offset %0d has last=%0d error=%0d before its final beat",
                       read.id, offset, last, error));
      end
    endfunction

    // The payload of the last completion was lost: the beats before it, then one final error
    function void lost_payload_response(read_c read, bit [511:0] data, int offset, bit last, bit error);
      int beat;
      beat = offset / 64;
      if (last) begin
        if (!error)
          fail($sformatf("read %04x (tag %04x) lost the payload of its last completion but ended without rsp_error",
                         read.id, read.tag));
        else if (read.beats_delivered != read.expect_mask)
          fail($sformatf("read %04x ended with beats %016x delivered, expected %016x before the error", read.id,
                         read.beats_delivered, read.expect_mask));
        finish(read, error);
        return;
      end
      if (offset % 64 != 0 || offset >= read.len || !read.expect_mask[beat] || read.beats_delivered[beat]) begin
        fail($sformatf("read %04x (tag %04x): beat at offset %0d of a lost payload, or repeated", read.id, read.tag,
                       offset));
        return;
      end
      if (!data_matches(read, data, offset)) begin
        fail($sformatf("read %04x (tag %04x): data at offset %0d differs", read.id, read.tag, offset));
        return;
      end
      read.beats_delivered[beat] = 1'b1;
    endfunction

    function void finish(read_c read, bit error);
      int     index;
      longint age;
      longint period;
      read.done = 1;
      read.done_error = error;
      read.done_cycle = cycle;
      if (!read.waived)
        reads_open--;
      if (read.kind != READ_MEMORY)
        return;
      if (!read.issued) begin
        fail($sformatf("read %04x answered before its MRd was sent", read.id));
        return;
      end
      index = int'(read.tag[10:0]);

      // A final error long after the last completion sent is a timeout
      if (error && (read.cpl_count == 0 || cycle - read.last_cpl_cycle > 2048)) begin
        read.timed_out = 1;
        count_timeout++;
        if (read.error_cpl_sent && !read.lenient)
          count_drop_full++;
        if (read.policy == POLICY_PROMPT)
          fail($sformatf("read %04x (tag %04x) ended by the timeout, expected its error completion to be taken",
                         read.id, read.tag));
        age = cycle - read.issue_cycle;
        period = timeout_period();
        if (age < period - 64 || (read.deadline < 0 && age > 3 * period + 4096))
          fail($sformatf("read %04x timed out %0d cycles after it was sent, period %0d", read.id, age, period));
        if (read.deadline >= 0 && cycle > read.deadline)
          fail($sformatf("read %04x timed out in cycle %0d, %0d cycles after its deadline", read.id, cycle,
                         cycle - read.deadline));
        if (!read.gen_advanced) begin
          if (live[index] == read)
            generation[index] = (generation[index] + 1) % 8;
          else
            fail($sformatf("read %04x timed out after its tag index %0d was reused", read.id, index));
        end
      end else if (read.gen_advanced) begin
        fail($sformatf("read %04x ended by a completion after its tag %04x was given to another read", read.id, read.tag));
      end
      if (live[index] == read)
        live[index] = null;
    endfunction

    // ==============================================================
    // End of run
    // ==============================================================

    // A failed wait waives what it waited for, so later waits do not wait for it again
    function bit busy();
      if (reads_open > 0 || in_packet)
        return 1;
      if (posted_q.size() > 0 && posted_q[posted_q.size() - 1].ordinal > waived_posted)
        return 1;
      foreach (ncpl_open[i])
        if (!ncpl_open[i].waived)
          return 1;
      return 0;
    endfunction

    function void waive_read(read_c read);
      if (read.waived)
        return;
      read.waived = 1;
      if (!read.done)
        reads_open--;
    endfunction

    function void waive_all();
      foreach (by_id[id])
        if (!by_id[id].done)
          waive_read(by_id[id]);
      waived_posted = posted_accepted;
      foreach (ncpl_open[i])
        ncpl_open[i].waived = 1;
    endfunction

    function void final_check();
      if (posted_q.size() > 0)
        fail($sformatf("%0d posted TLPs never sent, first at %016x", posted_q.size(), posted_q[0].addr));
      if (ncpl_open.size() > 0)
        fail($sformatf("%0d completions of the neighbor never sent, first handle %0d", ncpl_open.size(), ncpl_open[0].handle));
      foreach (by_id[id]) begin
        if (!by_id[id].done) begin
          fail($sformatf("request %04x (kind %0d, tag %04x, issued %0d) never got its final response",
                         id, by_id[id].kind, by_id[id].tag, by_id[id].issued));
          break;
        end
      end
    endfunction
  endclass

endpackage
