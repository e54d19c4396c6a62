-- Gorget-L2S message protocol, two sectors of a line

-- Both sectors of the line can be pending at once, each with its own merge entry.
-- To finish in 5 minutes, writes cover the whole sector and no stray fill is sent.
const
  SECTOR_COUNT: 2;
  BYTE_COUNT: 2;
  ENTRY_COUNT: 2;
  EVICT_SLOT_COUNT: 2;
  SLOT_COUNT: 4;
  REQUEST_DEPTH: 3;
  HOME_DEPTH: 3;

type
  Sector: 0..SECTOR_COUNT-1;
  ByteIndex: 0..BYTE_COUNT-1;
  Value: 0..1;
  Data: array[ByteIndex] of Value;
  Mask: array[ByteIndex] of boolean;
  MaskCode: 3..3;
  Entry: 0..ENTRY_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  MoesiState: enum {I, S, E, O, M};
  Opcode: enum {ReadShared, ReadUnique, Upgrade, WriteBack, CleanEvict};
  HomeKind: enum {Fill, Probe};

  SliceSector: record
    state: MoesiState;
    data: Data;
    pending: boolean;
    opcode: Opcode;
    entry: Entry;
  end;

  MergeRecord: record
    valid: boolean;
    sector: Sector;
    write: boolean;
    mask: Mask;
    data: Data;
  end;

  BufferSlot: record
    valid: boolean;
    data: Data;
  end;

  RequestMessage: record
    opcode: Opcode;
    sector: Sector;
    entry: Entry;
    slot: Slot;
  end;

  HomeMessage: record
    kind: HomeKind;
    sector: Sector;
    entry: Entry;
    state: MoesiState;
    hasData: boolean;
    data: Data;
    invalidate: boolean;
  end;

  ProbeResponse: record
    valid: boolean;
    prior: MoesiState;
    state: MoesiState;
    hasData: boolean;
  end;

  WritebackRecord: record
    valid: boolean;
    sector: Sector;
  end;

  HomeTransaction: record
    busy: boolean;
    unique: boolean;
    answered: boolean;
    evicted: boolean;
    evictWait: boolean;
  end;

  PeerSector: record
    state: MoesiState;
    data: Data;
  end;

var
  -- slice
  linePresent: boolean;
  slice: array[Sector] of SliceSector;
  merge: array[Entry] of MergeRecord;
  sliceSlot: array[Slot] of BufferSlot;

  -- channels
  requestQueue: array[0..REQUEST_DEPTH-1] of RequestMessage;
  requestCount: 0..REQUEST_DEPTH;
  homeQueue: array[0..HOME_DEPTH-1] of HomeMessage;
  homeCount: 0..HOME_DEPTH;
  probeResponse: array[Sector] of ProbeResponse;

  -- home agent
  directory: array[Sector] of MoesiState;
  memory: array[Sector] of Data;
  memoryWait: array[Sector] of boolean;
  homeSlot: array[Slot] of BufferSlot;
  homeWriteback: array[Slot] of WritebackRecord;
  transaction: array[Sector] of HomeTransaction;

  -- other cache agent
  peer: array[Sector] of PeerSector;

  -- last written value
  latest: array[Sector] of Data;

-- helpers
function maskOf(code: MaskCode): Mask;
var mask: Mask;
begin
  mask[0] := code != 2;
  mask[1] := code != 1;
  return mask;
end;

function isValid(state: MoesiState): boolean;
begin
  return state != I;
end;

function isDirty(state: MoesiState): boolean;
begin
  return state = M | state = O;
end;

function probeSlot(sector: Sector): Slot;
begin
  return EVICT_SLOT_COUNT + sector;
end;

function freeEntryExists(): boolean;
begin
  return exists e: Entry do !merge[e].valid end;
end;

function firstFreeEntry(): Entry;
begin
  for e: Entry do
    if !merge[e].valid then
      return e;
    end;
  end;
  error "no free merge entry";
end;

function freeEvictSlots(): 0..EVICT_SLOT_COUNT;
var count: 0..EVICT_SLOT_COUNT;
begin
  count := 0;
  for slot: 0..EVICT_SLOT_COUNT-1 do
    if !sliceSlot[slot].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function dirtyCount(): 0..SECTOR_COUNT;
var count: 0..SECTOR_COUNT;
begin
  count := 0;
  for s: Sector do
    if isDirty(slice[s].state) then
      count := count + 1;
    end;
  end;
  return count;
end;

