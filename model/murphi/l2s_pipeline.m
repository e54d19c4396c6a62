-- Gorget-L2S bank pipeline

const
  WAY_COUNT: 1;
  LINE_COUNT: 2;
  TABLE_DEPTH: 2;
  MERGE_COUNT: 1;
  SLOT_COUNT: 1;
  REPLAY_DEPTH: 2;
  RESPONSE_DEPTH: 2;
  MREQ_DEPTH: 4;
  HOME_DEPTH: 2;
  PROBE_COUNT: 1;
  DRAIN_LIMIT: 40;

type
  Way: 0..WAY_COUNT-1;
  Line: 0..LINE_COUNT-1;
  Value: 0..1;
  TableIndex: 0..TABLE_DEPTH-1;
  MergeIndex: 0..MERGE_COUNT-1;
  SlotIndex: 0..SLOT_COUNT-1;
  ReplayIndex: 0..REPLAY_DEPTH-1;
  MoesiState: enum {I, S, E, O, M};
  OpKind: enum {Read, Write, Fill, Probe, EvictRead};
  Opcode: enum {ReadShared, ReadUnique, Upgrade, WriteBack, CleanEvict};
  Outcome: enum {Answer, Park, Allocate, Miss, Drop};

  SetWord: record
    tag: array[Way] of Line;
    state: array[Way] of MoesiState;
    lru: Way;
  end;

  Operation: record
    valid: boolean;
    kind: OpKind;
    line: Line;
    value: Value;
    replay: ReplayIndex;
    replayed: boolean;
    table: TableIndex;
    state: MoesiState;
    hasData: boolean;
    invalidate: boolean;
    way: Way;
    slot: SlotIndex;
    result: Value;
    upgrade: boolean;
    victimValid: boolean;
    victimDirty: boolean;
    victimLine: Line;
  end;

  Stage: record
    op: Operation;
    word: SetWord;
    outcome: Outcome;
    reserved: boolean;
  end;

  TableEntry: record
    valid: boolean;
    opcode: Opcode;
    line: Line;
    way: Way;
    write: boolean;
    value: Value;
    merge: MergeIndex;
    sent: boolean;
    filled: boolean;
    evictRead: boolean;
    slot: SlotIndex;
  end;

  ReplayEntry: record
    valid: boolean;
    write: boolean;
    line: Line;
    value: Value;
    inFlight: boolean;
    retry: boolean;
  end;

  MemoryRequest: record
    opcode: Opcode;
    line: Line;
    ready: boolean;
    slot: SlotIndex;
    table: TableIndex;
  end;

  HomeMessage: record
    kind: OpKind;
    line: Line;
    table: TableIndex;
    state: MoesiState;
    hasData: boolean;
    value: Value;
    invalidate: boolean;
  end;

var
  -- macros
  word: SetWord;
  data: array[Way] of Value;

  -- pipeline registers
  b1: Stage;
  b2: Stage;
  b3: Stage;
  b4: Stage;
  clearing: boolean;

  -- tables
  table: array[TableIndex] of TableEntry;
  replay: array[ReplayIndex] of ReplayEntry;
  replayAge: array[ReplayIndex] of 0..REPLAY_DEPTH;
  mergeBusy: array[MergeIndex] of boolean;
  slotBusy: array[SlotIndex] of boolean;
  slotData: array[SlotIndex] of Value;
  probeBusy: boolean;

  -- queues
  responses: 0..RESPONSE_DEPTH;
  mreq: array[0..MREQ_DEPTH-1] of MemoryRequest;
  mreqCount: 0..MREQ_DEPTH;
  home: array[0..HOME_DEPTH-1] of HomeMessage;
  homeCount: 0..HOME_DEPTH;

  -- home agent
  memory: array[Line] of Value;
  dropped: array[Line] of boolean;
  slotLeft: array[SlotIndex] of boolean;
  probesLeft: 0..PROBE_COUNT;

  -- drain check
  draining: boolean;
  drainCycles: 0..DRAIN_LIMIT;

  -- last value written by the port, at acceptance
  latest: array[Line] of Value;

