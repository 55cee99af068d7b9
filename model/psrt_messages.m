-- ============================================================================
-- psrt_messages.m : message model of the ordering protocol
-- ============================================================================

-- FAULT selects a planted protocol fault for the negative runs:
--   0 none, 1 RETIRE leaves the tokens, 2 BATCH out of window written,
--   3 grant reserves one beat, 4 CORE_EN may name the bin already started,
--   5 RETIRE may pass a tag that had no BATCH, 6 ended cores hold the token
const
  FAULT    : 0;

  CORES    : 2;
  SLOTS    : 1;
  TAGS     : 6;
  ENTRIES  : 3;
  WINDOW   : 3;
  INFLIGHT : 3;
  BINS     : 2;
  DEPTH    : 3;
  CORE_EN_SENT : true;

type
  Core   : scalarset(CORES);
  Slot   : scalarset(SLOTS);
  Tag    : 0..TAGS-1;
  Index  : 0..ENTRIES-1;
  Bin    : 0..BINS-1;
  Count  : 0..DEPTH;
  Place  : 0..DEPTH-1;
  Kind   : enum { Payload, BinEnd };
  Mask   : array [Core] of boolean;

  Entry : record
    kind : Kind;
    tag  : Tag;
    bin  : Bin;
  end;

  Beat : record
    slot  : Slot;
    entry : Entry;
  end;

  Queue : record
    count : Count;
    item  : array [Place] of Entry;
  end;

  Owner : record
    valid : boolean;
    upper : 0..TAGS/ENTRIES-1;
    core  : Core;
  end;

  Pending : record
    mask : Mask;
    bin  : Bin;
  end;

  CoreState : record
    bin  : Bin;
    last : Tag;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  -- distributor side
  oldest     : Tag;
  plan       : array [Tag] of Core;
  batch_next : Tag;

  -- cores and core links
  core_state : array [Core] of array [Slot] of CoreState;
  beat       : array [Core] of Beat;

  -- partitions
  queue      : array [Core] of array [Slot] of Queue;

  -- top
  owner      : array [Index] of Owner;
  token      : array [Slot] of Tag;
  bin        : array [Slot] of Bin;
  mask       : array [Slot] of Mask;
  pending    : array [Slot] of Pending;

-- ============================================================================
-- Tag and bin arithmetic
-- ============================================================================

function relative(t : Tag) : 0..TAGS-1;
begin
  return (t + TAGS - oldest) % TAGS;
end;

function ahead(t : Tag; d : 0..TAGS-1) : Tag;
begin
  return (t + d) % TAGS;
end;

function bin_offset(s : Slot; b : Bin) : 0..BINS-1;
begin
  return (b + BINS - bin[s]) % BINS;
end;

-- ============================================================================
-- Owner table
-- ============================================================================

function owner_hit(t : Tag) : boolean;
begin
  return owner[t % ENTRIES].valid & owner[t % ENTRIES].upper = t / ENTRIES;
end;

function owner_of(t : Tag) : Core;
begin
  return owner[t % ENTRIES].core;
end;

-- ============================================================================
-- Core participation
-- ============================================================================

-- Cores follow the pending CORE_EN from its bin on, as the distributor tells
-- them, while the slot latches it only when that bin starts.
function core_live(k : Core; s : Slot; b : Bin) : boolean;
begin
  if !isundefined(pending[s].bin) & bin_offset(s, b) >= bin_offset(s, pending[s].bin) then
    return pending[s].mask[k];
  end;
  return mask[s][k];
end;

function slot_live(k : Core; s : Slot) : boolean;
begin
  return mask[s][k];
end;

procedure settle(k : Core; s : Slot);
begin
  if !isundefined(core_state[k][s].bin) & isundefined(core_state[k][s].last) then
    if !core_live(k, s, core_state[k][s].bin) then
      undefine core_state[k][s].bin;
    end;
  end;
end;

-- ============================================================================
-- Queue heads
-- ============================================================================

function head_empty(k : Core; s : Slot) : boolean;
begin
  return queue[k][s].count = 0;
end;

function head_end(k : Core; s : Slot) : boolean;
begin
  return queue[k][s].count > 0 & queue[k][s].item[0].kind = BinEnd;
end;

function head_record(k : Core; s : Slot) : boolean;
begin
  return queue[k][s].count > 0 & queue[k][s].item[0].kind = Payload;
end;

