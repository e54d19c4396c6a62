-- Gorget-L2S bank pipeline, two sectors of a line

const
  WAY_COUNT: 1;
  LINE_COUNT: 2;
  SECTOR_COUNT: 2;
  TABLE_DEPTH: 3;
  MERGE_COUNT: 2;
  SLOT_COUNT: 2;
  REPLAY_DEPTH: 2;
  RESPONSE_DEPTH: 3;
  MREQ_DEPTH: 3;
  HOME_DEPTH: 2;
  PROBE_COUNT: 1;
  DRAIN_LIMIT: 40;

  -- The port sends requests to one line. The other line starts in the way and is only evicted and probed.
  PORT_LINE: 0;
  VICTIM_LINE: 1;
  REQUEST_COUNT: 3;

  -- The eco revision's table match: sector overlap, and the whole line while a fill waits for its way.
  SECTOR_MATCH: true;
  WAIT_MATCH: true;

type
  Way: 0..WAY_COUNT-1;
  Line: 0..LINE_COUNT-1;
  Sector: 0..SECTOR_COUNT-1;
  Value: 0..1;
  TableIndex: 0..TABLE_DEPTH-1;
  MergeIndex: 0..MERGE_COUNT-1;
  SlotIndex: 0..SLOT_COUNT-1;
  ReplayIndex: 0..REPLAY_DEPTH-1;
  SectorBits: array[Sector] of boolean;
  MoesiState: enum {I, S, E, O, M};
  OpKind: enum {Read, Write, Fill, Probe, EvictRead};
  EntryKind: enum {FillEntry, UpgradeEntry, EvictEntry};
  Opcode: enum {ReadShared, ReadUnique, Upgrade, WriteBack, CleanEvict};
  Outcome: enum {Answer, Park, Allocate};

  SetWord: record
    tag: array[Way] of Line;
    state: array[Way] of array[Sector] of MoesiState;
  end;

  Operation: record
    valid: boolean;
    kind: OpKind;
    line: Line;
    sector: Sector;
    value: Value;
    replay: ReplayIndex;
    replayed: boolean;
    table: TableIndex;
    write: boolean;
    state: MoesiState;
    hasData: boolean;
    invalidate: boolean;
    way: Way;
    slot: SlotIndex;
    result: Value;
    upgrade: boolean;
    tagWrite: boolean;
    evicts: boolean;
    victimLine: Line;
    victimDirty: SectorBits;
    victimClean: SectorBits;
  end;

  Stage: record
    op: Operation;
    word: SetWord;
    outcome: Outcome;
    reserved: boolean;
  end;

  TableEntry: record
    valid: boolean;
    kind: EntryKind;
    line: Line;
    way: Way;
    sector: Sector;
    pending: SectorBits;
    write: boolean;
    value: Value;
    merge: MergeIndex;
    sent: boolean;
    taken: boolean;
    filled: boolean;
    wait: boolean;
    successor: TableIndex;
    dirty: SectorBits;
    read: SectorBits;
    done: SectorBits;
    slot: array[Sector] of SlotIndex;
  end;

  ReplayEntry: record
    valid: boolean;
    write: boolean;
    line: Line;
    sector: Sector;
    value: Value;
    inFlight: boolean;
    retry: boolean;
  end;

  MemoryRequest: record
    opcode: Opcode;
    line: Line;
    sector: Sector;
    slot: SlotIndex;
    table: TableIndex;
  end;

  HomeMessage: record
    kind: OpKind;
    line: Line;
    sector: Sector;
    table: TableIndex;
    state: MoesiState;
    hasData: boolean;
    value: Value;
    invalidate: boolean;
  end;

var
  -- macros
  word: SetWord;
  data: array[Way] of array[Sector] of Value;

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
  slotCredit: 0..SLOT_COUNT;
  probeBusy: boolean;

  -- queues
  mreq: array[0..MREQ_DEPTH-1] of MemoryRequest;
  mreqCount: 0..MREQ_DEPTH;
  home: array[0..HOME_DEPTH-1] of HomeMessage;
  homeCount: 0..HOME_DEPTH;

  -- home agent
  memory: array[Line] of array[Sector] of Value;
  dropped: array[Line] of SectorBits;
  probesLeft: 0..PROBE_COUNT;
  requestsLeft: 0..REQUEST_COUNT;

  -- last value written by the port, at acceptance
  latest: array[Line] of array[Sector] of Value;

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