-- helpers
function isValid(state: MoesiState): boolean;
begin
  return state != I;
end;

function isDirty(state: MoesiState): boolean;
begin
  return state = M | state = O;
end;

function clientOp(op: Operation): boolean;
begin
  return op.valid & (op.kind = Read | op.kind = Write);
end;

function replayCount(): 0..REPLAY_DEPTH;
var count: 0..REPLAY_DEPTH;
begin
  count := 0;
  for r: ReplayIndex do
    if replay[r].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function tableCount(): 0..TABLE_DEPTH;
var count: 0..TABLE_DEPTH;
begin
  count := 0;
  for t: TableIndex do
    if table[t].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- new client operations in B1 and B2 that may still park
function newInFlight(): 0..2;
var count: 0..2;
begin
  count := 0;
  if clientOp(b1.op) & !b1.op.replayed then
    count := count + 1;
  end;
  if clientOp(b2.op) & !b2.op.replayed then
    count := count + 1;
  end;
  return count;
end;

-- response space held by the pipeline and the table
function responsesHeld(): 0..RESPONSE_DEPTH + TABLE_DEPTH + 4;
var count: 0..RESPONSE_DEPTH + TABLE_DEPTH + 4;
begin
  count := responses + tableCount();
  if b1.op.valid & b1.reserved then count := count + 1; end;
  if b2.op.valid & b2.reserved then count := count + 1; end;
  if b3.op.valid & b3.reserved then count := count + 1; end;
  if b4.op.valid & b4.reserved then count := count + 1; end;
  return count;
end;

procedure clearStage(var stage: Stage);
begin
  undefine stage;
  stage.op.valid := false;
end;

procedure clearTable(t: TableIndex);
begin
  undefine table[t];
  table[t].valid := false;
end;

procedure clearReplay(r: ReplayIndex);
begin
  undefine replay[r];
  replay[r].valid := false;
  replayAge[r] := 0;
end;

procedure markRetry();
begin
  for r: ReplayIndex do
    if replay[r].valid then
      replay[r].retry := true;
    end;
  end;
end;

procedure pushMreq(opcode: Opcode; line: Line; ready: boolean; slot: SlotIndex; t: TableIndex);
begin
  assert mreqCount < MREQ_DEPTH "memory request queue overflow";
  mreq[mreqCount].opcode := opcode;
  mreq[mreqCount].line := line;
  mreq[mreqCount].ready := ready;
  if opcode = WriteBack then
    mreq[mreqCount].slot := slot;
  end;
  if opcode = ReadShared | opcode = ReadUnique | opcode = Upgrade then
    mreq[mreqCount].table := t;
  end;
  mreqCount := mreqCount + 1;
end;

procedure popMreq();
begin
  for i: 0..MREQ_DEPTH-2 do
    mreq[i] := mreq[i+1];
  end;
  undefine mreq[MREQ_DEPTH-1];
  mreqCount := mreqCount - 1;
end;

procedure popHome();
begin
  for i: 0..HOME_DEPTH-2 do
    home[i] := home[i+1];
  end;
  undefine home[HOME_DEPTH-1];
  homeCount := homeCount - 1;
end;

procedure answer(write: boolean; expected: Value; result: Value);
begin
  if !write then
    assert result = expected "read returns a value other than the port's last write before it";
  end;
  assert responses < RESPONSE_DEPTH "response queue overflow";
  responses := responses + 1;
end;

-- line held by a way of the word, if any
function findWay(w: SetWord; line: Line): 0..WAY_COUNT;
begin
  for way: Way do
    if !isundefined(w.tag[way]) then
      if w.tag[way] = line then
        return way;
      end;
    end;
  end;
  return WAY_COUNT;
end;

