-- ==========================================================================
-- messages.m
-- Message protocol of the recurrent-state cache
-- ==========================================================================

const
  NUM_SLOTS     : 2;    -- valid slots
  SLOT_SPACE    : 3;    -- slot field values, the last one out of range
  BEATS         : 2;    -- cut from 8 to finish in time
  COUNT_MOD     : 2;    -- step count wraps here
  CHUNK         : 2;
  SNAP_RECORDS  : 2;    -- snapshot staging and header entries
  REST_RECORDS  : 1;    -- restore staging and header entries
  QUEUE_DEPTH   : 2;    -- gathers issued and not fully returned
  RESET_BUDGET  : 1;
  LONG_RESET    : true; -- reset ends only once the datapath is empty

type
  Slot      : 0..NUM_SLOTS-1;
  SlotField : 0..SLOT_SPACE-1;
  Beat      : 0..BEATS-1;
  BeatCount : 0..BEATS;
  Count     : 0..COUNT_MOD-1;
  Op        : enum { STEP, START, RESTORE, PRIME };

  -- page contents, as the writer that produced them
  Value     : enum { GARBAGE, ZERO, STEP_A, STEP_B, RESTORED };

  SlotEntry : record
    active    : boolean;
    busy      : boolean;
    fresh     : boolean;
    due       : boolean;
    waiting   : boolean;
    restoring : boolean;
    next_beat : Beat;
    count     : Count;
    reserved  : 0..SNAP_RECORDS-1;  -- staging record reserved at issue
  end;

  Page : record
    low     : Value;     -- beats below written
    high    : Value;     -- beats from written up
    written : Beat;
  end;

  Gather : record
    slot     : Slot;
    tag      : Value;
    zero     : boolean;  -- fresh at issue
    sent     : BeatCount;
    returned : BeatCount;
    stale    : boolean;  -- issued before a core reset
    faulted  : boolean;  -- a beat was lost or mangled
  end;

  SnapRecord : record
    slot  : Slot;
    tag   : Value;
    step  : Count;
    words : BeatCount;
  end;

  RestRecord : record
    step  : Count;
    words : BeatCount;
  end;

var
  -- design
  in_reset      : boolean;
  table         : array [Slot] of SlotEntry;
  queue         : array [0..QUEUE_DEPTH-1] of Gather;
  queue_size    : 0..QUEUE_DEPTH;
  snap_stage    : array [0..SNAP_RECORDS-1] of SnapRecord;
  snap_size     : 0..SNAP_RECORDS;
  drain_pos     : 0..BEATS;          -- 0 header next, else data word drain_pos-1
  rest_stage    : array [0..REST_RECORDS-1] of RestRecord;
  rest_size     : 0..REST_RECORDS;
  rest_open     : boolean;           -- last staged record still filling
  engine_busy   : boolean;
  engine_slot   : Slot;
  engine_step   : Count;
  engine_beat   : Beat;

  -- memories, kept over a core reset
  page          : array [Slot] of Page;

  -- environment
  west_valid    : boolean;
  west_op       : Op;
  west_slot     : SlotField;
  sender_next   : BeatCount;         -- its next data word
  dma_open      : boolean;           -- snapshot record being received
  dma_words     : BeatCount;
  resets_left   : 0..RESET_BUDGET;

  -- reference
  live          : array [Slot] of boolean;
  expect        : array [Slot] of Value;
  owner         : array [Slot] of Value;
  header_taken  : boolean;           -- the ingress holds the sender's header
  hung          : array [Slot] of boolean;
  snap_order    : array [0..SNAP_RECORDS-1] of SnapRecord;
  snap_pending  : 0..SNAP_RECORDS;

-- ==========================================================================
-- Helpers
-- ==========================================================================

-- a step's state differs from the one it replaces
function next_step_value(previous : Value) : Value;
begin
  if previous = STEP_A then return STEP_B; else return STEP_A; endif;
end;

function page_read(s : Slot; b : Beat) : Value;
begin
  if b < page[s].written then return page[s].low; else return page[s].high; endif;
end;

