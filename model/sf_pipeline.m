-- Cunene-SF foot and bank pipeline, one rule firing per clock cycle
--
-- Each firing of "cycle" is one rising edge of clk. The state before it is
-- the registers of the cycle, the ruleset parameters are the inputs, and the
-- state after it is the registers at the edge. We model one bank with two
-- sets of one way, the malformed queue as the second issue queue, and a head
-- whose snoop leaves one cycle after its recall starts. The last acknowledge
-- of a recall is one input event at any later cycle, which also covers every
-- wait for a snoop credit.

const
  CORES: 2;
  LINES: 3;
  SETS: 2;
  WAYS: 1;
  ENTRIES: 3;
  RECALLS: 2;
  RESERVE: 0;
  INJECTIONS: 1;
  STALL_BOUND: 7;

  -- fixes of the design review and rules of the plan; false switches one off
  FIX_GAP_THREE: true;
  FIX_GAP_ONE: true;
  FIX_PREDECESSOR: true;
  FIX_SAME_CYCLE: true;
  FIX_RETURN_VICTIM: true;
  FIX_SET_IN_FLIGHT: true;
  FIX_PARITY_RETURN: true;

  ACK_CHOICES: RECALLS;

type
  Core: scalarset(CORES);
  Line: 0..LINES-1;
  SetIndex: 0..SETS-1;
  Way: 0..WAYS-1;
  EntryIndex: 0..ENTRIES-1;
  EntryCount: 0..ENTRIES;
  RecallIndex: 0..RECALLS-1;
  RecallCount: 0..RECALLS;
  Age: 0..ENTRIES-1;
  Stage: 0..5;
  AckChoice: 0..ACK_CHOICES;

  Kind: enum { READ, EVICT, MALFORMED };
  Offer: enum { NOTHING, OFFER_READ, OFFER_EVICT, OFFER_MALFORMED };
  EntryState: enum { FREE, WAITING, READY, QUEUED, FLIGHT, RETURNED };
  PredKind: enum { PRED_ENTRY, PRED_RECALL };
  Outcome: enum { PASS, WAIT, WAKE_NOW, NO_INDEX };
  Hold: enum { IDLE, HOLDING, READING, EVICTING };
  Sharers: array [Core] of boolean;

  WayState: record
    valid: boolean;
    line: Line;
    sharers: Sharers;
    bad: boolean;
  end;

  -- stage 0 is the issue register, 1 B0, 2 B1 (row read), 3 B2, 4 B3,
  -- 5 the foot return register (B4 row write at the edge that loads it)
  Entry: record
    state: EntryState;
    kind: Kind;
    line: Line;
    core: Core;
    age: Age;
    pred_kind: PredKind;
    pred_entry: EntryIndex;
    pred_recall: RecallIndex;
    index: RecallIndex;
    stage: Stage;
    has_result: boolean;
    write: boolean;
    write_way: Way;
    write_value: WayState;
    victim: boolean;
    victim_line: Line;
    victim_targets: Sharers;
  end;

  Check: record
    valid: boolean;
    replay: boolean;
    entry: EntryIndex;
    outcome: Outcome;
    pred_kind: PredKind;
    pred_entry: EntryIndex;
    pred_recall: RecallIndex;
    index: RecallIndex;
  end;

  Issue: record
    valid: boolean;
    entry: EntryIndex;
  end;

  State: record
    port_valid: boolean;
    port_kind: Kind;
    port_line: Line;
    port_core: Core;
    table: array [EntryIndex] of Entry;
    rows: array [SetIndex] of array [Way] of WayState;
    cam_valid: array [RecallIndex] of boolean;
    cam_line: array [RecallIndex] of Line;
    recall_active: array [RecallIndex] of boolean;
    recall_sent: array [RecallIndex] of boolean;
    recall_pending: array [RecallIndex] of Sharers;
    cp_valid: boolean;
    cp_index: RecallIndex;
    holding: array [Core] of array [Line] of Hold;
    injections: 0..INJECTIONS;
    ready: boolean;
    read_now: boolean;
    stall: 0..STALL_BOUND;
  end;

