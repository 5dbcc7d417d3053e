-- ============================================================================
-- bank_pipeline.m
-- Metric bank pipeline with sweep, age-out and forwarding
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Constants and types
-- ----------------------------------------------------------------------------

-- Two macros of two rows. Entry e sits in macro e % 2, row e / 2, as the
-- low path bit selects the macro.
const
  MACRO_COUNT     : 2;
  ROW_COUNT       : 2;
  ENTRY_COUNT     : 4;
  RECORD_ENTRIES  : 3;
  TIME_WRAP       : 4;
  VALUE_MAX       : 0;
  AGE_LIMIT       : 0;
  AGE_CLAMP       : 1;
  NOTICE_WAIT     : 2;
  SWEEP_WAIT      : 2;
  HEAD_WAIT_LIMIT : 1;
  NOTICE_LIMIT    : 4;
  LATE_SKIP_LIMIT : 1;
  AGEOUT_ONLY     : true;

  -- 0 none, 1 no forwarding, 2 sweep write not cancelled, 3 sweep slot forced
  -- on the skip count alone, 4 notice slot forced on the wait alone, 5 no
  -- sweep hold, 6 faults 3 to 5 together (the A0 to D1 rule)
  PLANTED_FAULT   : 0;

type
  macro_t   : 0 .. MACRO_COUNT - 1;
  row_t     : 0 .. ROW_COUNT - 1;
  index_t   : 0 .. ENTRY_COUNT - 1;
  time_t    : 0 .. TIME_WRAP - 1;
  value_t   : 0 .. VALUE_MAX;
  sample_t  : 0 .. VALUE_MAX;
  score_t   : 0 .. VALUE_MAX + 1;

  -- value and time are undefined while the entry is not valid
  entry_t : record
    valid : boolean;
    value : value_t;
    time  : time_t;
  end;

  record_t : record
    valid  : boolean;
    index  : index_t;
    sample : sample_t;
    time   : time_t;
  end;

  update_op_t : record
    active : boolean;
    index  : index_t;
    sample : sample_t;
    time   : time_t;
    data   : entry_t;
  end;

  sweep_op_t : record
    active : boolean;
    index  : index_t;
    now    : time_t;
    data   : entry_t;
  end;

  copy_t : record
    active : boolean;
    index  : index_t;
    data   : entry_t;
  end;

  score_op_t : record
    active : boolean;
    index  : index_t;
    score  : score_t;
  end;

  notice_t : record
    pending : boolean;
    index   : index_t;
    wait    : 0 .. NOTICE_LIMIT;
  end;

  -- read edges since a notice slot was forced, checked against its send
  forced_notice_t : record
    active : boolean;
    edges  : 0 .. 2;
  end;

  sweep_plan_t : record
    active : boolean;
    macro  : macro_t;
    forced : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  read_next : boolean;
  timestamp : time_t;
  ageout_en : boolean;
  sram      : array [index_t] of entry_t;

  -- queue head and handshake
  head          : record_t;
  head_wait     : 0 .. HEAD_WAIT_LIMIT;
  record_ready  : boolean;

  -- pipeline registers
  update_read   : update_op_t;   -- read edge to read-data register
  sweep_read    : sweep_op_t;
  update_stage1 : update_op_t;   -- data holds the old entry after forwarding
  sweep_stage1  : sweep_op_t;
  update_copy   : copy_t;        -- forwarding copies of the previous slot
  sweep_copy    : copy_t;
  score_out     : score_op_t;    -- loaded at the next read edge

  -- sweep
  sweep_pointer : array [macro_t] of row_t;
  skip_count    : array [macro_t] of 0 .. SWEEP_WAIT;
  sweep_next    : macro_t;
  sweep_plan    : sweep_plan_t;

  notice : notice_t;

  -- observers for the forced slot checks
  late_skips    : array [macro_t] of 0 .. LATE_SKIP_LIMIT;
  forced_notice : forced_notice_t;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------

