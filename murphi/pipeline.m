-- t1 to t3 of the texture path in one set, one clk rule firing per cycle

const
  WAYS: 2;
  ENTRIES: 2;
  SLOTS: 3;
  LINES: 3;

  -- set false to see the matching fault
  PORT_B_EXCLUDES_PORT_A: true;
  MASK_AND_ON_ENTRY: true;
  REPLAY_IN_IDLE_DATA_CYCLE: true;
  HIT_WAYS_EXCLUDED: true;
  REUSED_MISS_WAYS_EXCLUDED: true;
  HELD_TAGS_UPDATED: true;

type
  Line: scalarset(LINES);
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..SLOTS-1;
  Port: 0..1;
  Index: 0..1;
  Count: 1..2;

  Source: enum { PORT_A, PORT_B, REUSED };
  Result: enum { HIT, MISS };
  DataStage: enum { FREE_RUN, FILL_ROW, AGED_REPLAY };

  -- one tag macro word, every way of the set
  Word: array [Way] of Line;

  Access: record
    line: Line;
    source: Source;
    result: Result;
    way: Way;
    entry: Entry;
  end;

  Pass: record
    valid: boolean;
    slot: Slot;
    count: Count;
    access: array [Index] of Access;
    held: array [Port] of Word;
  end;

  Deferred: record
    busy: boolean;
    count: Count;
    access: array [Index] of Access;
    waits: array [Entry] of boolean;
  end;

  MissEntry: record
    busy: boolean;
    line: Line;
    way: Way;
  end;

  PendingWrite: record
    valid: boolean;
    word: Word;
  end;

var
  ram: array [Port] of Word;
  pending: array [Port] of PendingWrite;
  valid: array [Way] of boolean;
  lru: Way;
  pins: array [Way] of 0..2 * SLOTS;
  -- t2 takes its pins from a lookup made a cycle ahead, so a replay's unpin
  -- reaches it a cycle late
  unpinned: array [Way] of boolean;
  content: array [Way] of Line;
  entry: array [Entry] of MissEntry;
  deferred: array [Slot] of Deferred;
  slot_busy: array [Slot] of boolean;
  data_used: array [Slot] of boolean;
  t1: Pass;
  t2: Pass;
  t3: Pass;

-- victim order for two ways, the pseudo-lru bit names the older way
function other(w: Way): Way;
begin
  return WAYS - 1 - w;
end;

function port_of(s: Source): Port;
begin
  if s = PORT_A then return 0; else return 1; end;
end;

procedure clear_pass(var p: Pass);
begin
  undefine p;
  p.valid := false;
end;

procedure clear_deferred(s: Slot);
begin
  undefine deferred[s];
  deferred[s].busy := false;
end;

function in_pass(p: Pass; l: Line): boolean;
begin
  if !p.valid then return false; end;
  for i: Index do
    if i < p.count then
      if p.access[i].line = l then return true; end;
    end;
  end;
  return false;
end;

-- the line-reuse filter compares t1 with the pass one cycle ahead
function source_at_t1(i: Index): Source;
begin
  if in_pass(t2, t1.access[i].line) then return REUSED; end;
  if i = 1 then
    if in_pass(t2, t1.access[0].line) then return PORT_A; end;
    return PORT_B;
  end;
  return PORT_A;
end;

function uses_port(p: Pass; q: Port): boolean;
begin
  for i: Index do
    if i < p.count then
      if p.access[i].source != REUSED then
        if port_of(p.access[i].source) = q then return true; end;
      end;
    end;
  end;
  return false;
end;

-- pending writes are compared until they reach the macro
function tags_seen(p: Pass; q: Port): Word;
begin
  if pending[q].valid then return pending[q].word; end;
  return p.held[q];
end;

function ready(s: Slot): boolean;
begin
  return deferred[s].busy & !exists e: Entry do deferred[s].waits[e] end;
end;

function any_ready(): boolean;
begin
  return exists s: Slot do ready(s) end;
end;

-- t2 lookup, ok is false when the pass has to wait
procedure look_up(var p: Pass; var ok: boolean; var allocated: array [Index] of boolean; var word: Word);
var
  tags: Word;
  found: boolean;
  excluded: array [Way] of boolean;
  taken: array [Entry] of boolean;
  victim_taken: boolean;
  chosen: Way;
