-- Bank, AXI units and L2 messages

const
  LineCount: 2;
  SlotCount: 2;
  EntryCount: 2;
  LineBusDepth: 4;
  StageDepth: 1;
  WriteDepth: 2;

type
  Line: scalarset(LineCount);
  Slot: scalarset(SlotCount);
  Entry: 0..EntryCount-1;
  Value: 0..1;
  LineData: array[Entry] of Value;
  BeatIndex: 0..LineBusDepth-1;
  StageIndex: 0..StageDepth-1;
  WriteIndex: 0..WriteDepth-1;
  QueueIndex: 0..SlotCount-1;

  LineState: enum { Absent, Filling, Present };

  CacheLine: record
    state: LineState;
    dirty: boolean;
    data: LineData;
  end;

  SlotRecord: record
    active: boolean;
    line: Line;
    beats: 0..EntryCount;
  end;

  BeatKind: enum { MissBeat, AddressBeat, DataBeat };

  -- epoch names the flush that a write-back must finish before
  LineBeat: record
    valid: boolean;
    kind: BeatKind;
    line: Line;
    slot: Slot;
    entry: Entry;
    value: Value;
    epoch: boolean;
  end;

  WriteBack: record
    valid: boolean;
    line: Line;
    data: LineData;
    epoch: boolean;
    holdsFlush: boolean;
  end;

  AxiWrite: record
    valid: boolean;
    line: Line;
    data: LineData;
    epoch: boolean;
    holdsFlush: boolean;
    performed: boolean;
  end;

  MissRequest: record
    valid: boolean;
    line: Line;
    slot: Slot;
  end;

  -- per AXI read ID, with the line kept only for checking
  ReadState: enum { Idle, Requested, Returned };

  AxiRead: record
    state: ReadState;
    line: Line;
    data: LineData;
    drop: boolean;
  end;

  FillLine: record
    valid: boolean;
    slot: Slot;
    line: Line;
    data: LineData;
    next: 0..EntryCount;
  end;

  FillBeat: record
    valid: boolean;
    slot: Slot;
    entry: Entry;
    value: Value;
    line: Line;
  end;

  FlushState: enum { NoFlush, AtBank, AwaitingWrites };
  PowerState: enum { On, Off };

var
  -- bank
  power: PowerState;
  cache: array[Line] of CacheLine;
  slots: array[Slot] of SlotRecord;
  bankFlushing: boolean;
  bankEpoch: boolean;
  lineBus: array[BeatIndex] of LineBeat;
  fillBus: FillBeat;

  -- top write unit
  assembly: WriteBack;
  assemblyBeats: 0..EntryCount;
  staging: array[StageIndex] of WriteBack;
  writes: array[WriteIndex] of AxiWrite;

  -- top read unit
  missQueue: array[QueueIndex] of MissRequest;
  reads: array[Slot] of AxiRead;
  fillRegister: FillLine;
  fillStage: array[Slot] of FillLine;

  -- flush and power control
  flush: FlushState;
  flushEpoch: boolean;
  draining: boolean;

  -- L2 and checking state
  memory: array[Line] of LineData;
  latest: array[Line] of LineData;
  stale: boolean;
  flushedSinceReset: boolean;

-- empty records
procedure ClearBeat(var beat: LineBeat);
begin
  beat.valid := false;
  undefine beat.kind;
  undefine beat.line;
  undefine beat.slot;
  undefine beat.entry;
  undefine beat.value;
  undefine beat.epoch;
end;

procedure ClearWriteBack(var item: WriteBack);
begin
  item.valid := false;
  undefine item.line;
  undefine item.data;
  undefine item.epoch;
  undefine item.holdsFlush;
end;

procedure ClearWrite(var item: AxiWrite);
begin
  item.valid := false;
  undefine item.line;
  undefine item.data;
  undefine item.epoch;
  undefine item.holdsFlush;
  undefine item.performed;
end;

procedure ClearMiss(var item: MissRequest);
begin
  item.valid := false;
  undefine item.line;
  undefine item.slot;
end;

procedure ClearRead(var item: AxiRead);
begin
  item.state := Idle;
  undefine item.line;
  undefine item.data;
  undefine item.drop;
end;

procedure ClearFill(var item: FillLine);
begin
  item.valid := false;
  undefine item.slot;
  undefine item.line;
  undefine item.data;
  undefine item.next;
end;

