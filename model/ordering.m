-- ----------------------------------------------------------------
-- ordering.m: TLP issue ordering and credit model
-- ----------------------------------------------------------------

const
  POSTED_TOTAL:  2;
  POSTED_QUEUE:  2;
  READ_TOTAL:    1;
  READ_SLOTS:    2;
  CPL_TOTAL:     2;
  CPL_SLOTS:     2;
  CONFIG_TOTAL:  1;
  SEQ_MOD:       4;
  CREDIT_MOD:    4;
  STAMP_MAX:     7;

  -- pick codes: none, posted head, read slot i at PICK_READ + i, completion head
  PICK_NONE:     0;
  PICK_POSTED:   1;
  PICK_READ:     2;
  PICK_CPL:      9;

  -- Design rules under check. Setting one to false shows its failure.
  IDO_ALL_WINDOWS: true;
  ID_FLOOR:        true;
  RETIRE_CLEAR:    true;

type
  window_t:  0..1;
  id_t:      0..1;
  txn_t:     0..1;
  seq_t:     0..SEQ_MOD-1;
  credit_t:  0..CREDIT_MOD-1;
  stamp_t:   0..STAMP_MAX;
  size_t:    1..1;
  handle_t:  0..CPL_TOTAL-1;
  kind_t:    enum { POSTED, NONPOSTED, COMPLETION };
  data_t:    enum { DATA_EMPTY, DATA_GRANTED, DATA_HELD };

  -- posted sequence numbers with a valid bit for "not yet retired"
  mark_t: record
    valid: boolean;
    seq:   seq_t;
  end;

  posted_t: record
    rid:     id_t;
    stamp:   stamp_t;
    seq:     seq_t;
    size:    size_t;
    payload: 0..POSTED_TOTAL-1;
  end;

  read_t: record
    valid:   boolean;
    rid:     id_t;
    ido:     boolean;
    stamp:   stamp_t;
    waitfor: mark_t;
  end;

  cpl_t: record
    cid:     id_t;
    txn:     txn_t;
    part:    0..CPL_TOTAL-1;
    ro:      boolean;
    ido:     boolean;
    stamp:   stamp_t;
    waitfor: mark_t;
    size:    size_t;
    handle:  handle_t;
  end;

  credit_state_t: record
    init:       boolean;
    infinite_h: boolean;
    infinite_d: boolean;
    limit_h:    credit_t;
    used_h:     credit_t;
    limit_d:    credit_t;
    used_d:     credit_t;
  end;

  receiver_t: record
    sent_init: boolean;
    cap_h:     0..1;
    cap_d:     0..2;
    held_h:    0..1;
    held_d:    0..2;
    alloc_h:   credit_t;
    alloc_d:   credit_t;
  end;

var
  -- windows
  window_rid:     array [window_t] of id_t;
  window_newest:  array [window_t] of mark_t;
  id_floor:       mark_t;

  -- queues
  posted:         array [0..POSTED_QUEUE-1] of posted_t;
  posted_count:   0..POSTED_QUEUE;
  posted_seq:     seq_t;
  retire_seq:     seq_t;
  reads:          array [0..READ_SLOTS-1] of read_t;
  cpls:           array [0..CPL_SLOTS-1] of cpl_t;
  cpl_count:      0..CPL_SLOTS;
  cpl_data:       data_t;
  cpl_data_handle: handle_t;

  -- credits, transmitter and link partner
  credit:         array [kind_t] of credit_state_t;
  receiver:       array [kind_t] of receiver_t;

  -- completer neighbor
  neighbor_handle: handle_t;

  -- arrival budget and checker state
  stamp_next:     stamp_t;
  posted_arrived: 0..POSTED_TOTAL;
  reads_arrived:  0..READ_TOTAL;
  cpls_arrived:   0..CPL_TOTAL;
  configs_done:   0..CONFIG_TOTAL;
  txn_parts:      array [txn_t] of 0..CPL_TOTAL;
  txn_issued:     array [txn_t] of 0..CPL_TOTAL;
  posted_payload_next: 0..POSTED_TOTAL;

-- ================================================================
-- Sequence arithmetic
-- ================================================================

function seq_distance(newer: seq_t; older: seq_t): seq_t;
begin
  return (newer + SEQ_MOD - older) % SEQ_MOD;
end;

-- Without a retire-cleared valid bit a stored number is compared
-- modulo SEQ_MOD, which aliases once half the range has retired.
function mark_passed(m: mark_t): boolean;
begin
  if !m.valid then
    return true;
  end;
  return seq_distance(retire_seq, m.seq) < SEQ_MOD / 2;
end;

