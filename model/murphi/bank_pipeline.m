const
  SB_ENTRIES: 2;                  -- store buffer
  REPLAY_ENTRIES: 2;              -- port register and replay buffer
  VLB_ENTRIES: 1;                 -- victim line buffers
  REPART_WAIT: 2;                 -- cycles before the engine goes ahead of the core
  WAIT_LIMIT: REPART_WAIT + SB_ENTRIES + 1;   -- cycles the engine may be refused
  SPM: 2;                         -- the scratchpad word, decoded to way 1
  DRAIN_AHEAD: SB_ENTRIES - 1;    -- core entries at which a drain beats the core, 3 in the design
  DMA_LIMIT: 3;                   -- refused cycles before respin (a) holds the core, one fewer for a store
  DMA_WAIT: 7;                    -- cycles a DMA access may be refused
  CORE_HOLD: 4;                   -- cycles running the core may be held for the DMA, with respin (a)
  ENTRY_WAIT: 4;                  -- cycles running a DMA entry may wait with no DMA grant, with respin (a)
  DMA_ROW: 3;                     -- the DMA's first own row of way 1, with DMA_OWN_ROW
  DMA_ROWS: 1;                    -- own rows that the DMA addresses

  -- The core addresses lines 0 and 1 and stores only to line 0. In the second run it
  -- addresses line 0 with full stores only, and the scratchpad word.
  SPM_RUN: false;

  -- True lets the core store single bytes to line 0 in the second run as well.
  LINE_NARROW_STORES: false;

  -- False leaves the engine out: way 1 is scratchpad from reset on and never changes mode.
  ENGINE_RUN: true;

  -- The DMA reads and writes the core's scratchpad word, or, with DMA_OWN_ROW, DMA_ROWS other
  -- rows of way 1 that the core does not address.
  DMA_OWN_ROW: false;

  -- A drain that the buffer does not force gives way to the DMA on its way, unless the core's
  -- request claims that way. False is the order of the first base, in which such a drain went
  -- ahead of the DMA.
  DMA_BEFORE_DRAIN: true;

  -- Respin (a): after DMA_LIMIT refused cycles running, and one fewer for a write, the DMA goes
  -- ahead: the drain of way 1 is not forced, and a DMA store needs one free entry. The core's
  -- request is then held, but for a write after one fewer only where it holds the DMA off (any
  -- request beside a merging write, a store beside a full write). A DMA entry that waited beside
  -- the core's read of way 1 in the cycle before, or beside a core store without room, drains
  -- with the core's request held unless that request is a full store. Beside a core request that
  -- is not a store a DMA store needs one free entry as well, and a full core store holds a full
  -- DMA write off only on the DMA's row.
  RESPIN_A: false;

  -- 0 is the design. Any other value removes one rule, and the run must fail.
  --   1  S2 does not forward from the entry that is still merging
  --   2  the engine does not wait for stores to its way to leave the pipeline
  --   3  the request taken at the edge of a miss is dropped
  --   4  the engine never goes ahead of the core
  --   5  a repartition starts while the miss unit is filling that way
  --   6  a miss does not wait for its line to leave the victim line buffer
  --   7  a store drains only beside a core access that leaves its way's data free
  --   8  the engine's request after its wait does not keep the core off the way
  --   9  a DMA access is granted while a core store to its row is in S2 or the store buffer
  --  10  a DMA store is granted in S1 with one entry free, which a core store may take
  --  11  respin (a): a drain that the buffer forces still goes ahead of the DMA after its losses
  --  12  not used: the respin no longer has waits that it does not count
  --  13  respin (a): a cycle in which the DMA waits for a store to its row is not lost
  --  14  a drain gives way to a DMA request that the core's claim holds off
  --  15  not used: the respin no longer forces drains for a waiting DMA entry
  --  16  a core store is granted in S1 with no entry free for it at the end of S2
  --  17  a DMA store counts no drain of the cycle as a free entry
  --  18  a DMA store also counts the drain of the way that it reads as a free entry
  --  19  respin (a): a full DMA write loses its way to a core load as well, as in the base
  --  20  DMA entries drain in program order with the core's entries of their way
  --  21  respin (a): the core's request is never held for a DMA entry
  --  22  respin (a): a DMA store needs one free entry before it goes ahead as well
  --  23  respin (a): a full core store holds a full DMA write off on no row, its own included
  FAULT: 0;

  -- True keeps the core in the second run off the scratchpad word and checks that its traffic
  -- to line 0 cannot hold a DMA access off, in the base as well.
  WAIT_CACHE_STORES: false;