function anyBit(bits: SectorBits): boolean;
begin
  return exists s: Sector do bits[s] end;
end;

function bitCount(bits: SectorBits): 0..SECTOR_COUNT;
var count: 0..SECTOR_COUNT;
begin
  count := 0;
  for s: Sector do
    if bits[s] then
      count := count + 1;
    end;
  end;
  return count;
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

-- table entries that hold a client's response place
function waitingCount(): 0..TABLE_DEPTH;
var count: 0..TABLE_DEPTH;
begin
  count := 0;
  for t: TableIndex do
    if table[t].valid & table[t].kind != EvictEntry then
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
  count := waitingCount();
  if b1.op.valid & b1.reserved then count := count + 1; end;
  if b2.op.valid & b2.reserved then count := count + 1; end;
  if b3.op.valid & b3.reserved then count := count + 1; end;
  if b4.op.valid & b4.reserved then count := count + 1; end;
  return count;
end;

-- an eviction read waits to issue
function evictReadWaiting(): boolean;
begin
  return exists t: TableIndex do
    table[t].valid & table[t].kind = EvictEntry
    & (exists s: Sector do table[t].dirty[s] & !table[t].read[s] end)
  end;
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

procedure pushMreq(opcode: Opcode; line: Line; sector: Sector; slot: SlotIndex; t: TableIndex);
begin
  assert mreqCount < MREQ_DEPTH "memory request queue overflow";
  mreq[mreqCount].opcode := opcode;
  mreq[mreqCount].line := line;
  mreq[mreqCount].sector := sector;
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
    assert result = expected "read returns a value other than the port's last write to the sector before it";
  end;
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

function lineValid(w: SetWord; way: Way): boolean;
begin
  return exists s: Sector do isValid(w.state[way][s]) end;
end;

-- table match of a client request against the table and the B3 allocation
function conflicts(op: Operation; old3: Stage): boolean;
begin
  for t: TableIndex do
    if table[t].valid & table[t].line = op.line then
      if !SECTOR_MATCH | table[t].pending[op.sector] | (WAIT_MATCH & table[t].wait) then
        return true;
      end;
    end;
  end;
  if old3.op.valid & old3.outcome = Allocate then
    if old3.op.line = op.line then
      if !SECTOR_MATCH | old3.op.sector = op.sector | (WAIT_MATCH & old3.op.evicts) then
        return true;
      end;
    end;
    if old3.op.evicts & old3.op.victimLine = op.line then
      if !SECTOR_MATCH | old3.op.victimDirty[op.sector] | old3.op.victimClean[op.sector] then
        return true;
      end;
    end;
  end;
  return false;
end;

-- B2: decide one operation from the bypassed word
procedure decide(var stage: Stage; old3: Stage; old4: Stage; var released: boolean);
var w: SetWord;
    op: Operation;
    way: 0..WAY_COUNT;
    busy: boolean;
    blocked: boolean;
    allocating: boolean;
    freeTable: 0..TABLE_DEPTH;
    freeMerge: 0..MERGE_COUNT;
    credit: 0..SLOT_COUNT;
    state: MoesiState;
    next: MoesiState;
    t: TableIndex;
