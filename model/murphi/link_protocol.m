const
  PARTS: 2;
  LINES: 2;                       -- line addresses of the DMA partition
  OTHER_LINES: 1;                 -- line addresses of every other partition
  VALUES: 2;
  VB_ENTRIES: 2;                  -- victim buffer at the top
  VLB_ENTRIES: 1;                 -- victim line buffers per partition
  DMA_PART: 0;                    -- the partition that the DMA reaches
  FLUSH_HOLD: 1;                  -- entries kept for demand lines by respin (b), 4 in the design

  -- DMA writes leave line data alone, so the run that has them needs one data value only.
  DMA_WRITES: false;

  -- The reset run lets rst_n come at any time. A reset drains the link from every
  -- state, so that run checks safety alone and the first one checks for deadlock.
  RESET_RUN: false;

  -- Respin (b): the top withholds flush grants while FLUSH_HOLD or fewer entries are free
  -- and not reserved.
  RESPIN_B: false;

  -- 0 is the design. Values 1 to 10, 13 and 14 remove one rule each, and the run must fail.
  --   1  a miss is sent while its own victim line is still in the partition
  --   2  the L2 read does not wait for the write response of the same line
  --   3  the top does not count reserved entries as occupied
  --   4  the L2 side keeps its outstanding writes across rst_n
  --   5  the L2 side keeps its outstanding reads across rst_n
  --   6  the partition ignores in_err and installs the line
  --   7  the top sends DMA write data before the partition has taken the header
  --   8  the partition answers a DMA read while an earlier write waits for its data
  --   9  the engine copies a dirty line out but leaves it dirty in the cache
  --  10  an entry whose write response has an error is never freed
  -- Values 11 and 12 remove one half of rule 1 each, and the run passes:
  --  11  only the order of miss requests behind victim beats
  --  12  only the match against the victim line buffers
  -- Value 13 sends victim lines without a reservation, and the top takes a first beat only
  -- when an entry is free (and, with RESPIN_B, a flush line only above FLUSH_HOLD).
  -- Value 14 lets a demand line wait until a flush request already raised is granted.
  FAULT: 0;

type
  Part: 0..PARTS-1;
  Line: 0..LINES-1;
  VbIndex: scalarset(VB_ENTRIES);
  Value: 0..VALUES-1;
  VlbCount: 0..VLB_ENTRIES;
  VbCount: 0..VB_ENTRIES;

  LineState: enum { Invalid, Clean, Dirty };
  MissState: enum { MissIdle, MissEvict, MissReady, MissSent, MissFirstBeat };
  OutKind: enum { VictimFirst, VictimLast, DmaResponse };
  DmaPortState: enum { DmaIdle, DmaWaitData, DmaRespond };
  L2ReadState: enum { ReadNone, ReadIssued, ReadSecondBeat };
  EntryState: enum { Free, Filling, Writing };
  ReserveRequest: enum { NoRequest, DemandRequest, FlushRequest };   -- reserve_valid, reserve_flush
  EngineState: enum { EngineIdle, EngineAsking, EngineGranted };
  ReservedCount: 0..PARTS*(VLB_ENTRIES+1);

  CacheLine: record
    state: LineState;
    value: Value;
  end;

  VictimLine: record
    line: Line;
    value: Value;
    flush: boolean;
    reserved: boolean;            -- the top has reserved an entry for it
    firstSent: boolean;           -- first beat taken by the top
  end;

  OutBeat: record
    valid: boolean;
    kind: OutKind;
    write: boolean;               -- a DMA response to a write
  end;

  Partition: record
    cache: array [Line] of CacheLine;
    golden: array [Line] of Value;    -- latest store of the core, undefined once lost
    missState: MissState;
    missLine: Line;
    missVictim: Line;             -- dirty victim waiting for the victim line buffer
    missValue: Value;
    missErr: boolean;
    vlb: array [0..VLB_ENTRIES-1] of VictimLine;   -- reserved lines first, in grant order
    vlbCount: VlbCount;
    request: ReserveRequest;
    engine: EngineState;
    engineLine: Line;             -- blocked while the engine asks
    out: OutBeat;
  end;

  L2Read: record
    state: L2ReadState;
    line: Line;
  end;

  VictimEntry: record
    state: EntryState;
    part: Part;
    line: Line;
    value: Value;
  end;

  DmaLink: record
    headerValid: boolean;         -- dmareq register
    headerWrite: boolean;
    port: DmaPortState;
    portWrite: boolean;
    dataOnLink: boolean;          -- DMA write data on the inbound channel
    dataOwed: boolean;
    dataEarly: boolean;           -- fault 7 only
    order: array [0..1] of boolean;   -- outstanding at the top, oldest first, true for a write
    count: 0..2;
  end;

