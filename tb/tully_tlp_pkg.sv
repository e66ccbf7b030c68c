// ----------------------------------------------------------------
// tully_tlp_pkg.sv: testbench constants, TLP layout and helpers
// ----------------------------------------------------------------
package tully_tlp_pkg;

  // ================================================================
  // Constants
  // ================================================================

  // Request kinds
  localparam bit [1:0]  KIND_WRITE         = 2'd0;
  localparam bit [1:0]  KIND_READ          = 2'd1;
  localparam bit [1:0]  KIND_CFG_WRITE     = 2'd2;
  localparam bit [1:0]  KIND_CFG_READ      = 2'd3;

  // TLP types
  localparam bit [7:0]  TYPE_MRD           = 8'h20;
  localparam bit [7:0]  TYPE_MWR           = 8'h60;
  localparam bit [7:0]  TYPE_CPL           = 8'h0A;
  localparam bit [7:0]  TYPE_CPLD          = 8'h4A;

  // Completion status
  localparam int        STATUS_SC          = 0;
  localparam int        STATUS_UR          = 1;
  localparam int        STATUS_CRS         = 2;
  localparam int        STATUS_CA          = 4;

  // Registers
  localparam bit [11:0] REG_CONTROL        = 12'h100;
  localparam bit [11:0] REG_TIMEOUT        = 12'h108;
  localparam bit [11:0] REG_STATUS         = 12'h110;
  localparam bit [63:0] BASE_MASK          = 64'hFFFF_FFFF_FFFF_F000;
  localparam bit [63:0] ATTR_MASK          = 64'h0000_0000_8037_FFFF;
  localparam bit [63:0] CONTROL_MASK       = 64'h0000_0000_0000_0007;
  localparam bit [63:0] TIMEOUT_MASK       = 64'h0000_0000_FFFF_FFFF;
  localparam bit [63:0] CONTROL_RESET      = 64'd2;
  localparam bit [63:0] TIMEOUT_RESET      = 64'h0000_0000_0010_0000;
  localparam longint    TIMEOUT_MIN        = 8192;

  // Flow control classes and DLLP kinds
  localparam int        FC_P               = 0;
  localparam int        FC_NP              = 1;
  localparam int        FC_CPL             = 2;
  localparam int        DLLP_INITFC1       = 0;
  localparam int        DLLP_INITFC2       = 1;
  localparam int        DLLP_UPDATEFC      = 2;

  // Flit layout
  localparam int        FLIT_BYTES         = 256;
  localparam int        FLIT_TLP_BYTES     = 236;
  localparam int        FLIT_TLP_DWS       = 59;
  localparam int        BEAT_BYTES         = 64;
  localparam int        LANE_BYTES         = 32;
  localparam int        DLLP_FIRST_BYTE    = 238;
  localparam int        OFFSET_CONTINUES   = 63;

  // Link partner answering reads
  localparam int        RESPOND_AUTO       = 0;
  localparam int        RESPOND_HOLD       = 1;

  typedef bit [7:0] byte_queue_t[$];

  // ================================================================
  // Byte enables and sizes
  // ================================================================

  function automatic bit first_be_ok(bit [3:0] be);
    return be == 4'b1000 || be == 4'b1100 || be == 4'b1110 || be == 4'b1111;
  endfunction

  function automatic bit last_be_ok(bit [3:0] be);
    return be == 4'b0001 || be == 4'b0011 || be == 4'b0111 || be == 4'b1111;
  endfunction

  function automatic int mrrs_bytes(bit [2:0] code);
    if (code >= 3'd5)
      return 4096;
    return 128 << code;
  endfunction

  function automatic longint fc_scale(bit [1:0] scale);
    if (scale == 2'd3)
      return 16;
    if (scale == 2'd2)
      return 4;
    return 1;
  endfunction

  function automatic longint data_credits(int bytes);
    return (bytes + 15) / 16;
  endfunction

  function automatic bit [7:0] dllp_type(int kind, int fc_class);
    bit [7:0] base;
    base = (kind == DLLP_INITFC1) ? 8'h40 : (kind == DLLP_INITFC2) ? 8'hC0 : 8'h80;
    return base + 8'(fc_class * 16);
  endfunction

  // Flit bytes 238 to 241, byte 238 in the top byte
  function automatic bit [31:0] dllp_word(bit [7:0] dtype, bit [1:0] hdr_scale, bit [7:0] hdr_fc,
                                          bit [1:0] data_scale, bit [11:0] data_fc);
    return {dtype, hdr_scale, hdr_fc[7:2], hdr_fc[1:0], data_scale, data_fc[11:8], data_fc[7:0]};
  endfunction

  // ================================================================
  // Header builders
  // ================================================================

  function automatic void put_mem_header(ref bit [7:0] q[$], input bit [7:0] ttype, input int tc,
                                         input bit ido, input bit ro, input int len_dw,
                                         input bit [15:0] rid, input bit [13:0] tag,
                                         input bit [63:0] addr, input bit with_ohc,
                                         input bit [3:0] first_be, input bit [3:0] last_be);
    bit [9:0] length;
    length = 10'(len_dw);
    q.push_back(ttype);
    q.push_back({3'(tc), 4'b0000, with_ohc});
    q.push_back({3'b000, ido, ro, 1'b0, length[9:8]});
    q.push_back(length[7:0]);
    q.push_back(rid[15:8]);
    q.push_back(rid[7:0]);
    q.push_back({2'b00, tag[13:8]});
    q.push_back(tag[7:0]);
    for (int i = 7; i >= 0; i--)
      q.push_back(addr[8*i +: 8]);
    q[q.size() - 1][1:0] = 2'b00;
    if (with_ohc) begin
      q.push_back(8'h00);
      q.push_back(8'h00);
      q.push_back(8'h00);
      q.push_back({last_be, first_be});
    end
  endfunction

  function automatic void put_cpl_header(ref bit [7:0] q[$], input bit with_data, input int tc,
                                         input bit ido, input bit ro, input bit ns, input int len_dw,
                                         input bit [15:0] rid, input bit [13:0] tag,
                                         input bit [15:0] completer, input int status,
                                         input int byte_count);
    bit [9:0]  length;
    bit [11:0] count;
    length = 10'(len_dw);
    count = 12'(byte_count);
    q.push_back(with_data ? TYPE_CPLD : TYPE_CPL);
    q.push_back({3'(tc), 5'b00000});
    q.push_back({3'b000, ido, ro, ns, length[9:8]});
    q.push_back(length[7:0]);
    q.push_back(rid[15:8]);
    q.push_back(rid[7:0]);
    q.push_back({2'b00, tag[13:8]});
    q.push_back(tag[7:0]);
    q.push_back(completer[15:8]);
    q.push_back(completer[7:0]);
    q.push_back({3'(status), 1'b0, count[11:8]});
    q.push_back(count[7:0]);
  endfunction

  // ================================================================
  // TLP seen on a lane
  // ================================================================

  class tlp_c;
    bit [7:0]  bytes[$];
    bit [7:0]  ttype;
    int        hdr_bytes;
    int        tc;
    int        ohc;
    int        ts;
    bit        ido;
    bit        ro;
    bit        ns;
    int        len_dw;
    bit [15:0] rid;
    bit [15:0] tag_field;
    bit [63:0] addr;
    bit [3:0]  first_be;
    bit [3:0]  last_be;
    bit [15:0] completer;
    int        status;
    int        byte_count;
    longint    first_cycle;
    int        gap;
    int        flit_dw;

    function new();
      hdr_bytes = 0;
      first_cycle = 0;
      gap = 0;
      flit_dw = 0;
    endfunction

    // Header size from the first DW, 0 for an unknown type
    static function int header_size(bit [7:0] b0, bit [7:0] b1);
      if (b0 == TYPE_MWR || b0 == TYPE_MRD)
        return b1[0] ? 20 : 16;
      if (b0 == TYPE_CPL || b0 == TYPE_CPLD)
        return 12;
      return 0;
    endfunction

    static function int total_size(bit [7:0] b0, bit [7:0] b1, bit [7:0] b2, bit [7:0] b3);
      int length;
      length = {b2[1:0], b3};
      if (length == 0)
        length = 1024;
      if (b0 == TYPE_MWR || b0 == TYPE_CPLD)
        return header_size(b0, b1) + 4 * length;
      return header_size(b0, b1);
    endfunction

    function void decode();
      ttype = bytes[0];
      tc = int'(bytes[1][7:5]);
      ohc = int'(bytes[1][4:0]);
      ts = int'(bytes[2][7:5]);
      ido = bytes[2][4];
      ro = bytes[2][3];
      ns = bytes[2][2];
      len_dw = int'({bytes[2][1:0], bytes[3]});
      if (len_dw == 0)
        len_dw = 1024;
      rid = {bytes[4], bytes[5]};
      tag_field = {bytes[6], bytes[7]};
      hdr_bytes = header_size(bytes[0], bytes[1]);
      if (ttype == TYPE_MWR || ttype == TYPE_MRD) begin
        for (int i = 0; i < 8; i++)
          addr[63 - 8*i -: 8] = bytes[8 + i];
        if (ohc[0]) begin
          first_be = bytes[19][3:0];
          last_be = bytes[19][7:4];
        end else begin
          first_be = 4'b1111;
          last_be = (len_dw == 1) ? 4'b0000 : 4'b1111;
        end
      end else begin
        completer = {bytes[8], bytes[9]};
        status = int'(bytes[10][7:5]);
        byte_count = int'({bytes[10][3:0], bytes[11]});
        if (byte_count == 0)
          byte_count = 4096;
      end
    endfunction

    function int payload_bytes();
      return bytes.size() - hdr_bytes;
    endfunction

    function string header_text();
      string text;
      text = "";
      for (int i = 0; i < hdr_bytes && i < bytes.size(); i++)
        text = {text, $sformatf("%02x", bytes[i])};
      return text;
    endfunction

    function string describe();
      if (ttype == TYPE_MWR)
        return $sformatf("MWr addr=%016x len=%0d rid=%04x tc=%0d ro=%0d ido=%0d be=%b/%b hdr=%s",
                         addr, len_dw, rid, tc, ro, ido, first_be, last_be, header_text());
      if (ttype == TYPE_MRD)
        return $sformatf("MRd addr=%016x len=%0d rid=%04x tag=%04x tc=%0d ro=%0d ido=%0d hdr=%s",
                         addr, len_dw, rid, tag_field, tc, ro, ido, header_text());
      return $sformatf("Cpl%s rid=%04x tag=%04x cid=%04x status=%0d bc=%0d len=%0d ro=%0d ido=%0d hdr=%s",
                       (ttype == TYPE_CPLD) ? "D" : "", rid, tag_field, completer, status, byte_count,
                       (ttype == TYPE_CPLD) ? len_dw : 0, ro, ido, header_text());
    endfunction
  endclass

  // Byte queue as hex, for messages
  function automatic string bytes_text(bit [7:0] q[$], int first, int count);
    string text;
    text = "";
    for (int i = first; i < first + count && i < q.size(); i++)
      text = {text, $sformatf("%02x", q[i])};
    return text;
  endfunction

endpackage