-- ownership and order of every page write
procedure page_write(s : Slot; b : Beat; v : Value; stale : boolean);
begin
  assert !stale "page written by a beat from before a core reset";
  assert !isundefined(owner[s]) & owner[s] = v "page written by an operation that does not own it";
  assert b = page[s].written "page beats written out of order";
  if b = 0 then
    page[s].low := v;
  else
    assert page[s].low = v "page beats from two operations";
  endif;
  if b = BEATS-1 then
    page[s].high := v;
    page[s].low := GARBAGE;
    page[s].written := 0;
  else
    page[s].written := b + 1;
  endif;
end;

procedure clear_entry(s : Slot);
begin
  table[s].active := false;
  table[s].busy := false;
  table[s].waiting := false;
  table[s].restoring := false;
  undefine table[s].fresh;
  undefine table[s].due;
  undefine table[s].next_beat;
  undefine table[s].count;
  undefine table[s].reserved;
end;

procedure pop_queue();
var
  i : 0..QUEUE_DEPTH;
begin
  i := 0;
  while i + 1 < QUEUE_DEPTH do
    queue[i] := queue[i+1];
    i := i + 1;
  endwhile;
  undefine queue[QUEUE_DEPTH-1];
  queue_size := queue_size - 1;
end;

procedure pop_snap_stage();
var
  i : 0..SNAP_RECORDS;
begin
  for s : Slot do
    if table[s].waiting & table[s].due then
      assert table[s].reserved > 0 "snapshot record sent before its step was compressed";
      table[s].reserved := table[s].reserved - 1;
    endif;
  endfor;

  i := 0;
  while i + 1 < SNAP_RECORDS do
    snap_stage[i] := snap_stage[i+1];
    i := i + 1;
  endwhile;
  undefine snap_stage[SNAP_RECORDS-1];
  snap_size := snap_size - 1;
end;

procedure pop_snap_order();
var
  i : 0..SNAP_RECORDS;
begin
  i := 0;
  while i + 1 < SNAP_RECORDS do
    snap_order[i] := snap_order[i+1];
    i := i + 1;
  endwhile;
  undefine snap_order[SNAP_RECORDS-1];
  snap_pending := snap_pending - 1;
end;

procedure pop_rest_stage();
var
  i : 0..REST_RECORDS;
begin
  i := 0;
  while i + 1 < REST_RECORDS do
    rest_stage[i] := rest_stage[i+1];
    i := i + 1;
  endwhile;
  undefine rest_stage[REST_RECORDS-1];
  rest_size := rest_size - 1;
end;

-- a scatter beat that arrives in operation
procedure accept_scatter(s : SlotField; b : Beat; v : Value; stale : boolean;
                         legitimate : boolean);
begin
  if s >= NUM_SLOTS then
    -- SCATTER_RANGE
    assert !legitimate "legitimate scatter beat dropped as out of range";
  elsif !table[s].waiting | table[s].next_beat != b then
    -- SCATTER_UNEXPECTED
    assert !legitimate "legitimate scatter beat dropped as unexpected";
  else
    page_write(s, b, v, stale);

    -- compress into the record reserved at issue
    if table[s].due then
      alias r : snap_stage[table[s].reserved] do
        assert r.slot = s & r.tag = v "snapshot beat compressed into another step's record";
        assert r.words = b "snapshot words staged out of order";
        r.words := b + 1;
      end;
    endif;

    if b = BEATS-1 then
      table[s].busy := false;
      table[s].waiting := false;
      table[s].fresh := false;
      table[s].due := false;
      undefine table[s].next_beat;
      undefine table[s].reserved;
      expect[s] := v;
      undefine owner[s];
    else
      table[s].next_beat := b + 1;
    endif;
  endif;
end;

-- ==========================================================================
-- Start
-- ==========================================================================

