-- ============================================================================
-- dfu_bank_pipe.m : one bank's window and pipeline, cycle by cycle
-- ============================================================================

-- One rule is one clock edge of one bank with two lanes. The lanes, their
-- landing queues and the L2 behind the fill register are its environment.
-- Left out: the second set (the four lines share one set of two ways, so they
-- evict each other), sampler lines, the tag sweep after reset, the age order
-- between landing heads of different lines (lane 0 goes first), which decides
-- fairness only, and the credit counters and request registers, because three
-- return slots never use up three credits. Credits are checked in the message
-- model. Lane 0 has three return slots and may ask for any line. Lane 1 has
-- one slot and asks for two of the lines, which is enough for the lanes to
-- meet on one line or to differ.

const
  LANES        : 2;
  ENTRIES      : 3;
  QUEUE_DEPTH  : 3;
  SLOTS        : 3;
  LINES        : 4;
  DRAIN_CYCLES : 40;

  -- review fixes, cleared only to show that the checks find the faults
  CANCEL_FILL_BROADCAST : true;
  FILL_BYPASS           : true;

type
  Lane      : 0..LANES-1;
  EntryId   : 0..ENTRIES-1;
  Line      : 0..LINES-1;
  Way       : 0..1;
  LaneMask  : array[Lane] of boolean;
  LineChoice : array[Lane] of Line;
  EntryMask : array[EntryId] of boolean;
  State     : enum { FREE, QUEUED, IN_FLIGHT, WAITING, PARKED };
  Operation : enum { IDLE, LOOKUP, FILL_WRITE };

  WindowEntry : record
    state     : State;
    line      : Line;
    mask      : LaneMask;
    requester : boolean;
  end;

  EntryQueue : record
    count : 0..QUEUE_DEPTH;
    ahead : 0..1;
    slot  : array[0..QUEUE_DEPTH-1] of EntryId;
  end;

  ReturnQueue : record
    count : 0..SLOTS;
    known : 0..SLOTS;
    line  : array[0..SLOTS-1] of Line;
  end;

  TagWay : record
    valid : boolean;
    tag   : Line;
    data  : Line;
  end;

  Stage : record
    op      : Operation;
    picked  : EntryMask;
    line    : Line;
    deliver : LaneMask;
    data    : Line;
  end;

  BankModel : record
    -- lanes
    outstanding   : array[Lane] of ReturnQueue;
    landing       : array[Lane] of 0..SLOTS;

    -- window
    entry         : array[EntryId] of WindowEntry;
    older         : array[EntryId] of EntryMask;
    same_line     : array[EntryId] of EntryMask;
    lane_queue    : array[Lane] of EntryQueue;

    -- tags, data and replacement
    tags          : array[Way] of TagWay;
    lru           : Way;

    -- fill register and L2
    fill          : record valid : boolean; entry : EntryId; data : Line; end;
    l2            : array[EntryId] of record busy : boolean; line : Line; end;

    -- pipeline
    stage         : Stage;
    broadcast     : record mask : LaneMask; data : Line; end;
  end;

var
  model : BankModel;

-- ============================================================================
-- Line functions
-- ============================================================================

function memory(x : Line) : Line;
begin
  return x;
end;

-- ============================================================================
-- Table updates
-- ============================================================================

procedure free_entry(var m : BankModel; e : EntryId);
begin
  m.entry[e].state := FREE;
  undefine m.entry[e].line;
  undefine m.entry[e].mask;
  m.entry[e].requester := false;
  undefine m.older[e];
  undefine m.same_line[e];
  for j : EntryId do
    undefine m.older[j][e];
    undefine m.same_line[j][e];
  end;
end;

procedure remove_from_queue(var m : BankModel; l : Lane; e : EntryId);
var found : boolean;
begin
  found := false;
  for i := 0 to QUEUE_DEPTH - 1 do
    if i < m.lane_queue[l].count then
      if found then
        m.lane_queue[l].slot[i - 1] := m.lane_queue[l].slot[i];
      elsif m.lane_queue[l].slot[i] = e then
        found := true;
        if i < m.lane_queue[l].ahead then
          m.lane_queue[l].ahead := m.lane_queue[l].ahead - 1;
        endif;
      endif;
    endif;
  end;
  assert found "delivered entry missing from its lane queue";
  m.lane_queue[l].count := m.lane_queue[l].count - 1;
  undefine m.lane_queue[l].slot[m.lane_queue[l].count];