begin
  -- take the youngest word
  if old3.op.valid & old3.op.kind != EvictRead then
    w := old3.word;
  elsif old4.op.valid & old4.op.kind != EvictRead then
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
    -- The fill ends its entry in B2, so the operation behind it no longer matches.
    t := op.table;
    assert table[t].valid & table[t].kind != EvictEntry "fill for a free table entry";
    assert table[t].taken "fill before its request reached the home agent";
    assert table[t].sector = op.sector "fill for another sector of the entry";
    way := table[t].way;
    assert w.tag[way] = table[t].line "fill finds its way taken by another line";
    if !op.hasData then
      assert table[t].kind = UpgradeEntry "fill without data for a miss";
      assert isValid(w.state[way][op.sector]) "Upgrade granted without data for a sector the bank no longer holds";
    end;
    if table[t].write then
      w.state[way][op.sector] := M;
    else
      w.state[way][op.sector] := op.state;
    end;
    stage.op.way := way;
    stage.op.write := table[t].write;
    stage.op.line := table[t].line;
    stage.op.result := table[t].value;
    clearTable(t);
    released := true;

  case Probe:
    if way < WAY_COUNT then
      state := w.state[way][op.sector];
      stage.op.hasData := isDirty(state);
      next := state;
      if op.invalidate then
        next := I;
      elsif state = M then
        next := O;
      elsif state = E then
        next := S;
      end;
      w.state[way][op.sector] := next;
      stage.op.way := way;
    else
      stage.op.hasData := false;
    end;

  case EvictRead:

  case Read, Write:
    blocked := conflicts(op, old3);
    for r: ReplayIndex do
      if replay[r].valid & replay[r].line = op.line then
        if !op.replayed | replayAge[r] < replayAge[op.replay] then
          blocked := true;
        end;
      end;
    end;

    -- resources, less what the B3 allocation takes
    allocating := old3.op.valid & old3.outcome = Allocate;
    freeTable := TABLE_DEPTH - tableCount();
    freeMerge := 0;
    for e: MergeIndex do
      if !mergeBusy[e] then
        freeMerge := freeMerge + 1;
      end;
    end;
    credit := slotCredit;
    busy := false;
    for i: TableIndex do
      if table[i].valid then
        busy := true;
      end;
    end;
    if allocating then
      freeTable := freeTable - 1;
      freeMerge := freeMerge - 1;
      busy := true;
      if old3.op.evicts then
        freeTable := freeTable - 1;
        credit := credit - bitCount(old3.op.victimDirty);
      end;
    end;

    if blocked then
      stage.outcome := Park;
    elsif way < WAY_COUNT & isValid(w.state[way][op.sector])
          & (op.kind = Read | w.state[way][op.sector] = E | w.state[way][op.sector] = M) then
      -- hit
      if op.kind = Write then
        w.state[way][op.sector] := M;
      end;
      stage.op.way := way;
    elsif freeMerge = 0 then
      stage.outcome := Park;
    elsif way < WAY_COUNT then
      -- upgrade, or a miss on a sector of a present line: no tag write
      if freeTable = 0 then
        stage.outcome := Park;
      else
        stage.outcome := Allocate;
        stage.op.way := way;
        stage.op.upgrade := isValid(w.state[way][op.sector]);
        stage.op.tagWrite := false;
        stage.op.evicts := false;
      end;
    elsif freeTable < 2 | busy | credit < SECTOR_COUNT then
      -- an absent line needs a free way, two entries and room for every dirty sector
      stage.outcome := Park;
    else
      stage.outcome := Allocate;
      stage.op.way := 0;
      stage.op.upgrade := false;
      stage.op.tagWrite := true;
      stage.op.evicts := lineValid(w, 0);
      if stage.op.evicts then
        stage.op.victimLine := w.tag[0];
        for s: Sector do
          stage.op.victimDirty[s] := isDirty(w.state[0][s]);
          stage.op.victimClean[s] := w.state[0][s] = S | w.state[0][s] = E;
        end;
      end;
      w.tag[0] := op.line;
      for s: Sector do
        w.state[0][s] := I;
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
        replay[r].sector := op.sector;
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
procedure writeStage(var stage: Stage);
var op: Operation;
    entry: 0..TABLE_DEPTH;
    evict: 0..TABLE_DEPTH;
    merge: 0..MERGE_COUNT;
begin
  op := stage.op;
  if op.kind != EvictRead then
    word := stage.word;
  end;
  switch op.kind
  case Read:
    if stage.outcome = Answer then
      stage.op.result := data[op.way][op.sector];
    end;
  case Write:
    if stage.outcome = Answer then
      data[op.way][op.sector] := op.value;
    end;
  case Fill:
    -- A write fill or grant installs the stored write, which covers the whole sector here.
    if op.write then
      data[op.way][op.sector] := op.result;
    else
      data[op.way][op.sector] := op.value;
    end;
  case Probe:
    if op.hasData then
      stage.op.value := data[op.way][op.sector];
    end;
  case EvictRead:
    stage.op.value := data[op.way][op.sector];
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
    table[entry].kind := op.upgrade ? UpgradeEntry : FillEntry;
    table[entry].line := op.line;
    table[entry].way := op.way;
    table[entry].sector := op.sector;
    for s: Sector do
      table[entry].pending[s] := s = op.sector;
    end;
    table[entry].write := op.kind = Write;
    table[entry].value := op.value;
    table[entry].merge := merge;
    table[entry].sent := false;
    table[entry].taken := false;
    table[entry].filled := false;
    table[entry].wait := op.evicts;
    if op.evicts then
      evict := TABLE_DEPTH;
      for i: TableIndex do
        if !table[i].valid & evict = TABLE_DEPTH then
          evict := i;
        end;
      end;
      assert evict < TABLE_DEPTH "eviction without a free table entry";
      table[evict].valid := true;
      table[evict].kind := EvictEntry;
      table[evict].line := op.victimLine;
      table[evict].way := op.way;
      table[evict].successor := entry;
      table[evict].wait := false;
      for s: Sector do
        table[evict].pending[s] := op.victimDirty[s] | op.victimClean[s];
        table[evict].dirty[s] := op.victimDirty[s];
        table[evict].read[s] := false;
        table[evict].done[s] := false;
      end;
      slotCredit := slotCredit - bitCount(op.victimDirty);
    end;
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
  case Fill:
    -- A read fill answers with the fill data, which must be the value the port wrote last before the read.
    answer(stage.op.write, stage.op.result, stage.op.value);
  case Probe:
    if stage.op.hasData then
      memory[stage.op.line][stage.op.sector] := stage.op.value;
    end;
    probeBusy := false;
  case EvictRead:
    slotData[stage.op.slot] := stage.op.value;
    table[stage.op.table].done[stage.op.sector] := true;
  endswitch;