ruleset budget : 0..RESET_BUDGET do
  startstate "power on"
    in_reset := false;
    for s : Slot do
      clear_entry(s);
      page[s].low := GARBAGE;
      page[s].high := GARBAGE;
      page[s].written := 0;
      live[s] := false;
      undefine expect[s];
      undefine owner[s];
      hung[s] := false;
    endfor;
    undefine queue;
    queue_size := 0;
    undefine snap_stage;
    snap_size := 0;
    drain_pos := 0;
    undefine rest_stage;
    rest_size := 0;
    rest_open := false;
    engine_busy := false;
    undefine engine_slot;
    undefine engine_step;
    undefine engine_beat;

    west_valid := false;
    undefine west_op;
    undefine west_slot;
    sender_next := BEATS;
    dma_open := false;
    undefine dma_words;
    resets_left := budget;

    header_taken := false;
    undefine snap_order;
    snap_pending := 0;
  end;
end;

-- ==========================================================================
-- West descriptors
-- ==========================================================================

-- Reduction: a descriptor that can issue is taken in the rule that offers it.
-- Only a descriptor that has to wait occupies the west register.

function can_issue() : boolean;
begin
  if in_reset then return false; endif;
  if west_slot >= NUM_SLOTS then return true; endif;
  if table[west_slot].busy then return false; endif;
  switch west_op
    case STEP:
      if !table[west_slot].active then return true; endif;
      if engine_busy then return false; endif;
      if (table[west_slot].count + 1) % CHUNK = 0 then
        return snap_size < SNAP_RECORDS;
      endif;
      return true;
    case RESTORE:
      return !engine_busy & rest_size > 0 & rest_stage[0].words = BEATS;
  else
    return true;
  endswitch;
end;

procedure issue_step(s : Slot);
begin
  assert queue_size < QUEUE_DEPTH "more gathers in flight than slots";
  alias e : table[s] do
    owner[s] := next_step_value(expect[s]);

    queue[queue_size].slot := s;
    queue[queue_size].tag := owner[s];
    queue[queue_size].zero := e.fresh;
    queue[queue_size].sent := 0;
    queue[queue_size].returned := 0;
    queue[queue_size].stale := false;
    queue[queue_size].faulted := false;
    queue_size := queue_size + 1;

    e.busy := true;
    e.waiting := true;
    e.next_beat := 0;
    e.due := (e.count + 1) % CHUNK = 0;
    e.count := (e.count + 1) % COUNT_MOD;

    -- credit taken at issue
    if e.due then
      e.reserved := snap_size;
      snap_stage[snap_size].slot := s;
      snap_stage[snap_size].tag := owner[s];
      snap_stage[snap_size].step := e.count;
      snap_stage[snap_size].words := 0;
      snap_size := snap_size + 1;
      snap_order[snap_pending] := snap_stage[snap_size-1];
      snap_pending := snap_pending + 1;
    endif;
  end;
end;

procedure issue_restore(s : Slot);
begin
  table[s].busy := true;
  table[s].restoring := true;
  table[s].waiting := false;
  undefine table[s].next_beat;
  owner[s] := RESTORED;
  engine_busy := true;
  engine_slot := s;
  engine_step := rest_stage[0].step;
  engine_beat := 0;
  pop_rest_stage();
end;

procedure issue();
begin
  if west_slot >= NUM_SLOTS then
    -- DESC_RANGE
  else
    alias s : west_slot; e : table[west_slot] do
      switch west_op
        case START:
          -- old contents no longer count as the slot's state
          if !e.active | !e.fresh then
            page[s].high := GARBAGE;
          endif;
          e.active := true;
          e.fresh := true;
          e.due := false;
          e.count := 0;
          live[s] := true;
          expect[s] := ZERO;
        case RESTORE:
          issue_restore(s);
        case STEP, PRIME:
          if !e.active then
            -- INACTIVE
            assert !live[s] "STEP or PRIME on a live slot dropped as inactive";
          else
            assert live[s] "STEP or PRIME accepted on a slot that was never started";
            if west_op = STEP then issue_step(s); endif;
          endif;
      endswitch;
    end;
  endif;
  west_valid := false;
  undefine west_op;
  undefine west_slot;
end;