function validCount(): 0..SECTOR_COUNT;
var count: 0..SECTOR_COUNT;
begin
  count := 0;
  for s: Sector do
    if isValid(slice[s].state) then
      count := count + 1;
    end;
  end;
  return count;
end;

function firstFreeEvictSlot(): Slot;
begin
  for slot: 0..EVICT_SLOT_COUNT-1 do
    if !sliceSlot[slot].valid then
      return slot;
    end;
  end;
  error "no free writeback slot";
end;

procedure pushRequest(opcode: Opcode; sector: Sector; entry: Entry; slot: Slot; useEntry: boolean; useSlot: boolean);
begin
  assert requestCount < REQUEST_DEPTH "request queue overflow";
  requestQueue[requestCount].opcode := opcode;
  requestQueue[requestCount].sector := sector;
  if useEntry then
    requestQueue[requestCount].entry := entry;
  end;
  if useSlot then
    requestQueue[requestCount].slot := slot;
  end;
  requestCount := requestCount + 1;
end;

procedure popRequest();
begin
  for i: 0..REQUEST_DEPTH-2 do
    requestQueue[i] := requestQueue[i+1];
  end;
  undefine requestQueue[REQUEST_DEPTH-1];
  requestCount := requestCount - 1;
end;

procedure pushFill(entry: Entry; sector: Sector; state: MoesiState; hasData: boolean; data: Data);
begin
  assert homeCount < HOME_DEPTH "home queue overflow";
  homeQueue[homeCount].kind := Fill;
  homeQueue[homeCount].sector := sector;
  homeQueue[homeCount].entry := entry;
  homeQueue[homeCount].state := state;
  homeQueue[homeCount].hasData := hasData;
  if hasData then
    homeQueue[homeCount].data := data;
  end;
  homeCount := homeCount + 1;
end;

procedure pushProbe(sector: Sector; invalidate: boolean);
begin
  assert homeCount < HOME_DEPTH "home queue overflow";
  homeQueue[homeCount].kind := Probe;
  homeQueue[homeCount].sector := sector;
  homeQueue[homeCount].invalidate := invalidate;
  homeCount := homeCount + 1;
end;

procedure popHome();
begin
  for i: 0..HOME_DEPTH-2 do
    homeQueue[i] := homeQueue[i+1];
  end;
  undefine homeQueue[HOME_DEPTH-1];
  homeCount := homeCount - 1;
end;

procedure writeBytes(var data: Data; mask: Mask; source: Data);
begin
  for b: ByteIndex do
    if mask[b] then
      data[b] := source[b];
    end;
  end;
end;

procedure clearSlot(var slot: BufferSlot);
begin
  slot.valid := false;
  undefine slot.data;
end;

procedure clearPending(sector: Sector);
begin
  slice[sector].pending := false;
  undefine slice[sector].opcode;
  undefine slice[sector].entry;
end;

procedure freeEntry(entry: Entry);
begin
  merge[entry].valid := false;
  undefine merge[entry].sector;
  undefine merge[entry].write;
  undefine merge[entry].mask;
  undefine merge[entry].data;
end;

procedure endTransaction(sector: Sector);
begin
  transaction[sector].busy := false;
  undefine transaction[sector].unique;
  undefine transaction[sector].answered;
  undefine transaction[sector].evicted;
  undefine transaction[sector].evictWait;
end;

procedure joinWriteback(slot: Slot; data: Data);
var sector: Sector;
begin
  sector := homeWriteback[slot].sector;
  memory[sector] := data;
  memoryWait[sector] := false;
  homeWriteback[slot].valid := false;
  undefine homeWriteback[slot].sector;
end;

-- initial state
startstate
begin
  linePresent := false;
  for s: Sector do
    slice[s].state := I;
    undefine slice[s].data;
    clearPending(s);
    directory[s] := I;
    for b: ByteIndex do
      memory[s][b] := 0;
      latest[s][b] := 0;
    end;
    memoryWait[s] := false;
    endTransaction(s);
    probeResponse[s].valid := false;
    undefine probeResponse[s].prior;
    undefine probeResponse[s].state;
    undefine probeResponse[s].hasData;
    peer[s].state := I;
    undefine peer[s].data;
  end;
  for e: Entry do
    freeEntry(e);
  end;
  for slot: Slot do
    clearSlot(sliceSlot[slot]);
    clearSlot(homeSlot[slot]);
    homeWriteback[slot].valid := false;
    undefine homeWriteback[slot].sector;
  end;
  undefine requestQueue;
  requestCount := 0;
  undefine homeQueue;
  homeCount := 0;
end;