type
  Addr: 0..2;                     -- lines 0 and 1 share the single set
  EntryAddr: 0..DMA_ROW+DMA_ROWS-1;   -- and the DMA's own rows
  Line: 0..1;
  Way: 0..1;                      -- way 0 stays a cache way, way 1 repartitions
  ByteIndex: 0..1;
  Byte: 0..1;
  Word: array [ByteIndex] of Byte;
  Strobe: array [ByteIndex] of boolean;
  Age: 0..2;                      -- older requests still in flight
  WaitCount: 0..WAIT_LIMIT+1;
  DmaCount: 0..DMA_LIMIT;
  DmaWait: 0..DMA_WAIT+1;
  HoldCount: 0..CORE_HOLD+1;
  EntryCount: 0..ENTRY_WAIT+1;

  Request: record
    valid: boolean;
    store: boolean;
    addr: Addr;
    strobe: Strobe;
    data: Word;
    age: Age;
  end;

  StoreEntry: record
    addr: EntryAddr;
    way: Way;
    data: Word;
    strobe: Strobe;               -- own bytes, only while merging
    merging: boolean;
    dma: boolean;
  end;

  VictimLine: record
    line: Line;
    data: Word;
    flush: boolean;
  end;

  MissState: enum { MissIdle, MissDrain, MissVictim, MissRequest, MissWait, MissFill, MissReplay };
  EngineState: enum { EngineIdle, EngineRequest, EngineHold, EngineRead, EngineInvalidate, EngineFinish };
  Outcome: enum { NoRequest, Hit, Miss, ErrorResponse };

  Progress: record
    queueCount: 0..REPLAY_ENTRIES;
    s2Valid: boolean;
    sbCount: 0..SB_ENTRIES;
    merging: boolean;
    vlbCount: 0..VLB_ENTRIES;
    spm1: boolean;
    dmaPending: boolean;
    dmaS2: boolean;
    reqReady: boolean;
    missState: MissState;
    engineState: EngineState;
  end;

var
  -- core
  reference: array [Addr] of Word;    -- program-order value, a byte undefined when unknown
  coreOutstanding: 0..3;

  -- port and pipeline
  reqReady: boolean;
  queue: array [0..REPLAY_ENTRIES-1] of Request;    -- head is in S1
  queueCount: 0..REPLAY_ENTRIES;
  s2: Request;

  -- tables
  tagValid: array [Way] of boolean;
  tagLine: array [Way] of Line;
  dirty: array [Way] of boolean;
  lru: Way;                           -- the way to replace next
  data: array [Way] of Word;
  spm1: boolean;                      -- way 1 is scratchpad
  storeBuf: array [0..SB_ENTRIES-1] of StoreEntry;  -- oldest first
  sbCount: 0..SB_ENTRIES;

  -- miss unit
  missState: MissState;
  missReq: Request;
  missWay: Way;
  fillData: Word;
  fillError: boolean;
  vlb: array [0..VLB_ENTRIES-1] of VictimLine;
  vlbCount: 0..VLB_ENTRIES;

  -- repartition engine and DMA
  engineState: EngineState;
  engineCount: WaitCount;
  dmaPending: boolean;
  dmaWrite: boolean;
  dmaFull: boolean;                   -- a write with every strobe set, which reads nothing
  dmaRow: EntryAddr;
  dmaS2: boolean;                     -- a DMA write in S2, entering the store buffer
  dmaS2Data: Word;
  dmaLost: DmaCount;                  -- refused cycles running, respin (a) only
  entryClaimed: boolean;              -- a DMA entry waited beside the core's read of way 1, respin (a) only
  dmaWait: DmaWait;
  coreHeld: HoldCount;
  entryWait: EntryCount;              -- cycles running in which a DMA entry waits and the DMA gets nothing

  -- L2 behind the link
  memory: array [Line] of Word;

-- HELPERS

function Full(r: Request): boolean;
begin
  return r.strobe[0] & r.strobe[1];
end;

function CacheWay(w: Way): boolean;
begin
  return w = 0 | !spm1;
end;

function EngineHolds(): boolean;
begin
  return engineState = EngineHold | engineState = EngineRead | engineState = EngineInvalidate;
end;

-- Bytes of every matching store buffer entry, oldest first so that the youngest wins.
function Forward(a: Addr; base: Word): Word;
var
  result: Word;
begin
  result := base;
  for i := 0 to SB_ENTRIES-1 do
    if i < sbCount & storeBuf[i].addr = a & !(FAULT = 1 & storeBuf[i].merging) then
      for b: ByteIndex do
        if !storeBuf[i].merging | storeBuf[i].strobe[b] then
          result[b] := storeBuf[i].data[b];
        end;
      end;
    end;
  end;
  return result;
end;

function StoreToWay1(): boolean;
begin
  if s2.valid & s2.store then
    if s2.addr = SPM then
      if spm1 then return true; end;
    elsif !spm1 & tagValid[1] & tagLine[1] = s2.addr then
      return true;
    end;
  end;
  if dmaS2 then
    return true;
  end;
  for i := 0 to SB_ENTRIES-1 do
    if i < sbCount & storeBuf[i].way = 1 then
      return true;
    end;
  end;
  return false;
end;

-- A store to the DMA's row in S2 or the store buffer, the DMA's own writes included. S1 needs
-- no check, because a core store to way 1 in S1 holds off every DMA access.
function StoreToDmaRow(): boolean;
begin
  if !dmaPending then
    return false;
  end;
  if !DMA_OWN_ROW & s2.valid & s2.store & s2.addr = SPM & spm1 then
    return true;
  end;
  if dmaS2 then
    return true;
  end;
  for i := 0 to SB_ENTRIES-1 do
    if i < sbCount & storeBuf[i].addr = dmaRow then
      return true;
    end;
  end;
  return false;
