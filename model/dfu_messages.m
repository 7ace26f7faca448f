-- ============================================================================
-- dfu_messages.m : lanes, banks, staging and L2 exchanging messages
-- ============================================================================

-- Every rule is one message taken by one unit, in any order. A bank lookup is
-- one atomic step here, and its pipeline is checked cycle by cycle in the bank
-- model. Left out: sets and ways (any cached line may be evicted at any
-- moment, which covers every replacement order), sampler lines and resets.
-- One credit per lane and bank and two return slots per lane, so that credits
-- run out before return slots do.

const
  LANES       : 2;
  BANKS       : 2;
  ENTRIES     : 3;
  QUEUE_DEPTH : 2;
  CREDITS     : 1;
  SLOTS       : 2;
  STAGING     : 2;

  -- review fix, cleared only to show that the checks find the fault
  OUT_OF_BOUNDS_SLOT_FILLED : true;

type
  Lane      : scalarset(LANES);
  Bank      : scalarset(BANKS);
  EntryId   : scalarset(ENTRIES);
  Line      : scalarset(2);
  Data      : record bank : Bank; line : Line; end;
  SlotIndex : 0..SLOTS-1;
  StageId   : scalarset(STAGING);
  State     : enum { FREE, QUEUED, WAITING, PARKED };

  WindowEntry : record
    state     : State;
    line      : Line;
    mask      : array[Lane] of boolean;
    requester : boolean;
  end;

  ReturnSlot : record
    out_of_bounds : boolean;
    bank          : Bank;
    line          : Line;
    filled        : boolean;
  end;

  BankState : record
    landing    : array[Lane] of record count : 0..CREDITS; line : array[0..CREDITS-1] of Line; end;
    entry      : array[EntryId] of WindowEntry;
    older      : array[EntryId] of array[EntryId] of boolean;
    lane_queue : array[Lane] of record count : 0..QUEUE_DEPTH; slot : array[0..QUEUE_DEPTH-1] of EntryId; end;
    cache      : array[Line] of record present : boolean; data : Data; end;
    fill       : record valid : boolean; entry : EntryId; data : Data; end;
  end;

var
  credits   : array[Lane] of array[Bank] of 0..CREDITS;
  slots     : array[Lane] of record count : 0..SLOTS; slot : array[SlotIndex] of ReturnSlot; end;
  bank      : array[Bank] of BankState;
  l2        : array[Bank] of array[EntryId] of record busy : boolean; line : Line; end;
  staging   : array[StageId] of record valid : boolean; bank : Bank; entry : EntryId; data : Data; end;

-- ============================================================================
-- Functions
-- ============================================================================

function memory(b : Bank; x : Line) : Data;
var d : Data;
begin
  d.bank := b;
  d.line := x;
  return d;
end;

function at_head(b : Bank; l : Lane; e : EntryId) : boolean;
begin
  return bank[b].lane_queue[l].count > 0 & bank[b].lane_queue[l].slot[0] = e;
end;

function eligible(b : Bank; e : EntryId) : boolean;
begin
  return bank[b].entry[e].state = QUEUED |
    bank[b].entry[e].state = PARKED &
    exists l : Lane do bank[b].entry[e].mask[l] & at_head(b, l, e) end;
end;

procedure free_entry(b : Bank; e : EntryId);
begin
  bank[b].entry[e].state := FREE;
  undefine bank[b].entry[e].line;
  undefine bank[b].entry[e].mask;
  bank[b].entry[e].requester := false;
  undefine bank[b].older[e];
  for j : EntryId do undefine bank[b].older[j][e]; end;
end;

-- descriptors leave as soon as the head slot has data
procedure return_descriptors(l : Lane);
begin
  while slots[l].count > 0 & slots[l].slot[0].filled do
    for i := 0 to SLOTS - 2 do
      if i + 1 < slots[l].count then
        slots[l].slot[i] := slots[l].slot[i + 1];
      endif;
    end;
    slots[l].count := slots[l].count - 1;
    undefine slots[l].slot[slots[l].count];
  end;
end;

-- a bank broadcast lands in the lane's oldest slot of that bank without data
procedure deliver(l : Lane; b : Bank; d : Data);
var found : boolean;
begin
  found := false;
  for i : SlotIndex do
    if !found & i < slots[l].count then
      if !slots[l].slot[i].filled & slots[l].slot[i].bank = b then
        found := true;
        assert !slots[l].slot[i].out_of_bounds "broadcast written into an out-of-bounds slot";
        assert memory(b, slots[l].slot[i].line) = d "descriptor out of order or not equal to memory";
        slots[l].slot[i].filled := true;
      endif;
    endif;
  end;
  assert found "broadcast that no return slot expects";
  return_descriptors(l);
end;

