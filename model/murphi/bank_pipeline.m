-- one bank, two series and one lane, one rule firing per clock cycle; the grant is
-- registered and the bank controls load from it a cycle later

const
  LAST_VERSION: 3;
  POOL_DEPTH: 2;
  GUARD_LIMIT: 4;
  WAIT_LIMIT: GUARD_LIMIT + 5 * POOL_DEPTH;

type
  series_t: 0..1;
  version_t: 0..LAST_VERSION;
  slot_t: 1..POOL_DEPTH;
  place_t: 0..1;
  bound_t: 0..1;
  wait_t: 0..WAIT_LIMIT;
  choice_t: 0..2;
  guard_t: 1..4;
  operation_t: enum { IDLE, READ, WRITE };

  entry_t: record
    valid: boolean;
    series: series_t;
    version: version_t;
    draining: boolean;
    merged: boolean;
    waited: wait_t;
  end;

  word_t: record
    valid: boolean;
    series: series_t;
    version: version_t;
  end;

  read_t: record
    valid: boolean;
    series: series_t;
    version: version_t;
    pooled: boolean;
  end;

  control_t: record
    operation: operation_t;
    series: series_t;
    version: version_t;
  end;

  result_t: record
    valid: boolean;
    series: series_t;
    stale: boolean;
  end;

  queued_t: record
    valid: boolean;
    series: series_t;
    bound: bound_t;
  end;

var
  ready: boolean;
  input: word_t;
  pool: array [slot_t] of entry_t;
  issued: choice_t;
  chosen: choice_t;
  control: control_t;
  sram: array [series_t] of version_t;
  data: read_t;
  lane: result_t;
  stage: queued_t;
  queue: array [place_t] of queued_t;
  request: queued_t;
  guard: array [guard_t] of boolean;
  accepted: array [series_t] of version_t;

function find(series: series_t): 0..POOL_DEPTH;
begin
  for i: slot_t do
    if pool[i].valid & pool[i].series = series then
      return i;
    endif;
  endfor;
  return 0;
end;

function newest(series: series_t): version_t;
var
  slot: 0..POOL_DEPTH;
begin
  if input.valid & input.series = series then
    return input.version;
  endif;
  slot := find(series);
  if slot != 0 then
    return pool[slot].version;
  endif;
  return sram[series];
end;

procedure clear_word(var word: word_t);
begin
  word.valid := false;
  undefine word.series;
  undefine word.version;
end;

procedure clear_read(var word: read_t);
begin
  word.valid := false;
  undefine word.series;
  undefine word.version;
  undefine word.pooled;
end;

procedure clear_queued(var item: queued_t);
begin
  item.valid := false;
  undefine item.series;
  undefine item.bound;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.series;
  undefine entry.version;
  undefine entry.draining;
  undefine entry.merged;
  undefine entry.waited;
end;


-- pool slots stay packed, oldest first
procedure remove_entry(slot: slot_t);
begin
  for i: slot_t do
    if i >= slot & i < POOL_DEPTH then
      pool[i] := pool[i + 1];
    endif;
  endfor;
  clear_entry(pool[POOL_DEPTH]);
end;

-- a renewed entry is placed after every other, as the youngest
procedure renew_entry(slot: slot_t);
var
  moved: entry_t;
  last: 0..POOL_DEPTH;
begin
  moved := pool[slot];
  remove_entry(slot);
  last := 0;
  for i: slot_t do
    if last = 0 & !pool[i].valid then
      last := i;
    endif;
  endfor;
  pool[last] := moved;
end;

procedure remove_queued(series: series_t);
begin
  if queue[0].valid & queue[0].series = series then
    queue[0] := queue[1];
    clear_queued(queue[1]);
  elsif queue[1].valid & queue[1].series = series then
    clear_queued(queue[1]);
  endif;
end;

-- after every entry of equal or larger bound, so equal bounds keep arrival order
procedure insert_queued(series: series_t; bound: bound_t);
begin
  if !queue[0].valid then
    queue[0].valid := true;
    queue[0].series := series;
    queue[0].bound := bound;
  elsif queue[0].bound >= bound then
    assert !queue[1].valid "queue holds more entries than series";
    queue[1].valid := true;
    queue[1].series := series;
    queue[1].bound := bound;
  else
    assert !queue[1].valid "queue holds more entries than series";
    queue[1] := queue[0];
    queue[0].series := series;
    queue[0].bound := bound;
  endif;