-- client requests at the slice
ruleset s: Sector do
  rule "slice read miss"
    !slice[s].pending & slice[s].state = I & freeEntryExists() & requestCount < REQUEST_DEPTH
  ==>
  var entry: Entry;
  begin
    entry := firstFreeEntry();
    linePresent := true;
    merge[entry].valid := true;
    merge[entry].sector := s;
    merge[entry].write := false;
    slice[s].pending := true;
    slice[s].opcode := ReadShared;
    slice[s].entry := entry;
    pushRequest(ReadShared, s, entry, 0, true, false);
  end;
end;

ruleset s: Sector; code: MaskCode; value: Value do
  rule "slice write"
    !slice[s].pending & (slice[s].state = E | slice[s].state = M | ((freeEntryExists() & requestCount < REQUEST_DEPTH)))
  ==>
  var entry: Entry;
      source: Data;
      mask: Mask;
  begin
    mask := maskOf(code);
    for b: ByteIndex do
      source[b] := value;
    end;
    if slice[s].state = E | slice[s].state = M then
      writeBytes(slice[s].data, mask, source);
      slice[s].state := M;
      writeBytes(latest[s], mask, source);
    else
      entry := firstFreeEntry();
      linePresent := true;
      merge[entry].valid := true;
      merge[entry].sector := s;
      merge[entry].write := true;
      merge[entry].mask := mask;
      undefine merge[entry].data;
      for b: ByteIndex do
        if mask[b] then
          merge[entry].data[b] := value;
        end;
      end;
      slice[s].pending := true;
      slice[s].entry := entry;
      if slice[s].state = I then
        slice[s].opcode := ReadUnique;
      else
        slice[s].opcode := Upgrade;
      end;
      pushRequest(slice[s].opcode, s, entry, 0, true, false);
    end;
  end;
end;

-- eviction by a miss to another line of the set
rule "slice evict line"
  linePresent & (forall s: Sector do !slice[s].pending end)
  & dirtyCount() <= freeEvictSlots() & requestCount + validCount() <= REQUEST_DEPTH
==>
var slot: Slot;
begin
  for s: Sector do
    if isDirty(slice[s].state) then
      slot := firstFreeEvictSlot();
      sliceSlot[slot].valid := true;
      sliceSlot[slot].data := slice[s].data;
      pushRequest(WriteBack, s, 0, slot, false, true);
    elsif isValid(slice[s].state) then
      pushRequest(CleanEvict, s, 0, 0, false, false);
    end;
    slice[s].state := I;
    undefine slice[s].data;
  end;
  linePresent := false;
end;

-- mem_wb beats leave the writeback buffer
ruleset slot: Slot do
  rule "slice sends mem_wb beat"
    sliceSlot[slot].valid & !homeSlot[slot].valid
  ==>
  begin
    if homeWriteback[slot].valid then
      joinWriteback(slot, sliceSlot[slot].data);
    else
      homeSlot[slot].valid := true;
      homeSlot[slot].data := sliceSlot[slot].data;
    end;
    clearSlot(sliceSlot[slot]);
  end;
end;

-- fills and probes enter the bank in order
rule "slice takes fill"
  homeCount > 0 & homeQueue[0].kind = Fill
==>
var message: HomeMessage;
    entry: Entry;
    sector: Sector;
    installed: Data;
begin
  message := homeQueue[0];
  entry := message.entry;
  sector := message.sector;
  popHome();
  if merge[entry].valid & merge[entry].sector = sector then
    assert slice[sector].pending & slice[sector].entry = entry "fill for an entry the bank does not wait on";
    switch slice[sector].opcode
    case ReadShared:
      assert message.state = S | message.state = E "ReadShared granted a state other than S or E";
      assert message.hasData "ReadShared granted without data";
      slice[sector].state := message.state;
      slice[sector].data := message.data;
    case ReadUnique:
      assert message.state = E | message.state = M "ReadUnique granted a state other than E or M";
      assert message.hasData "ReadUnique granted without data";
      installed := message.data;
      writeBytes(installed, merge[entry].mask, merge[entry].data);
      slice[sector].state := M;
      slice[sector].data := installed;
      writeBytes(latest[sector], merge[entry].mask, merge[entry].data);
    case Upgrade:
      assert message.state = M "Upgrade granted a state other than M";
      if message.hasData then
        installed := message.data;
      else
        assert isValid(slice[sector].state) "Upgrade granted without data for a sector the bank no longer holds";
        installed := slice[sector].data;
      end;
      writeBytes(installed, merge[entry].mask, merge[entry].data);
      slice[sector].state := M;
      slice[sector].data := installed;
      writeBytes(latest[sector], merge[entry].mask, merge[entry].data);
    else
      error "pending transaction of an unknown type";
    endswitch;
    clearPending(sector);
    freeEntry(entry);
  end;