procedure pop_lane_queue(b : Bank; l : Lane);
begin
  for i := 0 to QUEUE_DEPTH - 2 do
    if i + 1 < bank[b].lane_queue[l].count then
      bank[b].lane_queue[l].slot[i] := bank[b].lane_queue[l].slot[i + 1];
    endif;
  end;
  bank[b].lane_queue[l].count := bank[b].lane_queue[l].count - 1;
  undefine bank[b].lane_queue[l].slot[bank[b].lane_queue[l].count];
end;

-- ============================================================================
-- Lanes
-- ============================================================================

ruleset l : Lane; b : Bank; x : Line do
rule "lane sends a request"
  slots[l].count < SLOTS & credits[l][b] > 0
==>
begin
  credits[l][b] := credits[l][b] - 1;
  alias s : slots[l].slot[slots[l].count] do
    s.out_of_bounds := false;
    s.bank := b;
    s.line := x;
    s.filled := false;
  end;
  slots[l].count := slots[l].count + 1;

  alias q : bank[b].landing[l] do
    assert q.count < CREDITS "landing queue overflow";
    q.line[q.count] := x;
    q.count := q.count + 1;
  end;
end;
end;

-- the handle's bank bits still name a bank, which the pre-review rule used
ruleset l : Lane; b : Bank do
rule "lane takes an out-of-bounds request"
  slots[l].count < SLOTS & (OUT_OF_BOUNDS_SLOT_FILLED | credits[l][b] > 0)
==>
begin
  alias s : slots[l].slot[slots[l].count] do
    s.out_of_bounds := true;
    undefine s.line;
    if OUT_OF_BOUNDS_SLOT_FILLED then
      undefine s.bank;
      s.filled := true;
    else
      credits[l][b] := credits[l][b] - 1;
      s.bank := b;
      s.filled := false;
    endif;
  end;
  slots[l].count := slots[l].count + 1;
  return_descriptors(l);
end;
end;


-- ============================================================================
-- Banks
-- ============================================================================

procedure open_entry(b : Bank; e : EntryId; x : Line);
begin
  for j : EntryId do
    if bank[b].entry[j].state != FREE then
      bank[b].older[e][j] := false;
      bank[b].older[j][e] := true;
    endif;
  end;
  bank[b].older[e][e] := false;
  alias n : bank[b].entry[e] do
    n.state := QUEUED;
    n.line := x;
    for k : Lane do n.mask[k] := false; end;
    n.requester := false;
  end;
end;

procedure admit_lane(b : Bank; l : Lane; e : EntryId);
begin
  bank[b].entry[e].mask[l] := true;
  alias q : bank[b].lane_queue[l] do
    q.slot[q.count] := e;
    q.count := q.count + 1;
  end;

  alias q : bank[b].landing[l] do
    for i := 0 to CREDITS - 1 do
      if i + 1 < q.count then q.line[i] := q.line[i + 1]; endif;
    end;
    q.count := q.count - 1;
    undefine q.line[q.count];
  end;

  assert credits[l][b] < CREDITS "credit returned to a lane that holds them all";
  credits[l][b] := credits[l][b] + 1;
end;

ruleset b : Bank; l : Lane; e : EntryId do
rule "bank admits a landing request"
  bank[b].landing[l].count > 0 &
  bank[b].lane_queue[l].count < QUEUE_DEPTH &
  bank[b].entry[e].state = FREE
==>
begin
  open_entry(b, e, bank[b].landing[l].line[0]);
  admit_lane(b, l, e);
end;
end;

-- landing heads of one line at one edge share an entry
ruleset b : Bank; e : EntryId; x : Line do
rule "bank admits both lanes for one line together"
  bank[b].entry[e].state = FREE &
  forall l : Lane do
    bank[b].landing[l].count > 0 &
    bank[b].lane_queue[l].count < QUEUE_DEPTH &
    bank[b].landing[l].line[0] = x
  end
==>
begin
  open_entry(b, e, x);
  for l : Lane do
    admit_lane(b, l, e);
  end;
end;
end;

ruleset b : Bank; e : EntryId do
rule "bank picks and looks up"
  eligible(b, e) &
  forall j : EntryId do j = e | !eligible(b, j) | bank[b].older[e][j] end
==>
var
  x        : Line;
  merged   : array[EntryId] of boolean;
  delivery : array[Lane] of boolean;
  waiting  : boolean;
begin
  x := bank[b].entry[e].line;
  for j : EntryId do
    merged[j] := eligible(b, j) & bank[b].entry[j].line = x;
  end;
  for l : Lane do
    delivery[l] := bank[b].lane_queue[l].count > 0 &
                   merged[bank[b].lane_queue[l].slot[0]];
  end;

  if bank[b].cache[x].present then
    for l : Lane do
      if delivery[l] then
        deliver(l, b, bank[b].cache[x].data);
        bank[b].entry[bank[b].lane_queue[l].slot[0]].mask[l] := false;
        pop_lane_queue(b, l);
      endif;
    end;
    for j : EntryId do
      if merged[j] then
        if forall k : Lane do !bank[b].entry[j].mask[k] end then
          free_entry(b, j);
        else
          bank[b].entry[j].state := PARKED;
        endif;
      endif;
    end;
  else
    waiting := exists j : EntryId do
      bank[b].entry[j].state = WAITING & bank[b].entry[j].line = x end;
    for j : EntryId do
      if merged[j] then bank[b].entry[j].state := WAITING; endif;
    end;
    if !waiting then
      assert !l2[b][e].busy "L2 identifier already outstanding";
      bank[b].entry[e].requester := true;
      l2[b][e].busy := true;
      l2[b][e].line := x;
    endif;
  endif;