end;

-- versions count from the last settled record of the series, so that the
-- engine may return results without end
procedure settle(series: series_t);
begin
  if sram[series] = accepted[series] &
     !(input.valid & input.series = series) &
     find(series) = 0 &
     !(control.operation = WRITE & control.series = series) &
     !(data.valid & data.series = series & data.version != accepted[series]) then
    sram[series] := 0;
    accepted[series] := 0;
    if data.valid & data.series = series then
      data.version := 0;
    endif;
  endif;
end;

ruleset issue: choice_t; offer: choice_t; take: boolean; bound: bound_t do
rule "cycle"
  (issue = 0 | !guard[4]) &
  (offer = 0 | (ready & accepted[offer - 1] < LAST_VERSION)) &
  (take -> request.valid) &
  (lane.valid | bound = 0)
==>
var
  captured: version_t;
  slot: 0..POOL_DEPTH;
  drain: 0..POOL_DEPTH;
  next_choice: choice_t;
  written: 0..POOL_DEPTH;
  renewed: boolean;
  fire: boolean;
  used: 0..POOL_DEPTH + 1;
  held: queued_t;
  fresh: result_t;
begin
  -- capture with bypass, input register first
  fresh.valid := false;
  undefine fresh.series;
  undefine fresh.stale;
  if data.valid then
    captured := data.version;
    slot := find(data.series);
    assert data.pooled = (slot != 0) "pool select decided at the read edge differs from the pool at capture";
    if input.valid & input.series = data.series then
      captured := input.version;
    elsif data.pooled then
      captured := pool[slot].version;
    endif;
    assert captured = accepted[data.series] "capture missed a result accepted before the capture cycle";
    fresh.valid := true;
    fresh.series := data.series;
    fresh.stale := offer = data.series + 1;
  endif;

  -- the registered choice drains when the registered grant leaves the bank free
  drain := 0;
  if issued = 0 & chosen != 0 then
    drain := find(chosen - 1);
    assert drain != 0 & !pool[drain].draining "registered drain choice no longer waits";
  endif;

  -- starvation guard, from each entry's registered count; an entry that drains now
  -- raises none
  fire := false;
  for i: slot_t do
    if pool[i].valid & !pool[i].draining & pool[i].waited >= GUARD_LIMIT & i != drain then
      fire := true;
    endif;
  endfor;
  fire := fire & !guard[1] & !guard[2] & !guard[3] & !guard[4];
  for i: slot_t do
    if pool[i].valid then
      if pool[i].draining | i = drain then
        pool[i].waited := 0;
      else
        assert pool[i].waited < WAIT_LIMIT "pool entry waited past its bound";
        pool[i].waited := pool[i].waited + 1;
      endif;
    endif;
  endfor;
  guard[4] := guard[3];
  guard[3] := guard[2];
  guard[2] := guard[1];
  guard[1] := fire;

  -- macro edge
  written := 0;
  if control.operation = READ then
    data.valid := true;
    data.series := control.series;
    data.version := sram[control.series];
    data.pooled := find(control.series) != 0 | (input.valid & input.series = control.series);
  else
    clear_read(data);
  endif;
  if control.operation = WRITE then
    assert control.version > sram[control.series] "writes of one series out of order";
    sram[control.series] := control.version;
    written := find(control.series);
    assert written != 0 & pool[written].draining "write for no draining entry";
  endif;

  -- control register for the next cycle, from the registered grant or the drain
  if issued != 0 then
    control.operation := READ;
    control.series := issued - 1;
    undefine control.version;
  elsif drain != 0 then
    control.operation := WRITE;
    control.series := pool[drain].series;
    control.version := pool[drain].version;
    pool[drain].draining := true;
  else
    control.operation := IDLE;
    undefine control.series;
    undefine control.version;
  endif;

  -- the written entry leaves at its write edge unless a newer result merged
  renewed := false;
  if written != 0 then
    if pool[written].merged | (input.valid & input.series = pool[written].series) then
      renewed := input.valid & input.series = pool[written].series;
      pool[written].draining := false;
      pool[written].merged := false;
    else
      remove_entry(written);
    endif;
  endif;

  -- input register into the pool
  if input.valid then
    slot := find(input.series);
    if slot != 0 then
      pool[slot].version := input.version;
      if pool[slot].draining then
        pool[slot].merged := true;
        renewed := true;
      endif;
      -- a merge into an entry whose write has started makes it the youngest
      if renewed then
        renew_entry(slot);
      endif;
    else
      assert !pool[POOL_DEPTH].valid "result accepted with no free pool entry";
      for i: slot_t do
        if slot = 0 & !pool[i].valid then
          slot := i;
        endif;
      endfor;
      pool[slot].valid := true;
      pool[slot].series := input.series;
      pool[slot].version := input.version;
      pool[slot].draining := false;
      pool[slot].merged := false;
      pool[slot].waited := 0;
    endif;
  endif;

  -- choice for the next cycle, from the pool as it stands after this edge: the
  -- oldest entry that holds unwritten data and has no write in flight
  next_choice := 0;
  for i: slot_t do
    if next_choice = 0 & pool[i].valid & !pool[i].draining then
      next_choice := pool[i].series + 1;
    endif;
  endfor;

  -- grant and drain choice registers
  issued := issue;
  chosen := next_choice;

  -- result port
  if offer != 0 then
    accepted[offer - 1] := accepted[offer - 1] + 1;
    input.valid := true;
    input.series := offer - 1;
    input.version := accepted[offer - 1];
  else
    clear_word(input);
  endif;
  -- the input register's result counts as needing an entry; an entry whose write
  -- lands at the next edge with no merge counts as free
  used := 0;
  for i: slot_t do
    if pool[i].valid then
      used := used + 1;
    endif;
  endfor;
  if input.valid then
    used := used + 1;
  endif;
  if control.operation = WRITE then
    slot := find(control.series);
    if !pool[slot].merged then
      used := used - 1;
    endif;
  endif;
  ready := used < POOL_DEPTH;

  -- request register loads from the head when empty or taken
  held := request;
  if !request.valid | take then
    request := queue[0];
    if queue[0].valid then
      queue[0] := queue[1];
      clear_queued(queue[1]);
    endif;
  endif;
  if held.valid & !take then
    assert request = held "request changed before it was taken";
  endif;

  -- last cycle's arrival is placed behind the pop
  if stage.valid then
    remove_queued(stage.series);
    if stage.bound > 0 then
      insert_queued(stage.series, stage.bound);
    endif;
  endif;

  -- this cycle's lane result arrives
  if lane.valid then
    stage.valid := true;
    stage.series := lane.series;
    stage.bound := bound;
  else
    clear_queued(stage);
  endif;
  lane := fresh;

  for s: series_t do
    settle(s);
  endfor;

