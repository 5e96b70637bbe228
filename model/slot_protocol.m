-- Attribute slot protocol

const
  SLOTS: 2;
  BEATS: 2;
  VALUES: 2;
  PATH_DEPTH: 2;
  QUEUE_DEPTH: 2;

type
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  value_t: 0..VALUES-1;
  path_count_t: 0..PATH_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  path_index_t: 0..PATH_DEPTH-1;
  queue_index_t: 0..QUEUE_DEPTH-1;

  owner_t: enum { UPSTREAM, SETUP, DOWNSTREAM, RETURNING };

  write_t: record
    slot: slot_t;
    beat: beat_t;
    value: value_t;
  end;

  header_t: record
    slot: slot_t;
    point: boolean;
    first: boolean;
    last: boolean;
  end;

  -- Primitives and fragments share one record, and only segments use slot1
  record_t: record
    slot0: slot_t;
    slot1: slot_t;
    segment: boolean;
    null_record: boolean;
    last: boolean;
    retire0: boolean;
    retire1: boolean;
  end;

  request_t: record
    slot: slot_t;
    beat: beat_t;
    last: boolean;
  end;

var
  -- Upstream
  owned: array [slot_t] of boolean;
  filled: array [slot_t] of array [beat_t] of boolean;
  strip_open: boolean;

  -- West ingress and write bus, in acceptance order
  path: array [path_index_t] of write_t;
  path_count: path_count_t;

  -- Write buffers and macros, since a buffered beat forwards to reads
  stored: array [slot_t] of array [beat_t] of value_t;

  -- Headers from the upstream to setup
  headers: array [queue_index_t] of header_t;
  header_count: queue_count_t;

  -- Setup keeps the previous vertex of an open strip
  strip_valid: boolean;
  strip_slot: slot_t;

  -- Setup queue to the walker
  prims: array [queue_index_t] of record_t;
  prim_count: queue_count_t;

  -- Fragment stream to the downstream reader
  fragments: array [queue_index_t] of record_t;
  fragment_count: queue_count_t;

  -- Read requests at the east pins
  requests: array [queue_index_t] of request_t;
  request_count: queue_count_t;

  -- Slot credits on their way west
  credits: array [queue_index_t] of slot_t;
  credit_count: queue_count_t;

  -- Reference state
  owner: array [slot_t] of owner_t;
  newest: array [slot_t] of array [beat_t] of value_t;

-- Queue functions

procedure pop_path();
begin
  for i: path_index_t do
    if i < path_count - 1 then
      path[i] := path[i + 1];
    end;
  end;
  undefine path[path_count - 1];
  path_count := path_count - 1;
end;

procedure pop_header();
begin
  for i: queue_index_t do
    if i < header_count - 1 then
      headers[i] := headers[i + 1];
    end;
  end;
  undefine headers[header_count - 1];
  header_count := header_count - 1;
end;

procedure pop_prim();
begin
  for i: queue_index_t do
    if i < prim_count - 1 then
      prims[i] := prims[i + 1];
    end;
  end;
  undefine prims[prim_count - 1];
  prim_count := prim_count - 1;
end;

procedure pop_fragment();
begin
  for i: queue_index_t do
    if i < fragment_count - 1 then
      fragments[i] := fragments[i + 1];
    end;
  end;
  undefine fragments[fragment_count - 1];
  fragment_count := fragment_count - 1;
end;

procedure pop_request();
begin
  for i: queue_index_t do
    if i < request_count - 1 then
      requests[i] := requests[i + 1];
    end;
  end;
  undefine requests[request_count - 1];
  request_count := request_count - 1;
end;

procedure pop_credit();
begin
  for i: queue_index_t do
    if i < credit_count - 1 then
      credits[i] := credits[i + 1];
    end;
  end;
  undefine credits[credit_count - 1];
  credit_count := credit_count - 1;
end;

procedure push_request(slot: slot_t; beat: beat_t; last: boolean);
begin
  requests[request_count].slot := slot;
  requests[request_count].beat := beat;
  requests[request_count].last := last;
  request_count := request_count + 1;
end;