var
  part: array [Part] of Partition;
  l2Read: array [Part] of L2Read;     -- one read ID per partition
  vb: array [VbIndex] of VictimEntry;
  vbFree: VbCount;
  writeQueue: array [0..VB_ENTRIES-1] of VbIndex;   -- writes issued on the single write ID
  writeCount: VbCount;
  memory: array [Part] of array [Line] of Value;
  dma: DmaLink;

  -- The DMA copies a scratchpad line to L2 and may issue the L2 write address before its
  -- read of the line returns. L2 takes write data in address order, so the writes issued
  -- after that address wait for the read data.
  copyPending: boolean;

-- HELPERS

function Used(p: Part; l: Line): boolean;
begin
  return p = DMA_PART | l < OTHER_LINES;
end;

function VictimInPartition(p: Part; l: Line): boolean;
begin
  for i := 0 to VLB_ENTRIES-1 do
    if i < part[p].vlbCount & part[p].vlb[i].line = l then
      return true;
    end;
  end;
  return false;
end;

function LineInVictimBuffer(p: Part; l: Line): boolean;
begin
  for e: VbIndex do
    if vb[e].state != Free & vb[e].part = p & vb[e].line = l then
      return true;
    end;
  end;
  return false;
end;

-- A line whose first beat has been taken is counted in the victim buffer only.
function DirtyCopies(p: Part; l: Line): 0..VLB_ENTRIES+VB_ENTRIES+1;
var
  count: 0..VLB_ENTRIES+VB_ENTRIES+1;
begin
  count := 0;
  if part[p].cache[l].state = Dirty then
    count := count + 1;
  end;
  for i := 0 to VLB_ENTRIES-1 do
    if i < part[p].vlbCount & part[p].vlb[i].line = l & !part[p].vlb[i].firstSent then
      count := count + 1;
    end;
  end;
  for e: VbIndex do
    if vb[e].state != Free & vb[e].part = p & vb[e].line = l then
      count := count + 1;
    end;
  end;
  return count;
end;

function Reserved(): ReservedCount;
var
  count: ReservedCount;
begin
  count := 0;
  for p: Part do
    for i := 0 to VLB_ENTRIES-1 do
      if i < part[p].vlbCount & part[p].vlb[i].reserved & !part[p].vlb[i].firstSent then
        count := count + 1;
      end;
    end;
    if part[p].engine = EngineGranted then
      count := count + 1;
    end;
  end;
  return count;
end;

function ReservedLines(p: Part): VlbCount;
var
  count: VlbCount;
begin
  count := 0;
  for i := 0 to VLB_ENTRIES-1 do
    if i < part[p].vlbCount & part[p].vlb[i].reserved then
      count := count + 1;
    end;
  end;
  return count;
end;

function DemandWaiting(p: Part): boolean;
begin
  for i := 0 to VLB_ENTRIES-1 do
    if i < part[p].vlbCount & !part[p].vlb[i].flush & !part[p].vlb[i].firstSent &
       !part[p].vlb[i].reserved then
      return true;
    end;
  end;
  return false;
end;

-- An entry is free for a demand line but respin (b) keeps it from a flush line.
function FlushWithheld(): boolean;
begin
  return RESPIN_B & Reserved() < vbFree & Reserved() + FLUSH_HOLD >= vbFree;
end;

-- What the partition offers the top next is a flush line, and a demand line waits behind it.
function DemandBehindFlush(p: Part): boolean;
begin
  if FAULT = 13 then
    return part[p].vlbCount > 0 & part[p].vlb[0].flush & !part[p].vlb[0].firstSent &
           (part[p].missState = MissEvict | DemandWaiting(p));
  end;
  return part[p].request = FlushRequest & DemandWaiting(p);
