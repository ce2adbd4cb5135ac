-- Cunene-SF messages between the cores, the home node, the slice and the mesh stop
--
-- Each rule is one message taken or sent. The slice is the plan's foot and
-- head without their timing: a check per request or replay, a lookup that
-- answers at once, recall indexes with the reserve, a snoop queue with
-- credits and the acknowledge checks. One set of two ways holds three lines.

const
  CORES: 2;
  LINES: 3;
  WAYS: 2;
  ENTRIES: 2;
  RECALLS: 2;
  RESERVE: 0;
  CREDITS: 1;
  QUEUE: 1;

  -- fixes; false switches one off
  FIX_FILL_RULE: true;
  FIX_MESH_RESET: true;
  FIX_STALE_DRAIN: true;
  FIX_IGNORE_INIT: true;
  FIX_PREDECESSOR: true;

type
  Core: scalarset(CORES);
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  EntryIndex: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  RecallIndex: 0..RECALLS-1;
  RecallCount: 0..RECALLS;
  QueueCount: 0..QUEUE;
  QueueIndex: 0..QUEUE-1;
  CreditCount: 0..CREDITS;
  BufferIndex: 0..CREDITS-1;

  Kind: enum { READ, EVICT };
  CoreState: enum { INVALID, WAIT_FILL, DROP_FILL, HOLD };
  EntryState: enum { FREE, WAITING, READY, QUEUED };
  PredKind: enum { PRED_ENTRY, PRED_RECALL };
  Sharers: array [Core] of boolean;

  Request: record
    kind: Kind;
    core: Core;
    line: Line;
  end;

  Entry: record
    state: EntryState;
    kind: Kind;
    core: Core;
    line: Line;
    pred_kind: PredKind;
    pred_entry: EntryIndex;
    pred_recall: RecallIndex;
    index: RecallIndex;
  end;

  WayState: record
    valid: boolean;
    line: Line;
    sharers: Sharers;
  end;

  Recall: record
    active: boolean;
    sent: boolean;
    line: Line;
    pending: Sharers;
  end;

  -- a snoop held in a mesh stop buffer; stale marks one from before a reset
  Buffer: record
    valid: boolean;
    index: RecallIndex;
    line: Line;
    targets: Sharers;
    stale: boolean;
  end;

var
  -- cores and the home node
  core: array [Core] of array [Line] of CoreState;
  fill: array [Core] of array [Line] of boolean;
  queue: array [QueueIndex] of Request;
  queue_count: QueueCount;

  -- slice
  enabled: boolean;
  table: array [EntryIndex] of Entry;
  rows: array [Way] of WayState;
  recall: array [RecallIndex] of Recall;
  snoop_queue: array [RecallIndex] of RecallIndex;
  snoop_count: RecallCount;
  credits: CreditCount;

  -- mesh stop and the network
  buffer: array [BufferIndex] of Buffer;
  credit_return: 0..CREDITS;
  ack: array [Core] of array [RecallIndex] of boolean;
  stale_ack: array [Core] of array [RecallIndex] of boolean;

-- table helpers
function Live(e: EntryIndex): boolean;
begin
  return table[e].state != FREE;
end;

function LiveCount(): EntryCount;
var n: EntryCount;
begin
  n := 0;
  for e: EntryIndex do
    if Live(e) then
      n := n + 1;
    end;
  end;
  return n;
end;

function IndexFree(r: RecallIndex): boolean;
begin
  if recall[r].active then
    return false;
  end;
  return !exists e: EntryIndex do table[e].state = QUEUED & table[e].index = r end;
end;

function FreeIndexes(): RecallCount;
var n: RecallCount;
begin
  n := 0;
  for r: RecallIndex do
    if IndexFree(r) then
      n := n + 1;
    end;
  end;
  return n;
end;

function RecallOf(l: Line): RecallCount;
begin
  for r: RecallIndex do
    if recall[r].active & recall[r].line = l then
      return r;
    end;
  end;
  return RECALLS;
