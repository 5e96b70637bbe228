-- Attribute group write buffer, cycle by cycle

const
  SLOTS: 2;
  BEATS: 2;
  GROUPS: 2;
  INGRESS_DEPTH: 2;
  BUFFER_DEPTH: 2;
  CREDITS: BUFFER_DEPTH;

type
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  group_t: 0..GROUPS-1;
  credit_t: 0..CREDITS;
  ingress_count_t: 0..INGRESS_DEPTH;
  ingress_index_t: 0..INGRESS_DEPTH-1;
  buffer_count_t: 0..BUFFER_DEPTH;
  buffer_index_t: 0..BUFFER_DEPTH-1;
  release_count_t: 0..SLOTS;
  release_index_t: 0..SLOTS-1;

  -- Port inputs of one cycle, 0 for none
  write_input_t: 0..SLOTS*BEATS;
  read_input_t: 0..SLOTS*BEATS*2;
  offer_input_t: 0..SLOTS;

  owner_t: enum { UPSTREAM, OFFERED, DOWNSTREAM, RETURNING };

  -- A beat is fresh while no later write of its slot and beat was accepted
  beat_entry_t: record
    slot: slot_t;
    beat: beat_t;
    group: group_t;
    fresh: boolean;
  end;

  bus_t: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
    group: group_t;
    fresh: boolean;
  end;

  buffer_entry_t: record
    slot: slot_t;
    beat: beat_t;
    fresh: boolean;
  end;

  group_state_t: record
    count: buffer_count_t;
    entry: array [buffer_index_t] of buffer_entry_t;
    memory: array [slot_t] of boolean;
    rdata: boolean;
    rdata_slot: slot_t;
    held_valid: boolean;
    held_slot: slot_t;
    forward_hit: boolean;
    forward_entry: buffer_index_t;
  end;

  request_east_t: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
    last: boolean;
  end;

  request_mid_t: record
    valid: boolean;
    slot: slot_t;
    group: group_t;
    last: boolean;
  end;

  select_t: record
    valid: boolean;
    slot: slot_t;
  end;

  credit_out_t: record
    valid: boolean;
    slot: slot_t;
  end;

  dut_t: record
    -- West ingress, entry 0 is the oldest
    ingress: array [ingress_index_t] of beat_entry_t;
    ingress_count: ingress_count_t;
    ready: boolean;
    credit: array [group_t] of credit_t;
    wr_pending: array [slot_t] of boolean;

    -- Write bus middle station
    wbus_mid: bus_t;

    -- Groups
    group: array [group_t] of group_state_t;

    -- Credit return middle station
    wcred_mid: array [group_t] of boolean;

    -- Read request east ingress and middle station
    rreq_east: request_east_t;
    rreq_mid: request_mid_t;

    -- Data station selects, one station per group in this size
    rsel: array [group_t] of select_t;

    -- Slot credit output
    cred_out: credit_out_t;
  end;

  env_t: record
    owner: array [slot_t] of owner_t;
    written: array [slot_t] of array [beat_t] of boolean;
    releases: array [release_index_t] of slot_t;
    release_count: release_count_t;
  end;

var
  dut: dut_t;
  env: env_t;

-- Slot s, beat b lives in group (s + b) mod GROUPS at address s
function group_of(s: slot_t; b: beat_t): group_t;
begin
  return (s + b) % GROUPS;
end;

function write_slot(w: write_input_t): slot_t;
begin
  return (w - 1) / BEATS;
end;

function write_beat(w: write_input_t): beat_t;
begin
  return (w - 1) % BEATS;
end;

function read_slot(r: read_input_t): slot_t;
begin
  return (r - 1) / (BEATS * 2);
end;

function read_beat(r: read_input_t): beat_t;
begin
  return ((r - 1) / 2) % BEATS;
end;

function read_last(r: read_input_t): boolean;
begin
  return (r - 1) % 2 = 1;
end;

function all_written(s: slot_t): boolean;
begin
  for b: beat_t do
    if !env.written[s][b] then
      return false;
    end;
  end;
  return true;
end;

-- The downstream reads a slot once setup has passed its header
function readable(s: slot_t): boolean;
begin
  return env.owner[s] = DOWNSTREAM | (env.owner[s] = OFFERED & !dut.wr_pending[s]);
end;

-- The upstream writes a slot that it owns, also in the cycle its credit arrives
function writable(s: slot_t): boolean;
begin
  return env.owner[s] = UPSTREAM | (dut.cred_out.valid & dut.cred_out.slot = s);
end;

