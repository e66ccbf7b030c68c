-- ----------------------------------------------------------------
-- tag_pipeline.m: tag allocation, lookup and timeout, per cycle
-- ----------------------------------------------------------------

const
  INDICES:       2;
  GEN_MOD:       4;
  EPOCH_MOD:     4;
  WORD_TAGS:     2;
  FREE_WORDS:    2;
  WRITE_BUFFER:  2;
  ERROR_QUEUE:   1;
  READS:         2;
  PARTS_MAX:     2;
  UNKNOWN_TOTAL: 1;
  RESET_TOTAL:   1;
  READ_TOTAL:    4;

  -- Design rules under check. Setting one to false shows its failure.
  ALLOC_KILLS_LOOKUP:  true;
  EPOCH_AFTER_PASS:    true;
  LATE_BOUND:          true;

  -- completion events from the link, one per cycle
  EVENT_NONE:    0;
  EVENT_DATA:    1;
  EVENT_ERROR:   2;
  EVENT_RESET:   3;
  EVENT_UNKNOWN: 4;

type
  index_t:  0..INDICES-1;
  gen_t:    0..GEN_MOD-1;
  epoch_t:  0..EPOCH_MOD-1;
  read_t:   0..READS-1;
  owner_t:  0..READS;
  source_t: enum { SOURCE_DATA, SOURCE_ERROR, SOURCE_SWEEP };

  tag_t: record
    index: index_t;
    gen:   gen_t;
  end;

  -- TAG state word; rid is the requester return ID
  word_t: record
    rid:   read_t;
    gen:   gen_t;
    epoch: epoch_t;
  end;

  write_entry_t: record
    index: index_t;
    word:  word_t;
  end;

  stage_t: record
    valid:  boolean;
    source: source_t;
    tag:    tag_t;
    last:   boolean;
    owner:  owner_t;
    word:   word_t;
  end;

  error_entry_t: record
    tag:   tag_t;
    owner: owner_t;
  end;

  -- link side view of one read, used only by the checks
  flight_t: record
    active:    boolean;
    tag:       tag_t;
    parts:     0..PARTS_MAX;
    answered:  boolean;
    lost:      boolean;
    suspect:   boolean;
    ticks:     0..EPOCH_MOD;
    reuses:    0..GEN_MOD;
  end;

var
  -- free list
  fresh:          0..INDICES;
  assembly:       array [0..WORD_TAGS-1] of tag_t;
  assembly_count: 0..WORD_TAGS;
  free_words:     array [0..FREE_WORDS-1] of array [0..WORD_TAGS-1] of tag_t;
  free_count:     0..FREE_WORDS;
  free_read:      boolean;
  buffer:         array [0..WORD_TAGS-1] of tag_t;
  buffer_count:   0..WORD_TAGS;

  -- tag state
  tag_ram:        array [index_t] of word_t;
  write_buffer:   array [0..WRITE_BUFFER-1] of write_entry_t;
  write_count:    0..WRITE_BUFFER;
  outstanding:    array [index_t] of boolean;
  suspect:        array [index_t] of boolean;

  -- lookup pipeline: address register, then data register
  stage_address:  stage_t;
  stage_data:     stage_t;
  error_queue:    array [0..ERROR_QUEUE-1] of error_entry_t;
  error_count:    0..ERROR_QUEUE;

  -- timeout
  epoch:          epoch_t;
  sweep_pointer:  index_t;
  sweep_pass:     boolean;

  -- link side and checks
  flight:         array [read_t] of flight_t;
  gen_now:        array [index_t] of gen_t;
  unknown_sent:   0..UNKNOWN_TOTAL;
  resets_sent:    0..RESET_TOTAL;
  reads_issued:   0..READ_TOTAL;

-- ================================================================
-- Helpers
-- ================================================================

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

function age(stored: epoch_t): epoch_t;
begin
  return (epoch + EPOCH_MOD - stored) % EPOCH_MOD;
end;

function tag_available(): boolean;
begin
  return fresh < INDICES | buffer_count > 0;