end;

procedure admit(var m : BankModel; l : Lane; e : EntryId; x : Line; opening : boolean);
begin
  if opening then
    for j : EntryId do
      if m.entry[j].state != FREE then
        m.older[e][j] := false;
        m.older[j][e] := true;
        m.same_line[e][j] := m.entry[j].line = x;
        m.same_line[j][e] := m.same_line[e][j];
      endif;
    end;
    m.older[e][e] := false;
    m.same_line[e][e] := true;
    m.entry[e].state := QUEUED;
    m.entry[e].line := x;
    for k : Lane do m.entry[e].mask[k] := false; end;
    m.entry[e].requester := false;
  endif;
  m.entry[e].mask[l] := true;

  m.lane_queue[l].slot[m.lane_queue[l].count] := e;
  m.lane_queue[l].count := m.lane_queue[l].count + 1;

  m.landing[l] := m.landing[l] - 1;

  assert m.outstanding[l].known < m.outstanding[l].count "admission without a request";
  m.outstanding[l].line[m.outstanding[l].known] := x;
  m.outstanding[l].known := m.outstanding[l].known + 1;
end;

-- ============================================================================
-- Clock edge
-- ============================================================================

procedure clock_edge(var m : BankModel; send : LaneMask; chosen_line : LineChoice;
                     arrival : 0..ENTRIES);
var
  head          : array[Lane] of record valid : boolean; entry : EntryId; end;
  lru_before    : Way;
  was_free      : EntryMask;
  was_waiting   : EntryMask;
  committed     : array[Lane] of 0..QUEUE_DEPTH;
  eligible      : EntryMask;
  pick          : EntryMask;
  pick_any      : boolean;
  oldest        : EntryId;
  deliver       : LaneMask;
  cancel        : LaneMask;
  next_op       : Operation;
  hit           : boolean;
  hit_way       : Way;
  hit_data      : Line;
  bypass        : boolean;
  line          : Line;
  way           : Way;
  waiting_line  : boolean;
  requester_set : boolean;
  fill_entries  : EntryMask;
  fill_deliver  : LaneMask;
  next_bcast    : LaneMask;
  admitted      : LaneMask;
  opened        : array[Lane] of record valid : boolean; entry : EntryId; end;
  free_count    : 0..ENTRIES;
  chosen        : EntryId;