-- B2: decide one operation from the bypassed word
procedure decide(var stage: Stage; old3: Stage; old4: Stage);
var w: SetWord;
    op: Operation;
    way: 0..WAY_COUNT;
    victim: 0..WAY_COUNT;
    busy: array[Way] of boolean;
    blocked: boolean;
    freeTable: 0..TABLE_DEPTH;
    freeMerge: 0..MERGE_COUNT;
    freeSlot: 0..SLOT_COUNT;
    next: MoesiState;
begin
  -- take the youngest word
  if old3.op.valid then
    w := old3.word;
  elsif old4.op.valid then
    w := old4.word;
  else
    w := stage.word;
  end;
  op := stage.op;
  way := WAY_COUNT;
  if op.kind != EvictRead then
    way := findWay(w, op.line);
  end;
  stage.outcome := Answer;

  switch op.kind
  case Fill:
    assert table[op.table].valid "fill for a free table entry";
    assert table[op.table].sent "fill before its request left";
    way := table[op.table].way;
    assert w.tag[way] = table[op.table].line "fill finds its way taken by another line";
    if op.hasData then
      stage.op.value := op.value;
    else
      assert isValid(w.state[way]) "Upgrade granted without data for a sector the bank no longer holds";
    end;
    w.state[way] := op.state;
    stage.op.way := way;

  case Probe:
    if way < WAY_COUNT then
      next := w.state[way];
      stage.op.hasData := isDirty(next);
      if op.invalidate then
        next := I;
      elsif next = M then
        next := O;
      elsif next = E then
        next := S;
      end;
      w.state[way] := next;
      stage.op.way := way;
    else
      stage.op.hasData := false;
    end;

  case EvictRead:

  case Read, Write:
    -- line matches
    blocked := false;
    for t: TableIndex do
      if table[t].valid then
        if table[t].line = op.line then
          blocked := true;
        end;
      end;
    end;
    if old3.op.valid & old3.outcome = Allocate then
      if old3.op.line = op.line then
        blocked := true;
      end;
    end;
    for r: ReplayIndex do
      if replay[r].valid & replay[r].line = op.line then
        if !op.replayed | replayAge[r] < replayAge[op.replay] then
          blocked := true;
        end;
      end;
    end;

    -- resources
    freeTable := TABLE_DEPTH - tableCount();
    if old3.op.valid & old3.outcome = Allocate then
      freeTable := freeTable - 1;
    end;
    freeMerge := 0;
    for e: MergeIndex do
      if !mergeBusy[e] then
        freeMerge := freeMerge + 1;
      end;
    end;
    if old3.op.valid & old3.outcome = Allocate then
      freeMerge := freeMerge - 1;
    end;
    freeSlot := 0;
    for s: SlotIndex do
      if !slotBusy[s] then
        freeSlot := freeSlot + 1;
      end;
    end;
    if old3.op.valid & old3.outcome = Allocate & old3.op.victimDirty then
      freeSlot := freeSlot - 1;
    end;

    -- busy ways
    for v: Way do
      busy[v] := false;
      for t: TableIndex do
        if table[t].valid then
          if table[t].way = v then
            busy[v] := true;
          end;
        end;
      end;
      if old3.op.valid & old3.outcome = Allocate then
        if old3.op.way = v then
          busy[v] := true;
        end;
      end;
    end;

    if blocked then
      stage.outcome := Park;
    elsif way < WAY_COUNT & isValid(w.state[way]) & (op.kind = Read | w.state[way] = E | w.state[way] = M) then
      -- hit
      if op.kind = Write then
        w.state[way] := M;
      end;
      w.lru := (way + 1) % WAY_COUNT;
      stage.op.way := way;
    elsif freeTable = 0 | freeMerge = 0 then
      stage.outcome := Park;
    elsif way < WAY_COUNT & isValid(w.state[way]) then
      -- upgrade
      stage.outcome := Allocate;
      stage.op.way := way;
      stage.op.upgrade := true;
      stage.op.victimValid := false;
      stage.op.victimDirty := false;
    else
      -- miss: the line's own way, else the least recently used free way
      victim := WAY_COUNT;
      if way < WAY_COUNT then
        if !busy[way] then
          victim := way;
        end;
      elsif !busy[w.lru] then
        victim := w.lru;
      else
        for v: Way do
          if !busy[v] & victim = WAY_COUNT then
            victim := v;
          end;
        end;
      end;
      if victim = WAY_COUNT then
        stage.outcome := Park;
      elsif isDirty(w.state[victim]) & freeSlot = 0 then
        stage.outcome := Park;
      else
        stage.outcome := Allocate;
        stage.op.way := victim;
        stage.op.upgrade := false;
        stage.op.victimValid := isValid(w.state[victim]);
        stage.op.victimDirty := isDirty(w.state[victim]);
        if isValid(w.state[victim]) then
          stage.op.victimLine := w.tag[victim];
        end;
        w.tag[victim] := op.line;
        w.state[victim] := I;
        w.lru := (victim + 1) % WAY_COUNT;
      end;
    end;
  endswitch;
  stage.word := w;
