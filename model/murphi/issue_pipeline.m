-- ==========================================================================
-- issue_pipeline.m
-- Cycle model of slot table and issue stage
-- ==========================================================================

const
  NUM_SLOTS   : 2;
  BEATS       : 2;    -- scatter or restore beats per operation
  COUNT_MOD   : 4;    -- step count wraps here
  CHUNK       : 2;
  CREDITS     : 1;    -- snapshot records
  IN_FLIGHT   : 2;    -- gathers waiting for scatter

type
  Slot      : 0..NUM_SLOTS-1;
  Beat      : 0..BEATS-1;
  Count     : 0..COUNT_MOD-1;
  Ring      : 0..3;
  Op        : enum { STEP, START, RESTORE, PRIME };

  SlotEntry : record
    active    : boolean;
    busy      : boolean;
    fresh     : boolean;
    due       : boolean;
    waiting   : boolean;
    restoring : boolean;
    next_beat : Beat;
    head      : Ring;
    count     : Count;
  end;

  Reference : record
    active : boolean;
    head   : Ring;
    count  : Count;
  end;

var
  -- design
  table          : array [Slot] of SlotEntry;
  in_ready       : boolean;
  stage_valid    : boolean;          -- input register, read at edge 1
  stage_op       : Op;
  stage_slot     : Slot;
  scatter_valid  : boolean;          -- scatter input register
  scatter_slot   : Slot;
  scatter_beat   : Beat;
  restore_left   : 0..BEATS;         -- beats of the running restore
  restore_slot   : Slot;
  restore_step   : Count;
  credits_used   : 0..CREDITS;

  -- environment
  offer_valid    : boolean;
  offer_op       : Op;
  offer_slot     : Slot;
  flight         : array [0..IN_FLIGHT-1] of Slot;
  flight_size    : 0..IN_FLIGHT;
  flight_beat    : Beat;             -- next beat of the oldest gather
  record_ready   : boolean;          -- a complete record in restore staging
  record_step    : Count;
  records_done   : 0..CREDITS;       -- compressed records not yet drained

  -- reference, updated when a descriptor is accepted
  ref            : array [Slot] of Reference;
  stage_due      : boolean;
  owners         : array [Slot] of 0..2;

-- ==========================================================================
-- Start
-- ==========================================================================

startstate "after reset"
  for s : Slot do
    table[s].active := false;
    table[s].busy := false;
    table[s].waiting := false;
    table[s].restoring := false;
    undefine table[s].fresh;
    undefine table[s].due;
    undefine table[s].next_beat;
    table[s].head := 0;
    undefine table[s].count;
    ref[s].active := false;
    ref[s].head := 0;
    undefine ref[s].count;
    owners[s] := 0;
  endfor;
  in_ready := true;
  stage_valid := false;
  undefine stage_op;
  undefine stage_slot;
  undefine stage_due;
  scatter_valid := false;
  undefine scatter_slot;
  undefine scatter_beat;
  restore_left := 0;
  undefine restore_slot;
  undefine restore_step;
  credits_used := 0;
  offer_valid := false;
  undefine offer_op;
  undefine offer_slot;
  undefine flight;
  flight_size := 0;
  undefine flight_beat;
  record_ready := false;
  undefine record_step;
  records_done := 0;
end;

-- ==========================================================================
-- Reference
-- ==========================================================================

-- START, STEP and PRIME take effect in order of acceptance; RESTORE when it
-- takes its record, because only then is the step count known.
procedure reference_accept(op : Op; s : Slot);
begin
  alias r : ref[s] do
    switch op
      case START:
        r.active := true;
        r.count := 0;
      case STEP:
        if r.active then
          stage_due := (r.count + 1) % CHUNK = 0;
          r.count := (r.count + 1) % COUNT_MOD;
          r.head := (r.head + 1) % 4;
        endif;
      case PRIME:
        if r.active then
          r.head := (r.head + 1) % 4;
        endif;
      case RESTORE:
    endswitch;
  end;
end;

procedure take_owner(s : Slot);
begin
  assert owners[s] = 0 "two operations in flight own one slot";
  owners[s] := 1;
end;

procedure release_owner(s : Slot);
begin
  assert owners[s] = 1 "busy cleared with no operation in flight";
  owners[s] := 0;
end;

-- ==========================================================================
-- Clock
-- ==========================================================================

-- Upstream, restore staging and the snapshot drain move between clock edges.
-- Each of them loads a register that the next edge reads.

ruleset op : Op; s : Slot do
  rule "offer descriptor"
    !offer_valid
  ==>
    offer_valid := true;
    offer_op := op;
    offer_slot := s;
  end;
end;

ruleset step : 0..CHUNK-1 do
  rule "restore record complete"
    !record_ready
  ==>
    record_ready := true;
    record_step := step;
  end;
end;

rule "snapshot record drained"
  records_done > 0
==>
  records_done := records_done - 1;
  credits_used := credits_used - 1;
end;

