-- Attribute group write buffer, cycle by cycle

const
  SLOTS: 2;
  BEATS: 2;
  GROUPS: 2;
  INGRESS_DEPTH: 2;
  STATION_DEPTH: 2;
  STATION_CREDITS: STATION_DEPTH;
  BUFFER_DEPTH: 2;
  CREDITS: BUFFER_DEPTH;

type
  slot_t: 0..SLOTS-1;
  beat_t: 0..BEATS-1;
  group_t: 0..GROUPS-1;
  credit_t: 0..CREDITS;
  station_credit_t: 0..STATION_CREDITS;
  ingress_count_t: 0..INGRESS_DEPTH;
  ingress_index_t: 0..INGRESS_DEPTH-1;
  station_count_t: 0..STATION_DEPTH;
  station_index_t: 0..STATION_DEPTH-1;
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

  buffer_entry_t: record
    valid: boolean;
    slot: slot_t;
    beat: beat_t;
    fresh: boolean;
  end;

  group_state_t: record
    entry: array [buffer_index_t] of buffer_entry_t;
    write_pointer: buffer_index_t;
    drain_pointer: buffer_index_t;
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
    station_credit: station_credit_t;
    wr_pending: array [slot_t] of boolean;

    -- Write bus middle station, entry 0 drives the bus
    station: array [station_index_t] of beat_entry_t;
    station_count: station_count_t;
    wcred_mid: array [group_t] of credit_t;

    -- Groups
    group: array [group_t] of group_state_t;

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

function entry_count(g: group_t): buffer_count_t;
var
  count: buffer_count_t;
begin
  count := 0;
  for k: buffer_index_t do
    if dut.group[g].entry[k].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Group request of this cycle, from the group's own request register
function read_hit(g: group_t): boolean;
begin
  return dut.rreq_mid.valid & dut.rreq_mid.group = g;
end;

function match(g: group_t; k: buffer_index_t): boolean;
begin
  return read_hit(g) & dut.group[g].entry[k].valid
         & dut.group[g].entry[k].slot = dut.rreq_mid.slot;
end;

function any_match(g: group_t): boolean;
begin
  for k: buffer_index_t do
    if match(g, k) then
      return true;
    end;
  end;
  return false;
end;

-- Walk the ring from the drain pointer and keep the last match
function newest_match(g: group_t): buffer_index_t;
var
  k: buffer_index_t;
  newest: buffer_index_t;
begin
  for step: buffer_index_t do
    k := (dut.group[g].drain_pointer + step) % BUFFER_DEPTH;
    if match(g, k) then
      newest := k;
    end;
  end;
  return newest;
end;

function reuse(g: group_t): boolean;
begin
  return read_hit(g) & dut.group[g].held_valid & dut.group[g].held_slot = dut.rreq_mid.slot;
end;

function macro_read(g: group_t): boolean;
begin
  return read_hit(g) & !any_match(g) & !reuse(g);
end;

function drain(g: group_t): boolean;
begin
  return entry_count(g) > 0 & !macro_read(g);
end;

procedure reset_dut(var d: dut_t);
begin
  undefine d.ingress;
  d.ingress_count := 0;
  d.station_credit := STATION_CREDITS;
  undefine d.station;
  d.station_count := 0;
  for g: group_t do
    d.wcred_mid[g] := CREDITS;
    for k: buffer_index_t do
      d.group[g].entry[k].valid := false;
      undefine d.group[g].entry[k].slot;
      undefine d.group[g].entry[k].beat;
      undefine d.group[g].entry[k].fresh;
    end;
    d.group[g].write_pointer := 0;
    d.group[g].drain_pointer := 0;
    undefine d.group[g].rdata;
    undefine d.group[g].rdata_slot;
    d.group[g].held_valid := false;
    undefine d.group[g].held_slot;
    d.group[g].forward_hit := false;
    undefine d.group[g].forward_entry;
    d.rsel[g].valid := false;
    undefine d.rsel[g].slot;
  end;
  for s: slot_t do
    d.wr_pending[s] := false;
  end;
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
var
  g: group_t;