end;

-- The buffer forces a drain when it is full or when DRAIN_AHEAD entries hold core stores.
function DrainUrgent(): boolean;
var
  coreEntries: 0..SB_ENTRIES;
begin
  coreEntries := 0;
  for i := 0 to SB_ENTRIES-1 do
    if i < sbCount & !storeBuf[i].dma then
      coreEntries := coreEntries + 1;
    end;
  end;
  return sbCount = SB_ENTRIES | coreEntries >= DRAIN_AHEAD;
end;

-- Entries in use plus the stores in S2, which take theirs at the end of the cycle whether they
-- hit or not.
function EntriesTaken(): 0..SB_ENTRIES+2;
var
  count: 0..SB_ENTRIES+2;
begin
  count := sbCount;
  if s2.valid & s2.store then
    count := count + 1;
  end;
  if dmaS2 then
    count := count + 1;
  end;
  return count;
end;

function DmaEntry(): boolean;
begin
  for i := 0 to SB_ENTRIES-1 do
    if i < sbCount & storeBuf[i].dma then
      return true;
    end;
  end;
  return false;
end;

-- The oldest DMA entry of a way, else its oldest entry if that has finished its merge, or
-- SB_ENTRIES.
function DrainCandidate(w: Way): 0..SB_ENTRIES;
begin
  if FAULT != 20 then
    for i := 0 to SB_ENTRIES-1 do
      if i < sbCount & storeBuf[i].way = w & storeBuf[i].dma then
        return i;
      end;
    end;
  end;
  for i := 0 to SB_ENTRIES-1 do
    if i < sbCount & storeBuf[i].way = w then
      return storeBuf[i].merging ? SB_ENTRIES : i;
    end;
  end;
  return SB_ENTRIES;
end;

function FlushLineWaiting(): boolean;
begin
  for i := 0 to VLB_ENTRIES-1 do
    if i < vlbCount & vlb[i].flush then
      return true;
    end;
  end;
  return false;
end;

-- Value of a byte after every store taken so far, in program order.
function LatestValue(a: Addr; b: ByteIndex): Byte;
var
  value: Byte;
  age: 0..3;
begin
  value := isundefined(reference[a][b]) ? 0 : reference[a][b];
  age := 0;
  for i := 0 to REPLAY_ENTRIES-1 do
    if i < queueCount & queue[i].store & queue[i].addr = a & queue[i].strobe[b] &
       queue[i].age + 1 > age then
      value := queue[i].data[b];
      age := queue[i].age + 1;
    end;
  end;
  if s2.valid & s2.store & s2.addr = a & s2.strobe[b] & s2.age + 1 > age then
    value := s2.data[b];
    age := s2.age + 1;
  end;
  if missReq.valid & missReq.store & missReq.addr = a & missReq.strobe[b] & missReq.age + 1 > age then
    value := missReq.data[b];
  end;
  return value;
end;

function LineInVictimBuffers(l: Line): boolean;
begin
  for i := 0 to VLB_ENTRIES-1 do
    if i < vlbCount & vlb[i].line = l then
      return true;
    end;
  end;
  return false;
end;

-- Lines in the victim line buffer leave when the link takes them.
function Drained(): boolean;
begin
  return missState = MissIdle & engineState = EngineIdle & queueCount = 0 & !s2.valid &
         sbCount = 0 & !dmaPending & !dmaS2;
end;

function CurrentProgress(): Progress;
var
  result: Progress;
begin
  result.queueCount := queueCount;
  result.s2Valid := s2.valid;
  result.sbCount := sbCount;
  result.merging := false;
  for i := 0 to SB_ENTRIES-1 do
    if i < sbCount & storeBuf[i].merging then
      result.merging := true;
    end;
  end;
  result.vlbCount := vlbCount;
  result.spm1 := spm1;
  result.dmaPending := dmaPending;
  result.dmaS2 := dmaS2;
  result.reqReady := reqReady;
  result.missState := missState;
  result.engineState := engineState;
  return result;
end;

-- Only the link can move these states on.
function WaitsForLink(): boolean;
begin
  return missState = MissWait |
         (missState = MissVictim & tagValid[missWay] & dirty[missWay] & vlbCount = VLB_ENTRIES) |
         (missState = MissRequest & LineInVictimBuffers(missReq.addr)) |
         (engineState = EngineRead & vlbCount = VLB_ENTRIES) |
         (engineState = EngineFinish & FlushLineWaiting());
end;

procedure ClearRequest(var r: Request);
begin
  undefine r;
  r.valid := false;
end;

procedure RemoveStore(index: 0..SB_ENTRIES-1);
begin
  for i := 0 to SB_ENTRIES-1 do
    if i >= index then
      if i + 1 < sbCount then
        storeBuf[i] := storeBuf[i+1];
      else
        undefine storeBuf[i];
      end;
    end;
  end;
  sbCount := sbCount - 1;
end;

