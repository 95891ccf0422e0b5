-- Bank pipeline model

const
  LineCount: 3;
  WayCount: 2;
  EntryCount: 2;
  SlotCount: 2;
  WaitDepth: 2;
  TestCount: 3;
  WorkDepth: 4;
  FillCredits: 1;

type
  Line: scalarset(LineCount);
  Way: 0..WayCount-1;
  Entry: 0..EntryCount-1;
  Slot: scalarset(SlotCount);
  Test: 0..TestCount-1;
  Value: 0..1;
  BeatCount: 0..EntryCount;
  TestCountRange: 0..TestCount;
  WaitIndex: 0..WaitDepth-1;
  WorkIndex: 0..WorkDepth-1;
  FillBeatIndex: 0..FillCredits-1;

  TestState: enum { Unissued, Issued, Done };

  TestRecord: record
    state: TestState;
    line: Line;
    entry: Entry;
    update: boolean;
    expect: Value;
  end;

  -- stage registers
  FrontStage: record
    valid: boolean;
    test: Test;
  end;

  LookupStage: record
    valid: boolean;
    test: Test;
    tagMatch: array[Way] of boolean;
    slotMatch: array[Slot] of boolean;
  end;

  DataStage: record
    valid: boolean;
    test: Test;
    way: Way;
    read: Value;
    write: Value;
    changed: boolean;
  end;

  WriteHold: record
    valid: boolean;
    way: Way;
    entry: Entry;
    value: Value;
  end;

  WayRecord: record
    valid: boolean;
    tag: Line;
    dirty: boolean;
    data: array[Entry] of Value;
  end;

  SlotRecord: record
    active: boolean;
    line: Line;
    way: Way;
    requested: boolean;
    beats: BeatCount;
    tagWritten: boolean;
  end;

  WaitRecord: record
    valid: boolean;
    test: Test;
    slot: Slot;
  end;

  WorkKind: enum { WriteBackWork, MissWork };

  -- phase 0 sends the address beat, phase k the data beat of entry k-1
  WorkRecord: record
    valid: boolean;
    kind: WorkKind;
    line: Line;
    way: Way;
    slot: Slot;
    phase: 0..EntryCount;
  end;

  BeatKind: enum { MissBeat, AddressBeat, DataBeat };

  FillBeat: record
    valid: boolean;
    slot: Slot;
    entry: Entry;
    value: Value;
  end;

  BankState: record
    b1: FrontStage;
    b2: LookupStage;
    b3: LookupStage;
    b4: DataStage;
    b5: DataStage;
    b6: DataStage;
    b7: WriteHold;
    ways: array[Way] of WayRecord;
    slots: array[Slot] of SlotRecord;
    waiting: array[WaitIndex] of WaitRecord;
    work: array[WorkIndex] of WorkRecord;
  end;

  PendingFill: record
    pending: boolean;
    data: array[Entry] of Value;
  end;

  TopState: record
    assembling: boolean;
    assemblyLine: Line;
    assemblyBeats: BeatCount;
    assemblyData: array[Entry] of Value;
    fills: array[Slot] of PendingFill;
    sending: boolean;
    sendSlot: Slot;
    sendEntry: Entry;
    memory: array[Line] of array[Entry] of Value;
  end;

  ClassKind: enum { NoTest, WaitsOnSlot, Hits, Misses };

var
  bank: BankState;
  top: TopState;
  fillBus: array[FillBeatIndex] of FillBeat;
  tests: array[Test] of TestRecord;
  issued: TestCountRange;
  latest: array[Line] of array[Entry] of Value;
  lastApplied: array[Line] of TestCountRange;

-- empty registers
procedure ClearFront(var stage: FrontStage);
begin
  stage.valid := false;
  undefine stage.test;
end;

procedure ClearLookup(var stage: LookupStage);
begin
  stage.valid := false;
  undefine stage.test;
  undefine stage.tagMatch;
  undefine stage.slotMatch;
end;

procedure ClearData(var stage: DataStage);
begin
  stage.valid := false;
  undefine stage.test;
  undefine stage.way;
  undefine stage.read;
  undefine stage.write;
  undefine stage.changed;
end;

procedure ClearHold(var stage: WriteHold);
begin
  stage.valid := false;
  undefine stage.way;
  undefine stage.entry;
  undefine stage.value;
end;

procedure ClearSlot(var slot: SlotRecord);
begin
  slot.active := false;
  undefine slot.line;
  undefine slot.way;
  undefine slot.requested;
  undefine slot.beats;
  undefine slot.tagWritten;
end;

procedure ClearWait(var item: WaitRecord);
begin
  item.valid := false;
  undefine item.test;
  undefine item.slot;