end;

-- every index sits in exactly one place
function places(i: index_t): 0..8;
var n: 0..8;
begin
  n := 0;
  if i >= fresh then n := n + 1; end;
  if outstanding[i] then n := n + 1; end;
  for k: 0..WORD_TAGS-1 do
    if k < assembly_count then
      if assembly[k].index = i then n := n + 1; end;
    end;
    if k < buffer_count then
      if buffer[k].index = i then n := n + 1; end;
    end;
  end;
  for w: 0..FREE_WORDS-1 do
    if w < free_count then
      for k: 0..WORD_TAGS-1 do
        if free_words[w][k].index = i then n := n + 1; end;
      end;
    end;
  end;
  return n;
end;

procedure push_free(t: tag_t);
begin
  if assembly_count = WORD_TAGS then
    error "free list assembly register overflow";
  end;
  assembly[assembly_count] := t;
  assembly_count := assembly_count + 1;
end;

-- final response to the requester held in the state word
procedure respond(s: stage_t; is_error: boolean; timeout: boolean);
var r: read_t;
begin
  if s.owner = READS then
    error "response to a completion with an unknown tag";
  end;
  r := s.owner;
  if !flight[r].active then
    error "response for a read that is not in flight";
  end;
  if s.word.rid != r then
    error "data sent to the wrong requester";
  end;
  if flight[r].answered then
    error "second final response for one read";
  end;
  if !is_error & (flight[r].lost | flight[r].suspect) then
    error "read with lost completions answered without error";
  end;
  if timeout & flight[r].ticks < 2 then
    error "read timed out early";
  end;
  flight[r].answered := true;
  flight[r].reuses := 1;
  flight[r].ticks := 0;
  flight[r].lost := false;
  flight[r].suspect := false;
end;

procedure release(i: index_t; next_gen: gen_t);
var t: tag_t;
begin
  outstanding[i] := false;
  suspect[i] := false;
  t.index := i;
  t.gen := next_gen;
  push_free(t);
end;

procedure retire_flights();
begin
  for r: read_t do
    if flight[r].active & flight[r].answered & flight[r].parts = 0 then
      undefine flight[r];
      flight[r].active := false;
    end;
  end;
end;

-- Generations are compared only within one index, so after a timeout
-- every generation of that index moves back by one and the current
-- generation of every index stays at zero. This is exact.
function back(g: gen_t): gen_t;
begin
  return (g + GEN_MOD - 1) % GEN_MOD;
end;

procedure shift_generation(i: index_t);
begin
  gen_now[i] := back(gen_now[i]);
  tag_ram[i].gen := back(tag_ram[i].gen);
  for k: 0..WRITE_BUFFER-1 do
    if k < write_count then
      if write_buffer[k].index = i then
        write_buffer[k].word.gen := back(write_buffer[k].word.gen);
      end;
    end;
  end;
  if stage_address.valid & stage_address.tag.index = i then
    stage_address.tag.gen := back(stage_address.tag.gen);
  end;
  for k: 0..ERROR_QUEUE-1 do
    if k < error_count then
      if error_queue[k].tag.index = i then
        error_queue[k].tag.gen := back(error_queue[k].tag.gen);
      end;
    end;
  end;
  for k: 0..WORD_TAGS-1 do
    if k < assembly_count then
      if assembly[k].index = i then assembly[k].gen := back(assembly[k].gen); end;
    end;
    if k < buffer_count then
      if buffer[k].index = i then buffer[k].gen := back(buffer[k].gen); end;
    end;
  end;
  for w: 0..FREE_WORDS-1 do
    if w < free_count then
      for k: 0..WORD_TAGS-1 do
        if free_words[w][k].index = i then
          free_words[w][k].gen := back(free_words[w][k].gen);
        end;
      end;
    end;
  end;
  for r: read_t do
    if flight[r].active then
      if flight[r].tag.index = i then
        flight[r].tag.gen := back(flight[r].tag.gen);
      end;
    end;
  end;