begin

  -- state before the edge
  for l : Lane do
    head[l].valid := m.lane_queue[l].count > m.lane_queue[l].ahead;
    if head[l].valid then
      head[l].entry := m.lane_queue[l].slot[m.lane_queue[l].ahead];
    else
      undefine head[l].entry;
    endif;
    committed[l] := m.lane_queue[l].count;
  end;
  lru_before := m.lru;
  for e : EntryId do
    was_free[e] := m.entry[e].state = FREE;
    was_waiting[e] := m.entry[e].state = WAITING;
  end;

  -- lanes take the broadcast
  for l : Lane do
    if m.broadcast.mask[l] then
      assert m.outstanding[l].count > 0 "broadcast to a lane with no request";
      assert m.outstanding[l].line[0] = m.broadcast.data "descriptor out of order or not equal to memory";
      for i := 0 to SLOTS - 2 do
        if i + 1 < m.outstanding[l].known then
          m.outstanding[l].line[i] := m.outstanding[l].line[i + 1];
        endif;
      end;
      assert m.outstanding[l].known > 0 "broadcast before admission";
      m.outstanding[l].count := m.outstanding[l].count - 1;
      m.outstanding[l].known := m.outstanding[l].known - 1;
      undefine m.outstanding[l].line[m.outstanding[l].known];
    endif;
  end;

  -- pick and merge
  -- A parked entry counts only from the first slot of a lane queue. That
  -- slot stays until the lookup delivered from it has its result, so an
  -- entry reached by an advanced head waits one more edge.
  for e : EntryId do
    eligible[e] := m.entry[e].state = QUEUED |
      m.entry[e].state = PARKED &
      exists l : Lane do m.lane_queue[l].count > 0 & m.lane_queue[l].slot[0] = e end;
  end;
  pick_any := exists e : EntryId do eligible[e] end;
  undefine oldest;
  for e : EntryId do
    pick[e] := false;
    if eligible[e] & forall j : EntryId do !eligible[j] | j = e | m.older[e][j] end then
      oldest := e;
    endif;
  end;
  if pick_any then
    for e : EntryId do
      pick[e] := eligible[e] & m.same_line[oldest][e];
    end;
  endif;
  for l : Lane do
    deliver[l] := head[l].valid & pick_any & pick[head[l].entry];
  end;

  if pick_any then
    next_op := LOOKUP;
  elsif m.fill.valid then
    next_op := FILL_WRITE;
  else
    next_op := IDLE;
  endif;

  -- lookup result of the previous pick
  for l : Lane do
    cancel[l] := false;
    next_bcast[l] := false;
  end;
  undefine hit_data;
  if m.stage.op = LOOKUP then
    hit := false;
    bypass := false;
    if FILL_BYPASS & next_op = FILL_WRITE then
      bypass := m.entry[m.fill.entry].line = m.stage.line;
    endif;
    if bypass then
      hit := true;
      hit_data := m.fill.data;
    else
      for w : Way do
        if m.tags[w].valid & m.tags[w].tag = m.stage.line then
          hit := true;
          hit_way := w;
          hit_data := m.tags[w].data;
        endif;
      end;
    endif;

    if hit then
      if !bypass then
        m.lru := 1 - hit_way;
      endif;
      for l : Lane do
        next_bcast[l] := m.stage.deliver[l];
        if m.stage.deliver[l] then
          m.entry[m.lane_queue[l].slot[0]].mask[l] := false;
          remove_from_queue(m, l, m.lane_queue[l].slot[0]);
        endif;
      end;
      for e : EntryId do
        if m.stage.picked[e] then
          if forall l : Lane do !m.entry[e].mask[l] end then
            free_entry(m, e);
          else
            m.entry[e].state := PARKED;
          endif;
        endif;
      end;
    else
      -- a miss restores the lanes it would have delivered
      for l : Lane do
        if m.stage.deliver[l] then
          m.lane_queue[l].ahead := 0;
          cancel[l] := true;
        endif;
      end;
      waiting_line := exists e : EntryId do
        m.entry[e].state = WAITING & m.entry[e].line = m.stage.line end;
      requester_set := waiting_line;
      for e : EntryId do
        if m.stage.picked[e] then
          m.entry[e].state := WAITING;
          if !requester_set & forall j : EntryId do
               !m.stage.picked[j] | j = e | m.older[e][j] end then
            requester_set := true;
            m.entry[e].requester := true;
            assert !m.l2[e].busy "miss identifier already outstanding";
            m.l2[e].busy := true;
            m.l2[e].line := m.stage.line;
          endif;
        endif;
      end;
    endif;
  elsif m.stage.op = FILL_WRITE then
    for l : Lane do next_bcast[l] := m.stage.deliver[l]; end;
    hit_data := m.stage.data;
  endif;

  m.broadcast.mask := next_bcast;
  if exists l : Lane do next_bcast[l] end then
    m.broadcast.data := hit_data;
  else
    undefine m.broadcast.data;
  endif;

  -- next operation
  if next_op = LOOKUP then
    m.stage.op := LOOKUP;
    m.stage.picked := pick;
    m.stage.line := m.entry[oldest].line;
    undefine m.stage.data;
    for e : EntryId do
      if pick[e] then m.entry[e].state := IN_FLIGHT; endif;
    end;
    for l : Lane do
      m.stage.deliver[l] := deliver[l] & !cancel[l];
      if m.stage.deliver[l] then
        assert m.lane_queue[l].ahead = 0 "second speculative delivery";
        m.lane_queue[l].ahead := 1;
      endif;
    end;

  elsif next_op = FILL_WRITE then
    assert m.entry[m.fill.entry].state = WAITING & m.entry[m.fill.entry].requester
      "fill for an entry that is not waiting for it";
    -- The fill takes its way from the bit as it was before this edge, and
    -- its update replaces that of a hit at the same edge, so a fill can
    -- evict the line that has just hit.
    line := m.entry[m.fill.entry].line;
    way := lru_before;
    assert !exists w : Way do m.tags[w].valid & m.tags[w].tag = line end
      "fill of a line already present";
    m.tags[way].valid := true;
    m.tags[way].tag := line;
    m.tags[way].data := m.fill.data;
    m.lru := 1 - way;

    for e : EntryId do
      fill_entries[e] := was_waiting[e] & m.entry[e].line = line;
    end;
    for l : Lane do
      fill_deliver[l] := head[l].valid & fill_entries[head[l].entry] &
                         m.entry[head[l].entry].mask[l] &
                         !(cancel[l] & CANCEL_FILL_BROADCAST);
      if fill_deliver[l] then
        remove_from_queue(m, l, head[l].entry);
      endif;
    end;
    for e : EntryId do
      if fill_entries[e] then
        for l : Lane do
          if fill_deliver[l] & head[l].entry = e then m.entry[e].mask[l] := false; endif;
        end;
        m.entry[e].requester := false;
        if forall l : Lane do !m.entry[e].mask[l] end then
          free_entry(m, e);
        else
          m.entry[e].state := PARKED;
        endif;
      endif;
    end;

    m.stage.op := FILL_WRITE;
    undefine m.stage.picked;
    undefine m.stage.line;
    m.stage.deliver := fill_deliver;
    m.stage.data := m.fill.data;
    m.fill.valid := false;
    undefine m.fill.entry;
    undefine m.fill.data;

  else
    m.stage.op := IDLE;
    undefine m.stage.picked;
    undefine m.stage.line;
    for l : Lane do m.stage.deliver[l] := false; end;
    undefine m.stage.data;
  endif;

  -- admission, one request per lane, into entries free before the edge
  free_count := 0;
  for e : EntryId do
    if was_free[e] then free_count := free_count + 1; endif;
  end;
  for l : Lane do
    admitted[l] := false;
    opened[l].valid := false;
    undefine opened[l].entry;
  end;
  for l : Lane do
    if m.landing[l] > 0 & committed[l] < QUEUE_DEPTH then
      if l = 1 & admitted[0] & m.entry[opened[0].entry].line = chosen_line[1] then
        admit(m, l, opened[0].entry, chosen_line[l], false);
        admitted[l] := true;
      elsif free_count > 0 then
        undefine chosen;
        for e : EntryId do
          if was_free[e] & isundefined(chosen) & m.entry[e].state = FREE then
            chosen := e;
          endif;
        end;
        free_count := free_count - 1;
        admit(m, l, chosen, chosen_line[l], true);
        admitted[l] := true;
        opened[l].valid := true;
        opened[l].entry := chosen;
      endif;
    endif;
  end;

  -- new requests land
  for l : Lane do
    if send[l] then
      m.landing[l] := m.landing[l] + 1;
      m.outstanding[l].count := m.outstanding[l].count + 1;
    endif;
  end;

  -- fill arrival from L2
  if arrival != ENTRIES then
    m.fill.valid := true;
    m.fill.entry := arrival;
    m.fill.data := memory(m.l2[arrival].line);
    m.l2[arrival].busy := false;
    undefine m.l2[arrival].line;
  endif;