end;

function AnyReady(): boolean;
begin
  return exists e: EntryIndex do table[e].state = READY end;
end;

procedure ClearEntry(var x: Entry);
begin
  x.state := FREE;
  undefine x.kind;
  undefine x.core;
  undefine x.line;
  undefine x.pred_kind;
  undefine x.pred_entry;
  undefine x.pred_recall;
  undefine x.index;
end;

procedure ClearRecall(var x: Recall);
begin
  x.active := false;
  undefine x.sent;
  undefine x.line;
  undefine x.pending;
end;

procedure ClearBuffer(var x: Buffer);
begin
  x.valid := false;
  undefine x.index;
  undefine x.line;
  undefine x.targets;
  undefine x.stale;
end;

procedure ClearWay(var w: WayState);
begin
  w.valid := false;
  undefine w.line;
  undefine w.sharers;
end;

-- the table is kept in age order, oldest first
procedure RemoveEntry(e: EntryIndex);
begin
  for i: EntryIndex do
    if i >= e & i < ENTRIES - 1 then
      table[i] := table[i + 1];
    end;
  end;
  ClearEntry(table[ENTRIES - 1]);
  for i: EntryIndex do
    if table[i].state = WAITING & !isundefined(table[i].pred_entry) then
      if table[i].pred_entry = e then
        error "lost wake-up: the predecessor was answered while its waiter waits";
      end;
      if table[i].pred_entry > e then
        table[i].pred_entry := table[i].pred_entry - 1;
      end;
    end;
  end;
end;

procedure Wake(var x: Entry);
begin
  x.state := READY;
  undefine x.pred_kind;
  undefine x.pred_entry;
  undefine x.pred_recall;
end;

-- the check of entry e, as a new request or as a replay. All lines share
-- the one set, so the bank-and-set compare takes every entry that has not
-- yet been looked up, and the line compare adds nothing.
procedure CheckEntry(e: EntryIndex; replay: boolean);
var
  older: boolean;
  younger: boolean;
  youngest: EntryIndex;
  r: RecallCount;
begin
  older := false;
  younger := false;
  for i: EntryIndex do
    if i != e & Live(i) then
      if !replay | !FIX_PREDECESSOR | table[i].state = QUEUED then
        if i < e then
          older := true;
          youngest := i;
        else
          younger := true;
        end;
      end;
    end;
  end;
  r := RecallOf(table[e].line);

  if !FIX_PREDECESSOR then
    if older | younger | r != RECALLS then
      table[e].state := WAITING;
      return;
    end;
  elsif older then
    table[e].state := WAITING;
    table[e].pred_kind := PRED_ENTRY;
    table[e].pred_entry := youngest;
    return;
  elsif r != RECALLS then
    table[e].state := WAITING;
    table[e].pred_kind := PRED_RECALL;
    table[e].pred_recall := r;
    return;
  elsif younger then
    error "replay matched only younger entries";
  end;

  if !replay then
    assert FreeIndexes() > RESERVE "new request checked without a recall index above the reserve";
  end;
  for x: RecallIndex do
    if table[e].state != QUEUED & IndexFree(x) then
      table[e].state := QUEUED;
      table[e].index := x;
    end;
  end;
  if table[e].state != QUEUED then
    table[e].state := READY;
  end;
end;

-- a lookup and its result
procedure LookupEntry(e: EntryIndex);
var
  x: Entry;
  hit: boolean;
  hit_way: Way;
  free: boolean;
  free_way: Way;
  victim_way: Way;
  count: 0..CORES;
  best: 0..CORES;
  any: boolean;
  victim: boolean;