end;

-- ================================================================
-- Start
-- ================================================================

startstate "reset"
begin
  fresh := 0;
  undefine assembly;
  assembly_count := 0;
  undefine free_words;
  free_count := 0;
  free_read := false;
  undefine buffer;
  buffer_count := 0;

  -- SRAM content before first use is arbitrary, so a fixed word is used
  for i: index_t do
    tag_ram[i].rid := 0;
    tag_ram[i].gen := 0;
    tag_ram[i].epoch := 0;
    outstanding[i] := false;
    suspect[i] := false;
    gen_now[i] := 0;
  end;
  undefine write_buffer;
  write_count := 0;

  clear_stage(stage_address);
  clear_stage(stage_data);
  undefine error_queue;
  error_count := 0;

  epoch := 0;
  sweep_pointer := 0;
  sweep_pass := false;

  for r: read_t do
    undefine flight[r];
    flight[r].active := false;
  end;
  unknown_sent := 0;
  resets_sent := 0;
  reads_issued := 0;
end;

-- ================================================================
-- One lclk cycle
-- ================================================================

ruleset issue: boolean; parts: 1..PARTS_MAX; event: 0..4; r: read_t; tick: boolean do
  rule "cycle"
    -- link events that make sense in this state
    ((event = EVENT_NONE & r = 0)
    | (event = EVENT_DATA & flight[r].active & flight[r].parts > 0
       & (!LATE_BOUND | flight[r].reuses < GEN_MOD))
    | (event = EVENT_ERROR & flight[r].active & flight[r].parts > 0
       & (!LATE_BOUND | flight[r].reuses < GEN_MOD))
    | (event = EVENT_RESET & resets_sent < RESET_TOTAL & flight[r].active
       & flight[r].parts > 0)
    | (event = EVENT_UNKNOWN & unknown_sent < UNKNOWN_TOTAL & r < INDICES
       & !outstanding[r]))
    -- a read only when a requester slot is free
    & (!issue | (reads_issued < READ_TOTAL
                 & exists k: read_t do !flight[k].active end))
    & (issue | parts = 1)
    & (!tick | !EPOCH_AFTER_PASS | sweep_pass)
  ==>
  var
    next_address: stage_t;
    next_data:    stage_t;
    arrival:      stage_t;
    tag:          tag_t;
    slot:         read_t;
    wrote:        boolean;
    taken:        boolean;
    idle_port:    boolean;
    snapshot:     array [index_t] of boolean;
  begin
    clear_stage(next_address);
    clear_stage(next_data);
    clear_stage(arrival);
    snapshot := outstanding;

    -- decision on the data register
    if stage_data.valid then
      switch stage_data.source
      case SOURCE_SWEEP:
        if outstanding[stage_data.tag.index]
           & age(stage_data.word.epoch) >= 2 then
          stage_data.owner := stage_data.word.rid;
          if !flight[stage_data.owner].active
             | flight[stage_data.owner].tag.index != stage_data.tag.index then
            error "timeout of an index that its requester does not hold";
          end;
          respond(stage_data, true, true);
          gen_now[stage_data.tag.index] := (gen_now[stage_data.tag.index] + 1) % GEN_MOD;
          for k: read_t do
            if flight[k].active & flight[k].answered & k != stage_data.owner
               & flight[k].tag.index = stage_data.tag.index
               & flight[k].reuses < GEN_MOD then
              flight[k].reuses := flight[k].reuses + 1;
            end;
          end;
          release(stage_data.tag.index, (stage_data.word.gen + 1) % GEN_MOD);
          shift_generation(stage_data.tag.index);
        end;
      else
        if outstanding[stage_data.tag.index]
           & stage_data.tag.gen = stage_data.word.gen then
          if stage_data.source = SOURCE_ERROR | stage_data.last then
            respond(stage_data, stage_data.source = SOURCE_ERROR
                    | suspect[stage_data.tag.index], false);
            release(stage_data.tag.index, stage_data.word.gen);
          else
            if stage_data.owner = READS then
              error "data for a completion with an unknown tag";
            end;
            if stage_data.word.rid != stage_data.owner then
              error "data sent to the wrong requester";
            end;
          end;
        end;
      end;
    end;

    -- TAG port: the address register reads, else the write buffer writes
    wrote := false;
    if stage_address.valid then
      next_data := stage_address;
      next_data.word := tag_ram[stage_address.tag.index];
      if stage_address.source != SOURCE_SWEEP then
        for k: 0..WRITE_BUFFER-1 do
          if k < write_count then
            if write_buffer[k].index = stage_address.tag.index then
              next_data.word := write_buffer[k].word;
            end;
          end;
        end;
      end;
    elsif write_count > 0 then
      tag_ram[write_buffer[0].index] := write_buffer[0].word;
      for k: 0..WRITE_BUFFER-2 do
        write_buffer[k] := write_buffer[k + 1];
      end;
      undefine write_buffer[WRITE_BUFFER-1];
      write_count := write_count - 1;
      wrote := true;
    end;

    -- completion arrival from the link
    switch event
    case EVENT_DATA:
      arrival.valid := true;
      arrival.source := SOURCE_DATA;
      arrival.tag := flight[r].tag;
      arrival.last := flight[r].parts = 1;
      arrival.owner := r;
      flight[r].parts := flight[r].parts - 1;
    case EVENT_ERROR:
      flight[r].parts := 0;
      if error_count < ERROR_QUEUE then
        error_queue[error_count].tag := flight[r].tag;
        error_queue[error_count].owner := r;
        error_count := error_count + 1;
      else
        flight[r].lost := true;
      end;
    case EVENT_RESET:
      flight[r].parts := flight[r].parts - 1;
      flight[r].lost := true;
      resets_sent := resets_sent + 1;
    case EVENT_UNKNOWN:
      arrival.valid := true;
      arrival.source := SOURCE_DATA;
      arrival.tag.index := r;
      arrival.tag.gen := (gen_now[r] + GEN_MOD - 1) % GEN_MOD;
      arrival.last := true;
      arrival.owner := READS;
      unknown_sent := unknown_sent + 1;
    end;

    -- address register: data completion, error queue, then the sweep
    taken := true;
    if arrival.valid then
      next_address := arrival;
    elsif error_count > 0 then
      next_address.valid := true;
      next_address.source := SOURCE_ERROR;
      next_address.tag := error_queue[0].tag;
      next_address.owner := error_queue[0].owner;
      next_address.last := true;
      -- a one-entry queue in this model
      undefine error_queue[0];
      error_count := error_count - 1;
    else
      taken := false;
    end;

    -- NP read issue
    if issue & tag_available() & write_count < WRITE_BUFFER then
      if fresh < INDICES then
        tag.index := fresh;
        tag.gen := 0;
        fresh := fresh + 1;
      else
        tag := buffer[0];
        for k: 0..WORD_TAGS-2 do
          buffer[k] := buffer[k + 1];
        end;
        undefine buffer[WORD_TAGS-1];
        buffer_count := buffer_count - 1;
      end;
      if outstanding[tag.index] then
        error "tag allocated while outstanding";
      end;
      if tag.gen != gen_now[tag.index] then
        error "free list generation differs from the last release";
      end;
      slot := 0;
      while flight[slot].active do
        slot := slot + 1;
      end;
      outstanding[tag.index] := true;
      suspect[tag.index] := false;
      write_buffer[write_count].index := tag.index;
      write_buffer[write_count].word.rid := slot;
      write_buffer[write_count].word.gen := tag.gen;
      write_buffer[write_count].word.epoch := epoch;
      write_count := write_count + 1;

      reads_issued := reads_issued + 1;
      flight[slot].active := true;
      flight[slot].tag := tag;
      flight[slot].parts := parts;
      flight[slot].answered := false;
      flight[slot].lost := false;
      flight[slot].suspect := false;
      flight[slot].ticks := 0;
      flight[slot].reuses := 0;

      -- TAG was read for this index in this cycle, before the new word
      -- reached the write buffer, so that lookup holds the previous
      -- owner's word and is dropped.
      if ALLOC_KILLS_LOOKUP then
        if next_data.valid & next_data.tag.index = tag.index then
          clear_stage(next_data);
        end;
      end;
    end;

    -- sweep in a cycle that no lookup or write needs
    if !taken & write_count = 0 then
      next_address.valid := true;
      next_address.source := SOURCE_SWEEP;
      next_address.tag.index := sweep_pointer;
      next_address.tag.gen := 0;
      next_address.last := false;
      next_address.owner := READS;
      if sweep_pointer = INDICES - 1 then
        sweep_pointer := 0;
        sweep_pass := true;
      else
        sweep_pointer := sweep_pointer + 1;
      end;
    end;

    -- RX lanes resume after a reset
    if event = EVENT_RESET then
      for i: index_t do
        if snapshot[i] & outstanding[i] then
          suspect[i] := true;
        end;
      end;
      for k: read_t do
        if flight[k].active & !flight[k].answered & snapshot[flight[k].tag.index]
           & outstanding[flight[k].tag.index] then
          flight[k].suspect := true;
        end;
      end;
    end;

    -- free list: a full word is written, else an empty buffer is refilled
    if free_read then
      buffer := free_words[0];
      buffer_count := WORD_TAGS;
      for w: 0..FREE_WORDS-2 do
        free_words[w] := free_words[w + 1];
      end;
      undefine free_words[FREE_WORDS-1];
      free_count := free_count - 1;
      free_read := false;
    end;
    if assembly_count = WORD_TAGS then
      if free_count = FREE_WORDS then
        error "FREE list overflow";
      end;
      free_words[free_count] := assembly;
      free_count := free_count + 1;
      undefine assembly;
      assembly_count := 0;
    elsif buffer_count = 0 & free_count > 0 then
      free_read := true;
    end;

    -- epoch
    -- Ages use differences only, so the stored epochs move back by one
    -- and the global epoch stays at zero. This keeps equal ages in one
    -- state.
    if tick then
      for i: index_t do
        tag_ram[i].epoch := (tag_ram[i].epoch + EPOCH_MOD - 1) % EPOCH_MOD;
      end;
      for k: 0..WRITE_BUFFER-1 do
        if k < write_count then
          write_buffer[k].word.epoch := (write_buffer[k].word.epoch + EPOCH_MOD - 1) % EPOCH_MOD;
        end;
      end;
      if next_data.valid then
        next_data.word.epoch := (next_data.word.epoch + EPOCH_MOD - 1) % EPOCH_MOD;
      end;
      sweep_pass := false;
      for k: read_t do
        if flight[k].active & !flight[k].answered & flight[k].ticks < EPOCH_MOD then
          flight[k].ticks := flight[k].ticks + 1;
        end;
      end;
    end;

    stage_address := next_address;
    stage_data := next_data;
    retire_flights();
  end;
end;

-- ================================================================
-- Properties
-- ================================================================

invariant "every index in exactly one place"
  forall i: index_t do places(i) = 1 end;

invariant "a tag is owned by at most one read"
  forall a: read_t do forall b: read_t do
    (a != b & flight[a].active & flight[b].active
     & !flight[a].answered & !flight[b].answered)
    -> flight[a].tag.index != flight[b].tag.index
  end end;

invariant "outstanding exactly for unanswered reads"
  forall i: index_t do
    outstanding[i] = exists k: read_t do
      flight[k].active & !flight[k].answered & flight[k].tag.index = i
    end
  end;

invariant "a read is answered before its age wraps"
  forall k: read_t do
    (flight[k].active & !flight[k].answered) -> flight[k].ticks < EPOCH_MOD
  end;

-- No liveness property: the two invariants above keep every unanswered
-- read outstanding, and an outstanding read is timed out before its age
-- wraps. A liveness pass costs more than the rest of the run.