function macro_of(index : index_t) : macro_t;
begin
  return index % MACRO_COUNT;
end;

function same_entry(a : entry_t; b : entry_t) : boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if !a.valid then
    return true;
  endif;
  return a.value = b.value & a.time = b.time;
end;

function score_of(e : entry_t) : score_t;
begin
  if e.valid then
    return e.value + 1;
  endif;
  return 0;
end;

function forward(index : index_t; data : entry_t) : entry_t;
begin
  if PLANTED_FAULT != 1 then
    if update_copy.active & update_copy.index = index then
      return update_copy.data;
    endif;
    if sweep_copy.active & sweep_copy.index = index then
      return sweep_copy.data;
    endif;
  endif;
  return data;
end;

function blend(old : value_t; sample : sample_t; elapsed : time_t) : value_t;
begin
  return (old + sample + elapsed) % (VALUE_MAX + 1);
end;

function apply_update(old : entry_t; sample : sample_t; time : time_t) : entry_t;
var
  result  : entry_t;
  elapsed : time_t;
begin
  result.valid := true;
  if !old.valid then
    result.value := sample;
    result.time := time;
    return result;
  endif;

  -- Elapsed time of half the wrap or more means out-of-order samples
  elapsed := (time + TIME_WRAP - old.time) % TIME_WRAP;
  if elapsed >= TIME_WRAP / 2 then
    elapsed := 0;
    result.time := old.time;
  else
    result.time := time;
  endif;
  result.value := blend(old.value, sample, elapsed);
  return result;
end;

procedure clear_update(var op : update_op_t);
begin
  undefine op;
  op.active := false;
end;

procedure clear_sweep(var op : sweep_op_t);
begin
  undefine op;
  op.active := false;
end;

procedure clear_copy(var copy : copy_t);
begin
  undefine copy;
  copy.active := false;
end;

-- ----------------------------------------------------------------------------
-- Start state
-- ----------------------------------------------------------------------------

-- The bank has just cleared its macros and the next edge is a read edge
ruleset enable : boolean do
  startstate "after clear"
  begin
    read_next := true;
    timestamp := 0;
    ageout_en := enable | AGEOUT_ONLY;
    for i : index_t do
      undefine sram[i];
      sram[i].valid := false;
    endfor;

    undefine head;
    head.valid := false;
    head_wait := 0;
    record_ready := true;

    clear_update(update_read);
    clear_sweep(sweep_read);
    clear_update(update_stage1);
    clear_sweep(sweep_stage1);
    clear_copy(update_copy);
    clear_copy(sweep_copy);
    undefine score_out;
    score_out.active := false;

    for m : macro_t do
      sweep_pointer[m] := 0;
      skip_count[m] := 0;
      late_skips[m] := 0;
    endfor;
    sweep_next := 0;
    undefine sweep_plan;
    sweep_plan.active := false;

    undefine notice;
    notice.pending := false;
    undefine forced_notice;
    forced_notice.active := false;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Read edge
-- ----------------------------------------------------------------------------

rule "read edge"
  read_next
==>
var
  index : index_t;
  macro : macro_t;
  hold  : boolean;
  sent  : boolean;
