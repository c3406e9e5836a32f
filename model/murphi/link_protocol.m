const
  PARTS: 2;
  LINES: 2;                       -- line addresses of the DMA partition
  OTHER_LINES: 1;                 -- line addresses of every other partition
  VALUES: 2;
  VB_ENTRIES: 2;                  -- victim buffer at the top
  VLB_ENTRIES: 2;                 -- victim line buffers per partition
  DMA_PART: 0;                    -- the partition that the DMA reaches

  -- The second run lets rst_n come at any time. A reset drains the link from every
  -- state, so that run checks safety alone and the first one checks for deadlock.
  RESET_RUN: false;

  -- 0 is the design. Values 1 to 10 remove one rule each, and the run must fail.
  --   1  a miss is sent while its own victim line is still in the partition
  --   2  the L2 read does not wait for the write response of the same line
  --   3  the victim buffer takes a line without a free entry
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
  FAULT: 0;

type
  Part: 0..PARTS-1;
  Line: 0..LINES-1;
  VbIndex: scalarset(VB_ENTRIES);
  Value: 0..VALUES-1;
  VlbCount: 0..VLB_ENTRIES;
  VbCount: 0..VB_ENTRIES;

  LineState: enum { Invalid, Clean, Dirty };
  MissState: enum { MissIdle, MissReady, MissSent, MissFirstBeat };
  OutKind: enum { VictimFirst, VictimLast, DmaResponse };
  DmaPortState: enum { DmaIdle, DmaWaitData, DmaRespond };
  L2ReadState: enum { ReadNone, ReadIssued, ReadSecondBeat };
  EntryState: enum { Free, Filling, Writing };

  CacheLine: record
    state: LineState;
    value: Value;
  end;

  VictimLine: record
    line: Line;
    value: Value;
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
    missValue: Value;
    missErr: boolean;
    vlb: array [0..VLB_ENTRIES-1] of VictimLine;
    vlbCount: VlbCount;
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
  undefine part[p].missValue;
  undefine part[p].missErr;
end;

procedure PushVictim(p: Part; l: Line);
var
  n: VlbCount;
begin
  n := part[p].vlbCount;
  part[p].vlb[n].line := l;
  part[p].vlb[n].value := part[p].cache[l].value;
  part[p].vlb[n].firstSent := false;
  part[p].vlbCount := n + 1;
  InvalidateLine(p, l);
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
    Used(p, l) & part[p].missState = MissIdle & part[p].cache[l].state != Invalid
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
    (victim = l | part[p].cache[victim].state != Dirty | part[p].vlbCount < VLB_ENTRIES)
  ==>
    if victim != l then
      if part[p].cache[victim].state = Dirty then
        PushVictim(p, victim);
      elsif part[p].cache[victim].state = Clean then
        InvalidateLine(p, victim);
      end;
    end;
    part[p].missState := MissReady;
    part[p].missLine := l;
  end;
end;

ruleset p: Part; l: Line do
  rule "engine flushes a dirty line"
    part[p].cache[l].state = Dirty & part[p].vlbCount < VLB_ENTRIES
  ==>
    PushVictim(p, l);
    if FAULT = 9 then
      part[p].cache[l].state := Dirty;
      part[p].cache[l].value := part[p].vlb[part[p].vlbCount-1].value;
    end;
  end;

  rule "engine drops a clean line"
    part[p].cache[l].state = Clean
  ==>
    InvalidateLine(p, l);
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

ruleset p: Part do
  rule "victim beat onto the link"
    !part[p].out.valid & part[p].vlbCount > 0
  ==>
    part[p].out.valid := true;
    part[p].out.kind := part[p].vlb[0].firstSent ? VictimLast : VictimFirst;
  end;
end;

ruleset p: Part; e: VbIndex do
  rule "victim buffer takes a first beat"
    part[p].out.valid & part[p].out.kind = VictimFirst &
    ((vb[e].state = Free & vbFree > 0) | FAULT = 3)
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
    writeCount > 0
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

-- DMA

-- One read burst and one write burst at a time, one beat each.
ruleset write: boolean do
  rule "DMA request"
    !dma.headerValid & dma.count < 2 & (dma.count = 0 | dma.order[0] != write)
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

liveness "the link drains"
  RESET_RUN | vbFree = VB_ENTRIES & dma.count = 0 &
  forall p: Part do part[p].missState = MissIdle & part[p].vlbCount = 0 end;