ruleset scatter : boolean; restore_beat : boolean do
  rule "clock"
    scatter -> flight_size > 0
  ==>
  var
    now          : array [Slot] of SlotEntry;   -- table as read this cycle
    written      : array [Slot] of boolean;
    restore_now  : 0..BEATS;
    issued       : boolean;
    s            : Slot;
  begin
    now := table;
    restore_now := restore_left;
    for i : Slot do written[i] := false; endfor;

    -- scatter write
    if scatter_valid then
      alias e : table[scatter_slot] do
        assert now[scatter_slot].waiting & now[scatter_slot].next_beat = scatter_beat
          "scatter beat for a slot not waiting for it";
        written[scatter_slot] := true;
        if scatter_beat = BEATS-1 then
          release_owner(scatter_slot);
          if e.due then records_done := records_done + 1; endif;
          e.busy := false;
          e.waiting := false;
          e.fresh := false;
          e.due := false;
          undefine e.next_beat;
        else
          e.next_beat := scatter_beat + 1;
        endif;
      end;
    endif;

    -- restore write, in scatter-free cycles only
    if restore_now > 0 & restore_beat & !scatter_valid then
      alias e : table[restore_slot] do
        assert !written[restore_slot] "slot entry written twice in one cycle";
        written[restore_slot] := true;
        restore_left := restore_left - 1;
        if restore_left = 0 then
          release_owner(restore_slot);
          e.active := true;
          e.busy := false;
          e.restoring := false;
          e.fresh := false;
          e.due := false;
          e.count := restore_step;
          undefine restore_slot;
          undefine restore_step;
        endif;
      end;
    endif;

    -- issue, from the table as it stood at the start of the cycle
    issued := false;
    if stage_valid then
      s := stage_slot;
      alias e : table[s] do
        if !now[s].busy then
          switch stage_op
            case START:
              assert !written[s] "slot entry written twice in one cycle";
              e.active := true;
              e.fresh := true;
              e.due := false;
              e.count := 0;
              issued := true;
            case PRIME:
              if now[s].active then
                assert !written[s] "slot entry written twice in one cycle";
                e.head := (now[s].head + 1) % 4;
              endif;
              issued := true;
            case STEP:
              if !now[s].active then
                issued := true;
              elsif restore_now = 0
                    & ((now[s].count + 1) % CHUNK != 0 | credits_used < CREDITS) then
                assert !written[s] "slot entry written twice in one cycle";
                assert ((now[s].count + 1) % CHUNK = 0) = stage_due
                  "snapshot due not taken from the count at issue";
                take_owner(s);
                e.busy := true;
                e.waiting := true;
                e.next_beat := 0;
                e.due := (now[s].count + 1) % CHUNK = 0;
                if e.due then credits_used := credits_used + 1; endif;
                e.count := (now[s].count + 1) % COUNT_MOD;
                e.head := (now[s].head + 1) % 4;
                flight[flight_size] := s;
                if flight_size = 0 then flight_beat := 0; endif;
                flight_size := flight_size + 1;
                issued := true;
              endif;
            case RESTORE:
              if restore_now = 0 & record_ready then
                assert !written[s] "slot entry written twice in one cycle";
                take_owner(s);
                e.busy := true;
                e.restoring := true;
                restore_left := BEATS;
                restore_slot := s;
                restore_step := record_step;
                record_ready := false;
                undefine record_step;
                ref[s].active := true;
                ref[s].count := restore_step;
                issued := true;
              endif;
          endswitch;
        endif;
      end;
      if issued then
        stage_valid := false;
        undefine stage_op;
        undefine stage_slot;
        undefine stage_due;
      endif;
    endif;

    -- scatter input register
    scatter_valid := scatter;
    if scatter then
      scatter_slot := flight[0];
      scatter_beat := flight_beat;
      if flight_beat = BEATS-1 then
        for i := 0 to IN_FLIGHT-2 do
          if i + 1 < flight_size then flight[i] := flight[i+1]; endif;
        endfor;
        undefine flight[flight_size-1];
        flight_size := flight_size - 1;
        if flight_size = 0 then undefine flight_beat; else flight_beat := 0; endif;
      else
        flight_beat := flight_beat + 1;
      endif;
    else
      undefine scatter_slot;
      undefine scatter_beat;
    endif;

    -- west input register, in_ready from a flop
    if in_ready & offer_valid then
      assert !stage_valid "descriptor accepted over a waiting one";
      stage_valid := true;
      stage_op := offer_op;
      stage_slot := offer_slot;
      stage_due := false;
      reference_accept(offer_op, offer_slot);
      offer_valid := false;
      undefine offer_op;
      undefine offer_slot;
    endif;
    in_ready := !stage_valid;
  end;
end;

-- ==========================================================================
-- Properties
-- ==========================================================================

invariant "busy exactly while an operation owns the slot"
  forall s : Slot do table[s].busy = (owners[s] = 1) endforall;

invariant "table matches the reference once the descriptor has issued"
  forall s : Slot do
    ((!stage_valid | stage_slot != s) & !table[s].restoring)
    -> (table[s].active = ref[s].active
        & table[s].head = ref[s].head
        & (table[s].active -> table[s].count = ref[s].count))
  endforall;

invariant "credits cover the records"
  credits_used >= records_done;

liveness "every operation drains"
  !stage_valid & !offer_valid & flight_size = 0 & restore_left = 0
  & forall s : Slot do !table[s].busy endforall;
