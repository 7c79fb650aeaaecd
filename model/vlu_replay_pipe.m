-- Replay pipeline by clock cycle

const
  FirstBankEntries: 2;
  SecondBankEntries: 2;
  MshrCount: 2;
  LineCount: 2;
  LoadCount: 2;
  GroupsPerLoad: 2;
  QueueDepth: 3;
  FifoDepth: 2;
  LatencyLimit: 5;

  -- Set false to drop the bypass of a fill notice that meets its miss in R1.
  ParkBypass: true;

  -- The latency counters multiply the states that the liveness pass revisits,
  -- so a run either measures latency or proves progress, or does both at a
  -- reduced size.
  MeasureLatency: true;
  CheckProgress: true;

type
  Bank: 0..1;
  Entry: 0..FirstBankEntries+SecondBankEntries-1;
  EntryCount: 0..FirstBankEntries;
  Mshr: 0..MshrCount-1;
  Line: 0..LineCount-1;
  Load: 0..LoadCount-1;
  LoadCounter: 0..LoadCount;
  Group: 0..LoadCount*GroupsPerLoad-1;
  GroupCounter: 0..LoadCount*GroupsPerLoad;
  QueueIndex: 0..QueueDepth-1;
  QueueCount: 0..QueueDepth;
  FifoIndex: 0..FifoDepth-1;
  FifoCount: 0..FifoDepth;
  Latency: 0..LatencyLimit;

  -- inputs of one cycle, 0 meaning none
  OfferInput: 0..LineCount;
  ResponseInput: 0..MshrCount+1;
  FillInput: 0..MshrCount;

  GroupState: enum {Waiting, Probing, Parked, Woken, Done};

  EntryState: record
    valid: boolean;
    inflight: boolean;
    ready: boolean;
    mshr: Mshr;
  end;

  -- macro row
  GroupRow: record
    group: Group;
    line: Line;
  end;

  QueueSlot: record
    entry: Entry;
    group: Group;
    line: Line;
    replay: boolean;
  end;

  FifoSlot: record
    entry: Entry;
    group: Group;
  end;

  CacheRequest: record
    line: Line;
    group: Group;
  end;

  MshrState: record
    busy: boolean;
    line: Line;
  end;

  GroupRecord: record
    state: GroupState;
    line: Line;
    entry: Entry;
    mshr: Mshr;
  end;

var
  -- replay queue
  entries: array [Entry] of EntryState;
  rows: array [Entry] of GroupRow;
  older: array [Entry] of array [Entry] of boolean;
  turn: Bank;
  reserveValid: boolean;
  reserveEntry: Entry;
  readValid: boolean;
  readEntry: Entry;

  -- probe unit
  queue: array [QueueIndex] of QueueSlot;
  queueCount: QueueCount;
  fifo: array [FifoIndex] of FifoSlot;
  fifoCount: FifoCount;
  nextGroup: GroupCounter;
  retired: LoadCounter;

  -- port registers
  responseValid: boolean;
  responseHit: boolean;
  responseMshr: Mshr;
  fillValid: boolean;
  fillMshr: Mshr;

  -- cache
  requests: array [FifoIndex] of CacheRequest;
  requestCount: FifoCount;
  mshrs: array [Mshr] of MshrState;

  -- reference state and measurement
  responseLine: Line;
  responseGroup: Group;
  fillBlocked: boolean;
  latency: array [Entry] of Latency;
  groups: array [Group] of GroupRecord;

function BankOf(e: Entry): Bank;
begin
  return (e < FirstBankEntries) ? 0 : 1;
end;

function LoadOf(g: Group): Load;
begin
  return g / GroupsPerLoad;
end;

function Held(e: Entry): boolean;
begin
  return entries[e].valid | entries[e].inflight;
end;

function LoadComplete(l: Load): boolean;
begin
  return forall g: Group do LoadOf(g) != l | groups[g].state = Done end;
end;

function PendingFor(line: Line): boolean;
begin
  return exists m: Mshr do mshrs[m].busy & mshrs[m].line = line end;
end;

procedure ClearEntry(e: Entry);
begin
  entries[e].valid := false;
  entries[e].inflight := false;
  undefine entries[e].ready;
  undefine entries[e].mshr;
  undefine rows[e];
  for j: Entry do
    undefine older[e][j];
    undefine older[j][e];
  end;
end;