procedure reset_dut(var d: dut_t);
begin
  undefine d.ingress;
  d.ingress_count := 0;
  d.ready := true;
  for g: group_t do
    d.credit[g] := CREDITS;
    d.group[g].count := 0;
    undefine d.group[g].entry;
    undefine d.group[g].rdata;
    undefine d.group[g].rdata_slot;
    d.group[g].held_valid := false;
    undefine d.group[g].held_slot;
    d.group[g].forward_hit := false;
    undefine d.group[g].forward_entry;
    d.wcred_mid[g] := false;
    d.rsel[g].valid := false;
    undefine d.rsel[g].slot;
  end;
  for s: slot_t do
    d.wr_pending[s] := false;
  end;
  d.wbus_mid.valid := false;
  undefine d.wbus_mid.slot;
  undefine d.wbus_mid.beat;
  undefine d.wbus_mid.group;
  undefine d.wbus_mid.fresh;
  d.rreq_east.valid := false;
  undefine d.rreq_east.slot;
  undefine d.rreq_east.beat;
  undefine d.rreq_east.last;
  d.rreq_mid.valid := false;
  undefine d.rreq_mid.slot;
  undefine d.rreq_mid.group;
  undefine d.rreq_mid.last;
  d.cred_out.valid := false;
  undefine d.cred_out.slot;
end;

procedure reset_env(var e: env_t);
begin
  for s: slot_t do
    e.owner[s] := UPSTREAM;
    for b: beat_t do
      e.written[s][b] := false;
    end;
  end;
  undefine e.releases;
  e.release_count := 0;
end;

-- A newly accepted write makes every older copy of its beat stale
procedure supersede(var d: dut_t; s: slot_t; b: beat_t);
begin
  for i: ingress_index_t do
    if i < d.ingress_count then
      if d.ingress[i].slot = s & d.ingress[i].beat = b then
        d.ingress[i].fresh := false;
      end;
    end;
  end;
  if d.wbus_mid.valid then
    if d.wbus_mid.slot = s & d.wbus_mid.beat = b then
      d.wbus_mid.fresh := false;
    end;
  end;
  for i: buffer_index_t do
    if i < d.group[group_of(s, b)].count then
      if d.group[group_of(s, b)].entry[i].slot = s then
        d.group[group_of(s, b)].entry[i].fresh := false;
      end;
    end;
  end;
  d.group[group_of(s, b)].memory[s] := false;
  if !isundefined(d.group[group_of(s, b)].rdata_slot) then
    if d.group[group_of(s, b)].rdata_slot = s then
      d.group[group_of(s, b)].rdata := false;
    end;
  end;
end;