procedure PushVictim(l: Line; d: Word; flush: boolean);
begin
  assert vlbCount < VLB_ENTRIES "victim line buffer overflow";
  vlb[vlbCount].line := l;
  vlb[vlbCount].data := d;
  vlb[vlbCount].flush := flush;
  vlbCount := vlbCount + 1;
end;

-- A response must belong to the oldest request in flight. Every other request then has one
-- older request fewer.
procedure Respond(r: Request; failed: boolean; loadData: Word);
begin
  assert r.age = 0 "response out of program order";
  if !r.store & !failed then
    for b: ByteIndex do
      assert isundefined(reference[r.addr][b]) | loadData[b] = reference[r.addr][b]
        "load did not return the latest store";
    end;
  end;
  if r.store & !failed then
    for b: ByteIndex do
      if r.strobe[b] then
        reference[r.addr][b] := r.data[b];
      end;
    end;
  end;

  for i := 0 to REPLAY_ENTRIES-1 do
    if i < queueCount then
      queue[i].age := queue[i].age - 1;
    end;
  end;
  if s2.valid then
    s2.age := s2.age - 1;
  end;
  if missReq.valid then
    missReq.age := missReq.age - 1;
  end;
  coreOutstanding := coreOutstanding - 1;
end;

-- ONE CLOCK CYCLE

procedure Cycle(input: Request);
var
  tagUsed: array [Way] of boolean;
  dataUsed: array [Way] of boolean;
  coreReq: Request;
  coreFromMiss: boolean;
  coreWays: array [Way] of boolean;
  coreReadsTag: boolean;
  coreReadsData: boolean;
  coreLive: boolean;
  coreFree: boolean;
  coreClaims: boolean;
  engineUrgent: boolean;
  grantCore: boolean;
  grantVictim: boolean;
  grantEngine: boolean;
  grantDma: boolean;
  drainIndex: array [Way] of 0..SB_ENTRIES;     -- SB_ENTRIES for no drain
  candidate: 0..SB_ENTRIES;
  urgent: boolean;
  room: boolean;
  dmaRoom: boolean;
  sureDrains: 0..2;
  drainOpen: array [Way] of boolean;
  dmaYield: boolean;
  drainWaits: boolean;
  outcome: Outcome;
  hitWay: Way;
  s2Word: Word;
  entry: StoreEntry;
  done: Request;
  oldMiss: MissState;
  storeToWay1: boolean;
  engineDirty: boolean;
  engineLine: Line;
  engineData: Word;
  victimDirty: boolean;
  dmaBlocked: boolean;
  dmaAllowed: boolean;
  dmaReads: boolean;
  dmaArmed: boolean;
  dmaAhead: boolean;
  entryAhead: boolean;
  coreHold: boolean;
  coreWe: boolean;
  coreFullStore: boolean;
  dmaLostNow: boolean;
  dmaEntryWaits: boolean;
  dmaEntryDrains: boolean;