begin
  x := table[e];
  for i: EntryIndex do
    if i < e & table[i].line = x.line then
      error "lookups to one line out of acceptance order";
    end;
  end;
  if RecallOf(x.line) != RECALLS then
    error "lookup of a line under recall";
  end;

  hit := false;
  free := false;
  victim := false;
  for w: Way do
    if rows[w].valid & rows[w].line = x.line then
      hit := true;
      hit_way := w;
    end;
    if !rows[w].valid & !free then
      free := true;
      free_way := w;
    end;
  end;

  if hit then
    if x.kind = READ then
      rows[hit_way].sharers[x.core] := true;
    else
      rows[hit_way].sharers[x.core] := false;
      any := false;
      for c: Core do
        if rows[hit_way].sharers[c] then
          any := true;
        end;
      end;
      if !any then
        ClearWay(rows[hit_way]);
      end;
    end;
  elsif x.kind = READ then
    if free then
      victim_way := free_way;
    else
      -- fewest sharers, lowest way on a tie
      for w: Way do
        count := 0;
        for c: Core do
          if rows[w].sharers[c] then
            count := count + 1;
          end;
        end;
        if w = 0 then
          best := count;
          victim_way := w;
        elsif count < best then
          best := count;
          victim_way := w;
        end;
      end;
      victim := true;
      recall[x.index].active := true;
      recall[x.index].sent := false;
      recall[x.index].line := rows[victim_way].line;
      recall[x.index].pending := rows[victim_way].sharers;
      snoop_queue[snoop_count] := x.index;
      snoop_count := snoop_count + 1;
    end;
    rows[victim_way].valid := true;
    rows[victim_way].line := x.line;
    for c: Core do
      rows[victim_way].sharers[c] := false;
    end;
    rows[victim_way].sharers[x.core] := true;
  end;

  -- result to the home node, which sends the fill of a read
  if x.kind = READ then
    if fill[x.core][x.line] then
      error "second fill for one core and line";
    end;
    fill[x.core][x.line] := true;
  end;

  -- wake the waiters and free the entry
  for i: EntryIndex do
    if table[i].state = WAITING then
      if FIX_PREDECESSOR then
        if table[i].pred_kind = PRED_ENTRY & table[i].pred_entry = e then
          Wake(table[i]);
        end;
      elsif isundefined(table[i].pred_kind) then
        Wake(table[i]);
      end;
    end;
  end;
  RemoveEntry(e);
end;

procedure Complete(r: RecallIndex);
begin
  for i: EntryIndex do
    if table[i].state = WAITING then
      if FIX_PREDECESSOR then
        if table[i].pred_kind = PRED_RECALL & table[i].pred_recall = r then
          Wake(table[i]);
        end;
      elsif table[i].line = recall[r].line then
        Wake(table[i]);
      end;
    end;
  end;
  ClearRecall(recall[r]);
end;

-- main reset: the slice, the home node and the cores' copies of its lines,
-- and with the fix the mesh stop's snoop port; acknowledges in the network
-- stay in flight
procedure MainReset();
begin
  enabled := false;
  for e: EntryIndex do
    ClearEntry(table[e]);
  end;
  for w: Way do
    ClearWay(rows[w]);
  end;
  for r: RecallIndex do
    ClearRecall(recall[r]);
    undefine snoop_queue[r];
  end;
  snoop_count := 0;
  credits := 0;
  for i: QueueIndex do
    undefine queue[i];
  end;
  queue_count := 0;
  for c: Core do
    for l: Line do
      core[c][l] := INVALID;
      fill[c][l] := false;
    end;
    for r: RecallIndex do
      if ack[c][r] then
        stale_ack[c][r] := true;
      end;
      ack[c][r] := false;
    end;
  end;
  if FIX_MESH_RESET then
    for b: BufferIndex do
      ClearBuffer(buffer[b]);
    end;
    credit_return := 0;
  else
    for b: BufferIndex do
      if buffer[b].valid then
        buffer[b].stale := true;
      end;
    end;
  end;
end;