var
  st: State;

-- address map: lines 0 to LINES-2 share set 0, the last line is set 1
function SetOf(l: Line): SetIndex;
begin
  if l = LINES - 1 then
    return 1;
  end;
  return 0;
end;

function Live(var s: State; e: EntryIndex): boolean;
begin
  return s.table[e].state != FREE;
end;

function Lookup(var s: State; e: EntryIndex): boolean;
begin
  return s.table[e].state != FREE & s.table[e].kind != MALFORMED;
end;

function HoldsIndex(var s: State; e: EntryIndex): boolean;
begin
  return Lookup(s, e)
       & (s.table[e].state = QUEUED | s.table[e].state = FLIGHT | s.table[e].state = RETURNED);
end;

function IndexFree(var s: State; r: RecallIndex): boolean;
begin
  if s.cam_valid[r] then
    return false;
  end;
  for e: EntryIndex do
    if HoldsIndex(s, e) & s.table[e].index = r then
      return false;
    end;
  end;
  return true;
end;

function FreeIndexes(var s: State): RecallCount;
var n: RecallCount;
begin
  n := 0;
  for r: RecallIndex do
    if IndexFree(s, r) then
      n := n + 1;
    end;
  end;
  return n;
end;

function FreeEntries(var s: State): EntryCount;
var n: EntryCount;
begin
  n := 0;
  for e: EntryIndex do
    if !Live(s, e) then
      n := n + 1;
    end;
  end;
  return n;
end;

function LiveEntries(var s: State): EntryCount;
begin
  return ENTRIES - FreeEntries(s);
end;

function Returning(var s: State; e: EntryIndex): boolean;
begin
  return s.table[e].state = RETURNED & s.table[e].has_result;
end;

-- compare rules of the check
function LineCompared(st_e: EntryState; replay: boolean): boolean;
begin
  if replay & FIX_PREDECESSOR then
    return st_e = QUEUED | st_e = FLIGHT;
  end;
  return st_e != FREE;
end;

-- a return without a result (parity) becomes waiting at the next edge, so
-- its set stays covered in the return cycle (a decision of the model)
function SetCompared(x: Entry; replay: boolean): boolean;
var st_e: EntryState;
begin
  st_e := x.state;
  if st_e = FLIGHT then
    return FIX_SET_IN_FLIGHT;
  end;
  if st_e = RETURNED then
    return FIX_PARITY_RETURN & !x.has_result;
  end;
  if replay & FIX_PREDECESSOR then
    return st_e = QUEUED;
  end;
  return st_e = WAITING | st_e = READY | st_e = QUEUED;
end;

-- the request at the check in this cycle and what the check decides
function CheckNow(var s: State): Check;
var
  c: Check;
  found: boolean;
  best: Age;
  l: Line;
  self_age: Age;
  matched: boolean;
  older: boolean;
  younger: boolean;
  youngest: EntryIndex;
  recall_found: boolean;
  recall: RecallIndex;
  waking: boolean;