-- One clock edge with the given port inputs
ruleset w: write_input_t; r: read_input_t; o: offer_input_t do
  rule "clock"
    (w != 0 -> writable(write_slot(w)))
    & (r != 0 -> readable(read_slot(r)))
    & (o != 0 -> (env.owner[o - 1] = UPSTREAM & all_written(o - 1)
                  & (w != 0 -> write_slot(w) != o - 1)))
  ==>
  var
    d: dut_t;
    e: env_t;
    accept: boolean;
    leave: boolean;
    head: beat_entry_t;
    read_hit: array [group_t] of boolean;
    reuse: array [group_t] of boolean;
    macro_read: array [group_t] of boolean;
    drain: array [group_t] of boolean;
    match_count: 0..BUFFER_DEPTH;
    newest_match: buffer_index_t;
    fresh: boolean;
    arrival: buffer_entry_t;
  begin
    d := dut;
    e := env;

    -- Slot credit seen by the upstream
    if dut.cred_out.valid then
      assert env.owner[dut.cred_out.slot] = RETURNING "credit for a slot that was not released";
      assert env.release_count > 0 "credit without a release";
      assert env.releases[0] = dut.cred_out.slot "credit out of release order";
      e.owner[dut.cred_out.slot] := UPSTREAM;
      for b: beat_t do
        e.written[dut.cred_out.slot][b] := false;
      end;
      for i: release_index_t do
        if i < env.release_count - 1 then
          e.releases[i] := env.releases[i + 1];
        end;
      end;
      undefine e.releases[env.release_count - 1];
      e.release_count := env.release_count - 1;
    end;

    -- Header offered by the upstream
    if o != 0 then
      e.owner[o - 1] := OFFERED;
    end;

    -- Setup passes a header whose slot has no beat pending
    for s: slot_t do
      if env.owner[s] = OFFERED & !dut.wr_pending[s] then
        e.owner[s] := DOWNSTREAM;
      end;
    end;

    -- West pins and ingress
    accept := w != 0 & dut.ready;
    leave := false;
    if dut.ingress_count > 0 then
      head := dut.ingress[0];
      leave := dut.credit[head.group] > 0;
    end;

    -- Mark the slots of the accepted beat and of every beat in the ingress
    for s: slot_t do
      d.wr_pending[s] := accept & write_slot(w) = s;
      for i: ingress_index_t do
        if i < dut.ingress_count then
          if dut.ingress[i].slot = s then
            d.wr_pending[s] := true;
          end;
        end;
      end;
    end;

    if leave then
      for i: ingress_index_t do
        if i < INGRESS_DEPTH - 1 then
          d.ingress[i] := dut.ingress[i + 1];
        end;
      end;
      undefine d.ingress[INGRESS_DEPTH - 1];
      d.ingress_count := dut.ingress_count - 1;
    end;

    -- Take a credit on leave and return one from the middle station
    for g: group_t do
      if leave then
        if head.group = g then
          assert dut.credit[g] > 0 "credit underflow";
          d.credit[g] := d.credit[g] - 1;
        end;
      end;
      if dut.wcred_mid[g] then
        assert d.credit[g] < CREDITS "credit overflow";
        d.credit[g] := d.credit[g] + 1;
      end;
    end;

    -- Write bus middle station
    if leave then
      d.wbus_mid.valid := true;
      d.wbus_mid.slot := head.slot;
      d.wbus_mid.beat := head.beat;
      d.wbus_mid.group := head.group;
      d.wbus_mid.fresh := head.fresh;
    else
      d.wbus_mid.valid := false;
      undefine d.wbus_mid.slot;
      undefine d.wbus_mid.beat;
      undefine d.wbus_mid.group;
      undefine d.wbus_mid.fresh;
    end;

    -- Check the word that each data station takes
    for g: group_t do
      if dut.rsel[g].valid then
        if dut.group[g].forward_hit then
          assert dut.group[g].forward_entry < dut.group[g].count "forwarded entry has left the buffer";
          assert dut.group[g].entry[dut.group[g].forward_entry].slot = dut.rsel[g].slot "forwarded entry holds another beat";
          fresh := dut.group[g].entry[dut.group[g].forward_entry].fresh;
        else
          assert !isundefined(dut.group[g].rdata) "station takes a stale macro output";
          assert dut.group[g].rdata_slot = dut.rsel[g].slot "macro output holds another beat";
          fresh := dut.group[g].rdata;
        end;
        assert fresh "read returns stale data";
      end;
    end;

    -- Give the macros to a read that the held output cannot answer, else drain
    for g: group_t do
      read_hit[g] := dut.rreq_mid.valid & dut.rreq_mid.group = g;
      match_count := 0;
      if read_hit[g] then
        for i: buffer_index_t do
          if i < dut.group[g].count then
            if dut.group[g].entry[i].slot = dut.rreq_mid.slot then
              match_count := match_count + 1;
              newest_match := i;
            end;
          end;
        end;
      end;
      reuse[g] := read_hit[g] & dut.group[g].held_valid
                  & dut.group[g].held_slot = dut.rreq_mid.slot & match_count = 0;
      macro_read[g] := read_hit[g] & !reuse[g];
      drain[g] := dut.group[g].count > 0 & !macro_read[g];
      assert !(macro_read[g] & drain[g]) "macro gets a read and a write in one cycle";

      -- Return the credit in the cycle of the drain
      d.wcred_mid[g] := drain[g];

      -- Select the data station
      d.rsel[g].valid := read_hit[g];
      if read_hit[g] then
        d.rsel[g].slot := dut.rreq_mid.slot;
      else
        undefine d.rsel[g].slot;
      end;

      -- Forward the newest matching entry
      d.group[g].forward_hit := match_count > 0;
      if match_count > 0 then
        d.group[g].forward_entry := newest_match;
      else
        undefine d.group[g].forward_entry;
      end;

      -- Read the macros and hold their output
      -- The output is dropped from the state when the hold ends, because no
      -- station takes it again before the next macro read sets it.
      if macro_read[g] then
        d.group[g].rdata := dut.group[g].memory[dut.rreq_mid.slot];
        d.group[g].rdata_slot := dut.rreq_mid.slot;
        d.group[g].held_valid := true;
        d.group[g].held_slot := dut.rreq_mid.slot;
      elsif drain[g] & dut.group[g].held_valid & dut.group[g].entry[0].slot = dut.group[g].held_slot then
        d.group[g].held_valid := false;
        undefine d.group[g].held_slot;
        undefine d.group[g].rdata;
        undefine d.group[g].rdata_slot;
      end;

      -- Write the oldest entry into the macros and move the rest down
      if drain[g] then
        d.group[g].memory[dut.group[g].entry[0].slot] := dut.group[g].entry[0].fresh;
        for i: buffer_index_t do
          if i < BUFFER_DEPTH - 1 then
            d.group[g].entry[i] := dut.group[g].entry[i + 1];
          end;
        end;
        undefine d.group[g].entry[BUFFER_DEPTH - 1];
        d.group[g].count := dut.group[g].count - 1;
      end;

      -- Put the beat from the write bus in the lowest free entry
      if dut.wbus_mid.valid then
        if dut.wbus_mid.group = g then
          assert d.group[g].count < BUFFER_DEPTH "write buffer overflow";
          arrival.slot := dut.wbus_mid.slot;
          arrival.beat := dut.wbus_mid.beat;
          arrival.fresh := dut.wbus_mid.fresh;
          d.group[g].entry[d.group[g].count] := arrival;
          d.group[g].count := d.group[g].count + 1;
        end;
      end;
    end;

    -- Put the accepted beat at the tail of the ingress
    if accept then
      supersede(d, write_slot(w), write_beat(w));
      assert d.ingress_count < INGRESS_DEPTH "ingress overflow";
      d.ingress[d.ingress_count].slot := write_slot(w);
      d.ingress[d.ingress_count].beat := write_beat(w);
      d.ingress[d.ingress_count].group := group_of(write_slot(w), write_beat(w));
      d.ingress[d.ingress_count].fresh := true;
      d.ingress_count := d.ingress_count + 1;
      e.written[write_slot(w)][write_beat(w)] := true;
    end;

    d.ready := d.ingress_count < INGRESS_DEPTH;

    -- Release from the middle station to the west output
    d.cred_out.valid := dut.rreq_mid.valid & dut.rreq_mid.last;
    if d.cred_out.valid then
      d.cred_out.slot := dut.rreq_mid.slot;
      assert e.release_count < SLOTS "release queue overflow";
      e.releases[e.release_count] := dut.rreq_mid.slot;
      e.release_count := e.release_count + 1;
    else
      undefine d.cred_out.slot;
    end;

    -- Read request middle station
    d.rreq_mid.valid := dut.rreq_east.valid;
    if dut.rreq_east.valid then
      d.rreq_mid.slot := dut.rreq_east.slot;
      d.rreq_mid.group := group_of(dut.rreq_east.slot, dut.rreq_east.beat);
      d.rreq_mid.last := dut.rreq_east.last;
    else
      undefine d.rreq_mid.slot;
      undefine d.rreq_mid.group;
      undefine d.rreq_mid.last;
    end;

    -- Read request east ingress
    d.rreq_east.valid := r != 0;
    if r != 0 then
      d.rreq_east.slot := read_slot(r);
      d.rreq_east.beat := read_beat(r);
      d.rreq_east.last := read_last(r);
      if read_last(r) then
        e.owner[read_slot(r)] := RETURNING;
      end;
    else
      undefine d.rreq_east.slot;
      undefine d.rreq_east.beat;
      undefine d.rreq_east.last;
    end;

    dut := d;
    env := e;
  end;