end;

-- replay buffer
procedure parkRequest(op: Operation);
var placed: boolean;
begin
  if op.replayed then
    replay[op.replay].inFlight := false;
  else
    placed := false;
    for r: ReplayIndex do
      if !replay[r].valid & !placed then
        replay[r].valid := true;
        replay[r].write := op.kind = Write;
        replay[r].line := op.line;
        replay[r].value := op.value;
        replay[r].inFlight := false;
        replay[r].retry := false;
        replayAge[r] := replayCount() - 1;
        placed := true;
      end;
    end;
    assert placed "replay buffer overflow";
  end;
end;

procedure leaveReplay(r: ReplayIndex);
var age: 0..REPLAY_DEPTH;
begin
  age := replayAge[r];
  clearReplay(r);
  for q: ReplayIndex do
    if replay[q].valid & replayAge[q] > age then
      replayAge[q] := replayAge[q] - 1;
    end;
  end;
end;

-- B3: write the word, allocate, read or write the data macros
procedure writeStage(var stage: Stage; var released: boolean);
var op: Operation;
    t: TableIndex;
    found: boolean;
    entry: 0..TABLE_DEPTH;
    merge: 0..MERGE_COUNT;
    slot: 0..SLOT_COUNT;
begin
  op := stage.op;
  word := stage.word;
  switch op.kind
  case Read:
    if stage.outcome = Answer then
      stage.op.result := data[op.way];
    end;
  case Write:
    if stage.outcome = Answer then
      data[op.way] := op.value;
    end;
  case Fill:
    t := op.table;
    if table[t].write then
      data[op.way] := table[t].value;
    elsif op.hasData then
      data[op.way] := op.value;
    end;
    stage.op.result := data[op.way];
    stage.op.value := table[t].value;
    stage.op.kind := table[t].write ? Write : Read;
    stage.op.line := table[t].line;
    clearTable(t);
    released := true;
  case Probe:
    if op.hasData then
      stage.op.value := data[op.way];
    end;
  case EvictRead:
    stage.op.value := data[op.way];
  endswitch;

  if stage.outcome = Allocate then
    entry := TABLE_DEPTH;
    for i: TableIndex do
      if !table[i].valid & entry = TABLE_DEPTH then
        entry := i;
      end;
    end;
    assert entry < TABLE_DEPTH "allocation without a free table entry";
    merge := MERGE_COUNT;
    for e: MergeIndex do
      if !mergeBusy[e] & merge = MERGE_COUNT then
        merge := e;
      end;
    end;
    assert merge < MERGE_COUNT "allocation without a free merge entry";
    mergeBusy[merge] := true;
    table[entry].valid := true;
    table[entry].line := op.line;
    table[entry].way := op.way;
    table[entry].write := op.kind = Write;
    table[entry].value := op.value;
    table[entry].merge := merge;
    table[entry].sent := false;
    table[entry].filled := false;
    table[entry].evictRead := false;
    if op.victimDirty then
      slot := SLOT_COUNT;
      for s: SlotIndex do
        if !slotBusy[s] & slot = SLOT_COUNT then
          slot := s;
        end;
      end;
      assert slot < SLOT_COUNT "dirty victim without a free writeback slot";
      slotBusy[slot] := true;
      table[entry].evictRead := true;
      table[entry].slot := slot;
      pushMreq(WriteBack, op.victimLine, false, slot, entry);
    elsif op.victimValid then
      pushMreq(CleanEvict, op.victimLine, true, 0, entry);
    end;
    if op.kind = Read then
      table[entry].opcode := ReadShared;
    elsif op.upgrade then
      table[entry].opcode := Upgrade;
    else
      table[entry].opcode := ReadUnique;
    end;
    pushMreq(table[entry].opcode, op.line, true, 0, entry);
  end;