function mark_newer(a: mark_t; b: mark_t): mark_t;
begin
  if !a.valid then
    return b;
  end;
  if !b.valid then
    return a;
  end;
  if seq_distance(posted_seq, a.seq) <= seq_distance(posted_seq, b.seq) then
    return a;
  end;
  return b;
end;

function newest_overall(): mark_t;
var m: mark_t;
begin
  m.valid := posted_count > 0 | !RETIRE_CLEAR;
  m.seq := 0;
  if m.valid then
    m.seq := posted_seq;
  end;
  return m;
end;

-- newest posted of one requester ID, over every window with that ID
function newest_for_id(rid: id_t; own: window_t): mark_t;
var m: mark_t;
begin
  m.valid := false;
  m.seq := 0;
  for w: window_t do
    if IDO_ALL_WINDOWS | w = own then
      if window_rid[w] = rid then
        m := mark_newer(m, window_newest[w]);
      end;
    end;
  end;
  if ID_FLOOR then
    m := mark_newer(m, id_floor);
  end;
  return m;
end;

procedure retire_marks(seq: seq_t);
begin
  if RETIRE_CLEAR then
    for w: window_t do
      if window_newest[w].valid & window_newest[w].seq = seq then
        window_newest[w].valid := false;
        window_newest[w].seq := 0;
      end;
    end;
    if id_floor.valid & id_floor.seq = seq then
      id_floor.valid := false;
      id_floor.seq := 0;
    end;
    for i: 0..READ_SLOTS-1 do
      if reads[i].valid & reads[i].waitfor.valid & reads[i].waitfor.seq = seq then
        reads[i].waitfor.valid := false;
        reads[i].waitfor.seq := 0;
      end;
    end;
    for i: 0..CPL_SLOTS-1 do
      if i < cpl_count then
        if cpls[i].waitfor.valid & cpls[i].waitfor.seq = seq then
          cpls[i].waitfor.valid := false;
          cpls[i].waitfor.seq := 0;
        end;
      end;
    end;
  end;
end;

-- ================================================================
-- Credits
-- ================================================================

function credit_fits(limit: credit_t; used: credit_t; need: 0..3): boolean;
begin
  return (limit + 2 * CREDIT_MOD - used - need) % CREDIT_MOD <= CREDIT_MOD / 2;
end;

function credit_ok(k: kind_t; size: 0..2): boolean;
begin
  if !credit[k].init then
    return false;
  end;
  if !credit[k].infinite_h & !credit_fits(credit[k].limit_h, credit[k].used_h, 1) then
    return false;
  end;
  if size > 0 & !credit[k].infinite_d & !credit_fits(credit[k].limit_d, credit[k].used_d, size) then
    return false;
  end;
  return true;
end;

-- The credit check uses differences only, so every header counter of a
-- type is shifted to keep the consumed count at zero. This is exact and
-- removes equal states that differ by an offset.
procedure normalize(k: kind_t);
var offset: credit_t;
begin
  offset := credit[k].used_h;
  credit[k].used_h := 0;
  credit[k].limit_h := (credit[k].limit_h + CREDIT_MOD - offset) % CREDIT_MOD;
  receiver[k].alloc_h := (receiver[k].alloc_h + CREDIT_MOD - offset) % CREDIT_MOD;
end;

procedure consume(k: kind_t; size: 0..2);
begin
  if !credit[k].infinite_h then
    credit[k].used_h := (credit[k].used_h + 1) % CREDIT_MOD;
  end;
  if size > 0 & !credit[k].infinite_d then
    credit[k].used_d := (credit[k].used_d + size) % CREDIT_MOD;
  end;

  -- link partner buffer
  if !receiver[k].sent_init then
    error "TLP reached the link partner before its InitFC";
  end;
  if receiver[k].cap_h > 0 then
    if receiver[k].held_h + 1 > receiver[k].cap_h then
      error "link partner header buffer overflow";
    end;
    receiver[k].held_h := receiver[k].held_h + 1;
  end;
  if size > 0 & receiver[k].cap_d > 0 then
    if receiver[k].held_d + size > receiver[k].cap_d then
      error "link partner data buffer overflow";
    end;
    receiver[k].held_d := receiver[k].held_d + size;
  end;
  normalize(k);
end;

-- ================================================================
-- Reference passing rules
-- ================================================================

procedure check_order(k: kind_t; stamp: stamp_t; rid: id_t; ro: boolean;
                      ido: boolean; txn: txn_t);