begin
  ok := true;
  for e: Entry do taken[e] := false; end;
  undefine word;
  if uses_port(p, 0) then
    word := tags_seen(p, 0);
  end;

  -- hits, then miss entry matches
  for i: Index do
    allocated[i] := false;
    if i < p.count then
      if p.access[i].source != REUSED then
        undefine p.access[i].result;
        undefine p.access[i].way;
        undefine p.access[i].entry;
        tags := tags_seen(p, port_of(p.access[i].source));
        found := false;
        for w: Way do
          if !found & valid[w] & !isundefined(tags[w]) then
            if tags[w] = p.access[i].line then
              found := true;
              p.access[i].result := HIT;
              p.access[i].way := w;
            end;
          end;
        end;
        for e: Entry do
          if !found & entry[e].busy then
            if entry[e].line = p.access[i].line then
              found := true;
              p.access[i].result := MISS;
              p.access[i].way := entry[e].way;
              p.access[i].entry := e;
            end;
          end;
        end;
        allocated[i] := !found;
      end;
    end;
  end;

  -- allocation, port a first
  for port: Port do
    for i: Index do
      if allocated[i] & ok then
        if port_of(p.access[i].source) = port then
          for w: Way do
            excluded[w] := pins[w] > 0 | unpinned[w];
          end;
          for j: Index do
            if j != i & j < p.count then
              if p.access[j].source = REUSED then
                if HIT_WAYS_EXCLUDED & (p.access[j].result = HIT | REUSED_MISS_WAYS_EXCLUDED) then
                  excluded[p.access[j].way] := true;
                end;
              elsif port = 0 then
                if HIT_WAYS_EXCLUDED & !allocated[j] & p.access[j].result = HIT then
                  excluded[p.access[j].way] := true;
                end;
              else
                if PORT_B_EXCLUDES_PORT_A & (allocated[j] | p.access[j].result = HIT) then
                  excluded[p.access[j].way] := true;
                end;
              end;
            end;
          end;

          victim_taken := false;
          if !excluded[lru] then
            chosen := lru;
            victim_taken := true;
          elsif !excluded[other(lru)] then
            chosen := other(lru);
            victim_taken := true;
          end;

          found := false;
          for e: Entry do
            if !found & !entry[e].busy & !taken[e] then
              found := true;
              taken[e] := true;
              p.access[i].entry := e;
            end;
          end;

          if victim_taken & found then
            p.access[i].result := MISS;
            p.access[i].way := chosen;
            word[chosen] := p.access[i].line;
          else
            ok := false;
          end;
        end;
      end;
    end;
  end;
end;

-- a tag write carries the whole word, built from port a's view of the set
procedure commit(p: Pass; allocated: array [Index] of boolean; word: Word);
var
  any: boolean;
begin
  any := false;
  for i: Index do
    if i < p.count then
      if allocated[i] then
        any := true;
        valid[p.access[i].way] := false;
        entry[p.access[i].entry].busy := true;
        entry[p.access[i].entry].line := p.access[i].line;
        entry[p.access[i].entry].way := p.access[i].way;
      end;
      pins[p.access[i].way] := pins[p.access[i].way] + 1;
    end;
  end;
  if any then
    for q: Port do
      pending[q].valid := true;
      pending[q].word := word;
    end;
  end;

  for port: Port do
    for i: Index do
      if i < p.count then
        if p.access[i].source != REUSED then
          if port_of(p.access[i].source) = port then
            lru := other(p.access[i].way);
          end;
        end;
      end;
    end;
  end;
end;

-- bank read at t3 or on replay
procedure read_data(s: Slot; count: Count; access: array [Index] of Access);
begin
  for i: Index do
    if i < count then
      assert !isundefined(content[access[i].way]) "pass reads an empty way";
      assert content[access[i].way] = access[i].line "pass reads a line other than the one it looked up";
      pins[access[i].way] := pins[access[i].way] - 1;
    end;
  end;
  assert slot_busy[s] "quad returned twice";
  assert !data_used[s] "pass uses the data stage twice";
  data_used[s] := true;
end;

procedure return_quad(s: Slot);
begin
  slot_busy[s] := false;
  undefine data_used[s];
end;

-- one clock cycle with its chosen inputs
procedure cycle(incoming: Pass; fill: 0..ENTRIES; replay: Slot; stage: DataStage);
var
  filled: array [Entry] of boolean;
  waits: array [Entry] of boolean;
  t3_waits: boolean;
  t3_reads: boolean;
  t3_defers: boolean;
  t3_leaves: boolean;
  replays: boolean;
  lookup: Pass;
  ok: boolean;
  allocated: array [Index] of boolean;
  word: Word;
  t2_leaves: boolean;
  t1_leaves: boolean;
  reads: array [Port] of boolean;
  next: Pass;
  found: boolean;
  new_slot: Slot;