begin
  for w: Way do
    tagUsed[w] := false;
    dataUsed[w] := false;
    drainIndex[w] := SB_ENTRIES;
  end;
  oldMiss := missState;
  storeToWay1 := StoreToWay1();
  engineDirty := tagValid[1] & dirty[1] & !spm1;
  if engineDirty then
    engineLine := tagLine[1];
    engineData := data[1];
  end;
  victimDirty := false;
  engineUrgent := engineState = EngineRequest & engineCount >= REPART_WAIT & FAULT != 4;
  dmaBlocked := StoreToDmaRow() & FAULT != 9;
  dmaReads := dmaPending & spm1 & !(dmaWrite & dmaFull);
  room := EntriesTaken() <= SB_ENTRIES - 1;
  dmaEntryWaits := DmaEntry();

  -- The core's request in S1, chosen before the arbiter
  ClearRequest(coreReq);
  coreFromMiss := false;
  if missState = MissReplay then
    coreReq := missReq;
    coreFromMiss := true;
  elsif missState = MissIdle & queueCount > 0 then
    coreReq := queue[0];
  end;
  coreWe := coreReq.valid & coreReq.store;
  coreFullStore := coreWe & Full(coreReq);

  -- RESPIN (A) HOLD
  dmaArmed := RESPIN_A & dmaPending & (dmaLost = DMA_LIMIT | (dmaLost = DMA_LIMIT - 1 & dmaWrite));
  dmaAhead := RESPIN_A & dmaPending &
              (dmaLost = DMA_LIMIT | (dmaLost = DMA_LIMIT - 1 & dmaWrite & (!dmaFull | coreWe)));
  entryAhead := RESPIN_A & FAULT != 21 & dmaEntryWaits & !coreFullStore &
                (entryClaimed | (coreWe & !room));
  coreHold := dmaAhead | entryAhead;
  urgent := DrainUrgent();

  -- ARBITER: engine line read, fill write, victim read
  if engineState = EngineRead | engineState = EngineInvalidate then
    tagUsed[1] := true;
    dataUsed[1] := true;
  end;

  if missState = MissFill then
    tagUsed[missWay] := true;
    dataUsed[missWay] := true;
  end;

  grantVictim := false;
  if missState = MissVictim then
    victimDirty := tagValid[missWay] & dirty[missWay];
    if victimDirty & vlbCount < VLB_ENTRIES & !dataUsed[missWay] then
      grantVictim := true;
      dataUsed[missWay] := true;
    end;
  end;

  -- ARBITER: drains that the buffer forces, one per way. With respin (a) the drain of way 1 gives
  -- way to a DMA access that reads once the DMA goes ahead.
  for w: Way do
    candidate := DrainCandidate(w);
    if urgent & !(w = 1 & dmaArmed & dmaReads & FAULT != 11) & candidate < SB_ENTRIES & !dataUsed[w] then
      drainIndex[w] := candidate;
      dataUsed[w] := true;
    end;
  end;

  -- ARBITER: engine after its wait, which keeps the core off the way even when it loses
  grantEngine := false;
  if engineUrgent & !tagUsed[1] & !dataUsed[1] then
    grantEngine := true;
    tagUsed[1] := true;
    dataUsed[1] := true;
  end;

  -- ARBITER: core, which needs every way it reads, and a free entry for a store. Its request
  -- holds the ways against the requesters below even when it is not granted.
  grantCore := false;
  coreLive := false;
  coreClaims := false;
  for w: Way do
    coreWays[w] := false;
  end;
  coreReadsData := false;
  if coreReq.valid then
    coreReadsTag := coreReq.addr != SPM;
    coreReadsData := (!coreReq.store | !Full(coreReq)) & (coreReq.addr != SPM | spm1);
    for w: Way do
      if coreReq.addr = SPM then
        coreWays[w] := w = 1;
      else
        coreWays[w] := CacheWay(w);
      end;
    end;
    coreLive := !coreHold &
                !(coreWays[1] & (EngineHolds() | (engineUrgent & FAULT != 8)));
    coreClaims := coreLive & coreReq.addr = SPM & spm1;
    coreFree := coreLive & (!coreReq.store | room | FAULT = 16);
    for w: Way do
      if coreWays[w] & ((coreReadsTag & tagUsed[w]) | (coreReadsData & dataUsed[w])) then
        coreFree := false;
      end;
    end;
    if coreFree then
      grantCore := true;
      for w: Way do
        if coreWays[w] then
          tagUsed[w] := tagUsed[w] | coreReadsTag;
          dataUsed[w] := dataUsed[w] | coreReadsData;
        end;
      end;
    end;
  end;

  -- DMA ROOM
  -- A DMA store keeps an entry free for a core store that enters beside it. Drains that no DMA
  -- request can hold back count as free entries: forced drains, and drains of a way that the
  -- DMA does not read. With respin (a) one free entry is enough once the DMA goes ahead, or
  -- beside a core request that is not a store.
  sureDrains := 0;
  for w: Way do
    drainOpen[w] := false;
    candidate := DrainCandidate(w);
    if drainIndex[w] < SB_ENTRIES then
      candidate := drainIndex[w];
    elsif !(urgent & !(w = 1 & dmaArmed & dmaReads & FAULT != 11)) & (FAULT != 7 | grantCore) &
          candidate < SB_ENTRIES & !dataUsed[w] & !(coreLive & coreWays[w] & coreReadsData) then
      drainOpen[w] := true;
      if w = 1 & dmaReads & FAULT != 18 then
        candidate := SB_ENTRIES;
      end;
    else
      candidate := SB_ENTRIES;
    end;
    if candidate < SB_ENTRIES & FAULT != 17 then
      sureDrains := sureDrains + 1;
    end;
  end;
  dmaRoom := EntriesTaken() <= SB_ENTRIES - 2 + sureDrains | (FAULT = 10 & room) |
             (RESPIN_A & (dmaArmed | !(coreReq.valid & coreReq.store) | FAULT = 22) & room);

  dmaAllowed := dmaPending & spm1 & !dmaBlocked & !EngineHolds() & !engineUrgent &
                !(dmaWrite & !dmaRoom);

  -- A DMA request that the core's claim holds off takes no cycle, so no drain waits for it.
  dmaYield := DMA_BEFORE_DRAIN & dmaAllowed & dmaReads & (!coreClaims | FAULT = 14);

  -- ARBITER: store drain into free data macros, DMA, engine before its wait
  drainWaits := false;
  for w: Way do
    if drainOpen[w] then
      if w = 1 & dmaYield then
        drainWaits := true;
      else
        drainIndex[w] := DrainCandidate(w);
        dataUsed[w] := true;
      end;
    end;
  end;

  -- A DMA access to a cache way gets its error without a grant. In the base any core access to
  -- way 1 holds a write with every strobe set off. It reads nothing, so with respin (a) only a
  -- core store to way 1 holds it off, and a full one only on the DMA's row (the core's word,
  -- unless DMA_OWN_ROW): a full store to another row enters the buffer in the same cycle, and the
  -- DMA's entry drains first.
  grantDma := false;
  if dmaPending & !spm1 then
    grantDma := true;
  elsif dmaAllowed & dmaReads then
    if !coreClaims & !dataUsed[1] then
      grantDma := true;
      dataUsed[1] := true;
    end;
  elsif dmaAllowed & !(coreClaims & ((coreReq.store & !(RESPIN_A & Full(coreReq) & (DMA_OWN_ROW | FAULT = 23))) |
                                     !RESPIN_A | FAULT = 19)) then
    grantDma := true;
  end;

  dmaEntryDrains := false;
  for w: Way do
    if drainIndex[w] < SB_ENTRIES then
      dmaEntryDrains := dmaEntryDrains | storeBuf[drainIndex[w]].dma;
    end;
  end;

  if dmaArmed & dmaAllowed then
    assert grantDma "the DMA wins the cycle after its losses";
  end;

  if drainWaits then
    assert grantDma "a drain waits only for a DMA access that takes its way";
  end;

  if engineState = EngineRequest & !grantEngine & !(grantCore & coreWays[1]) &
     !tagUsed[1] & !dataUsed[1] then
    grantEngine := true;
  end;

  -- S2 LOOKUP
  outcome := NoRequest;
  if s2.valid then
    if s2.addr = SPM then
      if spm1 then
        outcome := Hit;
        hitWay := 1;
      else
        outcome := ErrorResponse;
      end;
    else
      outcome := Miss;
      for w: Way do
        if CacheWay(w) & tagValid[w] & tagLine[w] = s2.addr then
          outcome := Hit;
          hitWay := w;
        end;
      end;
    end;
    if outcome = Hit then
      s2Word := Forward(s2.addr, data[hitWay]);
    end;
  end;

  -- STORE BUFFER: merge and drain
  for i := 0 to SB_ENTRIES-1 do
    if i < sbCount & storeBuf[i].merging then
      storeBuf[i].merging := false;
      undefine storeBuf[i].strobe;
    end;
  end;

  -- The younger entry leaves first, so that the older one keeps its index.
  for w: Way do
    if drainIndex[w] < SB_ENTRIES then
      entry := storeBuf[drainIndex[w]];
      if entry.addr >= SPM then
        assert entry.way = 1 & spm1 "store drains into a way that left scratchpad mode";
      else
        assert CacheWay(entry.way) & tagValid[entry.way] & tagLine[entry.way] = entry.addr
          "store drains into a line that has left the cache";
      end;
      if entry.addr < DMA_ROW then
        data[entry.way] := entry.data;
      end;
    end;
  end;
  if drainIndex[0] < SB_ENTRIES & drainIndex[1] < SB_ENTRIES & drainIndex[0] < drainIndex[1] then
    RemoveStore(drainIndex[1]);
    RemoveStore(drainIndex[0]);
  else
    for w: Way do
      if drainIndex[w] < SB_ENTRIES then
        RemoveStore(drainIndex[w]);
      end;
    end;
  end;

  -- S2 RESULT
  switch outcome
  case Hit:
    if s2.store then
      assert sbCount < SB_ENTRIES "store buffer overflow";
      undefine entry;
      entry.addr := s2.addr;
      entry.way := hitWay;
      entry.dma := false;
      entry.merging := !Full(s2);
      for b: ByteIndex do
        entry.data[b] := s2.strobe[b] ? s2.data[b] : s2Word[b];
      end;
      if entry.merging then
        entry.strobe := s2.strobe;
      end;
      storeBuf[sbCount] := entry;
      sbCount := sbCount + 1;
      if s2.addr != SPM then
        dirty[hitWay] := true;
      end;
    end;
    if s2.addr != SPM & !spm1 then
      lru := 1 - hitWay;
    end;
    done := s2;
    ClearRequest(s2);
    Respond(done, false, s2Word);

  case ErrorResponse:
    done := s2;
    ClearRequest(s2);
    Respond(done, true, data[0]);

  case Miss:
    missReq := s2;
    missState := MissDrain;
    ClearRequest(s2);
  end;

  -- A DMA store enters whole, behind a core store of the same cycle. The core's reference takes
  -- it here, after a load granted beside it has been answered.
  if dmaS2 then
    assert sbCount < SB_ENTRIES "store buffer overflow";
    undefine entry;
    entry.addr := dmaRow;
    entry.way := 1;
    entry.dma := true;
    entry.merging := false;
    if !DMA_OWN_ROW then
      entry.data := dmaS2Data;
      reference[SPM] := dmaS2Data;
    end;
    storeBuf[sbCount] := entry;
    sbCount := sbCount + 1;
    dmaS2 := false;
    undefine dmaS2Data;
    undefine dmaRow;
  end;

  -- MISS UNIT
  switch oldMiss
  case MissDrain:
    if sbCount = 0 then
      missWay := (!spm1 & engineState = EngineIdle) ? lru : 0;
      missState := MissVictim;
    end;

  case MissVictim:
    if grantVictim then
      PushVictim(tagLine[missWay], data[missWay], false);
      dirty[missWay] := false;
      missState := MissRequest;
    elsif !victimDirty then
      missState := MissRequest;
    end;

  case MissRequest:
    if FAULT = 6 | !LineInVictimBuffers(missReq.addr) then
      missState := MissWait;
    end;

  case MissFill:
    assert !(missWay = 1 & engineState != EngineIdle) "fill into a way under repartition";
    if fillError then
      tagValid[missWay] := false;
      undefine tagLine[missWay];
      dirty[missWay] := false;
      done := missReq;
      ClearRequest(missReq);
      Respond(done, true, data[0]);
      undefine missWay;
      missState := MissIdle;
    else
      tagValid[missWay] := true;
      tagLine[missWay] := missReq.addr;
      data[missWay] := fillData;
      dirty[missWay] := false;
      lru := 1 - missWay;
      missState := MissReplay;
    end;
    undefine fillData;
    undefine fillError;
  end;

  -- REPARTITION ENGINE
  switch engineState
  case EngineRequest:
    if grantEngine then
      engineState := EngineHold;
      undefine engineCount;
    else
      engineCount := engineCount + 1;
    end;

  case EngineHold:
    if FAULT = 2 | !storeToWay1 then
      engineState := spm1 ? EngineInvalidate : EngineRead;
    end;

  case EngineRead:
    if !engineDirty then
      engineState := EngineInvalidate;
    elsif vlbCount < VLB_ENTRIES then
      PushVictim(engineLine, engineData, true);
      dirty[1] := false;
      engineState := EngineInvalidate;
    end;

  case EngineInvalidate:
    assert !dirty[1] "engine dropped a dirty line";
    tagValid[1] := false;
    undefine tagLine[1];
    if spm1 then
      spm1 := false;
      engineState := EngineIdle;
    else
      engineState := EngineFinish;
    end;

  case EngineFinish:
    if !FlushLineWaiting() then
      spm1 := true;
      undefine reference[SPM];
      engineState := EngineIdle;
    end;
  end;

  -- DMA access. A write goes through S2 into the store buffer, and a partial one takes the
  -- bytes that it leaves out from the word read in S1.
  if grantDma & dmaAllowed then
    if dmaWrite then
      dmaS2 := true;
      if !DMA_OWN_ROW then
        for b: ByteIndex do
          dmaS2Data[b] := (dmaFull | b = 0) ? 1 - data[1][b] : data[1][b];
        end;
      end;
    elsif !DMA_OWN_ROW then
      for b: ByteIndex do
        assert isundefined(reference[SPM][b]) | data[1][b] = reference[SPM][b]
          "DMA read did not return the latest store";
      end;
    end;
  end;

  -- RESPIN (A) COUNT
  -- The checks leave out cycles in which the engine holds the scratchpad way, which only the
  -- model's engine does.
  if RESPIN_A then
    dmaLostNow := dmaPending & !grantDma & !(dmaBlocked & FAULT = 13);
    if !dmaLostNow then
      dmaLost := 0;
    elsif dmaLost < DMA_LIMIT then
      dmaLost := dmaLost + 1;
    end;
    entryClaimed := dmaEntryWaits & coreReq.valid & !coreHold & coreReadsData & coreWays[1] & spm1;
    if !(coreHold & coreReq.valid) then
      coreHeld := 0;
    elsif !EngineHolds() & !engineUrgent & coreHeld <= CORE_HOLD then
      coreHeld := coreHeld + 1;
    end;
    if !dmaEntryWaits | dmaEntryDrains | grantDma then
      entryWait := 0;
    elsif entryWait <= ENTRY_WAIT then
      entryWait := entryWait + 1;
    end;
  end;

  if RESPIN_A | WAIT_CACHE_STORES then
    if grantDma | !dmaPending | !spm1 then
      dmaWait := 0;
    elsif !EngineHolds() & !engineUrgent & dmaWait <= DMA_WAIT then
      dmaWait := dmaWait + 1;
    end;
  end;

  if grantDma then
    dmaPending := false;
    undefine dmaWrite;
    undefine dmaFull;
    if !dmaS2 then
      undefine dmaRow;
    end;
  end;

  -- S1 AND PORT
  if grantCore & outcome != Miss then
    if coreFromMiss then
      s2 := missReq;
      ClearRequest(missReq);
      undefine missWay;
      missState := MissIdle;
    else
      s2 := queue[0];
      for i := 0 to REPLAY_ENTRIES-1 do
        if i + 1 < queueCount then
          queue[i] := queue[i+1];
        else
          ClearRequest(queue[i]);
        end;
      end;
      queueCount := queueCount - 1;
    end;
  end;

  if input.valid & reqReady & !(FAULT = 3 & outcome = Miss) then
    assert queueCount < REPLAY_ENTRIES "request taken with no room";
    queue[queueCount] := input;
    queue[queueCount].age := coreOutstanding;
    queueCount := queueCount + 1;
  end;
  if input.valid & reqReady then
    coreOutstanding := coreOutstanding + 1;
  end;

  reqReady := missState = MissIdle & queueCount < REPLAY_ENTRIES;