begin
  -- Forced idle slot. It must follow a read edge that took a record, and a
  -- notice slot must follow two.
  if !record_ready then
    if forced_notice.active & forced_notice.edges = 0 then
      assert update_read.active & update_copy.active
        "notice slot forced idle without records at the two read edges before";
    else
      assert update_read.active
        "sweep slot forced idle after a read edge that took no record";
    endif;
  endif;

  -- Score register. Each score must show the entry as committed, so the
  -- shard sees one entry's scores in update order.
  sent := false;
  if score_out.active then
    assert score_out.score = score_of(sram[score_out.index])
      "score does not match the committed entry";
    undefine score_out;
    score_out.active := false;
  elsif notice.pending then
    assert !sram[notice.index].valid "notice for an entry that is valid";
    assert !(update_read.active & update_read.index = notice.index) &
           !(update_stage1.active & update_stage1.index = notice.index)
      "notice sent while an update to the entry is in flight";
    undefine notice;
    notice.pending := false;
    sent := true;
  endif;

  -- A forced notice slot sends its notice at its own score edge, two read
  -- edges on, unless an update has cancelled the notice since.
  if forced_notice.active then
    assert sent = (forced_notice.edges = 2)
      "forced notice slot does not send its notice";
    if forced_notice.edges = 2 then
      undefine forced_notice;
      forced_notice.active := false;
    else
      forced_notice.edges := forced_notice.edges + 1;
    endif;
  endif;

  if notice.pending then
    assert notice.wait < NOTICE_LIMIT "age-out notice waits too long";
    notice.wait := notice.wait + 1;
  endif;

  -- Stage 1 with forwarding from both ops of the previous slot
  update_stage1 := update_read;
  if update_read.active then
    update_stage1.data := forward(update_read.index, update_read.data);
  endif;
  sweep_stage1 := sweep_read;
  if sweep_read.active then
    sweep_stage1.data := forward(sweep_read.index, sweep_read.data);
    sweep_stage1.now := timestamp;
  endif;
  clear_update(update_read);
  clear_sweep(sweep_read);

  -- Update read from the queue head
  if record_ready & head.valid then
    update_read.active := true;
    update_read.index := head.index;
    update_read.sample := head.sample;
    update_read.time := head.time;
    update_read.data := sram[head.index];
    undefine head;
    head.valid := false;
    head_wait := 0;
  elsif head.valid then
    assert head_wait < HEAD_WAIT_LIMIT "queued record waits too long";
    head_wait := head_wait + 1;
  endif;

  -- Sweep read in its planned macro unless the update took it. A macro
  -- skipped again at its wait keeps the round-robin, so that its next slot
  -- follows a read edge that took a record and is forced.
  if sweep_plan.active then
    macro := sweep_plan.macro;
    hold := false;
    if update_read.active & macro_of(update_read.index) = macro then
      assert !sweep_plan.forced "update read in a forced idle slot";
      if skip_count[macro] < SWEEP_WAIT then
        skip_count[macro] := skip_count[macro] + 1;
      else
        assert late_skips[macro] < LATE_SKIP_LIMIT
          "sweep skipped too often after its wait";
        late_skips[macro] := late_skips[macro] + 1;
        hold := PLANTED_FAULT != 5 & PLANTED_FAULT != 6;
      endif;
    else
      index := sweep_pointer[macro] * MACRO_COUNT + macro;
      sweep_read.active := true;
      sweep_read.index := index;
      sweep_read.data := sram[index];
      sweep_pointer[macro] := (sweep_pointer[macro] + 1) % ROW_COUNT;
      skip_count[macro] := 0;
      late_skips[macro] := 0;
    endif;
    if !hold then
      sweep_next := (macro + 1) % MACRO_COUNT;
    endif;
  endif;
  undefine sweep_plan;
  sweep_plan.active := false;

  assert !(update_read.active & sweep_read.active &
           macro_of(update_read.index) = macro_of(sweep_read.index))
    "two reads in one macro";

  record_ready := false;
  read_next := false;
end;

-- ----------------------------------------------------------------------------
-- Write edge
-- ----------------------------------------------------------------------------

