`timescale 1ns/1ps
// ----------------------------------------------------------------
// completer_model.sv: completer neighbor, headers and granted data
// ----------------------------------------------------------------
module completer_model
  import tully_tlp_pkg::*;
  import tully_tlp_model_pkg::*;
(
  input  logic         lclk,
  input  logic         lrst_n,
  input  longint       cycle,

  output logic         cpl_hdr_valid,
  input  logic         cpl_hdr_ready,
  output logic [127:0] cpl_hdr,
  input  logic         cpl_grant_valid,
  input  logic [7:0]   cpl_grant_handle,
  output logic         cpl_data_valid,
  output logic [511:0] cpl_data
);

  tully_ref   model        = null;
  bit         active       = 0;
  bit         reset_watch  = 1;
  bit         noise        = 0;
  int         gap_percent  = 0;
  ncpl_c      pending[$];
  ncpl_c      offered      = null;
  bit [511:0] due_beat[longint];
  int         next_handle  = 0;
  int         reset_edges  = 0;
  longint     accepted     = 0;
  longint     grants       = 0;
  longint     accept_cycle = -1;

  initial begin
    cpl_hdr_valid = 0;
    cpl_hdr = '0;
    cpl_data_valid = 0;
    cpl_data = '0;
  end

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
  // Completions to hand over
  // ================================================================

  function automatic bit handle_busy(int handle);
    if (model != null && model.ncpl_by_handle.exists(handle))
      return 1;
    if (offered != null && offered.handle == handle)
      return 1;
    foreach (pending[i])
      if (pending[i].handle == handle)
        return 1;
    return 0;
  endfunction

  function automatic int free_handle();
    for (int k = 0; k < 256; k++) begin
      next_handle = (next_handle + 1) % 256;
      if (!handle_busy(next_handle))
        return next_handle;
    end
    fail("testbench: no free completer handle");
    return 0;
  endfunction

  // A completion with bytes of payload (0 for a completion without data)
  function automatic ncpl_c create(int bytes, bit ro, bit ido, bit [15:0] rid, bit [13:0] tag,
                                   bit [15:0] completer, int status = STATUS_SC, int tc = 0);
    ncpl_c completion;
    completion = new();
    completion.with_data = bytes > 0;
    completion.beats = (bytes + 63) / 64;
    completion.ro = ro;
    completion.ido = ido;
    completion.rid = rid;
    completion.tag = tag;
    completion.completer = completer;
    completion.handle = free_handle();
    for (int i = 0; i < bytes; i++)
      completion.payload.push_back(8'($urandom));
    put_cpl_header(completion.hdr, bytes > 0, tc, ido, ro, 1'b0, bytes / 4, rid, tag, completer,
                   (bytes > 0) ? STATUS_SC : status, (bytes > 0) ? bytes : 4);
    pending.push_back(completion);
    return completion;
  endfunction

  function automatic bit busy();
    if ((offered != null && !offered.waived) || due_beat.num() > 0)
      return 1;
    foreach (pending[i])
      if (!pending[i].waived)
        return 1;
    return 0;
  endfunction

  function automatic void waive();
    if (offered != null)
      offered.waived = 1;
    foreach (pending[i])
      pending[i].waived = 1;
  endfunction

  function automatic void flush();
    pending.delete();
    offered = null;
    due_beat.delete();
  endfunction

  // ================================================================
  // Drive on the falling edge, sample on the rising edge
  // ================================================================

  always @(negedge lclk) begin
    bit [127:0] header;
    if (offered == null && pending.size() > 0 && !(gap_percent > 0 && $urandom_range(99) < gap_percent))
      offered = pending.pop_front();
    if (offered != null) begin
      header = noise ? random_bits() : '0;
      for (int i = 0; i < 12; i++)
        header[8*i +: 8] = offered.hdr[i];
      header[103:96] = 8'(offered.handle);
      cpl_hdr_valid = 1;
      cpl_hdr = header;
    end else begin
      cpl_hdr_valid = 0;
      cpl_hdr = noise ? random_bits() : '0;
    end

    if (due_beat.exists(cycle)) begin
      cpl_data_valid = 1;
      cpl_data = due_beat[cycle];
      due_beat.delete(cycle);
    end else begin
      cpl_data_valid = 0;
      cpl_data = noise ? random_bits() : '0;
    end
  end

  always @(posedge lclk) begin
    if (!lrst_n) begin
      if (reset_edges < 3)
        reset_edges++;
      else if (reset_watch && (cpl_hdr_ready || cpl_grant_valid))
        fail($sformatf("cpl_hdr_ready %0d, cpl_grant_valid %0d while lrst_n is asserted", cpl_hdr_ready,
                       cpl_grant_valid));
    end else begin
      reset_edges = 0;
    end

    if (active && (lrst_n || reset_edges <= 1)) begin
      if (cpl_hdr_valid && cpl_hdr_ready) begin
        if (offered == null) begin
          fail("testbench: header accepted with nothing offered");
        end else begin
          if (model != null)
            model.ncpl_accept(offered);
          offered = null;
          accepted++;
          accept_cycle = cycle;
        end
      end
      if (cpl_grant_valid)
        grant(int'(cpl_grant_handle), cycle - 1);
    end
  end

  // Data beats of a grant in cycle t come in t+2 onwards, one a cycle
  function automatic void grant(int handle, longint when);
    ncpl_c      completion;
    bit [511:0] beat;
    grants++;
    if (model == null)
      return;
    completion = model.ncpl_grant(handle);
    if (completion == null)
      return;
    for (int k = 0; k < completion.beats; k++) begin
      if (due_beat.exists(when + 2 + k)) begin
        fail($sformatf("grant of handle %0d in cycle %0d overlaps the data of an earlier grant in cycle %0d",
                       handle, when, when + 2 + k));
        return;
      end
      beat = noise ? random_bits() : '0;
      for (int i = 0; i < 64 && 64*k + i < completion.payload.size(); i++)
        beat[8*i +: 8] = completion.payload[64*k + i];
      due_beat[when + 2 + k] = beat;
    end
  endfunction

endmodule
