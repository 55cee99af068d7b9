-- ============================================================================
-- psrt_pipeline.m : cycle model of window refill, skip and splice
-- ============================================================================

-- HEAD_WINDOW counts 64-bit words, two records each. EXPORTED_RUNS is the
-- number of run tags per slot that a partition exports to the skip.
const
  HEAD_WINDOW   : 8;
  EXPORTED_RUNS : 3;

  PARTS    : 2;
  CAPACITY : 2 * HEAD_WINDOW;
  RUNS     : 3;
  LANES    : 4;
  SHORTEST : 4;
  LONGEST  : 7;
  IDS      : 16;

type
  Part   : 0..PARTS-1;
  Slot3  : 0..RUNS-1;
  Fill   : 0..CAPACITY;
  Lanes  : 0..LANES;
  Length : 0..LONGEST;
  Id     : 0..IDS-1;

  Partition : record
    visible  : Fill;
    inflight : Lanes;
    run      : array [Slot3] of Id;
  end;

-- ============================================================================
-- State
-- ============================================================================

-- Run ids are batch tags counted from the token's batch, which is id 0. Each
-- partition holds the first RUNS runs of its queue, and further runs are
-- chosen when they move up. Only the token batch has a known length, and the
-- length of a batch is chosen when the token reaches it, because the splice
-- never takes more of a following batch than the shortest batch holds. The
-- SRAM behind the window is never empty.
var
  part       : array [Part] of Partition;
  left       : Length;
  next_valid : boolean;
  next_owner : Part;
  next_id    : Id;

-- ============================================================================
-- Run list functions
-- ============================================================================

function least(a : Lanes; b : Fill; c : Length) : Lanes;
begin
  if a <= b & a <= c then
    return a;
  elsif b <= c then
    return b;
  end;
  return c;
end;

-- ============================================================================
-- Token owner
-- ============================================================================

function token_owner() : Part;
begin
  for p : Part do
    if part[p].run[0] = 0 then
      return p;
    end;
  end;
  error "no partition holds the token batch";
end;

function id_used(i : Id) : boolean;
begin
  return exists p : Part do exists r : Slot3 do part[p].run[r] = i end end;
end;

-- Drop the head run and append a new run after the last run of the
-- partition, with gap - 1 unused ids left for the other partition or for
-- empty batches.
procedure shift_runs(p : Part; gap : 1..2);
var id : Id;
var left : 0..2;
begin
  part[p].run[0] := part[p].run[1];
  part[p].run[1] := part[p].run[2];
  id := part[p].run[1];
  left := gap;
  while left > 0 do
    id := id + 1;
    if !id_used(id) then
      left := left - 1;
    end;
  end;
  part[p].run[2] := id;
end;

procedure renumber(base : Id);
begin
  for p : Part do
    for r : Slot3 do
      assert part[p].run[r] >= base "run older than the new token batch";
      part[p].run[r] := part[p].run[r] - base;
    end;
  end;
end;

-- ============================================================================
-- Skip
-- ============================================================================

-- The batch after batch t, as the skip sees it from the exported run tags.
-- A partition whose exported runs all lie at or before t hides its next run,
-- and the skip cannot name the next batch.
procedure skip_after(t : Id; var valid : boolean; var owner : Part; var id : Id);
var found : boolean;
var seen  : boolean;
begin
  valid := true;
  found := false;
  for p : Part do
    seen := false;
    for r : Slot3 do
      if !seen & r < EXPORTED_RUNS & part[p].run[r] > t then
        seen := true;
        if !found then
          found := true;
          owner := p;
          id := part[p].run[r];
        elsif part[p].run[r] < id then
          owner := p;
          id := part[p].run[r];
        end;
      end;
    end;
    if !seen then
      valid := false;
    end;
  end;
  if !found then
    valid := false;
  end;
end;

-- The batch after batch t in API order, from the whole run lists.
function true_next(t : Id) : Id;
var best : Id;
var found : boolean;
begin
  found := false;
  for p : Part do
    for r : Slot3 do
      if part[p].run[r] > t then
        if !found then
          found := true;
          best := part[p].run[r];
        elsif part[p].run[r] < best then
          best := part[p].run[r];
        end;
      end;
    end;
  end;
  assert found "run lists too short for the next batch";
  return best;