end;

function ReadOutstanding(): boolean;
begin
  for i := 0 to 1 do
    if i < dma.count & !dma.order[i] then
      return true;
    end;
  end;
  return false;
end;

function FreeEntries(): VbCount;
var
  count: VbCount;
begin
  count := 0;
  for e: VbIndex do
    if vb[e].state = Free then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure InvalidateLine(p: Part; l: Line);
begin
  undefine part[p].cache[l];
  part[p].cache[l].state := Invalid;
end;

procedure ClearOut(p: Part);
begin
  undefine part[p].out;
  part[p].out.valid := false;
end;

procedure ClearRead(p: Part);
begin
  undefine l2Read[p];
  l2Read[p].state := ReadNone;
end;

procedure ClearMiss(p: Part);
begin
  part[p].missState := MissIdle;
  undefine part[p].missLine;
  undefine part[p].missVictim;
  undefine part[p].missValue;
  undefine part[p].missErr;
end;

-- A demand eviction asks ahead of a flush request that is still waiting for its grant.
procedure UpdateRequest(p: Part);
begin
  if FAULT = 13 then
    part[p].request := NoRequest;
  elsif DemandWaiting(p) then
    if !(FAULT = 14 & part[p].request = FlushRequest) then
      part[p].request := DemandRequest;
    end;
  elsif part[p].engine = EngineAsking then
    part[p].request := FlushRequest;
  else
    part[p].request := NoRequest;
  end;
end;

-- A reserved line goes behind the other reserved lines and ahead of the unreserved ones.
procedure PushVictim(p: Part; l: Line; flush: boolean; reserved: boolean);
var
  n: VlbCount;
  i: VlbCount;
begin
  n := part[p].vlbCount;
  if reserved then
    n := ReservedLines(p);
    i := part[p].vlbCount;
    while i > n do
      part[p].vlb[i] := part[p].vlb[i-1];
      i := i - 1;
    end;
  end;
  part[p].vlb[n].line := l;
  part[p].vlb[n].value := part[p].cache[l].value;
  part[p].vlb[n].flush := flush;
  part[p].vlb[n].reserved := reserved;
  part[p].vlb[n].firstSent := false;
  part[p].vlbCount := part[p].vlbCount + 1;
  InvalidateLine(p, l);
end;

procedure ClearEngine(p: Part);
begin
  part[p].engine := EngineIdle;
  undefine part[p].engineLine;
end;

procedure EngineReads(p: Part);
var
  l: Line;
begin
  l := part[p].engineLine;
  PushVictim(p, l, true, true);
  if FAULT = 9 then
    part[p].cache[l].state := Dirty;
    part[p].cache[l].value := part[p].vlb[ReservedLines(p)-1].value;
  end;
  ClearEngine(p);
end;

procedure PopVictim(p: Part);
begin
  for i := 0 to VLB_ENTRIES-1 do
    if i + 1 < part[p].vlbCount then
      part[p].vlb[i] := part[p].vlb[i+1];
    else
      undefine part[p].vlb[i];
    end;
  end;
  part[p].vlbCount := part[p].vlbCount - 1;
end;

procedure ResetLogic();
begin
  for p: Part do
    for l: Line do
      InvalidateLine(p, l);
    end;
    ClearMiss(p);
    undefine part[p].vlb;
    part[p].vlbCount := 0;
    part[p].request := NoRequest;
    ClearEngine(p);
    ClearOut(p);
  end;

  for e: VbIndex do
    undefine vb[e];
    vb[e].state := Free;
  end;
  vbFree := VB_ENTRIES;

  undefine dma;
  dma.headerValid := false;
  dma.port := DmaIdle;
  dma.dataOnLink := false;
  dma.dataOwed := false;
  dma.dataEarly := false;
  dma.count := 0;
  copyPending := false;
end;

-- START

startstate "power-up"
begin
  ResetLogic();
  for p: Part do
    ClearRead(p);
  end;
  undefine writeQueue;
  writeCount := 0;
  for p: Part do
    for l: Line do
      memory[p][l] := 0;
      part[p].golden[l] := 0;
    end;
  end;
