-- Replay protocol messages

const
  BankCount: 2;
  EntriesPerBank: 2;
  MshrCount: 2;
  LineCount: 2;
  LoadCount: 2;
  GroupsPerLoad: 3;
  OutstandingLimit: 3;

  -- Set false to let the cache name an MSHR in a miss after its fill notice.
  LateMissForbidden: true;

type
  Bank: 0..BankCount-1;
  Entry: 0..BankCount*EntriesPerBank-1;
  EntryCount: 0..EntriesPerBank;
  Mshr: 0..MshrCount-1;
  Line: 0..LineCount-1;
  Load: 0..LoadCount-1;
  LoadCounter: 0..LoadCount;
  Group: 0..LoadCount*GroupsPerLoad-1;
  GroupCounter: 0..LoadCount*GroupsPerLoad;
  Position: 0..OutstandingLimit-1;
  Depth: 0..OutstandingLimit;

  GroupState: enum {Waiting, Probing, Parked, Woken, Done};
  Answer: enum {Hit, MissOnPending, MissAllocate};

  -- flops and macro record of one replay-queue entry
  EntryState: record
    valid: boolean;
    inflight: boolean;
    ready: boolean;
    mshr: Mshr;
    group: Group;
    line: Line;
  end;

  ProbeRecord: record
    entry: Entry;
    group: Group;
  end;

  Response: record
    valid: boolean;
    hit: boolean;
    mshr: Mshr;
    fillSeen: boolean;
    line: Line;
    group: Group;
  end;

  CacheRequest: record
    line: Line;
    group: Group;
  end;

  MshrState: record
    busy: boolean;
    filled: boolean;
    line: Line;
  end;

  GroupRecord: record
    state: GroupState;
    line: Line;
    entry: Entry;
    mshr: Mshr;
  end;

var
  -- unit
  entries: array [Entry] of EntryState;
  older: array [Entry] of array [Entry] of boolean;
  probes: array [Position] of ProbeRecord;
  probeCount: Depth;
  response: Response;
  dispatched: LoadCounter;
  nextGroup: GroupCounter;
  retired: LoadCounter;

  -- cache
  requests: array [Position] of CacheRequest;
  requestCount: Depth;
  mshrs: array [Mshr] of MshrState;

  -- reference state of every group
  groups: array [Group] of GroupRecord;

function BankOf(e: Entry): Bank;
begin
  return e / EntriesPerBank;
end;

function LoadOf(g: Group): Load;
begin
  return g / GroupsPerLoad;
end;

function Held(e: Entry): boolean;
begin
  return entries[e].valid | entries[e].inflight;
end;

function ReadyEntry(e: Entry): boolean;
begin
  return entries[e].valid & entries[e].ready;
end;

function FreeCount(b: Bank): EntryCount;
var count: EntryCount;
begin
  count := 0;
  for e: Entry do
    if BankOf(e) = b & !Held(e) then
      count := count + 1;
    end;
  end;
  return count;
end;

function AnyFree(): boolean;
begin
  return exists e: Entry do !Held(e) end;
end;

-- Pick the lowest free entry of the bank with more free entries, bank 0 on a tie.
function Reserve(): Entry;
var bank: Bank;
begin
  bank := 0;
  if FreeCount(1) > FreeCount(0) then
    bank := 1;
  end;
  for e: Entry do
    if BankOf(e) = bank & !Held(e) then
      return e;
    end;
  end;
  error "no free entry to reserve";
end;

function OldestReady(e: Entry): boolean;
begin
  return ReadyEntry(e) &
    forall j: Entry do
      j = e | BankOf(j) != BankOf(e) | !ReadyEntry(j) | older[e][j]
    end;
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
  undefine entries[e].group;
  undefine entries[e].line;
  for j: Entry do
    undefine older[e][j];
    undefine older[j][e];
  end;
end;

procedure SendProbe(e: Entry);
begin
  assert probeCount < OutstandingLimit "probe FIFO overflow";
  probes[probeCount].entry := e;
  probes[probeCount].group := entries[e].group;
  probeCount := probeCount + 1;

  requests[requestCount].line := entries[e].line;
  requests[requestCount].group := entries[e].group;
  requestCount := requestCount + 1;
end;

procedure Reset();
begin
  for e: Entry do
    ClearEntry(e);
  end;
  for p: Position do
    undefine probes[p];
    undefine requests[p];
  end;
  probeCount := 0;
  requestCount := 0;
  undefine response;
  response.valid := false;
  dispatched := 0;
  nextGroup := 0;
  retired := 0;
  for m: Mshr do
    mshrs[m].busy := false;
    mshrs[m].filled := false;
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

-- Dispatch

-- Take the next load once the previous one has sent every group.
rule "dispatch load"
  dispatched < LoadCount & nextGroup = dispatched * GroupsPerLoad
==>
begin
  dispatched := dispatched + 1;
end;

-- New probe

ruleset line: Line do
  rule "new probe"
    nextGroup < LoadCount*GroupsPerLoad &
    LoadOf(nextGroup) < dispatched &
    AnyFree() &
    probeCount < OutstandingLimit
  ==>
  var e: Entry;
  begin
    e := Reserve();
    assert groups[nextGroup].state = Waiting "new probe of a group already sent";

    -- Write the record and the age as the probe is sent
    entries[e].inflight := true;
    entries[e].group := nextGroup;
    entries[e].line := line;
    for j: Entry do
      if j != e & BankOf(j) = BankOf(e) & Held(j) then
        older[j][e] := true;
        older[e][j] := false;
      end;
    end;

    groups[nextGroup].state := Probing;
    groups[nextGroup].line := line;
    groups[nextGroup].entry := e;
    SendProbe(e);
    nextGroup := nextGroup + 1;
  end;