end;

-- B4: the output register
procedure finishStage(stage: Stage);
begin
  switch stage.op.kind
  case Read, Write:
    if stage.outcome = Answer then
      answer(stage.op.kind = Write, stage.op.value, stage.op.result);
    end;
  case Probe:
    if stage.op.hasData then
      memory[stage.op.line] := stage.op.value;
    end;
    probeBusy := false;
  case EvictRead:
    slotData[stage.op.slot] := stage.op.value;
    for i: 0..MREQ_DEPTH-1 do
      if i < mreqCount then
        if mreq[i].opcode = WriteBack & mreq[i].slot = stage.op.slot then
          mreq[i].ready := true;
        end;
      end;
    end;
  endswitch;
end;

-- start: the bank clears its set
startstate
begin
  undefine word;
  for v: Way do
    word.state[v] := I;
  end;
  word.lru := 0;
  undefine data;
  clearStage(b1);
  clearStage(b2);
  clearStage(b3);
  clearStage(b4);
  clearing := true;
  for t: TableIndex do
    clearTable(t);
  end;
  for r: ReplayIndex do
    clearReplay(r);
  end;
  for e: MergeIndex do
    mergeBusy[e] := false;
  end;
  for s: SlotIndex do
    slotBusy[s] := false;
    slotLeft[s] := false;
  end;
  undefine slotData;
  probeBusy := false;
  responses := 0;
  undefine mreq;
  mreqCount := 0;
  undefine home;
  homeCount := 0;
  probesLeft := PROBE_COUNT;
  draining := false;
  undefine drainCycles;
  for l: Line do
    memory[l] := 0;
    dropped[l] := false;
    latest[l] := 0;
  end;
end;

-- home agent steps
procedure takeMemoryRequest();
begin
  switch mreq[0].opcode
  case WriteBack:
    memory[mreq[0].line] := slotData[mreq[0].slot];
    slotLeft[mreq[0].slot] := true;
  case CleanEvict:
  else
    table[mreq[0].table].sent := true;
  endswitch;
  popMreq();
end;

procedure sendFill(t: TableIndex; exclusive: boolean);
var granted: MoesiState;
    hasData: boolean;
begin
  granted := M;
  if table[t].opcode = ReadShared then
    granted := exclusive ? E : S;
  end;
  -- An Upgrade's grant carries data once the home agent has probed the slice's copy away.
  hasData := table[t].opcode != Upgrade | dropped[table[t].line];
  dropped[table[t].line] := false;
  home[homeCount].kind := Fill;
  home[homeCount].line := table[t].line;
  home[homeCount].table := t;
  home[homeCount].state := granted;
  home[homeCount].hasData := hasData;
  if hasData then
    home[homeCount].value := memory[table[t].line];
  end;
  homeCount := homeCount + 1;
  table[t].filled := true;
end;

procedure drainSlot(s: SlotIndex);
begin
  slotBusy[s] := false;
  slotLeft[s] := false;
  undefine slotData[s];
  markRetry();
end;

function quiet(): boolean;
begin
  return !b1.op.valid & !b2.op.valid & !b3.op.valid & !b4.op.valid
    & mreqCount = 0 & homeCount = 0 & responses = 0 & !probeBusy
    & (forall i: TableIndex do !table[i].valid end)
    & (forall r: ReplayIndex do !replay[r].valid end)
    & (forall s: SlotIndex do !slotBusy[s] end);