procedure Reset();
begin
  for e: Entry do
    ClearEntry(e);
    undefine latency[e];
  end;
  turn := 0;
  reserveValid := true;
  reserveEntry := 0;
  readValid := false;
  undefine readEntry;
  undefine queue;
  queueCount := 0;
  undefine fifo;
  fifoCount := 0;
  nextGroup := 0;
  retired := 0;
  responseValid := false;
  undefine responseHit;
  undefine responseMshr;
  undefine responseLine;
  undefine responseGroup;
  fillValid := false;
  undefine fillMshr;
  undefine fillBlocked;
  undefine requests;
  requestCount := 0;
  for m: Mshr do
    mshrs[m].busy := false;
    undefine mshrs[m].line;
  end;
  for g: Group do
    groups[g].state := Waiting;
    undefine groups[g].line;
    undefine groups[g].entry;
    undefine groups[g].mshr;
  end;
end;

startstate "reset"
  Reset();
end;

-- Offer n sends a group on line n-1. Response 1 is a hit and response m+2 a
-- miss naming MSHR m, which joins m when m is pending on the same line and
-- allocates m when it is idle. Fill m+1 is the fill notice for MSHR m.
ruleset requestReady: boolean; offerInput: OfferInput;
        responseInput: ResponseInput; fillInput: FillInput do
  rule "clock"
    (offerInput > 0 -> nextGroup < LoadCount*GroupsPerLoad) &
    (responseInput > 0 -> requestCount > 0) &
    (responseInput = 1 -> !PendingFor(requests[0].line)) &
    (responseInput > 1 ->
       (!mshrs[responseInput-2].busy |
        mshrs[responseInput-2].line = requests[0].line)) &
    (fillInput > 0 ->
       (mshrs[fillInput-1].busy | responseInput = fillInput + 1))
  ==>
  var
    offer: boolean;
    offerLine: Line;
    answerMshr: Mshr;
    portValid: boolean;
    accept: boolean;
    blocked: boolean;
    head: QueueSlot;
    match: array [Entry] of boolean;
    candidate: array [Entry] of boolean;
    selectValid: boolean;
    selectEntry: Entry;
    selectBank: Bank;
    bankHasCandidate: array [Bank] of boolean;
    oldest: boolean;
    probe: boolean;
    probeEntry: Entry;
    parkEntry: Entry;
    parkGroup: Group;
    bypass: boolean;
    freeNow: array [Entry] of boolean;
    freeCount: array [Bank] of EntryCount;
    reserveBank: Bank;
    nextReserveValid: boolean;
    nextReserveEntry: Entry;
  begin
    offer := offerInput > 0;
    if offer then
      offerLine := offerInput - 1;
    else
      undefine offerLine;
    end;

    -- Request port

    portValid := queueCount > 0 & fifoCount < FifoDepth;
    accept := portValid & requestReady;
    blocked := queueCount > 0 & !accept;
    if queueCount > 0 then
      head := queue[0];
    else
      undefine head;
    end;

    -- Stop the latency count once the replay is at the port
    if portValid & head.replay then
      if !isundefined(latency[head.entry]) then
        undefine latency[head.entry];
      end;
    end;

    -- Wakeup loop on the registered fill notice

    for e: Entry do
      match[e] := fillValid & entries[e].valid & !entries[e].ready & entries[e].mshr = fillMshr;
      candidate[e] := entries[e].valid & (entries[e].ready | match[e]);
    end;

    for g: Group do
      if groups[g].state = Parked then
        assert match[groups[g].entry] = (fillValid & groups[g].mshr = fillMshr)
          "fill woke the wrong groups";
      end;
    end;
    for e: Entry do
      if match[e] then
        assert groups[rows[e].group].state = Parked "fill woke a group not parked";
      end;
    end;

    -- Select the oldest ready entry, banks in turn, while the queue has room
    for b: Bank do
      bankHasCandidate[b] := exists e: Entry do BankOf(e) = b & candidate[e] end;
    end;
    selectValid := false;
    undefine selectEntry;
    if queueCount + (readValid ? 1 : 0) < QueueDepth &
       (bankHasCandidate[0] | bankHasCandidate[1]) then
      if bankHasCandidate[turn] then
        selectBank := turn;
      else
        selectBank := 1 - turn;
      end;
      for e: Entry do
        if BankOf(e) = selectBank & candidate[e] then
          oldest := forall j: Entry do
            j = e | BankOf(j) != selectBank | !candidate[j] | older[e][j]
          end;
          if oldest then
            assert !selectValid "two oldest entries in one bank";
            selectValid := true;
            selectEntry := e;
          end;
        end;
      end;
      assert selectValid "no oldest entry among the ready ones";
    end;

    -- New probe when no replay read lands and a free entry is reserved
    probe := offer & reserveValid & !readValid &
             queueCount + (selectValid ? 1 : 0) < QueueDepth;
    if probe then
      probeEntry := reserveEntry;
      assert !Held(probeEntry) "reserved entry is in use";
    else
      undefine probeEntry;
    end;

    -- Reserve from the entries free at the start of the cycle
    for e: Entry do
      freeNow[e] := !Held(e) & !(probe & e = probeEntry);
    end;
    for b: Bank do
      freeCount[b] := 0;
      for e: Entry do
        if BankOf(e) = b & freeNow[e] then
          freeCount[b] := freeCount[b] + 1;
        end;
      end;
    end;
    reserveBank := (freeCount[1] > freeCount[0]) ? 1 : 0;
    nextReserveValid := false;
    undefine nextReserveEntry;
    for e: Entry do
      if !nextReserveValid & BankOf(e) = reserveBank & freeNow[e] then
        nextReserveValid := true;
        nextReserveEntry := e;
      end;
    end;

    -- Response register
    bypass := false;
    undefine parkEntry;
    undefine parkGroup;
    if responseValid then
      assert fifoCount > 0 "response with no outstanding probe";
      parkEntry := fifo[0].entry;
      parkGroup := fifo[0].group;
      assert parkGroup = responseGroup "response matched to the wrong probe";
      assert entries[parkEntry].inflight & !entries[parkEntry].valid &
             rows[parkEntry].group = parkGroup
        "miss cannot park in its own entry";
      assert groups[parkGroup].state = Probing "response for a group with no probe";
      bypass := ParkBypass & !responseHit & fillValid & fillMshr = responseMshr;
    end;

    -- Update the entry flops

    for e: Entry do
      if match[e] then
        entries[e].ready := true;
        if MeasureLatency then
          latency[e] := (fillBlocked ? 0 : 1) +
                        ((blocked | (selectValid & selectEntry != e)) ? 0 : 1);
        end;
        groups[rows[e].group].state := Woken;
      end;
    end;

    if selectValid then
      entries[selectEntry].valid := false;
      entries[selectEntry].inflight := true;
      undefine entries[selectEntry].ready;
      undefine entries[selectEntry].mshr;
      turn := 1 - BankOf(selectEntry);
      assert groups[rows[selectEntry].group].state = Woken "replay of a group not woken";
      groups[rows[selectEntry].group].state := Probing;
      undefine groups[rows[selectEntry].group].mshr;
    end;

    if responseValid then
      if responseHit then
        assert responseLine = groups[parkGroup].line & rows[parkEntry].line = responseLine
          "group completed with another line";
        ClearEntry(parkEntry);
        undefine latency[parkEntry];
        groups[parkGroup].state := Done;
        undefine groups[parkGroup].line;
        undefine groups[parkGroup].entry;
      else
        entries[parkEntry].inflight := false;
        entries[parkEntry].valid := true;
        entries[parkEntry].mshr := responseMshr;
        entries[parkEntry].ready := bypass;
        groups[parkGroup].mshr := responseMshr;
        if bypass & MeasureLatency then
          latency[parkEntry] := (fillBlocked ? 0 : 1) + ((blocked | selectValid) ? 0 : 1);
        end;
        if bypass then
          groups[parkGroup].state := Woken;
        else
          groups[parkGroup].state := Parked;
        end;
      end;
    end;

    if probe then
      entries[probeEntry].inflight := true;
      rows[probeEntry].group := nextGroup;
      rows[probeEntry].line := offerLine;
      for j: Entry do
        if j != probeEntry & BankOf(j) = BankOf(probeEntry) & Held(j) then
          older[j][probeEntry] := true;
          older[probeEntry][j] := false;
        end;
      end;
      assert groups[nextGroup].state = Waiting "new probe of a group already sent";
      groups[nextGroup].state := Probing;
      groups[nextGroup].line := offerLine;
      groups[nextGroup].entry := probeEntry;
    end;

    reserveValid := nextReserveValid;
    if nextReserveValid then
      reserveEntry := nextReserveEntry;
    else
      undefine reserveEntry;
    end;

    -- Request queue

    if accept then
      for q: QueueIndex do
        if q < QueueDepth - 1 then
          queue[q] := queue[q + 1];
        end;
      end;
      undefine queue[QueueDepth - 1];
      queueCount := queueCount - 1;
    end;

    if readValid then
      assert queueCount < QueueDepth "replay read overflows the request queue";
      assert groups[rows[readEntry].group].entry = readEntry &
             groups[rows[readEntry].group].line = rows[readEntry].line
        "replayed record differs from the one written";
      queue[queueCount].entry := readEntry;
      queue[queueCount].group := rows[readEntry].group;
      queue[queueCount].line := rows[readEntry].line;
      queue[queueCount].replay := true;
      queueCount := queueCount + 1;
    end;

    if probe then
      assert queueCount < QueueDepth "new probe overflows the request queue";
      queue[queueCount].entry := probeEntry;
      queue[queueCount].group := nextGroup;
      queue[queueCount].line := offerLine;
      queue[queueCount].replay := false;
      queueCount := queueCount + 1;
      nextGroup := nextGroup + 1;
    end;

    readValid := selectValid;
    if selectValid then
      readEntry := selectEntry;
    else
      undefine readEntry;
    end;

    -- Probe FIFO, freed at the response register

    if responseValid then
      for f: FifoIndex do
        if f < FifoDepth - 1 then
          fifo[f] := fifo[f + 1];
        end;
      end;
      undefine fifo[FifoDepth - 1];
      fifoCount := fifoCount - 1;
    end;

    if accept then
      assert fifoCount < FifoDepth "probe FIFO overflow";
      fifo[fifoCount].entry := head.entry;
      fifo[fifoCount].group := head.group;
      fifoCount := fifoCount + 1;
    end;

    -- Cache

    if responseInput = 0 then
      responseValid := false;
      undefine responseHit;
      undefine responseMshr;
      undefine responseLine;
      undefine responseGroup;
    else
      responseValid := true;
      responseHit := responseInput = 1;
      responseLine := requests[0].line;
      responseGroup := requests[0].group;
      if responseInput = 1 then
        undefine responseMshr;
      else
        answerMshr := responseInput - 2;
        responseMshr := answerMshr;
        mshrs[answerMshr].busy := true;
        mshrs[answerMshr].line := requests[0].line;
      end;
      for f: FifoIndex do
        if f < FifoDepth - 1 then
          requests[f] := requests[f + 1];
        end;
      end;
      undefine requests[FifoDepth - 1];
      requestCount := requestCount - 1;
    end;

    if accept then
      requests[requestCount].line := head.line;
      requests[requestCount].group := head.group;
      requestCount := requestCount + 1;
    end;

    fillValid := fillInput > 0;
    if fillValid then
      fillMshr := fillInput - 1;
      if MeasureLatency then
        fillBlocked := blocked;
      else
        undefine fillBlocked;
      end;
      mshrs[fillMshr].busy := false;
      undefine mshrs[fillMshr].line;
    else
      undefine fillMshr;
      undefine fillBlocked;
    end;

    -- Advance the latency counters of woken groups not yet at the port
    for e: Entry do
      if !isundefined(latency[e]) & !match[e] & !(bypass & e = parkEntry) &
         !blocked & !(selectValid & selectEntry != e) then
        assert latency[e] < LatencyLimit "replayed probe later than the limit after its fill";
        latency[e] := latency[e] + 1;
      end;
    end;

    -- Retire in load order
    if retired < LoadCount then
      if LoadComplete(retired) then
        retired := retired + 1;
      end;
    end;
  end;