end;
end;

ruleset b : Bank do
rule "bank writes its fill"
  bank[b].fill.valid & !exists j : EntryId do eligible(b, j) end
==>
var
  x        : Line;
  d        : Data;
  matched  : array[EntryId] of boolean;
  delivery : array[Lane] of boolean;
begin
  alias f : bank[b].fill do
    assert bank[b].entry[f.entry].state = WAITING & bank[b].entry[f.entry].requester
      "fill for an entry that is not waiting for it";
    x := bank[b].entry[f.entry].line;
    d := f.data;
    f.valid := false;
    undefine f.entry;
    undefine f.data;
  end;
  assert !bank[b].cache[x].present "fill of a line already present";
  bank[b].cache[x].present := true;
  bank[b].cache[x].data := d;

  for j : EntryId do
    matched[j] := bank[b].entry[j].state = WAITING & bank[b].entry[j].line = x;
  end;
  for l : Lane do
    delivery[l] := bank[b].lane_queue[l].count > 0 &
                   matched[bank[b].lane_queue[l].slot[0]];
    if delivery[l] then
      deliver(l, b, d);
      bank[b].entry[bank[b].lane_queue[l].slot[0]].mask[l] := false;
      pop_lane_queue(b, l);
    endif;
  end;
  for j : EntryId do
    if matched[j] then
      bank[b].entry[j].requester := false;
      if forall k : Lane do !bank[b].entry[j].mask[k] end then
        free_entry(b, j);
      else
        bank[b].entry[j].state := PARKED;
      endif;
    endif;
  end;
end;
end;

-- stands for every replacement order of the ways
ruleset b : Bank; x : Line do
rule "bank evicts a line"
  bank[b].cache[x].present
==>
begin
  bank[b].cache[x].present := false;
  undefine bank[b].cache[x].data;
end;
end;

ruleset b : Bank; s : StageId do
rule "bank takes a fill from staging"
  !bank[b].fill.valid & staging[s].valid & staging[s].bank = b
==>
begin
  bank[b].fill.valid := true;
  bank[b].fill.entry := staging[s].entry;
  bank[b].fill.data := staging[s].data;
  staging[s].valid := false;
  undefine staging[s].bank;
  undefine staging[s].entry;
  undefine staging[s].data;
end;
end;

-- ============================================================================
-- Top and L2
-- ============================================================================

ruleset b : Bank; e : EntryId; s : StageId do
rule "L2 returns a fill into staging"
  l2[b][e].busy & !staging[s].valid
==>
begin
  staging[s].valid := true;
  staging[s].bank := b;
  staging[s].entry := e;
  staging[s].data := memory(b, l2[b][e].line);
  l2[b][e].busy := false;
  undefine l2[b][e].line;
end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for l : Lane do
    for b : Bank do credits[l][b] := CREDITS; end;
    slots[l].count := 0;
    undefine slots[l].slot;
  end;
  for b : Bank do
    for l : Lane do
      bank[b].landing[l].count := 0;
      undefine bank[b].landing[l].line;
      bank[b].lane_queue[l].count := 0;
      undefine bank[b].lane_queue[l].slot;
    end;
    for e : EntryId do
      free_entry(b, e);
      l2[b][e].busy := false;
      undefine l2[b][e].line;
    end;
    for x : Line do
      bank[b].cache[x].present := false;
      undefine bank[b].cache[x].data;
    end;
    bank[b].fill.valid := false;
    undefine bank[b].fill.entry;
    undefine bank[b].fill.data;
  end;
  for s : StageId do
    staging[s].valid := false;
    undefine staging[s].bank;
    undefine staging[s].entry;
    undefine staging[s].data;
  end;
end;

-- ============================================================================
-- Checks
-- ============================================================================

invariant "credits conserved"
  forall l : Lane do forall b : Bank do
    credits[l][b] + bank[b].landing[l].count = CREDITS
  end end;

invariant "idle lane holds all its credits"
  forall l : Lane do
    slots[l].count = 0 -> forall b : Bank do credits[l][b] = CREDITS end
  end;

invariant "every waiting entry has a requester of its line"
  forall b : Bank do forall e : EntryId do
    bank[b].entry[e].state = WAITING ->
      exists j : EntryId do
        bank[b].entry[j].state = WAITING & bank[b].entry[j].requester &
        bank[b].entry[j].line = bank[b].entry[e].line
      end
  end end;

liveness "every request is answered"
  forall l : Lane do slots[l].count = 0 end;