begin
  for e: Entry do
    filled[e] := fill != ENTRIES & e = fill;
  end;

  -- a fill may overwrite only a way that no pass holds for another line
  if fill != ENTRIES then
    if t3.valid then
      for i: Index do
        if i < t3.count then
          if t3.access[i].way = entry[fill].way then
            assert t3.access[i].line = entry[fill].line "fill overwrites a pinned line";
          end;
        end;
      end;
    end;
    for s: Slot do
      if deferred[s].busy then
        for i: Index do
          if i < deferred[s].count then
            if deferred[s].access[i].way = entry[fill].way then
              assert deferred[s].access[i].line = entry[fill].line "fill overwrites a pinned line";
            end;
          end;
        end;
      end;
    end;
  end;

  -- t3 read, deferral or hold
  t3_waits := false;
  t3_reads := false;
  t3_defers := false;
  if t3.valid then
    for e: Entry do
      waits[e] := false;
      for i: Index do
        if i < t3.count then
          if t3.access[i].result = MISS then
            if t3.access[i].entry = e then
              waits[e] := true;
            end;
          end;
        end;
      end;
      if MASK_AND_ON_ENTRY then
        waits[e] := waits[e] & entry[e].busy & !filled[e];
      end;
      t3_waits := t3_waits | waits[e];
    end;
    if t3_waits & REPLAY_IN_IDLE_DATA_CYCLE then
      t3_defers := true;
    elsif stage = FREE_RUN then
      t3_reads := true;
      t3_defers := t3_waits;
    end;
  end;
  t3_leaves := !t3.valid | t3_reads | t3_defers;
  replays := ready(replay) & stage != FILL_ROW & (stage = AGED_REPLAY | !t3_reads);

  -- t2 lookups on both ports
  lookup := t2;
  ok := false;
  if t2.valid then
    look_up(lookup, ok, allocated, word);
  end;
  t2_leaves := t2.valid & ok & t3_leaves;
  t1_leaves := t1.valid & (!t2.valid | t2_leaves);

  -- t1 reads the tag macros, an idle port takes its pending write
  next := t1;
  for i: Index do
    if t1.valid & i < t1.count then
      next.access[i].source := source_at_t1(i);
    end;
  end;
  for q: Port do
    reads[q] := t1.valid & uses_port(next, q);
    if t1_leaves & reads[q] then
      next.held[q] := ram[q];
    end;
  end;
  for q: Port do
    if !reads[q] & pending[q].valid then
      ram[q] := pending[q].word;
      if HELD_TAGS_UPDATED & t2.valid & !t2_leaves then
        if uses_port(t2, q) then
          lookup.held[q] := pending[q].word;
        end;
      end;
      undefine pending[q];
      pending[q].valid := false;
    end;
  end;

  -- fill completion
  if fill != ENTRIES then
    content[entry[fill].way] := entry[fill].line;
    valid[entry[fill].way] := true;
    for s: Slot do
      if deferred[s].busy then
        deferred[s].waits[fill] := false;
      end;
    end;
    undefine entry[fill];
    entry[fill].busy := false;
  end;

  -- data stage
  for w: Way do
    unpinned[w] := false;
  end;
  if t3_reads & !t3_defers then
    read_data(t3.slot, t3.count, t3.access);
    return_quad(t3.slot);
  end;

  -- without the idle-cycle rule a deferred pass also reads the banks on entry
  if t3_reads & t3_defers then
    data_used[t3.slot] := true;
  end;
  if replays then
    for i: Index do
      if i < deferred[replay].count then
        unpinned[deferred[replay].access[i].way] := true;
      end;
    end;
    read_data(replay, deferred[replay].count, deferred[replay].access);
    return_quad(replay);
    clear_deferred(replay);
  end;
  if t3_defers then
    deferred[t3.slot].busy := true;
    deferred[t3.slot].count := t3.count;
    deferred[t3.slot].access := t3.access;
    deferred[t3.slot].waits := waits;
  end;

  -- pipeline moves
  if t3_leaves then
    clear_pass(t3);
  end;
  if t2_leaves then
    commit(lookup, allocated, word);
    t3 := lookup;
    undefine t3.held;
    for i: Index do
      undefine t3.access[i].source;
    end;
    clear_pass(t2);
  elsif t2.valid then
    t2.held := lookup.held;
  end;
  if t1_leaves then
    for i: Index do
      if i < t1.count then
        if next.access[i].source = REUSED then
          for j: Index do
            if j < lookup.count then
              if lookup.access[j].line = next.access[i].line then
                next.access[i].result := lookup.access[j].result;
                next.access[i].way := lookup.access[j].way;
                if lookup.access[j].result = MISS then
                  next.access[i].entry := lookup.access[j].entry;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
    t2 := next;
    clear_pass(t1);
  end;

  -- a new pass takes a free slot at t1
  if incoming.valid & !t1.valid then
    found := false;
    for s: Slot do
      if !found & !slot_busy[s] then
        found := true;
        new_slot := s;
      end;
    end;
    if found then
      slot_busy[new_slot] := true;
      data_used[new_slot] := false;
      t1 := incoming;
      t1.slot := new_slot;
    end;
  end;