begin
  c.valid := false;
  c.replay := false;
  undefine c.entry;
  undefine c.outcome;
  undefine c.pred_kind;
  undefine c.pred_entry;
  undefine c.pred_recall;
  undefine c.index;

  -- replay-ready entries first, oldest first
  found := false;
  for e: EntryIndex do
    if s.table[e].state = READY then
      if !found then
        found := true;
        best := s.table[e].age;
        c.entry := e;
      elsif s.table[e].age < best then
        best := s.table[e].age;
        c.entry := e;
      end;
    end;
  end;

  if found then
    c.valid := true;
    c.replay := true;
    l := s.table[c.entry].line;
    self_age := s.table[c.entry].age;
  elsif s.port_valid then
    c.valid := true;
    if s.port_kind = MALFORMED then
      c.outcome := PASS;
      return c;
    end;
    l := s.port_line;
  else
    return c;
  end;

  -- entry compares
  older := false;
  younger := false;
  waking := false;
  for e: EntryIndex do
    if Lookup(s, e) & !(c.replay & c.entry = e) then
      matched := false;
      if s.table[e].line = l & LineCompared(s.table[e].state, c.replay) then
        matched := true;
      end;
      if SetOf(s.table[e].line) = SetOf(l) & SetCompared(s.table[e], c.replay) then
        matched := true;
      end;
      if matched then
        if Returning(s, e) then
          waking := true;
        end;
        if c.replay & s.table[e].age > self_age then
          younger := true;
        elsif !older then
          older := true;
          youngest := e;
        elsif s.table[e].age > s.table[youngest].age then
          youngest := e;
        end;
      end;
    end;
  end;

  -- CAM and the victim in the return register
  recall_found := false;
  for r: RecallIndex do
    if s.cam_valid[r] & s.cam_line[r] = l then
      assert !recall_found "two recalls of one line";
      recall_found := true;
      recall := r;
    end;
  end;
  if FIX_RETURN_VICTIM then
    for e: EntryIndex do
      if s.table[e].state = RETURNED & s.table[e].victim & s.table[e].victim_line = l then
        assert !recall_found "two recalls of one line";
        recall_found := true;
        recall := s.table[e].index;
      end;
    end;
  end;
  if recall_found & s.cp_valid & s.cp_index = recall then
    waking := true;
  end;

  if !FIX_PREDECESSOR then
    -- without predecessors: wait on whatever matched
    if older | younger | recall_found then
      if waking & FIX_SAME_CYCLE then
        c.outcome := WAKE_NOW;
      else
        c.outcome := WAIT;
      end;
      return c;
    end;
  elsif older then
    c.pred_kind := PRED_ENTRY;
    c.pred_entry := youngest;
    if Returning(s, youngest) & FIX_SAME_CYCLE then
      c.outcome := WAKE_NOW;
    else
      c.outcome := WAIT;
    end;
    return c;
  elsif recall_found then
    c.pred_kind := PRED_RECALL;
    c.pred_recall := recall;
    if s.cp_valid & s.cp_index = recall & FIX_SAME_CYCLE then
      c.outcome := WAKE_NOW;
    else
      c.outcome := WAIT;
    end;
    return c;
  elsif younger then
    error "replay matched only younger entries";
  end;

  -- passes: take the lowest free recall index
  if !c.replay then
    assert FreeIndexes(s) > RESERVE "new request checked without a recall index above the reserve";
  end;
  for r: RecallIndex do
    if isundefined(c.index) & IndexFree(s, r) then
      c.index := r;
    end;
  end;
  if isundefined(c.index) then
    c.outcome := NO_INDEX;
  else
    c.outcome := PASS;
  end;
  return c;
end;

-- a waiting entry becomes replay-ready at the next edge
function Woken(var s: State; e: EntryIndex): boolean;
begin
  if s.table[e].state != WAITING then
    return false;
  end;
  if !isundefined(s.table[e].pred_kind) then
    if s.table[e].pred_kind = PRED_ENTRY then
      return Returning(s, s.table[e].pred_entry);
    end;
    return s.cp_valid & s.cp_index = s.table[e].pred_recall;
  end;
  for x: EntryIndex do
    if Returning(s, x) & s.table[x].kind != MALFORMED
       & SetOf(s.table[x].line) = SetOf(s.table[e].line) then
      return true;
    end;
  end;
  return s.cp_valid & s.cam_line[s.cp_index] = s.table[e].line;
end;

-- a bank that took a lookup one or three cycles earlier is not eligible
function BankEligible(var s: State): boolean;
begin
  for e: EntryIndex do
    if Lookup(s, e) & s.table[e].state = FLIGHT then
      if s.table[e].stage = 0 & FIX_GAP_ONE then
        return false;
      end;
      if s.table[e].stage = 2 & FIX_GAP_THREE then
        return false;
      end;
    end;
  end;
  return true;
end;