begin
  g := group_of(s, b);
  for i: ingress_index_t do
    if i < d.ingress_count then
      if d.ingress[i].slot = s & d.ingress[i].beat = b then
        d.ingress[i].fresh := false;
      end;
    end;
  end;
  for i: station_index_t do
    if i < d.station_count then
      if d.station[i].slot = s & d.station[i].beat = b then
        d.station[i].fresh := false;
      end;
    end;
  end;
  for k: buffer_index_t do
    if !isundefined(d.group[g].entry[k].slot) then
      if d.group[g].entry[k].slot = s then
        d.group[g].entry[k].fresh := false;
      end;
    end;
  end;
  d.group[g].memory[s] := false;
  if !isundefined(d.group[g].rdata_slot) then
    if d.group[g].rdata_slot = s then
      d.group[g].rdata := false;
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
    depart: boolean;
    head: beat_entry_t;
    bus: beat_entry_t;
    has_credit: array [group_t] of boolean;
    group_write: array [group_t] of boolean;
    drains: array [group_t] of boolean;
    forward: boolean;
    fresh: boolean;
    k: buffer_index_t;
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

    -- Decide the moves of this cycle
    for g: group_t do
      drains[g] := drain(g);
    end;

    accept := w != 0 & dut.ingress_count < INGRESS_DEPTH;

    leave := false;
    if dut.ingress_count > 0 then
      head := dut.ingress[0];
      leave := dut.station_credit > 0;
    end;

    -- Use only the credits counted at earlier edges
    -- A credit counted in its drain's own cycle would let the station refill
    -- that entry at the same edge, before a read that took its copy has used it.
    depart := false;
    for g: group_t do
      has_credit[g] := dut.wcred_mid[g] > 0;
      group_write[g] := false;
    end;
    if dut.station_count > 0 then
      bus := dut.station[0];
      depart := has_credit[bus.group];
      group_write[bus.group] := depart;
    end;

    -- Mark the slots with a beat at the pins, in the ingress or in the station
    for s: slot_t do
      d.wr_pending[s] := accept & write_slot(w) = s;
    end;
    for i: ingress_index_t do
      if i < dut.ingress_count then
        d.wr_pending[dut.ingress[i].slot] := true;
      end;
    end;
    for i: station_index_t do
      if i < dut.station_count then
        d.wr_pending[dut.station[i].slot] := true;
      end;
    end;

    -- Send the oldest ingress beat and count the station's entries
    if leave then
      for i: ingress_index_t do
        if i < INGRESS_DEPTH - 1 then
          d.ingress[i] := dut.ingress[i + 1];
        end;
      end;
      undefine d.ingress[INGRESS_DEPTH - 1];
      d.ingress_count := dut.ingress_count - 1;
      d.station_credit := d.station_credit - 1;
    end;
    if depart then
      assert dut.station_credit < STATION_CREDITS "station credit overflow";
      d.station_credit := d.station_credit + 1;
    end;

    -- Move the station up after a departure, then fill its lowest free entry
    if depart then
      for i: station_index_t do
        if i < STATION_DEPTH - 1 then
          d.station[i] := dut.station[i + 1];
        end;
      end;
      undefine d.station[STATION_DEPTH - 1];
      d.station_count := dut.station_count - 1;
    end;
    if leave then
      assert dut.station_count < STATION_DEPTH "station overflow";
      d.station[d.station_count] := head;
      d.station_count := d.station_count + 1;
    end;

    -- Count a group credit from a drain and spend one on a write
    for g: group_t do
      if drains[g] then
        assert dut.wcred_mid[g] < CREDITS "group credit overflow";
        d.wcred_mid[g] := d.wcred_mid[g] + 1;
      end;
      if group_write[g] then
        d.wcred_mid[g] := d.wcred_mid[g] - 1;
      end;
    end;

    -- Check the word that each data station takes
    for g: group_t do
      if dut.rsel[g].valid then
        if dut.group[g].forward_hit then
          k := dut.group[g].forward_entry;
          assert !isundefined(dut.group[g].entry[k].slot) "forwarded entry is empty";
          assert dut.group[g].entry[k].slot = dut.rsel[g].slot "forwarded entry holds another beat";
          fresh := dut.group[g].entry[k].fresh;
        else
          assert !isundefined(dut.group[g].rdata) "station takes a stale macro output";
          assert dut.group[g].rdata_slot = dut.rsel[g].slot "macro output holds another beat";
          fresh := dut.group[g].rdata;
        end;
        assert fresh "read returns stale data";
      end;
    end;

    for g: group_t do
      assert !(macro_read(g) & drains[g]) "macro gets a read and a write in one cycle";

      -- Select the data station
      d.rsel[g].valid := read_hit(g);
      if read_hit(g) then
        d.rsel[g].slot := dut.rreq_mid.slot;
      else
        undefine d.rsel[g].slot;
      end;

      -- Forward the newest matching entry
      forward := any_match(g);
      d.group[g].forward_hit := forward;
      if forward then
        d.group[g].forward_entry := newest_match(g);
      else
        undefine d.group[g].forward_entry;
      end;

      -- Read the macros and hold their output
      -- The output is dropped from the state when the hold ends, because no
      -- station takes it again before the next macro read sets it.
      if macro_read(g) then
        d.group[g].rdata := dut.group[g].memory[dut.rreq_mid.slot];
        d.group[g].rdata_slot := dut.rreq_mid.slot;
        d.group[g].held_valid := true;
        d.group[g].held_slot := dut.rreq_mid.slot;
      elsif drains[g] & dut.group[g].held_valid & dut.group[g].entry[dut.group[g].drain_pointer].slot = dut.group[g].held_slot then
        d.group[g].held_valid := false;
        undefine d.group[g].held_slot;
        undefine d.group[g].rdata;
        undefine d.group[g].rdata_slot;
      end;

      -- Write the entry at the drain pointer into the macros
      if drains[g] then
        k := dut.group[g].drain_pointer;
        assert dut.group[g].entry[k].valid "drain of an empty entry";
        d.group[g].memory[dut.group[g].entry[k].slot] := dut.group[g].entry[k].fresh;
        d.group[g].entry[k].valid := false;
        d.group[g].drain_pointer := (k + 1) % BUFFER_DEPTH;
      end;

      -- Fill the entry at the write pointer from the bus
      if group_write[g] then
        k := dut.group[g].write_pointer;
        assert !d.group[g].entry[k].valid "write buffer overflow";
        d.group[g].entry[k].valid := true;
        d.group[g].entry[k].slot := bus.slot;
        d.group[g].entry[k].beat := bus.beat;
        d.group[g].entry[k].fresh := bus.fresh;
        d.group[g].write_pointer := (k + 1) % BUFFER_DEPTH;
      end;

      -- Forget the data of written entries that no read selects
      -- No read can select such an entry again before a beat fills it.
      for i: buffer_index_t do
        if !d.group[g].entry[i].valid & !(d.group[g].forward_hit & d.group[g].forward_entry = i) then
          undefine d.group[g].entry[i].slot;
          undefine d.group[g].entry[i].beat;
          undefine d.group[g].entry[i].fresh;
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