end;

function inputs_allowed(fill: 0..ENTRIES; replay: Slot; stage: DataStage): boolean;
begin
  return (fill = ENTRIES | entry[fill].busy)
    & (ready(replay) | (replay = 0 & !any_ready()))
    & (stage != FILL_ROW | t3.valid | any_ready())
    & (stage != AGED_REPLAY | (t3.valid & any_ready()));
end;

function holds(count: Count; access: array [Index] of Access; w: Way): 0..2;
var
  n: 0..2;
begin
  n := 0;
  for i: Index do
    if i < count then
      if access[i].way = w then n := n + 1; end;
    end;
  end;
  return n;
end;

function holders(w: Way): 0..2 * SLOTS;
var
  n: 0..2 * SLOTS;
begin
  n := 0;
  if t3.valid then n := n + holds(t3.count, t3.access, w); end;
  for s: Slot do
    if deferred[s].busy then n := n + holds(deferred[s].count, deferred[s].access, w); end;
  end;
  return n;
end;

function stages_holding(s: Slot): 0..4;
var
  n: 0..4;
begin
  n := 0;
  if t1.valid then if t1.slot = s then n := n + 1; end; end;
  if t2.valid then if t2.slot = s then n := n + 1; end; end;
  if t3.valid then if t3.slot = s then n := n + 1; end; end;
  if deferred[s].busy then n := n + 1; end;
  return n;
end;

startstate
  for q: Port do
    undefine ram[q];
    undefine pending[q];
    pending[q].valid := false;
  end;
  for w: Way do
    valid[w] := false;
    pins[w] := 0;
    unpinned[w] := false;
    undefine content[w];
  end;
  lru := 0;
  for e: Entry do
    undefine entry[e];
    entry[e].busy := false;
  end;
  for s: Slot do
    clear_deferred(s);
    slot_busy[s] := false;
    undefine data_used[s];
  end;
  clear_pass(t1);
  clear_pass(t2);
  clear_pass(t3);
end;

ruleset fill: 0..ENTRIES; replay: Slot; stage: DataStage do
  rule "clk, no new pass"
    inputs_allowed(fill, replay, stage)
  ==>
  var
    incoming: Pass;
  begin
    clear_pass(incoming);
    cycle(incoming, fill, replay, stage);
  end;

  ruleset first: Line do
    rule "clk, new pass of one line"
      inputs_allowed(fill, replay, stage)
    ==>
    var
      incoming: Pass;
    begin
      clear_pass(incoming);
      incoming.valid := true;
      incoming.count := 1;
      incoming.access[0].line := first;
      cycle(incoming, fill, replay, stage);
    end;

    ruleset second: Line do
      rule "clk, new pass of two lines"
        first != second & inputs_allowed(fill, replay, stage)
      ==>
      var
        incoming: Pass;
      begin
        clear_pass(incoming);
        incoming.valid := true;
        incoming.count := 2;
        incoming.access[0].line := first;
        incoming.access[1].line := second;
        cycle(incoming, fill, replay, stage);
      end;
    end;
  end;
end;

-- checks

invariant "pin counts match the passes that hold each way"
  forall w: Way do pins[w] = holders(w) end;

invariant "every wait bit names a busy miss entry"
  forall s: Slot do forall e: Entry do
    (deferred[s].busy & deferred[s].waits[e]) -> entry[e].busy
  end end;

invariant "no line is held in two ways"
  forall e: Entry do forall w: Way do
    (entry[e].busy & valid[w] & w != entry[e].way) ->
      (isundefined(content[w]) | content[w] != entry[e].line)
  end end;

invariant "every busy slot is held by exactly one stage"
  forall s: Slot do
    slot_busy[s] = (stages_holding(s) = 1) & stages_holding(s) <= 1
  end;