function IssuePick(var s: State): Issue;
var i: Issue; eligible: boolean;
begin
  i.valid := false;
  undefine i.entry;
  eligible := BankEligible(s);
  for e: EntryIndex do
    if s.table[e].state = QUEUED & (s.table[e].kind = MALFORMED | eligible) then
      if !i.valid then
        i.valid := true;
        i.entry := e;
      elsif s.table[e].age < s.table[i.entry].age then
        i.entry := e;
      end;
    end;
  end;
  return i;
end;

-- req_ready, from the registers of this cycle: the port register is free at
-- the edge, no replay takes the check in the next cycle, and an entry and
-- more than RESERVE recall indexes are free at the edge
function ReqReady(var s: State): boolean;
var c: Check; entries: 0..ENTRIES+1; indexes: 0..RECALLS+2;
begin
  c := CheckNow(s);
  if s.port_valid & c.replay then
    return false;
  end;

  for e: EntryIndex do
    if s.table[e].state = READY & !(c.replay & c.entry = e) then
      return false;
    end;
    if Woken(s, e) then
      return false;
    end;
  end;
  if c.valid & (c.outcome = WAKE_NOW | c.outcome = NO_INDEX) then
    return false;
  end;

  entries := FreeEntries(s);
  indexes := FreeIndexes(s);
  if s.port_valid then
    entries := entries - 1;
  end;
  if c.valid & c.outcome = PASS & !isundefined(c.index) then
    indexes := indexes - 1;
  end;
  for e: EntryIndex do
    if Returning(s, e) then
      entries := entries + 1;
      if s.table[e].kind != MALFORMED & !s.table[e].victim then
        indexes := indexes + 1;
      end;
    end;
  end;
  if s.cp_valid then
    indexes := indexes + 1;
  end;
  return entries >= 1 & indexes > RESERVE;
end;

function ReadThisCycle(var s: State): boolean;
begin
  return exists e: EntryIndex do
    Lookup(s, e) & s.table[e].state = FLIGHT & s.table[e].stage = 1
  end;
end;

procedure ClearOutcome(var x: Entry);
begin
  undefine x.has_result;
  undefine x.write;
  undefine x.write_way;
  undefine x.write_value;
  undefine x.victim;
  undefine x.victim_line;
  undefine x.victim_targets;
end;

procedure ClearEntry(var x: Entry);
begin
  x.state := FREE;
  undefine x.kind;
  undefine x.line;
  undefine x.core;
  undefine x.age;
  undefine x.pred_kind;
  undefine x.pred_entry;
  undefine x.pred_recall;
  undefine x.index;
  undefine x.stage;
  ClearOutcome(x);
end;

procedure ClearWay(var w: WayState);
begin
  w.valid := false;
  undefine w.line;
  undefine w.sharers;
  w.bad := false;
end;

-- row read at B1: hit, first invalid way or fewest sharers, bad way first
procedure BankRead(var x: Entry; var o: State; e: EntryIndex; inject: boolean);
var
  row: array [Way] of WayState;
  set: SetIndex;
  hit: boolean;
  hit_way: Way;
  bad: boolean;
  bad_way: Way;
  free: boolean;
  free_way: Way;
  fewest: Way;
  count: 0..CORES;
  best_count: 0..CORES;
  any: boolean;