startstate "enabled"
begin
  for c: Core do
    for l: Line do
      core[c][l] := INVALID;
      fill[c][l] := false;
    end;
    for r: RecallIndex do
      ack[c][r] := false;
      stale_ack[c][r] := false;
    end;
  end;
  for i: QueueIndex do
    undefine queue[i];
  end;
  queue_count := 0;
  enabled := true;
  for e: EntryIndex do
    ClearEntry(table[e]);
  end;
  for w: Way do
    ClearWay(rows[w]);
  end;
  for r: RecallIndex do
    ClearRecall(recall[r]);
    undefine snoop_queue[r];
  end;
  snoop_count := 0;
  credits := CREDITS;
  for b: BufferIndex do
    ClearBuffer(buffer[b]);
  end;
  credit_return := 0;
end;

-- cores
ruleset c: Core; l: Line do
  rule "core reads"
    core[c][l] = INVALID & queue_count < QUEUE
  ==>
  begin
    core[c][l] := WAIT_FILL;
    queue[queue_count].kind := READ;
    queue[queue_count].core := c;
    queue[queue_count].line := l;
    queue_count := queue_count + 1;
  end;

  rule "core evicts"
    core[c][l] = HOLD & queue_count < QUEUE
  ==>
  begin
    core[c][l] := INVALID;
    queue[queue_count].kind := EVICT;
    queue[queue_count].core := c;
    queue[queue_count].line := l;
    queue_count := queue_count + 1;
  end;

  rule "fill arrives"
    fill[c][l]
  ==>
  begin
    fill[c][l] := false;
    if core[c][l] = WAIT_FILL then
      core[c][l] := HOLD;
    elsif core[c][l] = DROP_FILL then
      -- the line was recalled while the fill was on its way: drop it, ask again
      core[c][l] := INVALID;
    else
      error "fill that the core does not expect";
    end;
  end;
end;

-- slice: the port takes the home node's oldest request
rule "request accepted"
  enabled & queue_count > 0 & !AnyReady() & LiveCount() < ENTRIES & FreeIndexes() > RESERVE
==>
var e: EntryIndex;
begin
  e := LiveCount();
  table[e].kind := queue[0].kind;
  table[e].core := queue[0].core;
  table[e].line := queue[0].line;
  table[e].state := WAITING;
  for i: QueueIndex do
    if i < QUEUE - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE - 1];
  queue_count := queue_count - 1;
  CheckEntry(e, false);
end;

ruleset e: EntryIndex do
  rule "replay checked"
    enabled & table[e].state = READY
    & !exists i: EntryIndex do i < e & table[i].state = READY end
  ==>
  begin
    table[e].state := WAITING;
    CheckEntry(e, true);
  end;

  rule "lookup"
    enabled & table[e].state = QUEUED
  ==>
  begin
    LookupEntry(e);
  end;
end;

-- head: snoops leave in start order while a credit is held
rule "snoop sent"
  enabled & snoop_count > 0 & credits > 0
==>
var r: RecallIndex; placed: boolean;
begin
  r := snoop_queue[0];
  for i: RecallIndex do
    if i + 1 < snoop_count then
      snoop_queue[i] := snoop_queue[i + 1];
    end;
  end;
  undefine snoop_queue[snoop_count - 1];
  snoop_count := snoop_count - 1;
  credits := credits - 1;
  recall[r].sent := true;

  placed := false;
  for b: BufferIndex do
    if !placed & !buffer[b].valid then
      placed := true;
      buffer[b].valid := true;
      buffer[b].index := r;
      buffer[b].line := recall[r].line;
      buffer[b].targets := recall[r].pending;
      buffer[b].stale := false;
    end;
  end;
  if !placed then
    error "snoop sent into a full mesh stop buffer";
  end;
end;