end;

rule "next workload"
  retired = LoadCount
==>
begin
  assert queueCount = 0 & fifoCount = 0 & requestCount = 0 & !readValid &
         !responseValid "probe left after the last retire";
  assert forall e: Entry do !Held(e) end "entry left after the last retire";
  assert forall m: Mshr do !mshrs[m].busy end "MSHR left pending after the last retire";
  Reset();
end;

-- Ownership

ruleset e: Entry do
  invariant "entry owned by exactly its group"
    Held(e) ->
      (groups[rows[e].group].state != Waiting &
       groups[rows[e].group].state != Done &
       groups[rows[e].group].entry = e);
end;

ruleset g: Group do
  invariant "group state agrees with its entry"
    (groups[g].state = Probing ->
       entries[groups[g].entry].inflight & !entries[groups[g].entry].valid) &
    (groups[g].state = Parked ->
       entries[groups[g].entry].valid & !entries[groups[g].entry].ready &
       entries[groups[g].entry].mshr = groups[g].mshr) &
    (groups[g].state = Woken ->
       entries[groups[g].entry].valid & entries[groups[g].entry].ready);
end;

invariant "probe FIFO tracks the cache"
  fifoCount = requestCount + (responseValid ? 1 : 0);

invariant "reservation names a free entry"
  reserveValid -> !Held(reserveEntry);

-- Progress

-- Every started group completes and every complete load retires. This goal
-- is reached between groups as well, which keeps the liveness pass short.
liveness "every group completes and its load retires"
  !CheckProgress |
  ((forall g: Group do groups[g].state = Waiting | groups[g].state = Done end) &
   (retired = LoadCount | !LoadComplete(retired)));