end;

-- The line of a request is chosen when it is admitted, because nothing
-- before admission depends on it.
ruleset send0 : boolean; send1 : boolean; line0 : Line; line1 : Line;
        arrival : 0..ENTRIES do
rule "clock edge"
  (!send0 | model.outstanding[0].count < SLOTS) &
  (!send1 | model.outstanding[1].count < SLOTS - 2) &
  (line0 = 0 | model.landing[0] > 0 & model.lane_queue[0].count < QUEUE_DEPTH) &
  (line1 = 0 | line1 = 1 & model.landing[1] > 0 & model.lane_queue[1].count < QUEUE_DEPTH) &
  (arrival = ENTRIES | !model.fill.valid & model.l2[arrival].busy)
==>
var
  send        : LaneMask;
  chosen_line : LineChoice;
begin
  send[0] := send0;
  send[1] := send1;
  chosen_line[0] := line0;
  chosen_line[1] := line1;
  clock_edge(model, send, chosen_line, arrival);
end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for l : Lane do
    model.outstanding[l].count := 0;
    model.outstanding[l].known := 0;
    undefine model.outstanding[l].line;
    model.landing[l] := 0;
    model.lane_queue[l].count := 0;
    model.lane_queue[l].ahead := 0;
    undefine model.lane_queue[l].slot;
  end;
  for e : EntryId do
    free_entry(model, e);
    model.l2[e].busy := false;
    undefine model.l2[e].line;
  end;
  for w : Way do
    model.tags[w].valid := false;
    undefine model.tags[w].tag;
    undefine model.tags[w].data;
  end;
  model.lru := 0;
  model.fill.valid := false;
  undefine model.fill.entry;
  undefine model.fill.data;
  model.stage.op := IDLE;
  undefine model.stage.picked;
  undefine model.stage.line;
  for l : Lane do model.stage.deliver[l] := false; end;
  undefine model.stage.data;
  for l : Lane do model.broadcast.mask[l] := false; end;
  undefine model.broadcast.data;