end;

-- CORE AND REPARTITION ENGINE

ruleset p: Part; l: Line; v: Value do
  rule "core store hit"
    Used(p, l) & part[p].missState = MissIdle & part[p].cache[l].state != Invalid &
    (part[p].engine = EngineIdle | part[p].engineLine != l)
  ==>
    part[p].cache[l].state := Dirty;
    part[p].cache[l].value := v;
    part[p].golden[l] := v;
  end;
end;

-- The miss unit evicts at most one line to make room before it asks for the fill.
ruleset p: Part; l: Line; victim: Line do
  rule "core miss"
    Used(p, l) & Used(p, victim) & part[p].missState = MissIdle & part[p].cache[l].state = Invalid &
    (victim = l | part[p].engine = EngineIdle | part[p].engineLine != victim)
  ==>
    part[p].missState := MissReady;
    if victim != l then
      if part[p].cache[victim].state = Dirty then
        part[p].missState := MissEvict;
        part[p].missVictim := victim;
      elsif part[p].cache[victim].state = Clean then
        InvalidateLine(p, victim);
      end;
    end;
    part[p].missLine := l;
  end;
end;

-- An engine that holds a grant has the victim line buffer first.
ruleset p: Part do
  rule "miss unit reads its victim"
    part[p].missState = MissEvict & part[p].vlbCount < VLB_ENTRIES &
    part[p].engine != EngineGranted
  ==>
    PushVictim(p, part[p].missVictim, false, false);
    undefine part[p].missVictim;
    part[p].missState := MissReady;
    UpdateRequest(p);
  end;
end;

-- The engine blocks the way and asks for an entry, and reads the line only after the grant.
ruleset p: Part; l: Line do
  rule "engine asks for a dirty line"
    FAULT != 13 & part[p].engine = EngineIdle & part[p].cache[l].state = Dirty &
    !(part[p].missState = MissEvict & part[p].missVictim = l)
  ==>
    part[p].engine := EngineAsking;
    part[p].engineLine := l;
    UpdateRequest(p);
  end;

  rule "engine flushes a dirty line without a grant"
    FAULT = 13 & part[p].cache[l].state = Dirty & part[p].vlbCount < VLB_ENTRIES &
    !(part[p].missState = MissEvict & part[p].missVictim = l)
  ==>
    PushVictim(p, l, true, false);
  end;

  rule "engine drops a clean line"
    part[p].engine = EngineIdle & part[p].cache[l].state = Clean
  ==>
    InvalidateLine(p, l);
  end;
end;

ruleset p: Part do
  rule "engine reads its line after the grant"
    part[p].engine = EngineGranted & part[p].vlbCount < VLB_ENTRIES
  ==>
    EngineReads(p);
  end;
end;

-- RESERVATION

-- Reserved entries count as occupied. The model may grant the partitions in any order, which
-- includes round-robin.
ruleset p: Part do
  rule "top reserves a victim entry"
    part[p].request != NoRequest &
    (FAULT = 3 ? vbFree > 0 : Reserved() < vbFree) &
    !(part[p].request = FlushRequest & FlushWithheld())
  ==>
    if part[p].request = DemandRequest then
      part[p].vlb[ReservedLines(p)].reserved := true;
    elsif part[p].vlbCount < VLB_ENTRIES then
      EngineReads(p);
    else
      part[p].engine := EngineGranted;
    end;
    part[p].request := NoRequest;
    UpdateRequest(p);
  end;
end;

-- MISS AND FILL

-- The top takes the miss and the L2 master issues the read in one step.
ruleset p: Part do
  rule "miss request and L2 read"
    part[p].missState = MissReady &
    (FAULT = 1 | FAULT = 12 | !VictimInPartition(p, part[p].missLine)) &
    (FAULT = 1 | FAULT = 11 | part[p].vlbCount = 0) &
    (FAULT = 2 | !LineInVictimBuffer(p, part[p].missLine))
  ==>
    assert l2Read[p].state = ReadNone "second read on one ID";
    part[p].missState := MissSent;
    l2Read[p].state := ReadIssued;
    l2Read[p].line := part[p].missLine;
  end;