end;

-- Cache response

ruleset answer: Answer; m: Mshr do
  rule "cache response"
    requestCount > 0 & !response.valid &
    (answer = Hit ->
       m = 0 & !PendingFor(requests[0].line)) &
    (answer = MissOnPending ->
       (mshrs[m].busy | (!LateMissForbidden & mshrs[m].filled)) &
       mshrs[m].line = requests[0].line) &
    (answer = MissAllocate ->
       !mshrs[m].busy)
  ==>
  begin
    response.valid := true;
    response.hit := answer = Hit;
    response.fillSeen := false;
    response.line := requests[0].line;
    response.group := requests[0].group;
    if answer = Hit then
      undefine response.mshr;
    else
      response.mshr := m;
    end;
    if answer = MissAllocate then
      mshrs[m].busy := true;
      mshrs[m].filled := false;
      mshrs[m].line := requests[0].line;
    end;

    for p: Position do
      if p < OutstandingLimit - 1 then
        requests[p] := requests[p + 1];
      end;
    end;
    undefine requests[OutstandingLimit - 1];
    requestCount := requestCount - 1;
  end;
end;

-- Response register

rule "park or free"
  response.valid
==>
var e: Entry;
    g: Group;
begin
  assert probeCount > 0 "response with no outstanding probe";
  e := probes[0].entry;
  g := probes[0].group;
  assert g = response.group "response matched to the wrong probe";
  assert entries[e].inflight & !entries[e].valid & entries[e].group = g
    "response for an entry that its group does not own";
  assert groups[g].state = Probing "response for a group with no probe";

  if response.hit then
    assert response.line = groups[g].line & entries[e].line = groups[g].line
      "group completed with another line";
    groups[g].state := Done;
    undefine groups[g].line;
    undefine groups[g].entry;
    undefine groups[g].mshr;
    ClearEntry(e);
  else
    entries[e].inflight := false;
    entries[e].valid := true;
    entries[e].mshr := response.mshr;
    entries[e].ready := response.fillSeen;
    groups[g].mshr := response.mshr;
    if response.fillSeen then
      groups[g].state := Woken;
    else
      groups[g].state := Parked;
    end;
  end;

  for p: Position do
    if p < OutstandingLimit - 1 then
      probes[p] := probes[p + 1];
    end;
  end;
  undefine probes[OutstandingLimit - 1];
  probeCount := probeCount - 1;
  undefine response;
  response.valid := false;
end;

-- Fill notice

ruleset m: Mshr do
  rule "fill notice"
    mshrs[m].busy
  ==>
  var woken: boolean;
  begin
    woken := false;
    for e: Entry do
      if entries[e].valid & !entries[e].ready & entries[e].mshr = m then
        entries[e].ready := true;
        woken := true;
      end;
    end;

    -- Meet the miss still in the response register
    if response.valid & !response.hit & response.mshr = m then
      response.fillSeen := true;
      woken := true;
    end;
    assert woken "fill notice for an MSHR that no group waits on";

    for g: Group do
      if groups[g].state = Parked & groups[g].mshr = m then
        assert entries[groups[g].entry].ready "parked group missed by its fill";
        groups[g].state := Woken;
      end;
    end;
    for e: Entry do
      if entries[e].valid & entries[e].ready then
        assert groups[entries[e].group].state = Woken "fill woke a group not parked on it";
      end;
    end;

    -- Keep the line only where a late miss may still name m
    mshrs[m].busy := false;
    mshrs[m].filled := !LateMissForbidden;
    if LateMissForbidden then
      undefine mshrs[m].line;
    end;
  end;
end;

-- Replay

ruleset e: Entry do
  rule "replay"
    OldestReady(e) & probeCount < OutstandingLimit
  ==>
  var g: Group;
  begin
    g := entries[e].group;
    assert groups[g].state = Woken "replay of a group not woken";
    assert groups[g].entry = e & entries[e].line = groups[g].line
      "replayed record differs from the one written";

    entries[e].valid := false;
    entries[e].inflight := true;
    undefine entries[e].ready;
    undefine entries[e].mshr;
    groups[g].state := Probing;
    undefine groups[g].mshr;
    SendProbe(e);
  end;
end;

-- Retire

rule "retire"
  retired < dispatched & LoadComplete(retired)
==>
begin
  for l: Load do
    if l < retired then
      assert LoadComplete(l) "retired out of load order";
    end;
  end;
  retired := retired + 1;
end;

rule "next workload"
  retired = LoadCount
==>
begin
  assert probeCount = 0 & requestCount = 0 & !response.valid "probe left after the last retire";
  assert forall e: Entry do !Held(e) end "entry left after the last retire";
  assert forall m: Mshr do !mshrs[m].busy end "MSHR left pending after the last retire";
  Reset();
end;

-- Ownership

ruleset e: Entry do
  invariant "entry owned by exactly its group"
    Held(e) ->
      (groups[entries[e].group].state != Waiting &
       groups[entries[e].group].state != Done &
       groups[entries[e].group].entry = e);
end;

ruleset g: Group do
  invariant "group state agrees with its entry"
    (groups[g].state = Probing ->
       entries[groups[g].entry].inflight & !entries[groups[g].entry].valid) &
    (groups[g].state = Parked ->
       entries[groups[g].entry].valid & !entries[groups[g].entry].ready &
       entries[groups[g].entry].mshr = groups[g].mshr) &
    (groups[g].state = Woken ->
       ReadyEntry(groups[g].entry));
end;

invariant "probe FIFO tracks the cache"
  probeCount = requestCount + (response.valid ? 1 : 0);

-- Progress

liveness "every load retires"
  retired = LoadCount;