end;

-- table: send one request of entry t, sector s
function canSend(t: TableIndex; s: Sector): boolean;
begin
  if !table[t].valid | mreqCount >= MREQ_DEPTH then
    return false;
  end;
  if table[t].kind = EvictEntry then
    return table[t].pending[s] & (!table[t].dirty[s] | table[t].done[s]);
  end;
  return s = table[t].sector & !table[t].sent & !table[t].wait;
end;

procedure send(t: TableIndex; s: Sector);
var successor: TableIndex;
begin
  if table[t].kind = EvictEntry then
    if table[t].dirty[s] then
      pushMreq(WriteBack, table[t].line, s, table[t].slot[s], t);
    else
      pushMreq(CleanEvict, table[t].line, s, 0, t);
    end;
    table[t].pending[s] := false;
    if !anyBit(table[t].pending) then
      successor := table[t].successor;
      if table[successor].valid then
        table[successor].wait := false;
      end;
      clearTable(t);
      markRetry();
    end;
  else
    if table[t].kind = UpgradeEntry then
      pushMreq(Upgrade, table[t].line, s, 0, t);
    elsif table[t].write then
      pushMreq(ReadUnique, table[t].line, s, 0, t);
    else
      pushMreq(ReadShared, table[t].line, s, 0, t);
    end;
    table[t].sent := true;
  end;
end;

-- start: the way holds the victim line, each sector invalid, clean or dirty
ruleset first: 0..2; second: 0..2 do
startstate
var codes: array[Sector] of 0..2;
begin
  codes[0] := first;
  codes[1] := second;
  undefine word;
  undefine data;
  word.tag[0] := VICTIM_LINE;
  for s: Sector do
    -- A dirty sector holds 1 against 0 in memory, so a WriteBack of other data shows.
    switch codes[s]
    case 0:
      word.state[0][s] := I;
    case 1:
      word.state[0][s] := S;
      data[0][s] := 0;
    else
      word.state[0][s] := M;
      data[0][s] := 1;
    endswitch;
  end;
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
  end;
  undefine slotData;
  slotCredit := SLOT_COUNT;
  probeBusy := false;
  undefine mreq;
  mreqCount := 0;
  undefine home;
  homeCount := 0;
  probesLeft := PROBE_COUNT;
  requestsLeft := REQUEST_COUNT;
  for l: Line do
    for s: Sector do
      memory[l][s] := 0;
      dropped[l][s] := false;
      latest[l][s] := 0;
    end;
  end;
  for s: Sector do
    if codes[s] = 2 then
      latest[VICTIM_LINE][s] := 1;
    end;
  end;
end;
end;

-- A slot is free once its WriteBack and its beat have both reached the home agent.
procedure freeSlot(s: SlotIndex);
begin
  slotBusy[s] := false;
  undefine slotData[s];
  slotCredit := slotCredit + 1;
  markRetry();
end;

-- home agent steps
procedure takeMemoryRequest();
var t: TableIndex;
begin
  switch mreq[0].opcode
  case WriteBack:
    assert slotData[mreq[0].slot] = latest[mreq[0].line][mreq[0].sector] "WriteBack carries other data than the sector's last write";
    memory[mreq[0].line][mreq[0].sector] := slotData[mreq[0].slot];
    freeSlot(mreq[0].slot);
  case CleanEvict:
  else
    t := mreq[0].table;
    table[t].taken := true;
  endswitch;
  popMreq();