procedure push_prim(slot0: slot_t; slot1: slot_t; segment: boolean; null_record: boolean; retire1: boolean);
begin
  prims[prim_count].slot0 := slot0;
  if segment then
    prims[prim_count].slot1 := slot1;
  end;
  prims[prim_count].segment := segment;
  prims[prim_count].null_record := null_record;
  prims[prim_count].last := true;
  prims[prim_count].retire0 := true;
  prims[prim_count].retire1 := retire1;
  prim_count := prim_count + 1;
end;

function path_holds(slot: slot_t): boolean;
begin
  for i: path_index_t do
    if i < path_count then
      if path[i].slot = slot then
        return true;
      end;
    end;
  end;
  return false;
end;

function all_filled(slot: slot_t): boolean;
begin
  for b: beat_t do
    if !filled[slot][b] then
      return false;
    end;
  end;
  return true;
end;

-- Upstream writes a beat of an owned slot, rewrites included
ruleset s: slot_t; b: beat_t; v: value_t do
  rule "upstream writes a beat"
    owned[s] & path_count < PATH_DEPTH
  ==>
  begin
    assert owner[s] = UPSTREAM "write to a slot that the upstream does not own";
    path[path_count].slot := s;
    path[path_count].beat := b;
    path[path_count].value := v;
    path_count := path_count + 1;
    filled[s][b] := true;
    newest[s][b] := v;
  end;
end;

-- Upstream offers a header once every beat of its slot is accepted
ruleset s: slot_t; point: boolean; first: boolean; last: boolean do
  rule "upstream offers a header"
    owned[s] & all_filled(s) & header_count < QUEUE_DEPTH
    & (point -> (!first & !last & !strip_open))
    & (!point -> (first = !strip_open))
  ==>
  begin
    owned[s] := false;
    for b: beat_t do
      filled[s][b] := false;
    end;
    owner[s] := SETUP;
    headers[header_count].slot := s;
    headers[header_count].point := point;
    headers[header_count].first := first;
    headers[header_count].last := last;
    header_count := header_count + 1;
    strip_open := !point & !last;
  end;
end;

-- Oldest beat reaches its group's write buffer
rule "beat reaches the write buffer"
  path_count > 0
==>
begin
  assert owner[path[0].slot] = UPSTREAM | owner[path[0].slot] = SETUP "beat lands after its header has passed setup";
  stored[path[0].slot][path[0].beat] := path[0].value;
  pop_path();
end;

-- Setup holds the header while a beat of its slot is in the write path
rule "setup takes a header"
  header_count > 0 & prim_count < QUEUE_DEPTH & !path_holds(headers[0].slot)
==>
var
  h: header_t;
begin
  h := headers[0];
  pop_header();
  assert owner[h.slot] = SETUP "header for a slot that setup does not own";
  owner[h.slot] := DOWNSTREAM;
  if h.point then
    push_prim(h.slot, h.slot, false, false, false);
  elsif h.first & h.last then
    -- A one-vertex strip forms no segment, so a null record retires its slot
    push_prim(h.slot, h.slot, false, true, false);
  elsif h.first then
    assert !strip_valid "strip starts while another is open";
    strip_valid := true;
    strip_slot := h.slot;
  else
    assert strip_valid "strip vertex without a first vertex";
    push_prim(strip_slot, h.slot, true, false, h.last);
    if h.last then
      strip_valid := false;
      undefine strip_slot;
    else
      strip_slot := h.slot;
    end;
  end;
end;

-- Walker sends fragments, and the last one carries the retire bits
rule "walker emits a fragment"
  prim_count > 0 & fragment_count < QUEUE_DEPTH & !prims[0].null_record
==>
begin
  fragments[fragment_count] := prims[0];
  fragments[fragment_count].last := false;
  fragments[fragment_count].retire0 := false;
  fragments[fragment_count].retire1 := false;
  fragment_count := fragment_count + 1;
end;

rule "walker emits the last fragment"
  prim_count > 0 & fragment_count < QUEUE_DEPTH
==>
begin
  assert owner[prims[0].slot0] = DOWNSTREAM "primitive names a released slot";
  if prims[0].segment then
    assert owner[prims[0].slot1] = DOWNSTREAM "primitive names a released slot";
  end;
  fragments[fragment_count] := prims[0];
  fragment_count := fragment_count + 1;
  pop_prim();