end;

-- while draining, the home agent and the port answer at once
procedure homeActs();
begin
  if mreqCount > 0 then
    if mreq[0].ready then
      takeMemoryRequest();
    end;
  end;
  for t: TableIndex do
    if table[t].valid & table[t].sent & !table[t].filled & homeCount < HOME_DEPTH then
      sendFill(t, true);
    end;
  end;
  for s: SlotIndex do
    if slotBusy[s] & slotLeft[s] then
      drainSlot(s);
    end;
  end;
  responses := 0;
end;

-- one core_clk cycle, with the port's offer for this cycle
ruleset offer: 0..2; line: Line do
  rule "clock"
    (offer = 0 -> line = 0) & (draining -> offer = 0 & !quiet())
  ==>
  var old1: Stage;
      old2: Stage;
      old3: Stage;
      old4: Stage;
      snapshot: SetWord;
      issue: Stage;
      released: boolean;
      chosen: boolean;
      oldest: 0..REPLAY_DEPTH;
      message: HomeMessage;
  begin
    if draining then
      homeActs();
      drainCycles := drainCycles + 1;
    end;
    old1 := b1;
    old2 := b2;
    old3 := b3;
    old4 := b4;
    snapshot := word;
    released := false;

    -- decide B2 against the table as it stands
    if old2.op.valid then
      decide(old2, old3, old4);
      if clientOp(old2.op) then
        if old2.outcome = Park then
          parkRequest(old2.op);
          old2.reserved := false;
        elsif old2.op.replayed then
          -- A parked request that leaves frees the line for those parked behind it, so it counts as a release.
          leaveReplay(old2.op.replay);
          released := true;
        end;
      end;
    end;

    -- write B3
    if old3.op.valid then
      writeStage(old3, released);
      if old3.outcome = Allocate then
        old3.reserved := false;
      end;
    end;

    -- finish B4
    if old4.op.valid then
      finishStage(old4);
    end;

    -- choose in B0
    clearStage(issue);
    chosen := false;
    if clearing then
      clearing := false;
      chosen := true;
    end;
    -- The tag macro has one port, so nothing enters B1 while the operation in B2 allocates.
    if old2.op.valid & old2.outcome = Allocate then
      chosen := true;
    end;
    if !chosen & homeCount > 0 then
      message := home[0];
      if message.kind = Fill then
        issue.op.valid := true;
        issue.op.kind := Fill;
        issue.op.line := message.line;
        issue.op.table := message.table;
        issue.op.state := message.state;
        issue.op.hasData := message.hasData;
        if message.hasData then
          issue.op.value := message.value;
        end;
        issue.reserved := true;
        mergeBusy[table[message.table].merge] := false;
        released := true;
        popHome();
        chosen := true;
      elsif !probeBusy then
        issue.op.valid := true;
        issue.op.kind := Probe;
        issue.op.line := message.line;
        issue.op.invalidate := message.invalidate;
        issue.reserved := false;
        probeBusy := true;
        popHome();
        chosen := true;
      end;
    end;
    if !chosen then
      for i: TableIndex do
        if !chosen & table[i].valid then
          if table[i].evictRead then
            issue.op.valid := true;
            issue.op.kind := EvictRead;
            issue.op.way := table[i].way;
            issue.op.slot := table[i].slot;
            issue.reserved := false;
            table[i].evictRead := false;
            chosen := true;
          end;
        end;
      end;
    end;
    if !chosen & responsesHeld() < RESPONSE_DEPTH then
      oldest := REPLAY_DEPTH;
      for r: ReplayIndex do
        if replay[r].valid & replay[r].retry & !replay[r].inFlight then
          if oldest = REPLAY_DEPTH then
            oldest := r;
          elsif replayAge[r] < replayAge[oldest] then
            oldest := r;
          end;
        end;
      end;
      if oldest < REPLAY_DEPTH then
        issue.op.valid := true;
        issue.op.kind := replay[oldest].write ? Write : Read;
        issue.op.line := replay[oldest].line;
        issue.op.value := replay[oldest].value;
        issue.op.replayed := true;
        issue.op.replay := oldest;
        issue.reserved := true;
        replay[oldest].inFlight := true;
        replay[oldest].retry := false;
        chosen := true;
      end;
    end;
    if !chosen & offer != 0 & responsesHeld() < RESPONSE_DEPTH
       & replayCount() + newInFlight() < REPLAY_DEPTH then
      issue.op.valid := true;
      issue.op.kind := (offer = 2) ? Write : Read;
      issue.op.line := line;
      issue.op.replayed := false;
      -- Each write flips the line's value, so a lost or reordered write shows.
      if offer = 2 then
        issue.op.value := 1 - latest[line];
        latest[line] := 1 - latest[line];
      else
        issue.op.value := latest[line];
      end;
      issue.reserved := true;
    end;

    -- a release retries every parked request, those parked in this cycle too
    if released then
      markRetry();
    end;

    -- advance
    b4 := old3;
    if b4.op.valid then
      undefine b4.op.replay;
      undefine b4.op.replayed;
      undefine b4.op.table;
      undefine b4.op.state;
      undefine b4.op.invalidate;
      undefine b4.op.way;
      undefine b4.op.upgrade;
      undefine b4.op.victimValid;
      undefine b4.op.victimDirty;
      undefine b4.op.victimLine;
      if b4.op.kind != EvictRead then
        undefine b4.op.slot;
      end;
    end;
    b3 := old2;
    b2 := old1;
    if old1.op.valid then
      b2.word := snapshot;
    end;
    b1 := issue;
    if !b4.op.valid then clearStage(b4); end;
    if !b3.op.valid then clearStage(b3); end;
    if !b2.op.valid then clearStage(b2); end;
  end;