end;

procedure ClearWork(var item: WorkRecord);
begin
  item.valid := false;
  undefine item.kind;
  undefine item.line;
  undefine item.way;
  undefine item.slot;
  undefine item.phase;
end;

procedure ClearFillBeat(var beat: FillBeat);
begin
  beat.valid := false;
  undefine beat.slot;
  undefine beat.entry;
  undefine beat.value;
end;

-- queue procedures
function WaitCount(): 0..WaitDepth;
var count: 0..WaitDepth;
begin
  count := 0;
  for i: WaitIndex do
    if bank.waiting[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function WorkCount(): 0..WorkDepth;
var count: 0..WorkDepth;
begin
  count := 0;
  for i: WorkIndex do
    if bank.work[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function FillBusCount(): 0..FillCredits;
var count: 0..FillCredits;
begin
  count := 0;
  for i: FillBeatIndex do
    if fillBus[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure PopWait(index: WaitIndex);
begin
  for i: WaitIndex do
    if i >= index & i < WaitDepth - 1 then
      bank.waiting[i] := bank.waiting[i + 1];
    end;
  end;
  ClearWait(bank.waiting[WaitDepth - 1]);
end;

procedure PopWork();
begin
  for i: WorkIndex do
    if i < WorkDepth - 1 then
      bank.work[i] := bank.work[i + 1];
    end;
  end;
  ClearWork(bank.work[WorkDepth - 1]);
end;

procedure PopFillBus();
begin
  for i: FillBeatIndex do
    if i < FillCredits - 1 then
      fillBus[i] := fillBus[i + 1];
    end;
  end;
  ClearFillBeat(fillBus[FillCredits - 1]);
end;

-- top side of the line bus
procedure TakeAddress(line: Line);
begin
  assert !top.assembling "write-back address inside another write-back";
  top.assembling := true;
  top.assemblyLine := line;
  top.assemblyBeats := 0;
end;

procedure TakeData(entry: Entry; value: Value);
begin
  assert top.assembling "write-back data without an address";
  assert entry = top.assemblyBeats "write-back data out of entry order";
  top.assemblyData[entry] := value;
  top.assemblyBeats := top.assemblyBeats + 1;
  if top.assemblyBeats = EntryCount then
    top.memory[top.assemblyLine] := top.assemblyData;
    top.assembling := false;
    undefine top.assemblyLine;
    undefine top.assemblyBeats;
    undefine top.assemblyData;
  end;
end;

-- Read the line when the request arrives, since every earlier write-back is already in memory.
procedure TakeMiss(line: Line; slot: Slot);
begin
  assert !top.assembling "miss request inside a write-back";
  assert !top.fills[slot].pending "second miss request for one slot";
  top.fills[slot].pending := true;
  top.fills[slot].data := top.memory[line];
end;

-- victim rules
function Eligible(way: Way): boolean;
begin
  for s: Slot do
    if bank.slots[s].active & bank.slots[s].way = way then
      return false;
    end;
  end;
  if bank.b4.valid & bank.b4.way = way & tests[bank.b4.test].update then
    return false;
  end;
  if bank.b5.valid & bank.b5.way = way & tests[bank.b5.test].update then
    return false;
  end;
  if bank.b6.valid & bank.b6.way = way & tests[bank.b6.test].update then
    return false;
  end;
  return true;
end;

function AnyEligible(): boolean;
begin
  return exists w: Way do Eligible(w) end;
end;

function FreeSlot(): boolean;
begin
  return exists s: Slot do !bank.slots[s].active end;
end;

-- replay choice
function ReplayReady(index: WaitIndex): boolean;
begin
  if !bank.waiting[index].valid then
    return false;
  end;
  return bank.slots[bank.waiting[index].slot].beats = EntryCount;
end;

function ReplayPending(): boolean;
begin
  return exists i: WaitIndex do ReplayReady(i) end;
end;

-- B3 classification from its match registers
function Classify(): ClassKind;
begin
  if !bank.b3.valid then
    return NoTest;
  end;
  if exists s: Slot do bank.b3.slotMatch[s] end then
    return WaitsOnSlot;
  end;
  if exists w: Way do bank.b3.tagMatch[w] & bank.ways[w].valid end then
    return Hits;
  end;
  return Misses;
end;

function MissAllocates(): boolean;
begin
  return !ReplayPending()
       & Classify() = Misses
       & FreeSlot()
       & WaitCount() < WaitDepth
       & WorkCount() <= WorkDepth - 2
       & AnyEligible();
end;

procedure Enqueue(test: Test; slot: Slot);
var index: 0..WaitDepth;
begin
  index := WaitCount();
  assert index < WaitDepth "waiting buffer overflow";
  assert bank.slots[slot].active "test parked on a free miss slot";
  bank.waiting[index].valid := true;
  bank.waiting[index].test := test;
  bank.waiting[index].slot := slot;
end;

procedure AppendWork(kind: WorkKind; line: Line; way: Way; slot: Slot);
var index: 0..WorkDepth;
begin
  index := WorkCount();
  assert index < WorkDepth "line bus work overflow";
  bank.work[index].valid := true;
  bank.work[index].kind := kind;
  bank.work[index].line := line;
  if kind = WriteBackWork then
    bank.work[index].way := way;
    bank.work[index].phase := 0;
  else
    bank.work[index].slot := slot;
  end;
end;

-- B3 bypass into a lookup register
procedure Correct(var stage: LookupStage;
                  allocated: boolean; allocSlot: Slot; allocLine: Line;
                  retired: boolean; retireSlot: Slot;
                  installed: boolean; installWay: Way; installLine: Line);
begin
  if !stage.valid then
    return;
  end;
  if allocated then
    stage.slotMatch[allocSlot] := allocLine = tests[stage.test].line;
  end;
  if retired then
    stage.slotMatch[retireSlot] := false;
  end;
  if installed then
    stage.tagMatch[installWay] := installLine = tests[stage.test].line;
  end;
end;

-- Start warm with two clean lines, so that the third line needs a victim.
startstate "reset"
var way: 0..WayCount;
begin
  ClearFront(bank.b1);
  ClearLookup(bank.b2);
  ClearLookup(bank.b3);
  ClearData(bank.b4);
  ClearData(bank.b5);
  ClearData(bank.b6);
  ClearHold(bank.b7);
  way := 0;
  for l: Line do
    if way < WayCount then
      bank.ways[way].valid := true;
      bank.ways[way].tag := l;
      bank.ways[way].dirty := false;
      for e: Entry do
        bank.ways[way].data[e] := 0;
      end;
      way := way + 1;
    end;
  end;
  for s: Slot do
    ClearSlot(bank.slots[s]);
  end;
  for i: WaitIndex do
    ClearWait(bank.waiting[i]);
  end;
  for i: WorkIndex do
    ClearWork(bank.work[i]);
  end;

  top.assembling := false;
  undefine top.assemblyLine;
  undefine top.assemblyBeats;
  undefine top.assemblyData;
  for s: Slot do
    top.fills[s].pending := false;
    undefine top.fills[s].data;
  end;
  top.sending := false;
  undefine top.sendSlot;
  undefine top.sendEntry;
  for l: Line do
    for e: Entry do
      top.memory[l][e] := 0;
      latest[l][e] := 0;
    end;
    lastApplied[l] := TestCount;
  end;

  for i: FillBeatIndex do
    ClearFillBeat(fillBus[i]);
  end;

  for t: Test do
    tests[t].state := Unissued;
    undefine tests[t].line;
    undefine tests[t].entry;
    undefine tests[t].update;
    undefine tests[t].expect;
  end;
  issued := 0;
end;

-- raster engine offers a test
ruleset line: Line; entry: Entry; update: boolean do
  rule "offer test"
    issued < TestCount & !bank.b1.valid
  ==>
  begin
    tests[issued].state := Issued;
    tests[issued].line := line;
    tests[issued].entry := entry;
    tests[issued].update := update;
    tests[issued].expect := latest[line][entry];

    -- Make every update change the entry so that a lost update is always visible.
    if update then
      latest[line][entry] := 1 - latest[line][entry];
    end;

    bank.b1.valid := true;
    bank.b1.test := issued;
    issued := issued + 1;
  end;
end;

-- top sends one fill beat
ruleset slot: Slot do
  rule "top sends fill beat"
    FillBusCount() < FillCredits
    & (top.sending ? top.sendSlot = slot : top.fills[slot].pending)
  ==>
  var index: 0..FillCredits;
  begin
    if !top.sending then
      top.sending := true;
      top.sendSlot := slot;
      top.sendEntry := 0;
    end;

    index := FillBusCount();
    fillBus[index].valid := true;
    fillBus[index].slot := slot;
    fillBus[index].entry := top.sendEntry;
    fillBus[index].value := top.fills[slot].data[top.sendEntry];

    if top.sendEntry = EntryCount - 1 then
      top.sending := false;
      undefine top.sendSlot;
      undefine top.sendEntry;
      top.fills[slot].pending := false;
      undefine top.fills[slot].data;
    else
      top.sendEntry := top.sendEntry + 1;
    end;
  end;
end;

-- one bank clock cycle
ruleset victim: Way do
  rule "clock"
    MissAllocates() ? Eligible(victim) : victim = 0
  ==>
  var
    prev: BankState;
    kind: ClassKind;
    allocates: boolean;
    waitRoom: boolean;
    replaying: boolean;
    replayIndex: WaitIndex;
    replaySlot: Slot;
    frontMoves: boolean;
    found: boolean;
    value: Value;
    hitWay: Way;
    newSlot: Slot;
    allocated: boolean;
    allocSlot: Slot;
    allocLine: Line;
    retired: boolean;
    retireSlot: Slot;
    installed: boolean;
    installWay: Way;
    installLine: Line;
    readBusy: array[Way] of boolean;
    lastWaiter: boolean;
    test: Test;
  begin
    prev := bank;
    kind := Classify();
    allocates := MissAllocates();
    waitRoom := WaitCount() < WaitDepth;
    replaying := false;
    for i: WaitIndex do
      if !replaying & ReplayReady(i) then
        replaying := true;
        replayIndex := i;
      end;
    end;
    allocated := false;
    retired := false;
    installed := false;
    for w: Way do
      readBusy[w] := prev.b4.valid & prev.b4.way = w;
    end;

    -- B6 data write
    ClearHold(bank.b7);
    if prev.b6.valid then
      test := prev.b6.test;
      if tests[test].update then
        bank.ways[prev.b6.way].data[tests[test].entry] := prev.b6.write;
        if prev.b6.changed then
          bank.ways[prev.b6.way].dirty := true;
        end;
        bank.b7.valid := true;
        bank.b7.way := prev.b6.way;
        bank.b7.entry := tests[test].entry;
        bank.b7.value := prev.b6.write;
      end;
      assert lastApplied[tests[test].line] = TestCount | lastApplied[tests[test].line] < test
        "tests of one line applied out of arrival order";
      lastApplied[tests[test].line] := test;
      tests[test].state := Done;
    end;

    -- B5 forwarding and test
    ClearData(bank.b6);
    if prev.b5.valid then
      test := prev.b5.test;
      value := prev.b5.read;
      if prev.b7.valid & prev.b7.way = prev.b5.way & prev.b7.entry = tests[test].entry then
        value := prev.b7.value;
      end;
      if prev.b6.valid & prev.b6.way = prev.b5.way & tests[prev.b6.test].entry = tests[test].entry
         & tests[prev.b6.test].update then
        value := prev.b6.write;
      end;
      assert value = tests[test].expect "test read a range that misses an earlier update";
      bank.b6 := prev.b5;
      if tests[test].update then
        bank.b6.write := 1 - value;
        bank.b6.changed := true;
      else
        undefine bank.b6.write;
        bank.b6.changed := false;
      end;
    end;

    -- B4 data read
    ClearData(bank.b5);
    if prev.b4.valid then
      bank.b5 := prev.b4;
      bank.b5.read := prev.ways[prev.b4.way].data[tests[prev.b4.test].entry];
    end;
    ClearData(bank.b4);

    -- replay from the waiting buffer
    if replaying then
      replaySlot := prev.waiting[replayIndex].slot;
      alias slot: bank.slots[replaySlot] do
        bank.b4.valid := true;
        bank.b4.test := prev.waiting[replayIndex].test;
        bank.b4.way := slot.way;

        -- Write the tag in the replay's cycle, when B2 reads nothing.
        if !slot.tagWritten then
          bank.ways[slot.way].tag := slot.line;
          bank.ways[slot.way].valid := true;
          slot.tagWritten := true;
          installed := true;
          installWay := slot.way;
          installLine := slot.line;
        end;

        PopWait(replayIndex);
        lastWaiter := forall i: WaitIndex do
          !(bank.waiting[i].valid & bank.waiting[i].slot = replaySlot)
        end;
        if lastWaiter then
          ClearSlot(slot);
          retired := true;
          retireSlot := replaySlot;
        end;
      end;
    end;

    -- B3 classification
    frontMoves := false;
    if !replaying then
      switch kind
      case NoTest:
        frontMoves := true;
      case WaitsOnSlot:
        if waitRoom then
          for s: Slot do
            if prev.b3.slotMatch[s] then
              Enqueue(prev.b3.test, s);
            end;
          end;
          frontMoves := true;
        end;
      case Hits:
        for w: Way do
          if prev.b3.tagMatch[w] & prev.ways[w].valid then
            hitWay := w;
          end;
        end;
        bank.b4.valid := true;
        bank.b4.test := prev.b3.test;
        bank.b4.way := hitWay;
        frontMoves := true;
      case Misses:
        if allocates then
          found := false;
          for s: Slot do
            if !found & !bank.slots[s].active then
              newSlot := s;
              found := true;
            end;
          end;
          test := prev.b3.test;
          alias way: bank.ways[victim] do
            if way.valid & way.dirty then
              AppendWork(WriteBackWork, way.tag, victim, newSlot);
            end;
            way.valid := false;
            way.dirty := false;
          end;
          AppendWork(MissWork, tests[test].line, victim, newSlot);
          alias slot: bank.slots[newSlot] do
            slot.active := true;
            slot.line := tests[test].line;
            slot.way := victim;
            slot.requested := false;
            slot.beats := 0;
            slot.tagWritten := false;
          end;
          Enqueue(test, newSlot);
          allocated := true;
          allocSlot := newSlot;
          allocLine := tests[test].line;
          frontMoves := true;
        end;
      end;
    end;

    -- B1 to B3 advance
    if frontMoves then
      bank.b3 := prev.b2;
      if prev.b1.valid then
        bank.b2.valid := true;
        bank.b2.test := prev.b1.test;
        for w: Way do
          bank.b2.tagMatch[w] := prev.ways[w].tag = tests[prev.b1.test].line;
        end;
        for s: Slot do
          bank.b2.slotMatch[s] := prev.slots[s].active & prev.slots[s].line = tests[prev.b1.test].line;
        end;
      else
        ClearLookup(bank.b2);
      end;
      ClearFront(bank.b1);
    end;

    -- B3 bypass for the next cycle
    Correct(bank.b2, allocated, allocSlot, allocLine, retired, retireSlot, installed, installWay, installLine);
    Correct(bank.b3, allocated, allocSlot, allocLine, retired, retireSlot, installed, installWay, installLine);

    -- line bus, one beat a cycle
    if prev.work[0].valid then
      alias item: bank.work[0] do
        if item.kind = MissWork then
          TakeMiss(item.line, item.slot);
          bank.slots[item.slot].requested := true;
          PopWork();
        elsif item.phase = 0 then
          TakeAddress(item.line);
          item.phase := 1;
        elsif !readBusy[item.way] then
          TakeData(item.phase - 1, prev.ways[item.way].data[item.phase - 1]);
          if item.phase = EntryCount then
            PopWork();
          else
            item.phase := item.phase + 1;
          end;
        end;
      end;
    end;

    -- fill beat into the data RAM
    if fillBus[0].valid then
      alias beat: fillBus[0] do
        alias slot: bank.slots[beat.slot] do
          assert slot.active & slot.requested "fill beat for an idle miss slot";
          assert beat.entry = slot.beats "fill beat out of entry order";
          assert !(prev.b6.valid & prev.b6.way = slot.way & tests[prev.b6.test].update)
            "fill beat and update write one way";
          bank.ways[slot.way].data[beat.entry] := beat.value;
          slot.beats := slot.beats + 1;
        end;
      end;
      PopFillBus();
    end;
  end;
end;

-- ownership
invariant "one miss slot per line"
  forall s1: Slot do forall s2: Slot do
    (s1 != s2 & bank.slots[s1].active & bank.slots[s2].active)
      -> bank.slots[s1].line != bank.slots[s2].line
  end end;

invariant "one way per line"
  forall w1: Way do forall w2: Way do
    (w1 != w2 & bank.ways[w1].valid & bank.ways[w2].valid)
      -> bank.ways[w1].tag != bank.ways[w2].tag
  end end;

invariant "a filling line has no other copy"
  forall s: Slot do forall w: Way do
    (bank.slots[s].active & bank.ways[w].valid & w != bank.slots[s].way)
      -> bank.ways[w].tag != bank.slots[s].line
  end end;

-- data at rest
invariant "memory and cache hold every update"
  (issued = TestCount
   & (forall t: Test do tests[t].state = Done end)
   & !bank.b7.valid
   & (forall s: Slot do !bank.slots[s].active end)
   & !bank.work[0].valid
   & !top.assembling)
  -> forall l: Line do forall e: Entry do
       (exists w: Way do bank.ways[w].valid & bank.ways[w].tag = l end)
         ? (forall w: Way do
              (bank.ways[w].valid & bank.ways[w].tag = l)
                -> (bank.ways[w].data[e] = latest[l][e]
                    & (bank.ways[w].dirty | top.memory[l][e] = latest[l][e]))
            end)
         : top.memory[l][e] = latest[l][e]
     end end;

-- progress
liveness "every test completes"
  issued = TestCount & forall t: Test do tests[t].state = Done end;