end;

-- START

startstate "after reset"
begin
  for a: Addr do
    for b: ByteIndex do
      reference[a][b] := 0;
    end;
  end;
  for l: Line do
    memory[l] := reference[l];
  end;
  coreOutstanding := 0;

  reqReady := true;
  undefine queue;
  for i := 0 to REPLAY_ENTRIES-1 do
    queue[i].valid := false;
  end;
  queueCount := 0;
  ClearRequest(s2);

  for w: Way do
    tagValid[w] := false;
    dirty[w] := false;
  end;
  undefine tagLine;
  lru := 0;
  for w: Way do
    data[w] := reference[0];
  end;
  spm1 := !ENGINE_RUN;
  undefine storeBuf;
  sbCount := 0;

  missState := MissIdle;
  ClearRequest(missReq);
  undefine missWay;
  undefine fillData;
  undefine fillError;
  undefine vlb;
  vlbCount := 0;

  engineState := EngineIdle;
  undefine engineCount;
  dmaPending := false;
  undefine dmaWrite;
  undefine dmaFull;
  undefine dmaRow;
  dmaS2 := false;
  undefine dmaS2Data;
  if RESPIN_A then
    dmaLost := 0;
    entryClaimed := false;
    coreHeld := 0;
    entryWait := 0;
  else
    undefine dmaLost;
    undefine entryClaimed;
    undefine coreHeld;
    undefine entryWait;
  end;
  if RESPIN_A | WAIT_CACHE_STORES then
    dmaWait := 0;
  else
    undefine dmaWait;
  end;