end;

-- home agent and port
rule "home agent takes memory request"
  !draining & mreqCount > 0 & mreq[0].ready
==>
begin
  takeMemoryRequest();
end;

ruleset t: TableIndex; exclusive: boolean do
  rule "home agent sends fill"
    !draining & table[t].valid & table[t].sent & !table[t].filled & homeCount < HOME_DEPTH
    & (exclusive | table[t].opcode = ReadShared)
  ==>
  begin
    sendFill(t, exclusive);
  end;
end;

ruleset line: Line; invalidate: boolean do
  rule "home agent sends probe"
    !draining & homeCount < HOME_DEPTH & probesLeft > 0
  ==>
  begin
    probesLeft := probesLeft - 1;
    home[homeCount].kind := Probe;
    home[homeCount].line := line;
    home[homeCount].invalidate := invalidate;
    homeCount := homeCount + 1;
    if invalidate then
      dropped[line] := true;
    end;
  end;
end;

ruleset s: SlotIndex do
  rule "writeback slot drains"
    !draining & slotBusy[s] & slotLeft[s]
  ==>
  begin
    drainSlot(s);
  end;
end;

rule "port takes response"
  !draining & responses > 0
==>
begin
  responses := responses - 1;
end;

-- deadlock: once the port and the home agent stop sending, the bank must empty
rule "traffic stops"
  !draining
==>
begin
  draining := true;
  drainCycles := 0;
end;

rule "traffic resumes"
  draining & quiet()
==>
begin
  draining := false;
  undefine drainCycles;
end;

invariant "the bank empties within the drain limit"
  draining -> drainCycles < DRAIN_LIMIT;

-- ownership
invariant "a line has at most one way"
  forall v: Way do forall u: Way do
    (v != u & !isundefined(word.tag[v]) & !isundefined(word.tag[u])) -> word.tag[v] != word.tag[u]
  end end;

invariant "table entries name different lines and ways"
  forall i: TableIndex do forall j: TableIndex do
    (i != j & table[i].valid & table[j].valid) -> (table[i].line != table[j].line & table[i].way != table[j].way)
  end end;