-- The record and the time tick are the environment. A record is queued at
-- most once a slot and is seen at the next read edge.
ruleset arrival : 0 .. RECORD_ENTRIES; sample : sample_t; tick : boolean do
  rule "write edge"
    !read_next &
    (arrival = RECORD_ENTRIES -> sample = 0) &
    (arrival != RECORD_ENTRIES -> !head.valid)
  ==>
  var
    index         : index_t;
    old           : entry_t;
    result        : entry_t;
    age           : time_t;
    cancelled     : boolean;
    force         : boolean;
    notice_cancel : boolean;
    notice_force  : boolean;
  begin
    clear_copy(update_copy);
    clear_copy(sweep_copy);

    -- Update stage 2 and write
    if update_stage1.active then
      index := update_stage1.index;
      assert same_entry(update_stage1.data, sram[index])
        "update computed from a superseded entry";
      result := apply_update(update_stage1.data, update_stage1.sample, update_stage1.time);
      sram[index] := result;
      update_copy.active := true;
      update_copy.index := index;
      update_copy.data := result;
      score_out.active := true;
      score_out.index := index;
      score_out.score := score_of(result);
    endif;

    -- Sweep stage 2. An update on the same entry read one slot later wins.
    if sweep_stage1.active then
      index := sweep_stage1.index;
      old := sweep_stage1.data;
      result := old;
      cancelled := update_read.active & update_read.index = index & PLANTED_FAULT != 2;
      if !cancelled then
        assert same_entry(old, sram[index]) "sweep computed from a superseded entry";
        assert !(update_read.active & update_read.index = index)
          "sweep write lands on an entry an update has already read";
        assert !(update_stage1.active & macro_of(update_stage1.index) = macro_of(index))
          "two writes in one macro";
        if old.valid then
          age := (sweep_stage1.now + TIME_WRAP - old.time) % TIME_WRAP;
          if age >= TIME_WRAP / 2 then
            age := 0;
          endif;
          if ageout_en & age > AGE_LIMIT then
            undefine result;
            result.valid := false;
            sram[index] := result;
            assert !notice.pending "second age-out notice";
            notice.pending := true;
            notice.index := index;
            notice.wait := 0;
          elsif age >= AGE_CLAMP then
            result.time := (sweep_stage1.now + TIME_WRAP - AGE_CLAMP) % TIME_WRAP;
            sram[index] := result;
          endif;
        endif;
      endif;
      -- A copy of an entry that was not written equals the macro's data
      if !same_entry(result, old) then
        sweep_copy.active := true;
        sweep_copy.index := index;
        sweep_copy.data := result;
      endif;
    endif;
    clear_update(update_stage1);
    clear_sweep(sweep_stage1);

    -- Environment
    if arrival != RECORD_ENTRIES then
      head.valid := true;
      head.index := arrival;
      head.sample := sample;
      head.time := timestamp;
    endif;
    if tick then
      timestamp := (timestamp + 1) % TIME_WRAP;
    endif;

    -- Notice slot for the next read edge. An update read at the edge before
    -- cancels the notice at this edge, and update_copy holds the update read
    -- at the edge before that.
    notice_cancel := notice.pending & update_read.active & update_read.index = notice.index;
    if PLANTED_FAULT = 4 | PLANTED_FAULT = 6 then
      notice_force := notice.pending & notice.wait = NOTICE_WAIT;
    else
      notice_force := notice.pending & notice.wait >= NOTICE_WAIT &
                      update_read.active & update_copy.active & !notice_cancel;
    endif;
    force := notice_force;

    -- Sweep plan for the next read edge. A notice cancelled at this edge
    -- still holds the sweep back, as the pending flag is only cleared here.
    if !notice.pending & !sweep_read.active then
      sweep_plan.active := true;
      sweep_plan.macro := sweep_next;
      if PLANTED_FAULT = 3 | PLANTED_FAULT = 6 then
        sweep_plan.forced := skip_count[sweep_next] = SWEEP_WAIT;
      else
        sweep_plan.forced := skip_count[sweep_next] = SWEEP_WAIT & update_read.active;
      endif;
      force := force | sweep_plan.forced;
    endif;

    if notice_cancel then
      undefine notice;
      notice.pending := false;
      undefine forced_notice;
      forced_notice.active := false;
    endif;
    if notice_force then
      forced_notice.active := true;
      forced_notice.edges := 0;
    endif;

    record_ready := !force;
    read_next := true;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "one sweep op in flight"
  !(sweep_read.active & sweep_stage1.active);

invariant "no sweep op while a notice is pending"
  notice.pending -> !sweep_read.active;