ruleset op : Op; s : SlotField do
  rule "descriptor"
    !in_reset & !west_valid
  ==>
    west_valid := true;
    west_op := op;
    west_slot := s;
    if can_issue() then issue(); endif;
  end;
end;

rule "waiting descriptor issues"
  west_valid & can_issue()
==>
  issue();
end;
-- ==========================================================================
-- East gathers and the datapath
-- ==========================================================================

rule "send gather beat"
  exists i : 0..QUEUE_DEPTH-1 do
    i < queue_size & !queue[i].stale & queue[i].sent < BEATS
  endexists
==>
  var
    i : 0..QUEUE_DEPTH;
    v : Value;
  begin
    i := 0;
    while queue[i].stale | queue[i].sent = BEATS do i := i + 1; endwhile;
    alias g : queue[i] do
      if g.zero then v := ZERO; else v := page_read(g.slot, g.sent); endif;
      assert v = expect[g.slot] "gather beat does not carry the slot's last state";
      g.sent := g.sent + 1;
    end;
end;

rule "scatter beat"
  queue_size > 0 & queue[0].returned < queue[0].sent
==>
  alias g : queue[0] do
    if !in_reset then
      accept_scatter(g.slot, g.returned, g.tag, g.stale, !g.stale & !g.faulted);
    endif;
    g.returned := g.returned + 1;
    if g.returned = BEATS | (g.stale & g.returned = g.sent) then
      pop_queue();
    endif;
  end;
end;

rule "scatter beat lost"
  queue_size > 0 & queue[0].returned < queue[0].sent & !queue[0].faulted
==>
  alias g : queue[0] do
    if !g.stale then hung[g.slot] := true; endif;
    g.faulted := true;
    g.returned := g.returned + 1;
    if g.returned = BEATS | (g.stale & g.returned = g.sent) then
      pop_queue();
    endif;
  end;
end;

rule "scatter beat with wrong index"
  queue_size > 0 & queue[0].returned < queue[0].sent & !queue[0].faulted
==>
  alias g : queue[0] do
    if !g.stale then hung[g.slot] := true; endif;
    g.faulted := true;
    if !in_reset then
      accept_scatter(g.slot, (g.returned + 1) % BEATS, g.tag, g.stale, false);
    endif;
    g.returned := g.returned + 1;
    if g.returned = BEATS | (g.stale & g.returned = g.sent) then
      pop_queue();
    endif;
  end;
end;

-- beats no gather asked for: out of range, or for a slot with no gather out
ruleset s : SlotField; b : Beat do
  rule "stray scatter beat"
    !in_reset
    & (s >= NUM_SLOTS | isundefined(owner[s]) | owner[s] = RESTORED)
  ==>
    accept_scatter(s, b, GARBAGE, false, false);
  end;
end;

-- ==========================================================================
-- Restore
-- ==========================================================================

-- Reduction: every restored record ends a chunk, so its slot's next STEP is due.
ruleset step : CHUNK-1..CHUNK-1 do
  rule "restore header"
    !in_reset & (rest_open | rest_size < REST_RECORDS)
  ==>
    -- RESTORE_FRAME when a partial record is dropped
    if rest_open then
      assert sender_next < BEATS "complete restore record dropped";
      rest_size := rest_size - 1;
      undefine rest_stage[rest_size];
    endif;
    sender_next := 0;
    header_taken := true;
    rest_stage[rest_size].step := step;
    rest_stage[rest_size].words := 0;
    rest_size := rest_size + 1;
    rest_open := true;
  end;
end;

rule "restore data word"
  !in_reset & sender_next < BEATS
==>
  if rest_open then
    alias r : rest_stage[rest_size-1] do
      assert header_taken "restore word staged without its header";
      assert r.words = sender_next "restore words staged out of order";
      r.words := r.words + 1;
      if r.words = BEATS then rest_open := false; endif;
    end;
  else
    -- RESTORE_FRAME
    assert !header_taken "restore word of an open record dropped";
  endif;
  sender_next := sender_next + 1;
end;

rule "restore beat"
  !in_reset & engine_busy