procedure pop(k : Core; s : Slot);
begin
  for i : Place do
    if i < DEPTH - 1 then
      queue[k][s].item[i] := queue[k][s].item[i + 1];
    end;
  end;
  undefine queue[k][s].item[DEPTH - 1];
  queue[k][s].count := queue[k][s].count - 1;
end;

procedure push(k : Core; s : Slot; e : Entry);
begin
  assert queue[k][s].count < DEPTH "core beat arrived at a full queue";
  queue[k][s].item[queue[k][s].count] := e;
  queue[k][s].count := queue[k][s].count + 1;
end;

-- ============================================================================
-- Checks on a token move
-- ============================================================================

-- A tag may be passed only when no record of it is left in the bin, queued,
-- on a link or still to be sent by a live core.
procedure check_passed(s : Slot; u : Tag);
begin
  for k : Core do
    for i : Place do
      if i < queue[k][s].count then
        assert !(queue[k][s].item[i].kind = Payload & queue[k][s].item[i].tag = u
                 & queue[k][s].item[i].bin = bin[s])
               "token passed a queued record of its bin";
      end;
    end;
    if !isundefined(beat[k].slot) then
      assert !(beat[k].slot = s & beat[k].entry.kind = Payload
               & beat[k].entry.tag = u & beat[k].entry.bin = bin[s])
             "token passed a record on the core link";
    end;
    if slot_live(k, s) & !isundefined(core_state[k][s].bin) then
      if core_state[k][s].bin = bin[s] & (isundefined(plan[u]) | plan[u] = k) then
        assert !isundefined(core_state[k][s].last)
               & relative(core_state[k][s].last) > relative(u)
               "token passed a batch that a live core can still send";
      end;
    end;
  end;
end;

procedure move_token(s : Slot; t : Tag);
var u : Tag;
begin
  u := token[s];
  while u != t do
    check_passed(s, u);
    u := ahead(u, 1);
  end;
  token[s] := t;
end;

-- ============================================================================
-- Core link cycle
-- ============================================================================

procedure capture(k : Core);
begin
  if !isundefined(beat[k].slot) then
    push(k, beat[k].slot, beat[k].entry);
    undefine beat[k];
  end;
end;

-- The grant is taken from the queue state of the current cycle. This is
-- earlier than the registered grant, so a queue that cannot overflow here
-- cannot overflow in the design.
function grant(k : Core; s : Slot) : boolean;
begin
  return DEPTH - queue[k][s].count >= ((FAULT = 3) ? 1 : 2);
end;

ruleset k : Core do
  rule "core link idle cycle"
    !isundefined(beat[k].slot)
  ==>
  begin
    capture(k);
  end;
end;

ruleset k : Core; s : Slot; t : Tag do
  rule "core sends a record"
    grant(k, s)
    & !isundefined(core_state[k][s].bin)
    & relative(t) < INFLIGHT
    & (isundefined(plan[t]) | plan[t] = k)
    & (isundefined(core_state[k][s].last)
       | relative(t) >= relative(core_state[k][s].last))
  ==>
  var b : Bin;
  begin
    b := core_state[k][s].bin;
    capture(k);
    beat[k].slot := s;
    beat[k].entry.kind := Payload;
    beat[k].entry.tag := t;
    beat[k].entry.bin := b;
    core_state[k][s].last := t;
    plan[t] := k;
  end;
end;

ruleset k : Core; s : Slot do
  rule "core ends its list for the bin"
    grant(k, s)
    & !isundefined(core_state[k][s].bin)
    & bin_offset(s, core_state[k][s].bin) < BINS - 1
  ==>
  var b : Bin;
  begin
    b := core_state[k][s].bin;
    capture(k);
    beat[k].slot := s;
    beat[k].entry.kind := BinEnd;
    undefine beat[k].entry.tag;
    beat[k].entry.bin := b;
    core_state[k][s].bin := (b + 1) % BINS;
    undefine core_state[k][s].last;
    settle(k, s);
  end;
end;

-- ============================================================================
-- Distributor link
-- ============================================================================

-- The owner of a batch is fixed by its first record or by its BATCH,
-- whichever comes first.
ruleset k : Core do
  rule "BATCH in order"
    relative(batch_next) < INFLIGHT
    & (isundefined(plan[batch_next]) | plan[batch_next] = k)
  ==>
  begin
    cover exists j : Core do exists s : Slot do
      queue[j][s].count > 0 & queue[j][s].item[0].kind = Payload
      & queue[j][s].item[0].tag = batch_next end end
      "record waits at a queue head for its BATCH";
    plan[batch_next] := k;
    owner[batch_next % ENTRIES].valid := true;
    owner[batch_next % ENTRIES].upper := batch_next / ENTRIES;
    owner[batch_next % ENTRIES].core := k;
    batch_next := ahead(batch_next, 1);
  end;