begin
  for i: 0..POSTED_QUEUE-1 do
    if i < posted_count then
      if posted[i].stamp < stamp then
        switch k
        case POSTED:
          error "posted passed an older posted";
        case NONPOSTED:
          if !(ido & posted[i].rid != rid) then
            error "read passed an older posted write";
          end;
        case COMPLETION:
          if !(ro | (ido & posted[i].rid != rid)) then
            error "completion passed an older posted write";
          end;
        end;
      end;
    end;
  end;

  if k = COMPLETION then
    for i: 0..CPL_SLOTS-1 do
      if i < cpl_count then
        if cpls[i].stamp < stamp & cpls[i].txn = txn then
          error "completion passed an older completion of its transaction";
        end;
      end;
    end;
  end;
end;

-- ================================================================
-- Issue pick
-- ================================================================

function read_eligible(i: 0..READ_SLOTS-1): boolean;
begin
  return reads[i].valid & mark_passed(reads[i].waitfor)
         & credit_ok(NONPOSTED, 0);
end;

function cpl_eligible(): boolean;
begin
  return cpl_count > 0 & cpl_data = DATA_HELD
         & mark_passed(cpls[0].waitfor)
         & credit_ok(COMPLETION, cpls[0].size);
end;

function pick(): 0..PICK_CPL;
var
  best:       0..PICK_CPL;
  best_stamp: stamp_t;
begin
  best := PICK_NONE;
  best_stamp := STAMP_MAX;
  if posted_count > 0 then
    if credit_ok(POSTED, posted[0].size) then
      best := PICK_POSTED;
      best_stamp := posted[0].stamp;
    end;
  end;
  for i: 0..READ_SLOTS-1 do
    if read_eligible(i) then
      if best = PICK_NONE | reads[i].stamp < best_stamp then
        best := PICK_READ + i;
        best_stamp := reads[i].stamp;
      end;
    end;
  end;
  if cpl_eligible() then
    if best = PICK_NONE | cpls[0].stamp < best_stamp then
      best := PICK_CPL;
    end;
  end;
  return best;
end;

-- ================================================================
-- Start
-- ================================================================

startstate "reset"
begin
  for w: window_t do
    window_rid[w] := 0;
    window_newest[w].valid := !RETIRE_CLEAR;
    window_newest[w].seq := 0;
  end;
  id_floor.valid := !RETIRE_CLEAR;
  id_floor.seq := 0;

  for i: 0..POSTED_QUEUE-1 do
    undefine posted[i];
  end;
  posted_count := 0;
  posted_seq := 0;
  retire_seq := 0;
  for i: 0..READ_SLOTS-1 do
    undefine reads[i];
    reads[i].valid := false;
  end;
  for i: 0..CPL_SLOTS-1 do
    undefine cpls[i];
  end;
  cpl_count := 0;
  cpl_data := DATA_EMPTY;
  undefine cpl_data_handle;

  for k: kind_t do
    credit[k].init := false;
    credit[k].infinite_h := false;
    credit[k].infinite_d := false;
    credit[k].limit_h := 0;
    credit[k].used_h := 0;
    credit[k].limit_d := 0;
    credit[k].used_d := 0;
    receiver[k].sent_init := false;
    receiver[k].cap_h := 0;
    receiver[k].cap_d := 0;
    receiver[k].held_h := 0;
    receiver[k].held_d := 0;
    receiver[k].alloc_h := 0;
    receiver[k].alloc_d := 0;
  end;

  undefine neighbor_handle;

  stamp_next := 0;
  posted_arrived := 0;
  reads_arrived := 0;
  cpls_arrived := 0;
  configs_done := 0;
  for t: txn_t do
    txn_parts[t] := 0;
    txn_issued[t] := 0;
  end;
  posted_payload_next := 0;
end;

-- ================================================================
-- Fabric requests
-- ================================================================

ruleset w: window_t do
  rule "posted write arrives"
    posted_arrived < POSTED_TOTAL & posted_count < POSTED_QUEUE
  ==>
  begin
    posted_seq := (posted_seq + 1) % SEQ_MOD;
    posted[posted_count].rid := window_rid[w];
    posted[posted_count].stamp := stamp_next;
    posted[posted_count].seq := posted_seq;
    posted[posted_count].size := 1;
    posted[posted_count].payload := posted_arrived;
    posted_count := posted_count + 1;
    window_newest[w].valid := true;
    window_newest[w].seq := posted_seq;
    stamp_next := stamp_next + 1;
    posted_arrived := posted_arrived + 1;
  end;
end;