end;

-- L2 reads the line when it sends the first beat. A beat with an error carries any value.
ruleset p: Part; err: boolean; junk: Value do
  rule "fill first beat"
    l2Read[p].state = ReadIssued & (err | junk = 0) &
    (p != DMA_PART | !dma.dataOnLink)
  ==>
    assert part[p].missState = MissSent "fill beat without a miss";
    part[p].missValue := err ? junk : memory[p][l2Read[p].line];
    part[p].missErr := err;
    part[p].missState := MissFirstBeat;
    l2Read[p].state := ReadSecondBeat;
  end;
end;

ruleset p: Part; err: boolean do
  rule "fill last beat"
    l2Read[p].state = ReadSecondBeat & (p != DMA_PART | !dma.dataOnLink)
  ==>
    var l: Line;
  begin
    assert part[p].missState = MissFirstBeat "last fill beat without a first";
    l := part[p].missLine;
    if (part[p].missErr | err) & FAULT != 6 then
      -- line stays invalid and the core gets rsp_err
    else
      assert isundefined(part[p].golden[l]) | part[p].missValue = part[p].golden[l]
        "fill data is not the latest store";
      part[p].cache[l].state := Clean;
      part[p].cache[l].value := part[p].missValue;
    end;
    ClearMiss(p);
    ClearRead(p);
  end;
end;

-- OUTBOUND CHANNEL

-- The top takes a reserved line's beats at once. Without reservations it takes a first
-- beat only when an entry is free.

ruleset p: Part do
  rule "victim beat onto the link"
    !part[p].out.valid & part[p].vlbCount > 0 & (part[p].vlb[0].reserved | FAULT = 13)
  ==>
    part[p].out.valid := true;
    part[p].out.kind := part[p].vlb[0].firstSent ? VictimLast : VictimFirst;
  end;
end;

ruleset p: Part; e: VbIndex do
  rule "victim buffer takes a first beat"
    part[p].out.valid & part[p].out.kind = VictimFirst & (vb[e].state = Free | vbFree = 0) &
    (FAULT != 13 |
     (vbFree > 0 & !(RESPIN_B & part[p].vlb[0].flush & vbFree <= FLUSH_HOLD)))
  ==>
    assert vb[e].state = Free "victim line with no free entry";
    vb[e].state := Filling;
    vb[e].part := p;
    vb[e].line := part[p].vlb[0].line;
    vb[e].value := part[p].vlb[0].value;
    vbFree := vbFree - 1;
    part[p].vlb[0].firstSent := true;
    ClearOut(p);
  end;
end;

-- The L2 master issues the write as soon as the line is complete.
ruleset p: Part; e: VbIndex do
  rule "victim buffer takes a last beat"
    part[p].out.valid & part[p].out.kind = VictimLast &
    vb[e].state = Filling & vb[e].part = p
  ==>
    vb[e].state := Writing;
    writeQueue[writeCount] := e;
    writeCount := writeCount + 1;
    PopVictim(p);
    ClearOut(p);
  end;
end;

-- A write error loses the line, so the core's latest value is no longer known.
ruleset err: boolean do
  rule "L2 write response"
    writeCount > 0 & !copyPending
  ==>
    var e: VbIndex;
  begin
    e := writeQueue[0];
    assert vb[e].state = Writing "write response for an entry not being written";
    if err then
      undefine part[vb[e].part].golden[vb[e].line];
    else
      memory[vb[e].part][vb[e].line] := vb[e].value;
    end;
    if !(err & FAULT = 10) then
      undefine vb[e];
      vb[e].state := Free;
      vbFree := vbFree + 1;
    end;

    for i := 0 to VB_ENTRIES-1 do
      if i + 1 < writeCount then
        writeQueue[i] := writeQueue[i+1];
      else
        undefine writeQueue[i];
      end;
    end;
    writeCount := writeCount - 1;
  end;
end;

-- The copy only ever holds L2 writes back, so it cannot break a safety check and the reset
-- run leaves it out. Its address is issued behind no write of the victim buffer, because a
-- write ahead of it completes anyway.
rule "DMA copy address to L2"
  !RESET_RUN & !copyPending & writeCount = 0 & ReadOutstanding()
