-- every rule is one step of one unit, taken in any order

const
  SERIES: 3;
  LAST_VERSION: 3;
  POOL_DEPTH: 2;

type
  series_t: 0..SERIES - 1;
  version_t: 0..LAST_VERSION;
  slot_t: 1..POOL_DEPTH;

  message_t: record
    valid: boolean;
    series: series_t;
    version: version_t;
  end;

  entry_t: record
    valid: boolean;
    series: series_t;
    version: version_t;
    draining: boolean;
    merged: boolean;
  end;

var
  -- links, one message each
  result: message_t;
  read: message_t;
  write: message_t;
  done: message_t;
  data: message_t;

  -- port
  ready: boolean;
  pool: array [slot_t] of entry_t;

  -- bank
  sram: array [series_t] of version_t;
  holding: boolean;

  -- sweep
  reading: boolean;
  reading_series: series_t;

  accepted: array [series_t] of version_t;

procedure clear_message(var message: message_t);
begin
  message.valid := false;
  undefine message.series;
  undefine message.version;
end;

procedure clear_entry(var entry: entry_t);
begin
  entry.valid := false;
  undefine entry.series;
  undefine entry.version;
  undefine entry.draining;
  undefine entry.merged;
end;

function find(series: series_t): 0..POOL_DEPTH;
begin
  for i: slot_t do
    if pool[i].valid & pool[i].series = series then
      return i;
    endif;
  endfor;
  return 0;
end;

function used(): 0..POOL_DEPTH + 1;
var
  count: 0..POOL_DEPTH + 1;
begin
  count := 0;
  for i: slot_t do
    if pool[i].valid then
      count := count + 1;
    endif;
  endfor;
  if result.valid & find(result.series) = 0 then
    count := count + 1;
  endif;
  return count;
end;

function newest(series: series_t): version_t;
var
  slot: 0..POOL_DEPTH;
begin
  if result.valid & result.series = series then
    return result.version;
  endif;
  slot := find(series);
  if slot != 0 then
    return pool[slot].version;
  endif;
  return sram[series];
end;

-- versions count from the last settled record of the series
procedure settle(series: series_t);
begin
  if sram[series] = accepted[series] &
     newest(series) = accepted[series] &
     find(series) = 0 &
     !(write.valid & write.series = series) &
     !(data.valid & data.series = series & data.version != accepted[series]) then
    sram[series] := 0;
    accepted[series] := 0;
    if data.valid & data.series = series then
      data.version := 0;
    endif;
  endif;
end;

-- engine

ruleset s: series_t do
rule "engine returns a result"
  ready & !result.valid & accepted[s] < LAST_VERSION
==>
begin
  accepted[s] := accepted[s] + 1;
  result.valid := true;
  result.series := s;
  result.version := accepted[s];
  ready := false;
end;
end;

-- port

rule "ready register"
  ready != (used() < POOL_DEPTH)
==>
begin
  ready := used() < POOL_DEPTH;
end;

rule "input register into the pool"
  result.valid
==>
var
  slot: 0..POOL_DEPTH;
begin
  slot := find(result.series);
  if slot != 0 then
    pool[slot].version := result.version;
    if pool[slot].draining then
      pool[slot].merged := true;
    endif;
  else
    for i: slot_t do
      if slot = 0 & !pool[i].valid then
        slot := i;
      endif;
    endfor;
    assert slot != 0 "result arrived with no free pool entry";
    pool[slot].valid := true;
    pool[slot].series := result.series;
    pool[slot].version := result.version;
    pool[slot].draining := false;
    pool[slot].merged := false;
  endif;
  clear_message(result);
end;

ruleset i: slot_t do
rule "pool drains an entry"
  pool[i].valid & !pool[i].draining & !write.valid
==>
begin
  write.valid := true;
  write.series := pool[i].series;
  write.version := pool[i].version;
  pool[i].draining := true;
end;
end;

rule "pool takes a write acknowledgement"
  done.valid
==>
var
  slot: 0..POOL_DEPTH;
  series: series_t;
begin
  slot := find(done.series);
  assert slot != 0 & pool[slot].draining "acknowledgement for no draining entry";
  series := done.series;
  if pool[slot].merged then
    pool[slot].draining := false;
    pool[slot].merged := false;
  else
    clear_entry(pool[slot]);
  endif;
  clear_message(done);
  settle(series);
end;

-- bank

rule "bank writes"
  write.valid & !holding & !done.valid
==>
begin
  assert write.version > sram[write.series] "writes of one series out of order";
  sram[write.series] := write.version;
  done.valid := true;
  done.series := write.series;
  undefine done.version;
  clear_message(write);
end;

rule "bank reads"
  read.valid
==>
begin
  assert !holding & !data.valid "read while the last read is not captured";
  data.valid := true;
  data.series := read.series;
  data.version := sram[read.series];
  holding := true;
  clear_message(read);
end;

-- sweep

ruleset s: series_t do
rule "sweep reads"
  !reading
==>
begin
  reading := true;
  reading_series := s;
  read.valid := true;
  read.series := s;
  undefine read.version;
end;
end;

rule "lane captures"
  data.valid
==>
var
  captured: version_t;
  slot: 0..POOL_DEPTH;
  series: series_t;
begin
  assert reading & reading_series = data.series "data for no outstanding read";
  series := data.series;
  captured := data.version;
  slot := find(series);
  if result.valid & result.series = series then
    captured := result.version;
  elsif slot != 0 then
    captured := pool[slot].version;
  endif;
  assert captured = accepted[series] "capture missed a result accepted before it";
  reading := false;
  undefine reading_series;
  holding := false;
  clear_message(data);
  settle(series);
end;

startstate
begin
  clear_message(result);
  clear_message(read);
  clear_message(write);
  clear_message(done);
  clear_message(data);
  ready := true;
  for i: slot_t do
    clear_entry(pool[i]);
  endfor;
  for s: series_t do
    sram[s] := 0;
    accepted[s] := 0;
  endfor;
  holding := false;
  reading := false;
  undefine reading_series;
end;

invariant "no accepted result lost"
  forall s: series_t do newest(s) = accepted[s] endforall;

invariant "one pool entry per series"
  forall i: slot_t do forall j: slot_t do
    (i < j & pool[i].valid & pool[j].valid) -> pool[i].series != pool[j].series
  endforall endforall;

invariant "a written version is the newest of its series or older"
  forall s: series_t do sram[s] <= accepted[s] endforall;

liveness "every accepted result can reach its bank"
  !result.valid & forall i: slot_t do !pool[i].valid endforall;