-- Every station credit is in the ingress or held by a station entry
invariant "station credits are conserved"
  dut.station_credit + dut.station_count = STATION_CREDITS;

-- Every group credit is in the station or held by a buffer entry
invariant "group credits are conserved"
  forall g: group_t do
    dut.wcred_mid[g] + entry_count(g) = CREDITS
  end;

-- The valid entries run from the drain pointer up to the write pointer
invariant "ring is in order"
  forall g: group_t do
    entry_count(g) > 0 -> dut.group[g].entry[dut.group[g].drain_pointer].valid
  end;

-- No beat of a slot that the downstream reads is still on its way
invariant "no pending beat of a downstream slot"
  forall s: slot_t do
    (env.owner[s] = DOWNSTREAM | env.owner[s] = RETURNING) ->
      ((forall i: ingress_index_t do i < dut.ingress_count -> dut.ingress[i].slot != s end)
       & (forall i: station_index_t do i < dut.station_count -> dut.station[i].slot != s end))
  end;

-- A read of the slot read in the cycle before, with a buffered copy, leaves the macros to a drain
invariant "repeated read of a buffered slot stops no drain"
  forall g: group_t do
    (read_hit(g) & dut.rsel[g].valid & dut.rsel[g].slot = dut.rreq_mid.slot & any_match(g))
      -> drain(g)
  end;

-- From every state the buffer can drain and all slots come home
liveness "buffer drains and all slots return"
  dut.ingress_count = 0 & dut.station_count = 0
  & !dut.rreq_east.valid & !dut.rreq_mid.valid & !dut.cred_out.valid
  & (forall g: group_t do entry_count(g) = 0 & dut.wcred_mid[g] = CREDITS end)
  & (forall s: slot_t do env.owner[s] = UPSTREAM end);