end;

-- ============================================================================
-- One clock cycle
-- ============================================================================

ruleset gap : 1..2; length : SHORTEST..LONGEST do
  rule "clock cycle"
    true
  ==>
  var owner_a : Part;
  var from_a  : Lanes;
  var from_b  : Lanes;
  var pop     : array [Part] of Lanes;
  var space   : 0..CAPACITY;
  var token   : Id;
  var valid   : boolean;
  var owner   : Part;
  var id      : Id;
  begin
    -- splice
    owner_a := token_owner();
    from_a := least(LANES, part[owner_a].visible, left);
    from_b := 0;
    if from_a = left & left < LANES & next_valid then
      assert next_id = true_next(0) "skip named the wrong next batch";
      if next_owner = owner_a then
        assert part[owner_a].run[1] = next_id "next batch is not the next run";
        from_b := least(LANES - left, part[owner_a].visible - left, SHORTEST);
      else
        assert part[next_owner].run[0] = next_id "next batch is not the head run";
        from_b := least(LANES - left, part[next_owner].visible, SHORTEST);
      end;
    end;
    assert from_a + from_b = LANES "lanes lost in a replay beat";

    -- splits seen
    cover from_b = 3 & next_owner != owner_a "split 1+3 across partitions";
    cover from_b = 2 & next_owner != owner_a "split 2+2 across partitions";
    cover from_b = 1 & next_owner != owner_a "split 3+1 across partitions";
    cover from_b = 3 & next_owner = owner_a "split 1+3 within one partition";
    cover from_b = 2 & next_owner = owner_a "split 2+2 within one partition";
    cover from_b = 1 & next_owner = owner_a "split 3+1 within one partition";
    cover from_b > 0 & next_owner != owner_a & part[next_owner].visible < CAPACITY
      "split onto a window that is still refilling";

    -- next token batch
    if from_a = left then
      assert next_valid "token batch ended with no next batch known";
      token := next_id;
    else
      token := 0;
    end;

    -- skip, from the runs exported in this cycle
    skip_after(token, valid, owner, id);

    -- pops and run lists
    for p : Part do
      pop[p] := 0;
    end;
    pop[owner_a] := from_a;
    if from_b > 0 then
      pop[next_owner] := pop[next_owner] + from_b;
    end;
    if from_a = left then
      shift_runs(owner_a, gap);
      left := length - from_b;
    else
      left := left - from_a;
    end;
    renumber(token);
    if valid then
      id := id - token;
    end;

    -- refill, three-cycle loop
    for p : Part do
      space := CAPACITY - part[p].visible - part[p].inflight;
      part[p].visible := part[p].visible - pop[p] + part[p].inflight;
      if space >= 4 then
        part[p].inflight := 4;
      elsif space >= 2 then
        part[p].inflight := 2;
      else
        part[p].inflight := 0;
      end;
    end;

    -- skip register
    next_valid := valid;
    if valid then
      next_owner := owner;
      next_id := id;
    else
      undefine next_owner;
      undefine next_id;
    end;
  end;
end;

-- ============================================================================
-- Start with loaded queues and full windows
-- ============================================================================

-- The token batch belongs to partition 0, and the next batch belongs to
-- either partition.
ruleset length : SHORTEST..LONGEST; same : boolean do
  startstate
  begin
    for p : Part do
      part[p].visible := CAPACITY;
      part[p].inflight := 0;
    end;
    left := length;
    part[0].run[0] := 0;
    if same then
      part[0].run[1] := 1;
      part[0].run[2] := 3;
      part[1].run[0] := 2;
      part[1].run[1] := 4;
      part[1].run[2] := 5;
    else
      part[0].run[1] := 2;
      part[0].run[2] := 4;
      part[1].run[0] := 1;
      part[1].run[1] := 3;
      part[1].run[2] := 5;
    end;
    next_valid := true;
    next_id := 1;
    next_owner := same ? 0 : 1;
  end;
end;

invariant "window never overflows"
  forall p : Part do part[p].visible + part[p].inflight <= CAPACITY end;