==>
  page_write(engine_slot, engine_beat, RESTORED, false);
  if engine_beat = BEATS-1 then
    alias s : engine_slot; e : table[engine_slot] do
      e.active := true;
      e.fresh := false;
      e.due := false;
      e.busy := false;
      e.restoring := false;
      e.count := engine_step;
      live[s] := true;
      expect[s] := RESTORED;
      undefine owner[s];
    end;
    engine_busy := false;
    undefine engine_slot;
    undefine engine_step;
    undefine engine_beat;
  else
    engine_beat := engine_beat + 1;
  endif;
end;

-- ==========================================================================
-- Snapshot drain and the DMA
-- ==========================================================================

rule "snapshot header"
  !in_reset & snap_size > 0 & snap_stage[0].words = BEATS & drain_pos = 0
==>
  -- the DMA drops a partial record on snap_first
  assert snap_pending > 0 "snapshot record sent that no STEP reserved";
  assert snap_stage[0].slot = snap_order[0].slot & snap_stage[0].tag = snap_order[0].tag
    & snap_stage[0].step = snap_order[0].step "snapshot records leave out of issue order";
  dma_open := true;
  dma_words := 0;
  drain_pos := 1;
end;

rule "snapshot data word"
  !in_reset & snap_size > 0 & drain_pos > 0
==>
  assert dma_open "snapshot data word without a header";
  assert snap_pending > 0 & snap_stage[0].tag = snap_order[0].tag "snapshot word from another step";
  assert dma_words = drain_pos - 1 "snapshot words out of order";
  if drain_pos = BEATS then
    dma_open := false;
    undefine dma_words;
    drain_pos := 0;
    pop_snap_stage();
    pop_snap_order();
  else
    dma_words := dma_words + 1;
    drain_pos := drain_pos + 1;
  endif;
end;

-- ==========================================================================
-- Core reset
-- ==========================================================================

rule "core reset asserted"
  !in_reset & resets_left > 0
==>
var
  kept : 0..QUEUE_DEPTH;
begin
  resets_left := resets_left - 1;
  in_reset := true;
  for s : Slot do
    clear_entry(s);
    live[s] := false;
    undefine expect[s];
    undefine owner[s];
    hung[s] := false;
    -- contents stay but no longer count as any slot's state
    page[s].low := GARBAGE;
    page[s].high := GARBAGE;
    page[s].written := 0;
  endfor;

  -- beats already sent still come back
  kept := 0;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queue_size then
      if queue[i].sent > queue[i].returned then
        queue[kept] := queue[i];
        queue[kept].stale := true;
        kept := kept + 1;
      endif;
    endif;
  endfor;
  for i := 0 to QUEUE_DEPTH-1 do
    if i >= kept then undefine queue[i]; endif;
  endfor;
  queue_size := kept;

  undefine snap_stage;
  snap_size := 0;
  drain_pos := 0;
  undefine snap_order;
  snap_pending := 0;
  undefine rest_stage;
  rest_size := 0;
  rest_open := false;
  header_taken := false;
  engine_busy := false;
  undefine engine_slot;
  undefine engine_step;
  undefine engine_beat;
end;

rule "core reset released"
  in_reset & (!LONG_RESET | queue_size = 0)
==>
  in_reset := false;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "busy matches an owner"
  forall s : Slot do
    table[s].busy = !isundefined(owner[s])
  endforall;

invariant "active matches the reference"
  forall s : Slot do table[s].active = live[s] endforall;

invariant "at most one gather per slot in flight"
  forall i : 0..QUEUE_DEPTH-1 do forall j : 0..QUEUE_DEPTH-1 do
    (i < j & j < queue_size & !queue[i].stale & !queue[j].stale) -> queue[i].slot != queue[j].slot
  endforall endforall;

invariant "nothing leaves the core in reset"
  in_reset -> (!engine_busy & snap_size = 0 & rest_size = 0);

liveness "drains while the environment cooperates"
  (exists s : Slot do hung[s] endexists)
  | (!in_reset & !west_valid & queue_size = 0 & snap_size = 0 & !engine_busy
     & forall s : Slot do !table[s].busy endforall);