end;

-- Downstream reads any beat of a slot that the fragment names
ruleset b: beat_t; second: boolean do
  rule "downstream reads a beat"
    fragment_count > 0 & request_count < QUEUE_DEPTH
    & !fragments[0].null_record & (second -> fragments[0].segment)
  ==>
  begin
    if second then
      push_request(fragments[0].slot1, b, false);
    else
      push_request(fragments[0].slot0, b, false);
    end;
  end;
end;

-- Downstream sends a read with last for every retired slot
ruleset b: beat_t do
  rule "downstream retires a fragment"
    fragment_count > 0 & request_count + 2 <= QUEUE_DEPTH
  ==>
  var
    f: record_t;
  begin
    f := fragments[0];
    pop_fragment();
    assert owner[f.slot0] = DOWNSTREAM "fragment names a released slot";
    if f.segment then
      assert owner[f.slot1] = DOWNSTREAM "fragment names a released slot";
    end;
    if f.last & f.retire0 then
      push_request(f.slot0, b, true);
    end;
    if f.last & f.retire1 then
      push_request(f.slot1, b, true);
    end;
  end;
end;

-- Buffer serves the oldest read, and a last read releases its slot
rule "buffer serves a read"
  request_count > 0 & (requests[0].last -> credit_count < QUEUE_DEPTH)
==>
var
  r: request_t;
begin
  r := requests[0];
  pop_request();
  assert owner[r.slot] = DOWNSTREAM "read of a slot that the downstream does not own";
  assert !isundefined(newest[r.slot][r.beat]) "read of a beat that was never written";
  assert !isundefined(stored[r.slot][r.beat]) "read of a beat that has not landed";
  assert stored[r.slot][r.beat] = newest[r.slot][r.beat] "read returns stale data";
  if r.last then
    owner[r.slot] := RETURNING;
    credits[credit_count] := r.slot;
    credit_count := credit_count + 1;
  end;
end;

-- Upstream takes a credit back
rule "upstream takes a credit"
  credit_count > 0
==>
var
  s: slot_t;
begin
  s := credits[0];
  pop_credit();
  assert !owned[s] "credit for a slot that the upstream owns";
  assert owner[s] = RETURNING "credit for a slot that was not released";
  owned[s] := true;
  owner[s] := UPSTREAM;
  for b: beat_t do
    undefine newest[s][b];
  end;
end;

startstate "after core reset"
begin
  for s: slot_t do
    owned[s] := true;
    owner[s] := UPSTREAM;
    for b: beat_t do
      filled[s][b] := false;
      undefine newest[s][b];
      undefine stored[s][b];
    end;
  end;
  strip_open := false;
  strip_valid := false;
  undefine strip_slot;
  undefine path;
  path_count := 0;
  undefine headers;
  header_count := 0;
  undefine prims;
  prim_count := 0;
  undefine fragments;
  fragment_count := 0;
  undefine requests;
  request_count := 0;
  undefine credits;
  credit_count := 0;
end;

-- One owner a slot, and the upstream's view agrees
invariant "upstream view matches the owner"
  forall s: slot_t do
    owned[s] = (owner[s] = UPSTREAM)
  end;

-- No record or request in flight names a released slot
invariant "no reference to a released slot"
  forall s: slot_t do
    (owner[s] = RETURNING | owner[s] = UPSTREAM) ->
      (forall i: queue_index_t do
        (i < prim_count -> (prims[i].slot0 != s & (prims[i].segment -> prims[i].slot1 != s)))
        & (i < fragment_count -> (fragments[i].slot0 != s & (fragments[i].segment -> fragments[i].slot1 != s)))
        & (i < request_count -> requests[i].slot != s)
      end)
  end;

-- From every state all slots can come home
liveness "every slot returns to the upstream"
  (forall s: slot_t do owner[s] = UPSTREAM end)
  & path_count = 0 & header_count = 0 & prim_count = 0
  & fragment_count = 0 & request_count = 0 & credit_count = 0
  & !strip_valid;