end;

-- ============================================================================
-- Checks
-- ============================================================================

invariant "requests conserved"
  forall l : Lane do
    model.outstanding[l].count - model.outstanding[l].known = model.landing[l] &
    model.outstanding[l].known = model.lane_queue[l].count +
      (model.stage.op = FILL_WRITE & model.stage.deliver[l] ? 1 : 0) +
      (model.broadcast.mask[l] ? 1 : 0)
  end;

invariant "lane queue matches entry masks"
  forall l : Lane do forall e : EntryId do
    (model.entry[e].state != FREE & model.entry[e].mask[l]) =
      (exists i : 0..QUEUE_DEPTH-1 do
         i < model.lane_queue[l].count & model.lane_queue[l].slot[i] = e end)
  end end;

invariant "no empty entry"
  forall e : EntryId do
    model.entry[e].state != FREE -> exists l : Lane do model.entry[e].mask[l] end
  end;

invariant "miss outstanding for exactly the requesters"
  forall e : EntryId do
    model.entry[e].requester =
      (model.l2[e].busy | model.fill.valid & model.fill.entry = e)
  end;

invariant "every waiting entry has a requester of its line"
  forall e : EntryId do
    model.entry[e].state = WAITING ->
      exists j : EntryId do
        model.entry[j].state = WAITING & model.entry[j].requester & model.entry[j].line = model.entry[e].line
      end
  end;

-- Deadlock and livelock: from every state, with no new requests and every
-- fill returned as soon as the fill register is free, all requests are
-- answered within DRAIN_CYCLES edges.
function drains(start : BankModel) : boolean;
var
  m       : BankModel;
  quiet   : LaneMask;
  line    : LineChoice;
  arrival : 0..ENTRIES;
begin
  m := start;
  for l : Lane do
    quiet[l] := false;
    line[l] := 0;
  end;
  for i := 1 to DRAIN_CYCLES do
    if forall l : Lane do m.outstanding[l].count = 0 end then
      return true;
    endif;
    arrival := ENTRIES;
    if !m.fill.valid then
      for e : EntryId do
        if arrival = ENTRIES & m.l2[e].busy then arrival := e; endif;
      end;
    endif;
    clock_edge(m, quiet, line, arrival);
  end;
  return forall l : Lane do m.outstanding[l].count = 0 end;
end;

invariant "every request is answered"
  drains(model);