end;

procedure sendFill(t: TableIndex; exclusive: boolean);
var granted: MoesiState;
    hasData: boolean;
    line: Line;
    sector: Sector;
begin
  line := table[t].line;
  sector := table[t].sector;
  granted := M;
  if table[t].kind = FillEntry & !table[t].write then
    granted := exclusive ? E : S;
  end;
  -- An Upgrade's grant carries data once the home agent has probed the slice's copy away.
  hasData := table[t].kind != UpgradeEntry | dropped[line][sector];
  dropped[line][sector] := false;
  home[homeCount].kind := Fill;
  home[homeCount].line := line;
  home[homeCount].sector := sector;
  home[homeCount].table := t;
  home[homeCount].state := granted;
  home[homeCount].hasData := hasData;
  if hasData then
    home[homeCount].value := memory[line][sector];
  end;
  homeCount := homeCount + 1;
  table[t].filled := true;
end;


function quiet(): boolean;
begin
  return !b1.op.valid & !b2.op.valid & !b3.op.valid & !b4.op.valid
    & mreqCount = 0 & homeCount = 0 & !probeBusy
    & (forall i: TableIndex do !table[i].valid end)
    & (forall r: ReplayIndex do !replay[r].valid end)
    & (forall s: SlotIndex do !slotBusy[s] end);
end;

-- while draining, the home agent acts at once
procedure drainActs();
begin
  if mreqCount > 0 then
    takeMemoryRequest();
  end;
  for t: TableIndex do
    if table[t].valid & table[t].kind != EvictEntry & table[t].taken & !table[t].filled & homeCount < HOME_DEPTH then
      sendFill(t, true);
    end;
  end;
end;

-- one core_clk cycle, with the port's offer and the buffer output's state for this cycle
procedure clockCycle(offer: 0..2; sector: Sector; stall: boolean);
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
      slot: 0..SLOT_COUNT;
      sending: boolean;
  begin
    old1 := b1;
    old2 := b2;
    old3 := b3;
    old4 := b4;
    snapshot := word;
    released := false;

    -- decide B2 against the table as it stands
    if old2.op.valid then
      decide(old2, old3, old4, released);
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
      writeStage(old3);
      if old3.outcome = Allocate then
        old3.reserved := false;
      end;
    end;

    -- finish B4
    if old4.op.valid then
      finishStage(old4);
    end;

    -- send one memory request, the lowest ready entry first
    sending := true;
    for t: TableIndex do
      for s: Sector do
        if sending & canSend(t, s) then
          send(t, s);
          sending := false;
        end;
      end;
    end;

    -- choose in B0
    clearStage(issue);
    chosen := false;
    if clearing then
      clearing := false;
      chosen := true;
    end;
    -- The tag macro has one port, so nothing enters B1 while the operation in B2 writes the tag.
    if old2.op.valid & old2.outcome = Allocate then
      if old2.op.tagWrite then
        chosen := true;
      end;
    end;
    if !chosen & homeCount > 0 then
      message := home[0];
      if message.kind = Fill then
        issue.op.valid := true;
        issue.op.kind := Fill;
        issue.op.line := message.line;
        issue.op.sector := message.sector;
        issue.op.table := message.table;
        issue.op.state := message.state;
        issue.op.hasData := message.hasData;
        if message.hasData then
          issue.op.value := message.value;
        end;
        issue.reserved := true;
        -- The merge entry is free once its fill issues.
        mergeBusy[table[message.table].merge] := false;
        released := true;
        popHome();
        chosen := true;
      elsif !probeBusy then
        issue.op.valid := true;
        issue.op.kind := Probe;
        issue.op.line := message.line;
        issue.op.sector := message.sector;
        issue.op.invalidate := message.invalidate;
        issue.reserved := false;
        probeBusy := true;
        popHome();
        chosen := true;
      end;
    end;
    -- A stalled buffer output holds the eviction reads back.
    if !chosen & !stall then
      for t: TableIndex do
        for s: Sector do
          if !chosen & table[t].valid & table[t].kind = EvictEntry then
            if table[t].dirty[s] & !table[t].read[s] then
              slot := SLOT_COUNT;
              for k: SlotIndex do
                if !slotBusy[k] & slot = SLOT_COUNT then
                  slot := k;
                end;
              end;
              assert slot < SLOT_COUNT "eviction read without a free writeback slot";
              slotBusy[slot] := true;
              table[t].read[s] := true;
              table[t].slot[s] := slot;
              issue.op.valid := true;
              issue.op.kind := EvictRead;
              issue.op.table := t;
              issue.op.line := table[t].line;
              issue.op.sector := s;
              issue.op.way := table[t].way;
              issue.op.slot := slot;
              issue.reserved := false;
              chosen := true;
            end;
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
        issue.op.sector := replay[oldest].sector;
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
      issue.op.line := PORT_LINE;
      issue.op.sector := sector;
      issue.op.replayed := false;
      requestsLeft := requestsLeft - 1;
      -- Each write flips the sector's value, so a lost or reordered write shows.
      if offer = 2 then
        issue.op.value := 1 - latest[PORT_LINE][sector];
        latest[PORT_LINE][sector] := 1 - latest[PORT_LINE][sector];
      else
        issue.op.value := latest[PORT_LINE][sector];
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
      undefine b4.word;
      undefine b4.op.replay;
      undefine b4.op.replayed;
      undefine b4.op.state;
      undefine b4.op.invalidate;
      undefine b4.op.way;
      undefine b4.op.upgrade;
      undefine b4.op.tagWrite;
      undefine b4.op.evicts;
      undefine b4.op.victimLine;
      undefine b4.op.victimDirty;
      undefine b4.op.victimClean;
      if b4.op.kind != EvictRead then
        undefine b4.op.slot;
        undefine b4.op.table;
      end;
      if b4.op.kind != Fill then
        undefine b4.op.write;
      end;
      if old3.op.kind != EvictRead then
        b4.word := old3.word;
      end;
    end;
    b3 := old2;
    b2 := old1;
    if old1.op.valid & old1.op.kind != EvictRead then
      b2.word := snapshot;
    end;
    b1 := issue;
    if !b4.op.valid then clearStage(b4); end;
    if !b3.op.valid then clearStage(b3); end;
    if !b2.op.valid then clearStage(b2); end;
  end;