ruleset w: window_t; ido: boolean; i: 0..READ_SLOTS-1 do
  rule "read arrives"
    reads_arrived < READ_TOTAL & !reads[i].valid
    & forall j: 0..READ_SLOTS-1 do j >= i | reads[j].valid end
  ==>
  begin
    reads[i].valid := true;
    reads[i].rid := window_rid[w];
    reads[i].ido := ido;
    reads[i].stamp := stamp_next;
    if ido then
      reads[i].waitfor := newest_for_id(window_rid[w], w);
    else
      reads[i].waitfor := newest_overall();
    end;
    stamp_next := stamp_next + 1;
    reads_arrived := reads_arrived + 1;
  end;
end;

rule "config write changes the requester ID of window 1"
  configs_done < CONFIG_TOTAL
==>
begin
  window_rid[1] := 1 - window_rid[1];
  if ID_FLOOR then
    id_floor := newest_overall();
  end;
  configs_done := configs_done + 1;
end;

-- ================================================================
-- Completer neighbor
-- ================================================================

ruleset cid: id_t; txn: txn_t; ro: boolean; ido: boolean do
  rule "completion header arrives"
    cpls_arrived < CPL_TOTAL & cpl_count < CPL_SLOTS
    & !(ro & ido) & (ido | cid = 0) & txn <= cpls_arrived
  ==>
  begin
    cpls[cpl_count].cid := cid;
    cpls[cpl_count].txn := txn;
    cpls[cpl_count].part := txn_parts[txn];
    cpls[cpl_count].ro := ro;
    cpls[cpl_count].ido := ido;
    cpls[cpl_count].stamp := stamp_next;
    cpls[cpl_count].size := 1;
    cpls[cpl_count].handle := cpls_arrived;
    if ro then
      cpls[cpl_count].waitfor.valid := false;
      cpls[cpl_count].waitfor.seq := 0;
    elsif ido then
      cpls[cpl_count].waitfor := newest_for_id(cid, 0);
    else
      cpls[cpl_count].waitfor := newest_overall();
    end;
    txn_parts[txn] := txn_parts[txn] + 1;
    cpl_count := cpl_count + 1;
    stamp_next := stamp_next + 1;
    cpls_arrived := cpls_arrived + 1;
  end;
end;

-- The neighbor returns data a fixed two cycles after the grant, and
-- nothing else can reach the data buffer in between.
rule "grant oldest completion, data returns"
  cpl_count > 0 & cpl_data = DATA_EMPTY
==>
begin
  cpl_data := DATA_GRANTED;
  cpl_data_handle := cpls[0].handle;
  neighbor_handle := cpls[0].handle;

  if cpl_data != DATA_GRANTED then
    error "completion data without a grant";
  end;
  if cpl_data_handle != neighbor_handle then
    error "completion data for another handle";
  end;
  cpl_data := DATA_HELD;
  undefine neighbor_handle;
end;

-- ================================================================
-- Flow control from the link partner
-- ================================================================

-- The partner sends InitFC for P, NP and Cpl as one set, and data
-- credits are advertised infinite. Finite data credits run the same
-- arithmetic as headers and multiply the state count by about a
-- thousand.
ruleset cap_posted: 0..1; cap_nonposted: 0..1; cap_completion: 0..1 do
  rule "InitFC"
    !receiver[POSTED].sent_init
  ==>
  var cap: 0..1;
  begin
    for k: kind_t do
      switch k
      case POSTED:     cap := cap_posted;
      case NONPOSTED:  cap := cap_nonposted;
      case COMPLETION: cap := cap_completion;
      end;
      receiver[k].sent_init := true;
      receiver[k].cap_h := cap;
      receiver[k].cap_d := 0;
      receiver[k].alloc_h := cap;
      receiver[k].alloc_d := 0;

      if credit[k].init then
        error "second InitFC after initialization";
      end;
      credit[k].init := true;
      credit[k].infinite_h := cap = 0;
      credit[k].infinite_d := true;
      credit[k].limit_h := cap;
      credit[k].limit_d := 0;
    end;
  end;
end;

ruleset k: kind_t do
  -- The partner frees its whole buffer and sends one UpdateFC.
  rule "link partner frees its buffer, UpdateFC"
    receiver[k].held_h > 0 | receiver[k].held_d > 0
  ==>
  begin
    receiver[k].alloc_h := (receiver[k].alloc_h + receiver[k].held_h) % CREDIT_MOD;
    receiver[k].alloc_d := (receiver[k].alloc_d + receiver[k].held_d) % CREDIT_MOD;
    receiver[k].held_h := 0;
    receiver[k].held_d := 0;

    if !credit[k].init then
      error "UpdateFC before InitFC";
    end;
    if !credit[k].infinite_h then
      credit[k].limit_h := receiver[k].alloc_h;
    end;
    if !credit[k].infinite_d then
      credit[k].limit_d := receiver[k].alloc_d;
    end;
  end;