end;

-- CLOCK

-- Size 0 is a full store, 1 and 2 store byte 0 or byte 1 only. Every store writes the
-- inverse of the value that it replaces, so a lost or reordered store always shows.
ruleset present: boolean; store: boolean; addr: Addr; size: 0..2 do
  rule "clock"
    (present | (!store & addr = 0)) & (store | size = 0) &
    (SPM_RUN ? (addr != 1 & !(store & addr = 0 & size != 0 & !LINE_NARROW_STORES) &
                !(WAIT_CACHE_STORES & addr = SPM))
             : (addr != SPM & !(store & addr = 1)))
  ==>
    var
      input: Request;
      before: Progress;
  begin
    before := CurrentProgress();
    ClearRequest(input);
    if present then
      input.valid := true;
      input.store := store;
      input.addr := addr;
      if store then
        input.strobe[0] := size != 2;
        input.strobe[1] := size != 1;
        for b: ByteIndex do
          if input.strobe[b] then
            input.data[b] := 1 - LatestValue(addr, b);
          end;
        end;
      end;
    end;
    Cycle(input);

    -- An idle cycle must move a pipeline that holds work, unless it waits for the link or
    -- the engine is counting its wait.
    if !present & !Drained() & !WaitsForLink() & engineState != EngineRequest then
      assert CurrentProgress() != before "the pipeline is stuck";
    end;
  end;