end;
end;

startstate
begin
  ready := true;
  clear_word(input);
  for i: slot_t do
    clear_entry(pool[i]);
  endfor;
  issued := 0;
  chosen := 0;
  control.operation := IDLE;
  undefine control.series;
  undefine control.version;
  for s: series_t do
    sram[s] := 0;
    accepted[s] := 0;
  endfor;
  clear_read(data);
  lane.valid := false;
  undefine lane.series;
  undefine lane.stale;
  clear_queued(stage);
  clear_queued(queue[0]);
  clear_queued(queue[1]);
  clear_queued(request);
  for g: guard_t do
    guard[g] := false;
  endfor;
end;

invariant "no accepted result lost"
  forall s: series_t do newest(s) = accepted[s] endforall;

invariant "one pool entry per series"
  forall i: slot_t do forall j: slot_t do
    (i < j & pool[i].valid & pool[j].valid) -> pool[i].series != pool[j].series
  endforall endforall;

invariant "pool packed"
  forall i: slot_t do (i < POOL_DEPTH & !pool[i].valid) -> !pool[i + 1].valid endforall;

invariant "queue sorted and unique"
  queue[1].valid -> (queue[0].valid & queue[0].bound >= queue[1].bound &
                     queue[0].series != queue[1].series);

cover "lane result from a replaced record reaches the queue"
  lane.valid & lane.stale;