ruleset offer: 0..2; sector: Sector; stall: boolean do
  rule "clock"
    (offer = 0 -> sector = 0) & (offer != 0 -> requestsLeft > 0) & (stall -> evictReadWaiting())
  ==>
  begin
    clockCycle(offer, sector, stall);
  end;
end;

-- home agent and port
rule "home agent takes memory request"
  mreqCount > 0
==>
begin
  takeMemoryRequest();
end;

ruleset t: TableIndex; exclusive: boolean do
  rule "home agent sends fill"
    table[t].valid & table[t].kind != EvictEntry & table[t].taken & !table[t].filled
    & homeCount < HOME_DEPTH & (exclusive | (table[t].kind = FillEntry & !table[t].write))
  ==>
  begin
    sendFill(t, exclusive);
  end;
end;

ruleset sector: Sector; invalidate: boolean do
  rule "home agent sends probe"
    homeCount < HOME_DEPTH & probesLeft > 0
  ==>
  begin
    probesLeft := probesLeft - 1;
    home[homeCount].kind := Probe;
    home[homeCount].line := PORT_LINE;
    home[homeCount].sector := sector;
    home[homeCount].invalidate := invalidate;
    homeCount := homeCount + 1;
    if invalidate then
      dropped[PORT_LINE][sector] := true;
    end;
  end;
end;


-- deadlock: once the port and the home agent stop sending new work and answer at once, the bank must empty.
-- The drain runs inside one rule, so that its cycles add no states.
rule "traffic stops and the bank drains"
  !quiet()
==>
var cycles: 0..DRAIN_LIMIT;
begin
  cycles := 0;
  while !quiet() & cycles < DRAIN_LIMIT do
    drainActs();
    clockCycle(0, 0, false);
    cycles := cycles + 1;
  end;
  assert quiet() "the bank does not empty within the drain limit";
end;

-- ownership
invariant "no two entries are pending on one sector"
  forall i: TableIndex do forall j: TableIndex do forall s: Sector do
    (i != j & table[i].valid & table[j].valid & table[i].line = table[j].line) -> !(table[i].pending[s] & table[j].pending[s])
  end end end;

invariant "a fill or upgrade names the way that holds its line"
  forall i: TableIndex do
    (table[i].valid & table[i].kind != EvictEntry) -> (!isundefined(word.tag[table[i].way]) & word.tag[table[i].way] = table[i].line)
  end;