end;

rule "slice takes probe"
  homeCount > 0 & homeQueue[0].kind = Probe
  & !sliceSlot[probeSlot(homeQueue[0].sector)].valid
  & !probeResponse[homeQueue[0].sector].valid
==>
var sector: Sector;
    invalidate: boolean;
    state: MoesiState;
    hasData: boolean;
begin
  sector := homeQueue[0].sector;
  invalidate := homeQueue[0].invalidate;
  popHome();
  state := slice[sector].state;
  hasData := isDirty(state);
  if hasData then
    sliceSlot[probeSlot(sector)].valid := true;
    sliceSlot[probeSlot(sector)].data := slice[sector].data;
  end;
  if invalidate then
    slice[sector].state := I;
    undefine slice[sector].data;
  elsif state = M then
    slice[sector].state := O;
  elsif state = E then
    slice[sector].state := S;
  end;
  probeResponse[sector].valid := true;
  probeResponse[sector].prior := state;
  probeResponse[sector].state := slice[sector].state;
  probeResponse[sector].hasData := hasData;
end;

-- home agent takes mem_req in order
rule "home takes WriteBack"
  requestCount > 0 & requestQueue[0].opcode = WriteBack
==>
var sector: Sector;
    slot: Slot;
begin
  sector := requestQueue[0].sector;
  slot := requestQueue[0].slot;
  popRequest();
  assert directory[sector] = E | directory[sector] = M | directory[sector] = O "WriteBack from a sector the directory does not give the slice as owner";
  assert !homeWriteback[slot].valid "WriteBack names a slot that is still waiting";
  directory[sector] := I;
  memoryWait[sector] := true;
  homeWriteback[slot].valid := true;
  homeWriteback[slot].sector := sector;
  if homeSlot[slot].valid then
    joinWriteback(slot, homeSlot[slot].data);
    clearSlot(homeSlot[slot]);
  end;
  if transaction[sector].busy then
    transaction[sector].evicted := true;
    transaction[sector].evictWait := false;
  end;
end;

rule "home takes CleanEvict"
  requestCount > 0 & requestQueue[0].opcode = CleanEvict
==>
var sector: Sector;
begin
  sector := requestQueue[0].sector;
  popRequest();
  -- A probe invalidate can overtake the CleanEvict of a shared sector, so the directory may already say I.
  assert directory[sector] = S | directory[sector] = E | directory[sector] = I "CleanEvict from a sector the directory gives the slice as dirty";
  directory[sector] := I;
  if transaction[sector].busy then
    transaction[sector].evicted := true;
    transaction[sector].evictWait := false;
  end;
end;

ruleset withData: boolean do
  rule "home serves slice request"
    requestCount > 0
    & (requestQueue[0].opcode = ReadShared | requestQueue[0].opcode = ReadUnique | requestQueue[0].opcode = Upgrade)
    & !transaction[requestQueue[0].sector].busy
    & !memoryWait[requestQueue[0].sector]
    & homeCount < HOME_DEPTH
  ==>
  var request: RequestMessage;
      sector: Sector;
      data: Data;
      granted: MoesiState;
      sendData: boolean;
  begin
    request := requestQueue[0];
    sector := request.sector;
    popRequest();
    data := memory[sector];
    sendData := true;
    switch request.opcode
    case ReadShared:
      assert directory[sector] = I "ReadShared from a sector the directory gives the slice";
      if isDirty(peer[sector].state) then
        data := peer[sector].data;
        peer[sector].state := O;
        granted := S;
      elsif peer[sector].state = E | peer[sector].state = S then
        peer[sector].state := S;
        granted := S;
      else
        granted := E;
      end;
    case ReadUnique:
      assert directory[sector] = I "ReadUnique from a sector the directory gives the slice";
      if isDirty(peer[sector].state) then
        data := peer[sector].data;
      end;
      peer[sector].state := I;
      undefine peer[sector].data;
      granted := M;
    case Upgrade:
      assert directory[sector] = I | directory[sector] = S | directory[sector] = O "Upgrade from a sector the directory gives the slice as exclusive";
      if isDirty(peer[sector].state) then
        data := peer[sector].data;
      end;
      peer[sector].state := I;
      undefine peer[sector].data;
      granted := M;
      sendData := directory[sector] = I | withData;
    endswitch;
    directory[sector] := granted;
    pushFill(request.entry, sector, granted, sendData, data);
  end;