end;

-- Core reset in mid-traffic, after which the macro contents are stale
rule "core reset"
  true
==>
begin
  reset_dut(dut);
  for g: group_t do
    for s: slot_t do
      dut.group[g].memory[s] := false;
    end;
  end;
  reset_env(env);
end;

startstate "after core reset"
begin
  reset_dut(dut);
  for g: group_t do
    for s: slot_t do
      dut.group[g].memory[s] := false;
    end;
  end;
  reset_env(env);
end;

-- Every credit of a group is in the west, on the bus, in the buffer or returning
invariant "credits are conserved"
  forall g: group_t do
    dut.credit[g] + dut.group[g].count
    + (dut.wbus_mid.valid & dut.wbus_mid.group = g ? 1 : 0)
    + (dut.wcred_mid[g] ? 1 : 0) = CREDITS
  end;

-- No beat of a slot that the downstream reads is still on its way
invariant "no pending beat of a downstream slot"
  forall s: slot_t do
    (env.owner[s] = DOWNSTREAM | env.owner[s] = RETURNING) ->
      ((forall i: ingress_index_t do i < dut.ingress_count -> dut.ingress[i].slot != s end)
       & (dut.wbus_mid.valid -> dut.wbus_mid.slot != s))
  end;

-- From every state the buffer can drain and all slots come home
liveness "buffer drains and all slots return"
  dut.ingress_count = 0 & !dut.wbus_mid.valid & !dut.rreq_east.valid & !dut.rreq_mid.valid
  & !dut.cred_out.valid
  & (forall g: group_t do dut.group[g].count = 0 & dut.credit[g] = CREDITS end)
  & (forall s: slot_t do env.owner[s] = UPSTREAM end);