end;

ruleset d : WINDOW..TAGS-1; k : Core do
  rule "BATCH out of window"
    FAULT = 2
  ==>
  var t : Tag;
  begin
    t := ahead(oldest, d);
    owner[t % ENTRIES].valid := true;
    owner[t % ENTRIES].upper := t / ENTRIES;
    owner[t % ENTRIES].core := k;
  end;
end;

-- The distributor retires a batch only when no bin holds records of it.
function retire_allowed(d : 1..WINDOW-1) : boolean;
begin
  for k : Core do
    for s : Slot do
      for i : Place do
        if i < queue[k][s].count then
          if queue[k][s].item[i].kind = Payload & relative(queue[k][s].item[i].tag) < d then
            return false;
          end;
        end;
      end;
    end;
    if !isundefined(beat[k].slot) then
      if beat[k].entry.kind = Payload & relative(beat[k].entry.tag) < d then
        return false;
      end;
    end;
  end;
  if FAULT != 5 & relative(batch_next) < d then
    return false;
  end;
  return true;
end;

ruleset d : 1..2 do
  rule "RETIRE"
    retire_allowed(d)
  ==>
  var t : Tag;
  begin
    t := ahead(oldest, d);

    -- tokens
    for s : Slot do
      if FAULT != 1 & relative(token[s]) < d then
        cover true "RETIRE moves a token";
        cover SLOTS = 1 | forall j : Slot do relative(token[j]) < d end "RETIRE moves both tokens";
        token[s] := t;
      end;
    end;

    -- distributor and core bookkeeping
    for u : Tag do
      if relative(u) < d then
        undefine plan[u];
      end;
    end;

    -- Drop the owner of retired entries, which no lookup may use. A stale
    -- entry that is hit then fails as a read of an undefined value.
    for i : Index do
      if owner[i].valid then
        if relative(owner[i].upper * ENTRIES + i) < d then
          undefine owner[i].core;
        end;
      end;
    end;
    if relative(batch_next) < d then
      batch_next := t;
    end;
    for k : Core do
      for s : Slot do
        if !isundefined(core_state[k][s].last) then
          if relative(core_state[k][s].last) < d then
            core_state[k][s].last := t;
          end;
        end;
      end;
    end;

    oldest := t;
  end;
end;

-- CORE_EN for bin b is sent before any core whose state changes sends a beat
-- of bin b, and before the slot can start bin b.
function core_en_allowed(s : Slot; c : Core; b : Bin) : boolean;
begin
  if !CORE_EN_SENT | !isundefined(pending[s].bin) then
    return false;
  end;
  if bin_offset(s, b) = 0 & FAULT != 4 then
    return false;
  end;
  if !isundefined(core_state[c][s].bin) then
    if bin_offset(s, core_state[c][s].bin) > bin_offset(s, b)
       | (core_state[c][s].bin = b & !isundefined(core_state[c][s].last)) then
      return false;
    end;
  end;
  return true;
end;

-- Each CORE_EN changes the state of one core, and masks that differ in more
-- than one core are reached by successive packets.
ruleset s : Slot; c : Core; b : Bin do
  rule "CORE_EN"
    core_en_allowed(s, c, b)
  ==>
  begin
    pending[s].mask := mask[s];
    pending[s].mask[c] := !mask[s][c];
    pending[s].bin := b;
    for k : Core do
      if pending[s].mask[k] & !mask[s][k] & isundefined(core_state[k][s].bin) then
        core_state[k][s].bin := b;
      end;
      settle(k, s);
    end;
  end;
end;

-- ============================================================================
-- Slot sequencer, skip and replay
-- ============================================================================