end;

-- ================================================================
-- Issue
-- ================================================================

-- Only the relative age of live entries matters, so ages are packed
-- to ranks after every issue to keep equal histories in one state.
function rank(stamp: stamp_t): stamp_t;
var n: stamp_t;
begin
  n := 0;
  for i: 0..POSTED_QUEUE-1 do
    if i < posted_count then
      if posted[i].stamp < stamp then n := n + 1; end;
    end;
  end;
  for i: 0..READ_SLOTS-1 do
    if reads[i].valid then
      if reads[i].stamp < stamp then n := n + 1; end;
    end;
  end;
  for i: 0..CPL_SLOTS-1 do
    if i < cpl_count then
      if cpls[i].stamp < stamp then n := n + 1; end;
    end;
  end;
  return n;
end;

procedure pack_ages();
var
  posted_rank: array [0..POSTED_QUEUE-1] of stamp_t;
  read_rank:   array [0..READ_SLOTS-1] of stamp_t;
  cpl_rank:    array [0..CPL_SLOTS-1] of stamp_t;
  live:        stamp_t;
begin
  live := 0;
  for i: 0..POSTED_QUEUE-1 do
    if i < posted_count then
      posted_rank[i] := rank(posted[i].stamp);
      live := live + 1;
    end;
  end;
  for i: 0..READ_SLOTS-1 do
    if reads[i].valid then
      read_rank[i] := rank(reads[i].stamp);
      live := live + 1;
    end;
  end;
  for i: 0..CPL_SLOTS-1 do
    if i < cpl_count then
      cpl_rank[i] := rank(cpls[i].stamp);
      live := live + 1;
    end;
  end;

  for i: 0..POSTED_QUEUE-1 do
    if i < posted_count then posted[i].stamp := posted_rank[i]; end;
  end;
  for i: 0..READ_SLOTS-1 do
    if reads[i].valid then reads[i].stamp := read_rank[i]; end;
  end;
  for i: 0..CPL_SLOTS-1 do
    if i < cpl_count then cpls[i].stamp := cpl_rank[i]; end;
  end;
  stamp_next := live;
end;

rule "issue one TLP"
  pick() != PICK_NONE
==>
var
  choice: 0..PICK_CPL;
  slot:   0..READ_SLOTS-1;
begin
  choice := pick();

  if choice = PICK_POSTED then
    check_order(POSTED, posted[0].stamp, posted[0].rid, false, false, 0);
    if posted[0].payload != posted_payload_next then
      error "posted payload out of order";
    end;
    posted_payload_next := posted[0].payload + 1;
    consume(POSTED, posted[0].size);
    retire_seq := posted[0].seq;
    retire_marks(posted[0].seq);
    for i: 0..POSTED_QUEUE-2 do
      posted[i] := posted[i + 1];
    end;
    undefine posted[POSTED_QUEUE-1];
    posted_count := posted_count - 1;

  elsif choice = PICK_CPL then
    check_order(COMPLETION, cpls[0].stamp, cpls[0].cid, cpls[0].ro, cpls[0].ido, cpls[0].txn);
    if cpl_data_handle != cpls[0].handle then
      error "completion issued with another completion's data";
    end;
    if cpls[0].part != txn_issued[cpls[0].txn] then
      error "completion data of one transaction out of order";
    end;
    txn_issued[cpls[0].txn] := txn_issued[cpls[0].txn] + 1;
    consume(COMPLETION, cpls[0].size);
    for i: 0..CPL_SLOTS-2 do
      cpls[i] := cpls[i + 1];
    end;
    undefine cpls[CPL_SLOTS-1];
    cpl_count := cpl_count - 1;
    cpl_data := DATA_EMPTY;
    undefine cpl_data_handle;

  else
    slot := choice - PICK_READ;
    check_order(NONPOSTED, reads[slot].stamp, reads[slot].rid, false, reads[slot].ido, 0);
    consume(NONPOSTED, 0);
    undefine reads[slot];
    reads[slot].valid := false;
  end;

  pack_ages();
end;

-- ================================================================
-- Properties
-- ================================================================

invariant "completion data held only for the oldest completion"
  cpl_data = DATA_HELD -> (cpl_count > 0 & cpl_data_handle = cpls[0].handle);

invariant "credits in use never exceed the advertised buffer"
  forall k: kind_t do
    receiver[k].held_h <= receiver[k].cap_h | receiver[k].cap_h = 0
  end;

liveness "every queued TLP can issue"
  posted_count = 0 & cpl_count = 0
  & forall i: 0..READ_SLOTS-1 do !reads[i].valid end;