-- mesh stop: one target a step, a credit back when the buffer is free
ruleset b: BufferIndex; c: Core do
  rule "snoop delivered"
    buffer[b].valid & buffer[b].targets[c]
  ==>
  var l: Line; r: RecallIndex; any: boolean;
  begin
    l := buffer[b].line;
    r := buffer[b].index;
    switch core[c][l]
    case HOLD:
      core[c][l] := INVALID;
    case WAIT_FILL:
      if FIX_FILL_RULE then
        core[c][l] := DROP_FILL;
      end;
    else
    end;
    if buffer[b].stale then
      stale_ack[c][r] := true;
    else
      assert !ack[c][r] "two acknowledges from one core for one recall";
      ack[c][r] := true;
    end;

    buffer[b].targets[c] := false;
    any := false;
    for x: Core do
      if buffer[b].targets[x] then
        any := true;
      end;
    end;
    if !any then
      ClearBuffer(buffer[b]);
      credit_return := credit_return + 1;
    end;
  end;
end;

rule "credit returned"
  credit_return > 0
==>
begin
  credit_return := credit_return - 1;
  if enabled | !FIX_IGNORE_INIT then
    -- never above SNOOP_CREDITS
    if credits < CREDITS then
      credits := credits + 1;
    end;
  end;
end;

-- acknowledges, in any order
ruleset c: Core; r: RecallIndex; stale: boolean do
  rule "acknowledge arrives"
    (stale & stale_ack[c][r]) | (!stale & ack[c][r])
  ==>
  var taken: boolean; any: boolean;
  begin
    if stale then
      stale_ack[c][r] := false;
    else
      ack[c][r] := false;
    end;
    taken := false;
    if enabled | !FIX_IGNORE_INIT then
      if recall[r].active then
        if recall[r].sent & recall[r].pending[c] then
          taken := true;
        end;
      end;
    end;
    if taken then
      if stale then
        error "an acknowledge from before the reset was taken by a reused recall";
      end;
      recall[r].pending[c] := false;
      any := false;
      for x: Core do
        if recall[r].pending[x] then
          any := true;
        end;
      end;
      if !any then
        Complete(r);
      end;
    elsif !stale then
      error "acknowledge that no recall expects";
    end;
  end;
end;

-- main reset, then the sweep and ENABLE; the credit count is loaded at ENABLE
rule "main reset"
  true
==>
begin
  MainReset();
end;

-- the stale-drain fix: acknowledges and credits in flight at the reset
-- arrive before INIT_DONE, which is about 262 cycles later
rule "enable"
  !enabled
  & (!FIX_STALE_DRAIN
     | (credit_return = 0
        & forall c: Core do forall r: RecallIndex do !stale_ack[c][r] end end))
==>
begin
  enabled := true;
  credits := CREDITS;
end;

-- ownership: a core holds a line only while it is a recorded sharer or a
-- target of a recall of that line whose acknowledge has not been taken
invariant "ownership"
  forall c: Core do forall l: Line do
    core[c][l] = HOLD ->
      ((exists w: Way do rows[w].valid & rows[w].line = l & rows[w].sharers[c] end)
       | (exists r: RecallIndex do recall[r].active & recall[r].line = l & recall[r].pending[c] end))
  end end;

invariant "valid ways have sharers"
  forall w: Way do
    rows[w].valid -> exists c: Core do rows[w].sharers[c] end
  end;

invariant "one recall per line"
  forall x: RecallIndex do forall y: RecallIndex do
    (x != y & recall[x].active & recall[y].active) -> recall[x].line != recall[y].line
  end end;

invariant "no stuck table"
  (exists e: EntryIndex do table[e].state != FREE end)
  -> (exists e: EntryIndex do table[e].state != FREE & table[e].state != WAITING end)
     | (exists r: RecallIndex do recall[r].active end)
     | !enabled;

-- deadlock freedom: from every state all requests can be answered and filled
liveness "every request is answered"
  enabled & queue_count = 0
  & (forall e: EntryIndex do table[e].state = FREE end)
  & (forall c: Core do forall l: Line do core[c][l] != WAIT_FILL & core[c][l] != DROP_FILL end end);