==>
  copyPending := true;
end;

-- DMA

-- One read burst and one write burst at a time, one beat each.
ruleset write: boolean do
  rule "DMA request"
    (DMA_WRITES | !write) & !dma.headerValid & dma.count < 2 & (dma.count = 0 | dma.order[0] != write)
  ==>
    dma.headerValid := true;
    dma.headerWrite := write;
    dma.order[dma.count] := write;
    dma.count := dma.count + 1;
    if write & FAULT = 7 then
      dma.dataEarly := true;
    end;
  end;
end;

rule "partition takes a DMA header"
  dma.headerValid & dma.port = DmaIdle
==>
  dma.portWrite := dma.headerWrite;
  if dma.headerWrite then
    dma.port := DmaWaitData;
    if !dma.dataEarly then
      dma.dataOwed := true;
    end;
  else
    dma.port := DmaRespond;
  end;
  dma.headerValid := false;
  undefine dma.headerWrite;
end;

rule "partition answers a DMA read early"
  FAULT = 8 & dma.headerValid & !dma.headerWrite & dma.port = DmaWaitData &
  !part[DMA_PART].out.valid
==>
  part[DMA_PART].out.valid := true;
  part[DMA_PART].out.kind := DmaResponse;
  part[DMA_PART].out.write := false;
  dma.headerValid := false;
  undefine dma.headerWrite;
end;

rule "DMA write data onto the link"
  (dma.dataOwed | dma.dataEarly) & !dma.dataOnLink
==>
  dma.dataOnLink := true;
  dma.dataOwed := false;
  dma.dataEarly := false;
end;

rule "partition takes DMA write data"
  dma.dataOnLink
==>
  assert dma.port = DmaWaitData "DMA data without a header";
  dma.port := DmaRespond;
  dma.dataOnLink := false;
end;

rule "DMA response onto the link"
  !part[DMA_PART].out.valid & dma.port = DmaRespond
==>
  part[DMA_PART].out.valid := true;
  part[DMA_PART].out.kind := DmaResponse;
  part[DMA_PART].out.write := dma.portWrite;
  dma.port := DmaIdle;
  undefine dma.portWrite;
end;

rule "top takes a DMA response"
  part[DMA_PART].out.valid & part[DMA_PART].out.kind = DmaResponse
==>
  assert dma.count > 0 & dma.order[0] = part[DMA_PART].out.write "DMA response out of order";
  if !part[DMA_PART].out.write then
    copyPending := false;
  end;
  if dma.count = 2 then
    dma.order[0] := dma.order[1];
  else
    undefine dma.order[0];
  end;
  undefine dma.order[1];
  dma.count := dma.count - 1;
  ClearOut(DMA_PART);
end;

-- RESET

-- Lines in the caches and in both victim buffers are lost, so the core's reference
-- becomes what L2 holds.
rule "rst_n"
  RESET_RUN
==>
  ResetLogic();
  if FAULT != 5 then
    for p: Part do
      ClearRead(p);
    end;
  end;
  if FAULT != 4 then
    undefine writeQueue;
    writeCount := 0;
  end;
  for p: Part do
    for l: Line do
      part[p].golden[l] := memory[p][l];
    end;
  end;
end;

-- CHECKS

invariant "a line is dirty in at most one place"
  forall p: Part do forall l: Line do DirtyCopies(p, l) <= 1 end end;

invariant "cached data is the latest store"
  forall p: Part do forall l: Line do
    part[p].cache[l].state = Invalid | isundefined(part[p].golden[l]) |
    part[p].cache[l].value = part[p].golden[l]
  end end;

invariant "free count matches the victim buffer"
  vbFree = FreeEntries();

invariant "reserved entries are free"
  Reserved() <= vbFree;

invariant "a demand line never waits behind a withheld flush line"
  forall p: Part do !(FlushWithheld() & DemandBehindFlush(p)) end;

liveness "the link drains"
  RESET_RUN | vbFree = VB_ENTRIES & dma.count = 0 &
  forall p: Part do
    part[p].missState = MissIdle & part[p].vlbCount = 0 & part[p].engine = EngineIdle
  end;