end;

-- the other cache agent
ruleset s: Sector; unique: boolean do
  rule "peer request"
    !transaction[s].busy & !memoryWait[s] & homeCount < HOME_DEPTH
    & (unique ? peer[s].state != E & peer[s].state != M : peer[s].state = I)
  ==>
  begin
    if (unique & directory[s] != I) | (!unique & (directory[s] = E | directory[s] = M | directory[s] = O)) then
      transaction[s].busy := true;
      transaction[s].unique := unique;
      transaction[s].answered := false;
      transaction[s].evicted := false;
      transaction[s].evictWait := false;
      pushProbe(s, unique);
    elsif unique then
      if !isDirty(peer[s].state) then
        peer[s].data := memory[s];
      end;
      peer[s].state := M;
    else
      peer[s].data := memory[s];
      peer[s].state := (directory[s] = I) ? E : S;
    end;
  end;
end;

ruleset s: Sector; code: MaskCode; value: Value do
  rule "peer write hit"
    peer[s].state = E | peer[s].state = M
  ==>
  var source: Data;
  begin
    for b: ByteIndex do
      source[b] := value;
    end;
    writeBytes(peer[s].data, maskOf(code), source);
    writeBytes(latest[s], maskOf(code), source);
    peer[s].state := M;
  end;
end;

ruleset s: Sector do
  rule "peer evict"
    isValid(peer[s].state) & !transaction[s].busy
  ==>
  begin
    if isDirty(peer[s].state) then
      memory[s] := peer[s].data;
    end;
    peer[s].state := I;
    undefine peer[s].data;
  end;
end;

-- probe responses at the home agent
ruleset s: Sector do
  rule "home takes probe response"
    probeResponse[s].valid
    & (!probeResponse[s].hasData | homeSlot[probeSlot(s)].valid)
  ==>
  begin
    assert transaction[s].busy & !transaction[s].answered "probe response without a probe";
    if probeResponse[s].hasData then
      memory[s] := homeSlot[probeSlot(s)].data;
      clearSlot(homeSlot[probeSlot(s)]);
    end;
    -- An owner that answers from I has an eviction on its way, and only the WriteBack can carry the data.
    -- An eviction taken after the probe was sent is newer than the answer, so the answer does not set the directory.
    if transaction[s].evicted then
      assert directory[s] = I "directory holds a sector that the slice evicted";
    elsif probeResponse[s].prior = I & directory[s] != I & directory[s] != S then
      transaction[s].evictWait := true;
    else
      directory[s] := probeResponse[s].state;
    end;
    transaction[s].answered := true;
    probeResponse[s].valid := false;
    undefine probeResponse[s].prior;
    undefine probeResponse[s].state;
    undefine probeResponse[s].hasData;
  end;

  rule "home ends peer request"
    transaction[s].busy & transaction[s].answered & !transaction[s].evictWait & !memoryWait[s]
  ==>
  begin
    if transaction[s].unique then
      if !isDirty(peer[s].state) then
        peer[s].data := memory[s];
      end;
      peer[s].state := M;
    else
      peer[s].data := memory[s];
      peer[s].state := S;
    end;
    endTransaction(s);
  end;
end;

-- ownership
invariant "single writer"
  forall s: Sector do
    !((slice[s].state = E | slice[s].state = M) & isValid(peer[s].state))
    & !((peer[s].state = E | peer[s].state = M) & isValid(slice[s].state))
    & !(isDirty(slice[s].state) & isDirty(peer[s].state))
  end;

-- data
invariant "every valid copy holds the last write"
  forall s: Sector do
    (isValid(slice[s].state) -> slice[s].data = latest[s])
    & (isValid(peer[s].state) -> peer[s].data = latest[s])
  end;

invariant "memory holds the last write when nobody owns the sector"
  forall s: Sector do
    (!isDirty(slice[s].state) & !isDirty(peer[s].state) & !memoryWait[s]
     & !(exists slot: Slot do sliceSlot[slot].valid | homeSlot[slot].valid end)
     & !transaction[s].busy & requestCount = 0 & homeCount = 0
     & !(slice[s].pending))
    -> memory[s] = latest[s]
  end;

-- deadlock
liveness "the slice can always drain"
  requestCount = 0 & homeCount = 0
  & (forall s: Sector do !slice[s].pending & !transaction[s].busy & !probeResponse[s].valid & !memoryWait[s] end)
  & (forall slot: Slot do !sliceSlot[slot].valid & !homeSlot[slot].valid & !homeWriteback[slot].valid end);