begin
  set := SetOf(x.line);
  row := o.rows[set];

  -- data hazards at the macro
  for y: EntryIndex do
    if y != e & Lookup(o, y) & o.table[y].state = FLIGHT & SetOf(o.table[y].line) = set
       & o.table[y].stage >= 2 then
      error "read of a set whose write is pending";
    end;
    if Lookup(o, y) & o.table[y].state = FLIGHT & o.table[y].stage = 4 & o.table[y].write then
      error "read and write of one macro in one cycle";
    end;
  end;

  -- order and recalls of the line
  for y: EntryIndex do
    if y != e & Lookup(o, y) & o.table[y].line = x.line & o.table[y].age < x.age then
      error "lookups to one line out of acceptance order";
    end;
    if o.table[y].state = RETURNED & o.table[y].victim & o.table[y].victim_line = x.line then
      error "lookup of a line under recall";
    end;
  end;
  for r: RecallIndex do
    if o.cam_valid[r] & o.cam_line[r] = x.line then
      error "lookup of a line under recall";
    end;
  end;

  hit := false;
  bad := false;
  free := false;
  for w: Way do
    if row[w].bad & !bad then
      bad := true;
      bad_way := w;
    end;
    if row[w].valid & !row[w].bad & row[w].line = x.line then
      hit := true;
      hit_way := w;
    end;
    if !row[w].valid & !free then
      free := true;
      free_way := w;
    end;
  end;

  x.has_result := true;
  x.write := false;
  x.victim := false;

  if bad then
    -- state or sharer parity: recall from every core, replay after it
    x.has_result := false;
    x.write := true;
    x.write_way := bad_way;
    ClearWay(x.write_value);
    x.victim := true;
    x.victim_line := row[bad_way].line;
    for c: Core do
      x.victim_targets[c] := true;
    end;
  elsif hit then
    x.write_way := hit_way;
    x.write_value := row[hit_way];
    if x.kind = READ then
      x.write := true;
      x.write_value.sharers[x.core] := true;
    else
      x.write := true;
      x.write_value.sharers[x.core] := false;
      any := false;
      for c: Core do
        if x.write_value.sharers[c] then
          any := true;
        end;
      end;
      if !any then
        ClearWay(x.write_value);
      end;
    end;
    if inject & x.write_value.valid then
      x.write_value.bad := true;
    end;
  elsif x.kind = READ then
    x.write := true;
    if free then
      x.write_way := free_way;
    else
      -- fewest sharers, lowest way on a tie
      for w: Way do
        count := 0;
        for c: Core do
          if row[w].sharers[c] then
            count := count + 1;
          end;
        end;
        if w = 0 then
          best_count := count;
          fewest := w;
        elsif count < best_count then
          best_count := count;
          fewest := w;
        end;
      end;
      x.write_way := fewest;
      x.victim := true;
      x.victim_line := row[fewest].line;
      x.victim_targets := row[fewest].sharers;
    end;
    x.write_value.valid := true;
    x.write_value.line := x.line;
    for c: Core do
      x.write_value.sharers[c] := (c = x.core);
    end;
    x.write_value.bad := inject;
  end;

  if !x.write then
    undefine x.write_way;
    undefine x.write_value;
  end;
  if !x.victim then
    undefine x.victim_line;
    undefine x.victim_targets;
  end;
end;

function Progress(var s: State): boolean;
begin
  if forall e: EntryIndex do s.table[e].state = FREE end then
    return true;
  end;
  if s.cp_valid then
    return true;
  end;
  for r: RecallIndex do
    if s.cam_valid[r] then
      return true;
    end;
  end;
  for e: EntryIndex do
    if s.table[e].state = RETURNED then
      if s.table[e].has_result | s.table[e].victim then
        return true;
      end;
    end;
  end;
  return false;
end;

-- keep the table in age order, oldest in entry 0, so that states that differ
-- only in which free entry a request took are one state
procedure Compact();
var
  old: array [EntryIndex] of Entry;
  slot_of: array [EntryIndex] of EntryIndex;
  n: EntryCount;
begin
  old := st.table;
  n := 0;
  for age: Age do
    for e: EntryIndex do
      if old[e].state != FREE & old[e].age = age then
        slot_of[e] := n;
        st.table[n] := old[e];
        n := n + 1;
      end;
    end;
  end;
  for e: EntryIndex do
    if e >= n then
      ClearEntry(st.table[e]);
    end;
  end;
  for e: EntryIndex do
    if st.table[e].state = WAITING & !isundefined(st.table[e].pred_entry) then
      if old[st.table[e].pred_entry].state = FREE then
        error "lost wake-up: the predecessor was answered and freed while its waiter waits";
      end;
      st.table[e].pred_entry := slot_of[st.table[e].pred_entry];
    end;
  end;
end;