ruleset s : Slot do
  rule "replay a record of the token batch"
    owner_hit(token[s])
    & slot_live(owner_of(token[s]), s)
    & head_record(owner_of(token[s]), s)
    & queue[owner_of(token[s])][s].item[0].tag = token[s]
  ==>
  var k : Core;
  var e : Entry;
  begin
    k := owner_of(token[s]);
    e := queue[k][s].item[0];
    assert plan[e.tag] = k "record replayed from a core that does not own its batch";
    assert e.bin = bin[s] "record replayed in the wrong bin";
    pop(k, s);
  end;

  rule "token steps past a batch with no records"
    owner_hit(token[s])
    & (!slot_live(owner_of(token[s]), s)
       | (FAULT != 6 & head_end(owner_of(token[s]), s))
       | (head_record(owner_of(token[s]), s)
          & relative(queue[owner_of(token[s])][s].item[0].tag) > relative(token[s])))
  ==>
  begin
    cover !CORE_EN_SENT | !slot_live(owner_of(token[s]), s) "token steps past a disabled owner";
    move_token(s, ahead(token[s], 1));
  end;

  rule "token jumps to the earliest head"
    (forall k : Core do !slot_live(k, s) | (FAULT != 6 & head_end(k, s)) | head_record(k, s) end)
    & (exists k : Core do slot_live(k, s) & head_record(k, s) end)
    & (forall k : Core do !(slot_live(k, s) & head_record(k, s))
         | relative(queue[k][s].item[0].tag) > relative(token[s]) end)
  ==>
  var t : Tag;
  begin
    undefine t;
    for k : Core do
      if slot_live(k, s) & head_record(k, s) then
        if isundefined(t) then
          t := queue[k][s].item[0].tag;
        elsif relative(queue[k][s].item[0].tag) < relative(t) then
          t := queue[k][s].item[0].tag;
        end;
      end;
    end;
    cover relative(t) >= relative(token[s]) + INFLIGHT - 1 "token jumps to the last batch in flight";
    move_token(s, t);
  end;

  rule "bin ends"
    forall k : Core do !slot_live(k, s) | head_end(k, s) end
  ==>
  var changed : boolean;
  begin
    for k : Core do
      if slot_live(k, s) then
        assert queue[k][s].item[0].bin = bin[s] "bin end of another bin";
        pop(k, s);
      end;
      for i : Place do
        if i < queue[k][s].count then
          assert queue[k][s].item[i].bin != bin[s] "record of an ended bin left in a queue";
        end;
      end;
      if !isundefined(beat[k].slot) then
        assert !(beat[k].slot = s & beat[k].entry.bin = bin[s])
               "beat of an ended bin left on a core link";
      end;
    end;

    bin[s] := (bin[s] + 1) % BINS;
    changed := false;
    if !isundefined(pending[s].bin) then
      if pending[s].bin = bin[s] then
        changed := exists k : Core do mask[s][k] != pending[s].mask[k] end;
        mask[s] := pending[s].mask;
        undefine pending[s];
      end;
    end;
    cover !CORE_EN_SENT | changed "CORE_EN takes effect";
    token[s] := oldest;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate
begin
  oldest := 0;
  undefine plan;
  batch_next := 0;

  for k : Core do
    for s : Slot do
      core_state[k][s].bin := 0;
      undefine core_state[k][s].last;
      queue[k][s].count := 0;
      undefine queue[k][s].item;
    end;
    undefine beat[k];
  end;

  for i : Index do
    owner[i].valid := false;
    undefine owner[i].upper;
    undefine owner[i].core;
  end;

  for s : Slot do
    token[s] := 0;
    bin[s] := 0;
    for k : Core do
      mask[s][k] := true;
    end;
    undefine pending[s];
  end;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "owner table gives the owner of every announced batch"
  forall d : 0..WINDOW-1 do
    relative(ahead(oldest, d)) >= relative(batch_next)
    | (owner_hit(ahead(oldest, d)) & owner_of(ahead(oldest, d)) = plan[ahead(oldest, d)])
  end;

invariant "owner table never hits a batch that was not announced"
  forall d : 0..WINDOW-1 do
    relative(ahead(oldest, d)) < relative(batch_next)
    | !owner_hit(ahead(oldest, d))
  end;

invariant "queued records of the current bin come from live cores"
  forall s : Slot do forall k : Core do forall i : Place do
    i >= queue[k][s].count | queue[k][s].item[i].bin != bin[s] | slot_live(k, s)
  end end end;

invariant "token stays within the window"
  forall s : Slot do relative(token[s]) <= WINDOW end;

liveness "every bin can drain"
  forall s : Slot do forall k : Core do
    queue[k][s].count = 0
    & isundefined(beat[k].slot)
    & (isundefined(core_state[k][s].bin)
       | (core_state[k][s].bin = bin[s] & isundefined(core_state[k][s].last)))
  end end;