procedure ClearFillBeat(var beat: FillBeat);
begin
  beat.valid := false;
  undefine beat.slot;
  undefine beat.entry;
  undefine beat.value;
  undefine beat.line;
end;

procedure ClearSlot(var slot: SlotRecord);
begin
  slot.active := false;
  undefine slot.line;
  undefine slot.beats;
end;

procedure ClearCache();
begin
  for l: Line do
    cache[l].state := Absent;
    undefine cache[l].dirty;
    undefine cache[l].data;
  end;
  for s: Slot do
    ClearSlot(slots[s]);
  end;
  bankFlushing := false;
end;

-- queue procedures
function LineBusCount(): 0..LineBusDepth;
var count: 0..LineBusDepth;
begin
  count := 0;
  for i: BeatIndex do
    if lineBus[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure PushBeat(kind: BeatKind; line: Line; slot: Slot; entry: Entry; value: Value);
var index: 0..LineBusDepth;
begin
  index := LineBusCount();
  assert index < LineBusDepth "line bus beat without a credit";
  lineBus[index].valid := true;
  lineBus[index].kind := kind;
  lineBus[index].line := line;
  if kind = MissBeat then
    lineBus[index].slot := slot;
  else
    lineBus[index].epoch := bankEpoch;
  end;
  if kind = DataBeat then
    lineBus[index].entry := entry;
    lineBus[index].value := value;
  end;
end;

procedure PopBeat();
begin
  for i: BeatIndex do
    if i < LineBusDepth - 1 then
      lineBus[i] := lineBus[i + 1];
    end;
  end;
  ClearBeat(lineBus[LineBusDepth - 1]);
end;

procedure PushWriteBack(line: Line);
var unused: Slot;
begin
  PushBeat(AddressBeat, line, unused, 0, 0);
  for e: Entry do
    PushBeat(DataBeat, line, unused, e, cache[line].data[e]);
  end;
end;

function StageCount(): 0..StageDepth;
var count: 0..StageDepth;
begin
  count := 0;
  for i: StageIndex do
    if staging[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function WriteCount(): 0..WriteDepth;
var count: 0..WriteDepth;
begin
  count := 0;
  for i: WriteIndex do
    if writes[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function MissCount(): 0..SlotCount;
var count: 0..SlotCount;
begin
  count := 0;
  for i: QueueIndex do
    if missQueue[i].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

-- AR hold, from the address beat to the B response
function WriteBackPending(line: Line): boolean;
begin
  if assembly.valid & assembly.line = line then
    return true;
  end;
  if exists i: StageIndex do staging[i].valid & staging[i].line = line end then
    return true;
  end;
  return exists i: WriteIndex do writes[i].valid & writes[i].line = line end;
end;

function AnyWriteBackPending(): boolean;
begin
  return assembly.valid
       | (exists i: StageIndex do staging[i].valid end)
       | (exists i: WriteIndex do writes[i].valid end);
end;

function FlushWritesPending(): boolean;
begin
  return (assembly.valid & assembly.holdsFlush)
       | (exists i: StageIndex do staging[i].valid & staging[i].holdsFlush end)
       | (exists i: WriteIndex do writes[i].valid & writes[i].holdsFlush end);
end;

-- mark every write-back the top holds as one the flush waits for
procedure HoldFlush();
begin
  if assembly.valid then
    assembly.holdsFlush := true;
  end;
  for i: StageIndex do
    if staging[i].valid then
      staging[i].holdsFlush := true;
    end;
  end;
  for i: WriteIndex do
    if writes[i].valid then
      writes[i].holdsFlush := true;
    end;
  end;
end;

function BankIdle(): boolean;
begin
  return (forall s: Slot do !slots[s].active end)
       & (forall l: Line do cache[l].state = Absent end);
end;

-- reads dropped by a power-management reset may still be out
function BankTrafficDone(): boolean;
begin
  return LineBusCount() = 0
       & !AnyWriteBackPending()
       & MissCount() = 0
       & (forall s: Slot do
            (reads[s].state = Idle | reads[s].drop) & !fillStage[s].valid & !slots[s].active
          end)
       & !fillRegister.valid
       & !fillBus.valid;
end;

function Quiet(): boolean;
begin
  return flush = NoFlush
       & BankTrafficDone()
       & forall s: Slot do reads[s].state = Idle end;
end;

function FlushWriteBackOut(epoch: boolean): boolean;
begin
  return (exists i: BeatIndex do lineBus[i].valid & lineBus[i].kind = AddressBeat & lineBus[i].epoch = epoch end)
       | (assembly.valid & assembly.epoch = epoch)
       | (exists i: StageIndex do staging[i].valid & staging[i].epoch = epoch end)
       | (exists i: WriteIndex do writes[i].valid & !writes[i].performed & writes[i].epoch = epoch end);
end;

startstate "reset"
begin
  power := On;
  ClearCache();
  bankEpoch := false;
  for i: BeatIndex do
    ClearBeat(lineBus[i]);
  end;
  ClearFillBeat(fillBus);

  ClearWriteBack(assembly);
  undefine assemblyBeats;
  for i: StageIndex do
    ClearWriteBack(staging[i]);
  end;
  for i: WriteIndex do
    ClearWrite(writes[i]);
  end;

  for i: QueueIndex do
    ClearMiss(missQueue[i]);
  end;
  for s: Slot do
    ClearRead(reads[s]);
    ClearFill(fillStage[s]);
  end;
  ClearFill(fillRegister);

  flush := NoFlush;
  undefine flushEpoch;
  draining := false;

  for l: Line do
    for e: Entry do
      memory[l][e] := 0;
      latest[l][e] := 0;
    end;
  end;
  stale := false;
  flushedSinceReset := false;
end;

-- Change entry 0 only, which keeps the state space small and still shows a beat that lands in the wrong entry.
ruleset line: Line do
  rule "bank updates a line"
    power = On & !bankFlushing & !draining & !stale & cache[line].state = Present
  ==>
  begin
    cache[line].data[0] := 1 - cache[line].data[0];
    cache[line].dirty := true;
    latest[line][0] := cache[line].data[0];
  end;
end;

-- bank: miss allocates a slot
ruleset line: Line; slot: Slot do
  rule "bank misses"
    power = On & !bankFlushing & !draining & !stale
    & cache[line].state = Absent & !slots[slot].active
    & LineBusCount() < LineBusDepth
  ==>
  begin
    cache[line].state := Filling;
    slots[slot].active := true;
    slots[slot].line := line;
    slots[slot].beats := 0;
    PushBeat(MissBeat, line, slot, 0, 0);
  end;
end;

-- bank: victim leaves, written back when dirty
ruleset line: Line do
  rule "bank evicts a line"
    power = On & cache[line].state = Present
    & (!cache[line].dirty | LineBusCount() <= LineBusDepth - 1 - EntryCount)
  ==>
  begin
    if cache[line].dirty then
      PushWriteBack(line);
    end;
    cache[line].state := Absent;
    undefine cache[line].dirty;
    undefine cache[line].data;
  end;
end;

-- bank: fill beat into the line
rule "bank takes fill beat"
  fillBus.valid
==>
begin
  assert power = On "fill beat into a bank that is off";
  alias slot: slots[fillBus.slot] do
    assert slot.active "fill beat for an idle miss slot";
    assert fillBus.line = slot.line "fill beat carries another line";
    assert fillBus.entry = slot.beats "fill beat out of entry order";
    cache[slot.line].data[fillBus.entry] := fillBus.value;
    slot.beats := slot.beats + 1;
    if slot.beats = EntryCount then
      assert stale | cache[slot.line].data = latest[slot.line]
        "fill returns a line older than its last write-back";
      cache[slot.line].state := Present;
      cache[slot.line].dirty := false;
      ClearSlot(slot);
    end;
  end;
  ClearFillBeat(fillBus);
end;

-- bank: flush walk after earlier misses complete
ruleset line: Line do
  rule "bank flushes a line"
    power = On & bankFlushing
    & (forall s: Slot do !slots[s].active end)
    & cache[line].state = Present
    & (!cache[line].dirty | LineBusCount() <= LineBusDepth - 1 - EntryCount)
  ==>
  begin
    if cache[line].dirty then
      PushWriteBack(line);
    end;
    cache[line].state := Absent;
    undefine cache[line].dirty;
    undefine cache[line].data;
  end;
end;

-- Send res_flush only once every line bus credit is back, so that the top already holds every write-back of the flush.
rule "bank finishes flush"
  power = On & bankFlushing & BankIdle() & LineBusCount() = 0
==>
begin
  assert flush = AtBank "res_flush without a flush";
  bankFlushing := false;
  bankEpoch := !bankEpoch;
  flush := AwaitingWrites;
  HoldFlush();
end;

-- top: line bus beat
rule "top takes line beat"
  lineBus[0].valid
  & (lineBus[0].kind != MissBeat | MissCount() < SlotCount)
  & (lineBus[0].kind != AddressBeat | !assembly.valid)
==>
var index: 0..SlotCount;
begin
  alias beat: lineBus[0] do
    switch beat.kind
    case MissBeat:
      assert !(assembly.valid & assemblyBeats < EntryCount) "miss request inside a write-back";
      index := MissCount();
      missQueue[index].valid := true;
      missQueue[index].line := beat.line;
      missQueue[index].slot := beat.slot;
    case AddressBeat:
      assembly.valid := true;
      assembly.line := beat.line;
      assembly.epoch := beat.epoch;
      assembly.holdsFlush := false;
      assemblyBeats := 0;
    case DataBeat:
      assert assembly.valid "write-back data without an address";
      assert beat.line = assembly.line "write-back data of another line";
      assert beat.entry = assemblyBeats "write-back data out of entry order";
      assembly.data[beat.entry] := beat.value;
      assemblyBeats := assemblyBeats + 1;
    end;
  end;
  PopBeat();
end;

-- top: assembled write-back to AW/W or staging
rule "top stages write-back"
  assembly.valid & assemblyBeats = EntryCount & StageCount() < StageDepth
==>
var index: 0..StageDepth;
begin
  index := StageCount();
  staging[index] := assembly;
  ClearWriteBack(assembly);
  undefine assemblyBeats;
end;

rule "top issues AW and W"
  staging[0].valid & WriteCount() < WriteDepth
==>
var index: 0..WriteDepth;
begin
  index := WriteCount();
  writes[index].valid := true;
  writes[index].line := staging[0].line;
  writes[index].data := staging[0].data;
  writes[index].epoch := staging[0].epoch;
  writes[index].holdsFlush := staging[0].holdsFlush;
  writes[index].performed := false;
  for i: StageIndex do
    if i < StageDepth - 1 then
      staging[i] := staging[i + 1];
    end;
  end;
  ClearWriteBack(staging[StageDepth - 1]);
end;

-- L2: writes of one ID complete in order
ruleset index: WriteIndex do
  rule "L2 performs write"
    writes[index].valid & !writes[index].performed
    & forall i: WriteIndex do i < index -> writes[i].performed end
  ==>
  begin
    memory[writes[index].line] := writes[index].data;
    writes[index].performed := true;
  end;
end;

rule "top takes B"
  writes[0].valid & writes[0].performed
==>
begin
  for i: WriteIndex do
    if i < WriteDepth - 1 then
      writes[i] := writes[i + 1];
    end;
  end;
  ClearWrite(writes[WriteDepth - 1]);
end;

-- top: AR in miss order, held behind a write-back of its line
rule "top issues AR"
  missQueue[0].valid
  & !WriteBackPending(missQueue[0].line)
  & reads[missQueue[0].slot].state = Idle
==>
begin
  alias read: reads[missQueue[0].slot] do
    read.state := Requested;
    read.line := missQueue[0].line;
    read.drop := false;
  end;
  for i: QueueIndex do
    if i < SlotCount - 1 then
      missQueue[i] := missQueue[i + 1];
    end;
  end;
  ClearMiss(missQueue[SlotCount - 1]);
end;

-- L2: reads of different IDs return in any order
ruleset id: Slot do
  rule "L2 returns R"
    reads[id].state = Requested
  ==>
  begin
    reads[id].state := Returned;
    reads[id].data := memory[reads[id].line];
  end;
end;

-- top: R beat to the fill register or the fill RAM
ruleset id: Slot do
  rule "top takes R"
    reads[id].state = Returned
  ==>
  begin
    if !reads[id].drop then
      assert !fillStage[id].valid & !(fillRegister.valid & fillRegister.slot = id)
        "second R for one miss slot";
      if fillRegister.valid then
        fillStage[id].valid := true;
        fillStage[id].slot := id;
        fillStage[id].line := reads[id].line;
        fillStage[id].data := reads[id].data;
        fillStage[id].next := 0;
      else
        fillRegister.valid := true;
        fillRegister.slot := id;
        fillRegister.line := reads[id].line;
        fillRegister.data := reads[id].data;
        fillRegister.next := 0;
      end;
    end;
    ClearRead(reads[id]);
  end;
end;

ruleset id: Slot do
  rule "top loads fill register from fill RAM"
    !fillRegister.valid & fillStage[id].valid
  ==>
  begin
    fillRegister := fillStage[id];
    ClearFill(fillStage[id]);
  end;
end;

-- top: fill beats in entry order, one fill at a time
rule "top sends fill beat"
  fillRegister.valid & !fillBus.valid
==>
begin
  fillBus.valid := true;
  fillBus.slot := fillRegister.slot;
  fillBus.entry := fillRegister.next;
  fillBus.value := fillRegister.data[fillRegister.next];
  fillBus.line := fillRegister.line;
  if fillRegister.next = EntryCount - 1 then
    ClearFill(fillRegister);
  else
    fillRegister.next := fillRegister.next + 1;
  end;
end;

-- flush request from the raster engine
rule "flush request"
  flush = NoFlush & !draining
==>
begin
  if power = On then
    flush := AtBank;
    flushEpoch := bankEpoch;
    bankFlushing := true;
  else
    flush := AwaitingWrites;
    HoldFlush();
  end;
end;

-- Answer the flush only after its write-backs, also while the banks are off, since a power-management reset leaves assembled write-backs running.
rule "flush result"
  flush = AwaitingWrites & !FlushWritesPending()
==>
begin
  if !isundefined(flushEpoch) then
    assert !FlushWriteBackOut(flushEpoch) "flush result before one of its write-backs";
  end;
  flush := NoFlush;
  undefine flushEpoch;
  if draining then
    assert BankTrafficDone() "bank turned off with line traffic in flight";
    assert stale | memory = latest "power-down lost an update";
    power := Off;
    draining := false;
    ClearCache();
  else
    flushedSinceReset := true;
  end;
end;

-- power-down drain, a flush of every surface
rule "pm_off_req rises"
  power = On & flush = NoFlush & !draining
==>
begin
  draining := true;
  flush := AtBank;
  flushEpoch := bankEpoch;
  bankFlushing := true;
end;

rule "power-up"
  power = Off
==>
begin
  power := On;
end;

-- pm_rst_n alone while the banks are on
rule "power-management reset"
  power = On
==>
var lost: boolean;
begin
  -- A write-back still on the line bus has left the bank, so it counts as a held line.
  lost := !BankIdle()
        | (exists i: BeatIndex do lineBus[i].valid & lineBus[i].kind = AddressBeat end)
        | (assembly.valid & assemblyBeats < EntryCount);

  -- drop every line beat and incomplete write-back
  for i: BeatIndex do
    ClearBeat(lineBus[i]);
  end;
  ClearFillBeat(fillBus);
  if assembly.valid & assemblyBeats < EntryCount then
    ClearWriteBack(assembly);
    undefine assemblyBeats;
  end;

  -- drop fills and keep IDs busy until their reads return
  for i: QueueIndex do
    ClearMiss(missQueue[i]);
  end;
  for s: Slot do
    if reads[s].state != Idle then
      reads[s].drop := true;
    end;
    ClearFill(fillStage[s]);
  end;
  ClearFill(fillRegister);

  if lost then
    stale := true;
    flushedSinceReset := false;
  end;
  ClearCache();
  power := Off;

  if draining then
    flush := NoFlush;
    undefine flushEpoch;
  elsif flush != NoFlush then
    if flush = AtBank then
      bankEpoch := !bankEpoch;
    end;
    flush := AwaitingWrites;
    HoldFlush();
  end;
  draining := false;
end;

-- software rewrites the metadata after a flush result, then loads the descriptor
rule "surface reinitialized"
  stale & flushedSinceReset & flush = NoFlush & power = On
==>
begin
  latest := memory;
  stale := false;
end;

-- ownership
invariant "one slot per line"
  forall s1: Slot do forall s2: Slot do
    (s1 != s2 & slots[s1].active & slots[s2].active) -> slots[s1].line != slots[s2].line
  end end;

invariant "a filling line has its slot"
  forall l: Line do
    (cache[l].state = Filling) = (exists s: Slot do slots[s].active & slots[s].line = l end)
  end;

invariant "one outstanding read of a line"
  forall s1: Slot do forall s2: Slot do
    (s1 != s2 & reads[s1].state != Idle & reads[s2].state != Idle & !reads[s1].drop & !reads[s2].drop)
      -> reads[s1].line != reads[s2].line
  end end;

-- data at rest
invariant "memory and cache hold every update"
  (!stale & Quiet())
    -> forall l: Line do
         cache[l].state = Present
           ? (cache[l].data = latest[l] & (cache[l].dirty | memory[l] = latest[l]))
           : memory[l] = latest[l]
       end;

-- progress
liveness "traffic drains"
  Quiet();