procedure Cycle(q: Offer; ql: Line; qc: Core; a: AckChoice; inject: boolean);
var
  o: State;
  chk: Check;
  pick: Issue;
  freed: array [EntryIndex] of boolean;
  r: RecallIndex;
  c: Core;
  l: Line;
  slot: EntryIndex;
  found: boolean;
begin
  o := st;
  chk := CheckNow(o);
  pick := IssuePick(o);
  for e: EntryIndex do
    freed[e] := false;
  end;

  -- bank read at B1, stage advance, B4 write
  for e: EntryIndex do
    if o.table[e].state = FLIGHT then
      if o.table[e].stage = 1 & o.table[e].kind != MALFORMED then
        BankRead(st.table[e], o, e, inject);
        if inject then
          st.injections := st.injections - 1;
        end;
      end;
      if o.table[e].stage = 4 then
        if o.table[e].kind != MALFORMED & o.table[e].write then
          st.rows[SetOf(o.table[e].line)][o.table[e].write_way] := o.table[e].write_value;
        end;
        undefine st.table[e].write;
        undefine st.table[e].write_way;
        undefine st.table[e].write_value;
        st.table[e].stage := 5;
        st.table[e].state := RETURNED;
      else
        st.table[e].stage := o.table[e].stage + 1;
      end;
    end;
  end;

  -- return register: result, CAM entry and recall, or parity replay
  for e: EntryIndex do
    if o.table[e].state = RETURNED then
      if o.table[e].has_result then
        for y: EntryIndex do
          if y != e & Lookup(o, y) & o.table[e].kind != MALFORMED
             & o.table[y].line = o.table[e].line & o.table[y].age < o.table[e].age then
            error "results to one line out of acceptance order";
          end;
        end;
        if o.table[e].kind = READ then
          assert o.holding[o.table[e].core][o.table[e].line] = READING "result for a core that did not ask";
          st.holding[o.table[e].core][o.table[e].line] := HOLDING;
        elsif o.table[e].kind = EVICT then
          st.holding[o.table[e].core][o.table[e].line] := IDLE;
        end;
        freed[e] := true;
      else
        st.table[e].state := WAITING;
        st.table[e].pred_kind := PRED_RECALL;
        st.table[e].pred_recall := o.table[e].index;
        undefine st.table[e].pred_entry;
        undefine st.table[e].stage;
        undefine st.table[e].index;
      end;
      if o.table[e].kind != MALFORMED & o.table[e].victim then
        r := o.table[e].index;
        st.cam_valid[r] := true;
        st.cam_line[r] := o.table[e].victim_line;
        st.recall_active[r] := true;
        st.recall_sent[r] := false;
        st.recall_pending[r] := o.table[e].victim_targets;
      end;
      if !o.table[e].has_result then
        ClearOutcome(st.table[e]);
      end;
    end;
  end;

  -- wake-ups from returns with a result and from completions
  for e: EntryIndex do
    if Woken(o, e) then
      st.table[e].state := READY;
      undefine st.table[e].pred_kind;
      undefine st.table[e].pred_entry;
      undefine st.table[e].pred_recall;
    end;
  end;
  if o.cp_valid then
    st.cam_valid[o.cp_index] := false;
    undefine st.cam_line[o.cp_index];
  end;

  -- head: snoops leave one cycle after the recall starts
  for x: RecallIndex do
    if o.recall_active[x] & !o.recall_sent[x] then
      st.recall_sent[x] := true;
    end;
  end;

  -- the last acknowledge of a recall taken at this edge, completion on the
  -- next cycle; every target drops the line before it acknowledges
  st.cp_valid := false;
  undefine st.cp_index;
  if a != 0 then
    r := a - 1;
    for y: Core do
      if o.recall_pending[r][y] & o.holding[y][o.cam_line[r]] = HOLDING then
        st.holding[y][o.cam_line[r]] := IDLE;
      end;
    end;
    st.recall_active[r] := false;
    undefine st.recall_sent[r];
    undefine st.recall_pending[r];
    st.cp_valid := true;
    st.cp_index := r;
  end;

  -- free the answered entries and close up the ages
  for e: EntryIndex do
    if freed[e] then
      for y: EntryIndex do
        if Live(o, y) & !freed[y] & o.table[y].age > o.table[e].age then
          st.table[y].age := st.table[y].age - 1;
        end;
      end;
    end;
  end;
  for e: EntryIndex do
    if freed[e] then
      ClearEntry(st.table[e]);
    end;
  end;

  -- the check writes its entry
  if chk.valid then
    if chk.replay then
      slot := chk.entry;
    else
      found := false;
      for e: EntryIndex do
        if !found & !Live(o, e) then
          found := true;
          slot := e;
        end;
      end;
      assert found "port request checked with no free entry";
      st.table[slot].kind := o.port_kind;
      if o.port_kind != MALFORMED then
        st.table[slot].line := o.port_line;
        st.table[slot].core := o.port_core;
      end;
      st.table[slot].age := LiveEntries(st);
    end;
    undefine st.table[slot].pred_kind;
    undefine st.table[slot].pred_entry;
    undefine st.table[slot].pred_recall;
    switch chk.outcome
    case PASS:
      st.table[slot].state := QUEUED;
      if chk.replay then
        st.table[slot].index := chk.index;
      elsif o.port_kind != MALFORMED then
        st.table[slot].index := chk.index;
      else
        st.table[slot].has_result := true;
        st.table[slot].victim := false;
      end;
    case WAIT:
      st.table[slot].state := WAITING;
      if FIX_PREDECESSOR then
        st.table[slot].pred_kind := chk.pred_kind;
        if chk.pred_kind = PRED_ENTRY then
          st.table[slot].pred_entry := chk.pred_entry;
        else
          st.table[slot].pred_recall := chk.pred_recall;
        end;
      end;
    case WAKE_NOW:
      st.table[slot].state := READY;
    case NO_INDEX:
      st.table[slot].state := READY;
    end;
  end;

  -- the scheduler's issue
  if pick.valid then
    st.table[pick.entry].state := FLIGHT;
    st.table[pick.entry].stage := 0;
  end;

  -- the port register
  if q != NOTHING then
    st.port_valid := true;
    if q = OFFER_MALFORMED then
      st.port_kind := MALFORMED;
      undefine st.port_line;
      undefine st.port_core;
    else
      st.port_line := ql;
      st.port_core := qc;
      if q = OFFER_READ then
        st.port_kind := READ;
        st.holding[qc][ql] := READING;
      else
        st.port_kind := EVICT;
        st.holding[qc][ql] := EVICTING;
      end;
    end;
  elsif chk.valid & !chk.replay then
    st.port_valid := false;
    undefine st.port_kind;
    undefine st.port_line;
    undefine st.port_core;
  end;

  -- bounded progress: with no recall in progress, a result leaves at least
  -- every STALL_BOUND + 1 cycles whatever the cache pipeline offers; 7 is
  -- the gap of one uncontended lookup and is tight
  if Progress(o) then
    st.stall := 0;
  else
    if o.stall = STALL_BOUND then
      error "no result for STALL_BOUND cycles with no recall in progress";
    end;
    st.stall := o.stall + 1;
  end;

  if exists e: EntryIndex do freed[e] end then
    Compact();
  end;

  -- req_ready and the B1 read of the next cycle, from its registers
  st.ready := ReqReady(st);
  st.read_now := ReadThisCycle(st);