end;

-- ENVIRONMENT

rule "repartition command"
  ENGINE_RUN & engineState = EngineIdle &
  (FAULT = 5 | !((missState = MissVictim | missState = MissRequest |
                  missState = MissWait | missState = MissFill) & missWay = 1))
==>
  engineState := EngineRequest;
  engineCount := 0;
end;

-- The DMA runs only beside a core that addresses the scratchpad.
-- A partial write sets byte 0 only.
ruleset write: boolean; full: boolean; row: 0..DMA_ROWS-1 do
  rule "DMA request"
    SPM_RUN & !dmaPending & !dmaS2 & (DMA_OWN_ROW | row = 0) & (write | full)
  ==>
    dmaPending := true;
    dmaWrite := write;
    if write then
      dmaFull := full;
    end;
    dmaRow := DMA_OWN_ROW ? DMA_ROW + row : SPM;
  end;
end;

rule "victim line leaves for the top"
  vlbCount > 0
==>
  memory[vlb[0].line] := vlb[0].data;
  for i := 0 to VLB_ENTRIES-1 do
    if i + 1 < vlbCount then
      vlb[i] := vlb[i+1];
    else
      undefine vlb[i];
    end;
  end;
  vlbCount := vlbCount - 1;
end;

ruleset failed: boolean do
  rule "fill returns"
    missState = MissWait
  ==>
    fillError := failed;
    if !failed then
      fillData := memory[missReq.addr];
    end;
    missState := MissFill;
  end;
end;

-- CHECKS

invariant "every request taken is held until it is answered"
  coreOutstanding = queueCount + (s2.valid ? 1 : 0) + (missReq.valid ? 1 : 0);

invariant "a line is in at most one way"
  !(tagValid[0] & tagValid[1] & !spm1 & tagLine[0] = tagLine[1]);

invariant "the engine gets its way within the limit"
  engineState != EngineRequest | engineCount <= WAIT_LIMIT;

invariant "the DMA waits at most DMA_WAIT cycles"
  !(RESPIN_A | WAIT_CACHE_STORES) | dmaWait <= DMA_WAIT;

invariant "the core is held at most CORE_HOLD cycles running"
  !RESPIN_A | coreHeld <= CORE_HOLD;

invariant "a DMA entry waits at most ENTRY_WAIT cycles for the DMA's next grant or drain"
  !RESPIN_A | entryWait <= ENTRY_WAIT;