end;

-- one offer a cycle; the line and core of an empty or malformed offer are
-- not used, so only line 0 is taken for them
function RequestAllowed(var s: State; q: Offer; ql: Line; qc: Core): boolean;
begin
  if q = NOTHING then
    return true;
  end;
  if q = OFFER_MALFORMED then
    return s.ready;
  end;
  if !s.ready then
    return false;
  end;
  if q = OFFER_READ then
    return s.holding[qc][ql] = IDLE;
  end;
  return s.holding[qc][ql] = HOLDING;
end;

function AckAllowed(var s: State; a: AckChoice): boolean;
begin
  if a = 0 then
    return true;
  end;
  return s.recall_active[a - 1] & s.recall_sent[a - 1];
end;

startstate "reset"
begin
  st.port_valid := false;
  undefine st.port_kind;
  undefine st.port_line;
  undefine st.port_core;
  for e: EntryIndex do
    ClearEntry(st.table[e]);
  end;
  for s: SetIndex do
    for w: Way do
      ClearWay(st.rows[s][w]);
    end;
  end;
  for r: RecallIndex do
    st.cam_valid[r] := false;
    undefine st.cam_line[r];
    st.recall_active[r] := false;
    undefine st.recall_sent[r];
    undefine st.recall_pending[r];
  end;
  st.cp_valid := false;
  undefine st.cp_index;
  for c: Core do
    for l: Line do
      st.holding[c][l] := IDLE;
    end;
  end;
  st.injections := INJECTIONS;
  st.ready := true;
  st.read_now := false;
  st.stall := 0;
end;

ruleset q: Offer; ql: Line; qc: Core; a: AckChoice; inject: boolean do
  rule "cycle"
    ((q != NOTHING & q != OFFER_MALFORMED) | ql = 0)
    & (!inject | (st.injections > 0 & st.read_now))
    & AckAllowed(st, a) & RequestAllowed(st, q, ql, qc)
  ==>
  begin
    Cycle(q, ql, qc, a, inject);
  end;
end;

-- ownership: a core holds a line only while it is a recorded sharer or a
-- target of a recall of that line that has not been acknowledged
function Recorded(var s: State; c: Core; l: Line): boolean;
begin
  return exists w: Way do
    s.rows[SetOf(l)][w].valid & s.rows[SetOf(l)][w].line = l & s.rows[SetOf(l)][w].sharers[c]
  end;
end;

function RecallTarget(var s: State; c: Core; l: Line): boolean;
begin
  if exists r: RecallIndex do
       s.recall_active[r] & s.cam_line[r] = l & s.recall_pending[r][c]
     end then
    return true;
  end;
  return exists e: EntryIndex do
    s.table[e].state = RETURNED & s.table[e].kind != MALFORMED & s.table[e].victim
    & s.table[e].victim_line = l & s.table[e].victim_targets[c]
  end;
end;

invariant "ownership"
  forall c: Core do forall l: Line do
    st.holding[c][l] = HOLDING -> (Recorded(st, c, l) | RecallTarget(st, c, l))
  end end;

-- data: the foot never has two lookups to one bank and set in the bank
invariant "one lookup per set in the bank"
  forall x: EntryIndex do forall y: EntryIndex do
    (x != y & Lookup(st, x) & Lookup(st, y)
     & st.table[x].state = FLIGHT & st.table[y].state = FLIGHT)
    -> SetOf(st.table[x].line) != SetOf(st.table[y].line)
  end end;

-- wake-ups: every waiting entry waits on something that is still pending
invariant "predecessor pending"
  forall e: EntryIndex do
    (FIX_PREDECESSOR & st.table[e].state = WAITING) ->
      (st.table[e].pred_kind = PRED_ENTRY
         -> (Live(st, st.table[e].pred_entry)
             & st.table[st.table[e].pred_entry].age < st.table[e].age))
      & (st.table[e].pred_kind = PRED_RECALL -> st.cam_valid[st.table[e].pred_recall])
  end;

-- a valid way always has a sharer
invariant "valid ways have sharers"
  forall s: SetIndex do forall w: Way do
    st.rows[s][w].valid -> exists c: Core do st.rows[s][w].sharers[c] end
  end end;

-- deadlock: waiting entries with nothing left in motion can never wake
invariant "no stuck table"
  (exists e: EntryIndex do st.table[e].state != FREE end)
  -> (st.port_valid
      | st.cp_valid
      | (exists r: RecallIndex do st.cam_valid[r] end)
      | (exists e: EntryIndex do st.table[e].state != FREE & st.table[e].state != WAITING end));
