-- ============================================================================
-- kvt_pipeline.m : probe and displacement pipeline, cycle by cycle
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  PENDING_ENTRIES : 2;
  REFILL_DEPTH    : 2;
  COMMAND_BUDGET  : 5;

type
  Entry        : enum { Empty, KeyK, KeyV, KeyW, KeyZ };
  Bucket       : enum { BucketA, BucketD, BucketC, BucketE };
  Row          : enum { RowA, RowD, RowX };
  Table        : 0..1;
  Op           : enum { Retrieve, Delete, Store };
  Status       : enum { Idle, Probing, RefillWait, InsertWait, Ready, UpdateWait, Updating, Inserting };
  Purpose      : enum { PairRead, AlternateRead, MoveStep, ClearStep };
  EnginePhase  : enum { EngineIdle, PairWait, Reading, Choose, AlternateWait, AlternateRequest, AlternatePage, Moving };
  Path         : enum { Direct0, Direct1, Move0, Move1, Stash0, Stash1, NewToStash };
  PendingIndex : 0..PENDING_ENTRIES-1;
  PendingCount : 0..PENDING_ENTRIES;
  RefillIndex  : 0..REFILL_DEPTH-1;
  RefillCount  : 0..REFILL_DEPTH;
  Budget       : 0..COMMAND_BUDGET;
  Copies       : 0..5;
  Step         : 0..2;

  RowState : record
    valid  : boolean;
    bucket : Bucket;
    entry  : Entry;
  end;

  Pending : record
    written : boolean;
    row     : Row;
    content : RowState;
  end;

  Lookup : record
    valid    : boolean;
    key      : Entry;
    rows     : array [Table] of RowState;
    stash    : Entry;
  end;

  Update : record
    valid   : boolean;
    purpose : Purpose;
    key     : Entry;
    bucket  : Bucket;
    rows    : array [Table] of RowState;
  end;

  Command : record
    status : Status;
    op     : Op;
    bucket : Bucket;
    missed : boolean;
  end;

  Refill : record
    bucket : Bucket;
    entry  : Entry;
  end;

  Engine : record
    phase    : EnginePhase;
    key      : Entry;
    path     : Path;
    victim   : Entry;
    source   : Bucket;
    target   : Bucket;
    pair     : array [Table] of Entry;
    tried    : array [Path] of boolean;
    steps    : Step;
    held     : array [Row] of boolean;
    holder   : array [Row] of Bucket;
    register : Entry;
  end;

-- ============================================================================
-- State
-- ============================================================================

var
  lookup_slot   : boolean;
  bank          : array [Row] of RowState;
  drive         : array [Bucket] of Entry;
  stash         : Entry;
  pending       : array [PendingIndex] of Pending;
  pending_count : PendingCount;
  probe         : Lookup;
  update        : Update;
  engine        : Engine;
  command       : array [Entry] of Command;
  outstanding   : array [Bucket] of boolean;
  reading       : array [Bucket] of boolean;
  answer        : array [Bucket] of Entry;
  refill        : array [RefillIndex] of Refill;
  refill_count  : RefillCount;
  stored        : array [Entry] of boolean;
  budget        : Budget;
  guarded       : Entry;
  guard_fresh   : boolean;

-- ============================================================================
-- Index geometry
-- ============================================================================

-- Buckets C and E share one row of table 1, so only one of them is cached.
function BucketOf(key : Entry; table : Table) : Bucket;
begin
  switch key
  case KeyK:
    return table = 0 ? BucketA : BucketC;
  case KeyV:
    return table = 0 ? BucketA : BucketE;
  case KeyW:
    return table = 0 ? BucketD : BucketC;
  else
    return table = 0 ? BucketD : BucketE;
  endswitch;
end;

function RowOf(bucket : Bucket) : Row;
begin
  switch bucket
  case BucketA:
    return RowA;
  case BucketD:
    return RowD;
  else
    return RowX;
  endswitch;
end;

function TableOf(bucket : Bucket) : Table;
begin
  return (bucket = BucketA | bucket = BucketD) ? 0 : 1;
end;

function Alternate(key : Entry; bucket : Bucket) : Bucket;
begin
  return BucketOf(key, 0) = bucket ? BucketOf(key, 1) : BucketOf(key, 0);
end;

-- ============================================================================
-- Row views
-- ============================================================================

-- newest pending row over a bank row read earlier
function Merged(row : Row; read : RowState) : RowState;
var
  result : RowState;
begin
  result := read;
  for index : PendingIndex do
    if index < pending_count then
      if pending[index].row = row then
        result := pending[index].content;
      endif;
    endif;
  endfor;
  return result;
end;

function Live(row : Row) : RowState;
begin
  return Merged(row, bank[row]);
end;

function Holds(state : RowState; bucket : Bucket) : boolean;
begin
  return state.valid & state.bucket = bucket;
end;

function Cached(bucket : Bucket) : boolean;
begin
  return Holds(Live(RowOf(bucket)), bucket);
end;

function Held(bucket : Bucket) : boolean;
begin
  return engine.phase != EngineIdle & engine.held[RowOf(bucket)] & engine.holder[RowOf(bucket)] != bucket;
end;

function OnChain(bucket : Bucket) : boolean;
begin
  return engine.phase != EngineIdle & engine.held[RowOf(bucket)] & engine.holder[RowOf(bucket)] = bucket;
end;

-- The rows of the guarded retrieve take no refill of another bucket, except
-- a chain bucket that the engine pages in.
function Guarded(bucket : Bucket) : boolean;
var
  other : Bucket;
begin
  if guarded = Empty then
    return false;
  endif;
  other := BucketOf(guarded, TableOf(bucket));
  return RowOf(other) = RowOf(bucket) & other != bucket & !OnChain(bucket);
end;

-- ============================================================================
-- Tables
-- ============================================================================

procedure AddPending(row : Row; content : RowState);
begin
  assert pending_count < PENDING_ENTRIES "pending row-write table overflow";
  pending[pending_count].written := false;
  pending[pending_count].row := row;
  pending[pending_count].content := content;
  pending_count := pending_count + 1;
end;

procedure RemovePending(index : PendingIndex);
begin
  for next : PendingIndex do
    if next >= index & next + 1 < pending_count then
      pending[next] := pending[next + 1];
    endif;
  endfor;
  undefine pending[pending_count - 1];
  pending_count := pending_count - 1;
end;

-- A written row stays in the table until the lookup that read the bank in
-- the cycle before the write has passed R2.
procedure DropWritten();
var
  index : PendingCount;
begin
  index := 0;
  while index < pending_count do
    if pending[index].written then
      RemovePending(index);
    else
      index := index + 1;
    endif;
  endwhile;
end;

function FirstWaiting() : PendingCount;
begin
  for index : PendingIndex do
    if index < pending_count then
      if !pending[index].written then
        return index;
      endif;
    endif;
  endfor;
  return pending_count;
end;

-- A read answers with its bucket as it stood when the read was sent, since
-- the drive completes accesses to one bucket in their order.
procedure RequestRead(bucket : Bucket);
begin
  if !outstanding[bucket] then
    outstanding[bucket] := true;
    reading[bucket] := true;
    answer[bucket] := drive[bucket];
  endif;
end;

-- ============================================================================
-- Commands
-- ============================================================================

procedure Finish(key : Entry);
begin
  undefine command[key];
  command[key].status := Idle;
end;

procedure WakeRefill(bucket : Bucket; locked : boolean; written : boolean);
begin
  for key : Entry do
    if key != Empty then
      if command[key].status = RefillWait & command[key].bucket = bucket then
        if locked then
          command[key].status := InsertWait;
        else
          command[key].status := Ready;
        endif;
        if key = guarded then
          guard_fresh := written;
        else
          undefine command[key].bucket;
        endif;
      endif;
    endif;
  endfor;
end;

-- A refill written for the guarded retrieve is never replaced before its
-- lookup
procedure ReplaceRow(bucket : Bucket);
var
  awaited : Bucket;
begin
  if guard_fresh then
    awaited := command[guarded].bucket;
    assert RowOf(awaited) != RowOf(bucket) | awaited = bucket "guarded retrieve loses its refilled row";
  endif;
end;

procedure EndInsert();
begin
  Finish(engine.key);
  undefine engine;
  engine.phase := EngineIdle;
  for row : Row do
    engine.held[row] := false;
  endfor;
  engine.register := Empty;
  for key : Entry do
    if key != Empty then
      if command[key].status = InsertWait then
        command[key].status := Ready;
      endif;
    endif;
  endfor;
end;

procedure StartInsert(key : Entry);
var
  bucket : Bucket;
begin
  engine.phase := PairWait;
  engine.key := key;
  for table : Table do
    bucket := BucketOf(key, table);
    engine.held[RowOf(bucket)] := true;
    engine.holder[RowOf(bucket)] := bucket;
  endfor;
  for path : Path do
    engine.tried[path] := false;
  endfor;
  engine.steps := 0;
  command[key].status := Inserting;
end;

-- R2: merge of both tiles, stash, pending rows and displacement register
procedure Resolve();
var
  key     : Entry;
  merged  : RowState;
  bucket  : Bucket;
  found   : boolean;
  missing : boolean;
  where   : Bucket;
  located : boolean;
begin
  key := probe.key;
  found := false;
  missing := false;
  located := false;
  if key = guarded then
    guard_fresh := false;
  endif;

  for table : Table do
    bucket := BucketOf(key, table);
    merged := Merged(RowOf(bucket), probe.rows[table]);
    if Holds(merged, bucket) then
      if merged.entry = key then
        found := true;
        if !located then
          located := true;
          where := bucket;
        endif;
      endif;
    elsif !missing then
      missing := true;
      command[key].bucket := bucket;
    endif;
  endfor;
  if probe.stash = key | engine.register = key then
    found := true;
  endif;

  -- A miss reads one bucket, b0 unless table 0 hit. A retrieve that misses
  -- again takes the guard when it is free.
  if missing then
    if command[key].op = Retrieve & command[key].missed & guarded = Empty then
      guarded := key;
    endif;
    command[key].missed := command[key].op = Retrieve;
    RequestRead(command[key].bucket);
    command[key].status := RefillWait;
    return;
  endif;
  if guarded = key then
    guarded := Empty;
  endif;

  switch command[key].op
  case Retrieve:
    assert found = stored[key] "retrieve result differs from the stored keys";
    Finish(key);

  case Store:
    assert !found "store finds its key before it is stored";
    if engine.phase != EngineIdle then
      command[key].status := InsertWait;
    else
      StartInsert(key);
    endif;

  case Delete:
    assert found = stored[key] "delete result differs from the stored keys";
    if !found then
      Finish(key);
    elsif OnChain(BucketOf(key, 0)) | OnChain(BucketOf(key, 1)) then
      command[key].status := InsertWait;
    elsif located then
      command[key].status := UpdateWait;
      command[key].bucket := where;
    elsif probe.stash = key then
      stash := Empty;
      stored[key] := false;
      Finish(key);
    else
      command[key].status := InsertWait;
    endif;
  endswitch;
end;

-- ============================================================================
-- Displacement engine
-- ============================================================================

function PathOpen(path : Path) : boolean;
begin
  if engine.tried[path] then
    return false;
  endif;
  switch path
  case Direct0:
    return engine.pair[0] = Empty;
  case Direct1:
    return engine.pair[0] != Empty & engine.pair[1] = Empty;
  else
    if engine.pair[0] = Empty | engine.pair[1] = Empty then
      return false;
    endif;
  endswitch;
  switch path
  case Move0, Move1:
    return true;
  else
    return stash = Empty;
  endswitch;
end;

procedure TakePath(path : Path);
var
  table  : Table;
  target : Bucket;
begin
  engine.path := path;
  engine.tried[path] := true;
  switch path
  case Direct0, Move0, Stash0:
    table := 0;
  else
    table := 1;
  endswitch;
  engine.source := BucketOf(engine.key, table);
  engine.victim := engine.pair[table];

  switch path
  case Direct0, Direct1:
    engine.victim := Empty;
    engine.phase := Moving;

  case Stash0, Stash1:
    engine.phase := Moving;

  case NewToStash:
    engine.victim := Empty;
    undefine engine.source;
    engine.phase := Moving;

  case Move0, Move1:
    target := Alternate(engine.victim, engine.source);
    engine.target := target;

    -- A chain bucket on a row that the chain already holds for another
    -- bucket can never be paged in, so that path is given up.
    if Held(target) then
      undefine engine.target;
      undefine engine.victim;
      undefine engine.source;
      undefine engine.path;
      engine.phase := Choose;
    else
      if !engine.held[RowOf(target)] then
        engine.held[RowOf(target)] := true;
        engine.holder[RowOf(target)] := target;
      endif;
      if Cached(target) then
        engine.phase := AlternateWait;
      else
        engine.phase := AlternateRequest;
      endif;
    endif;
  endswitch;
end;

function Steps() : Step;
begin
  switch engine.path
  case Move0, Move1, Stash0, Stash1:
    return 2;
  else
    return 1;
  endswitch;
end;

-- ============================================================================
-- Update slot
-- ============================================================================

procedure StartUpdate(purpose : Purpose; bucket : Bucket; key : Entry);
begin
  update.valid := true;
  update.purpose := purpose;
  update.bucket := bucket;
  update.key := key;
  update.rows[TableOf(bucket)] := bank[RowOf(bucket)];
end;

-- engine step issue, from the free end backwards
procedure EngineStep();
begin
  engine.steps := engine.steps + 1;
  switch engine.path
  case Direct0, Direct1:
    StartUpdate(MoveStep, engine.source, engine.key);
    engine.register := engine.key;

  case NewToStash:
    stash := engine.key;
    stored[engine.key] := true;
    EndInsert();

  case Stash0, Stash1:
    if engine.steps = 1 then
      stash := engine.victim;
    else
      StartUpdate(MoveStep, engine.source, engine.key);
      engine.register := engine.key;
    endif;

  case Move0, Move1:
    if engine.steps = 1 then
      StartUpdate(MoveStep, engine.target, engine.victim);
      engine.register := engine.victim;
    else
      StartUpdate(MoveStep, engine.source, engine.key);
      engine.register := engine.key;
    endif;
  endswitch;
end;

function EngineWantsPort() : boolean;
begin
  switch engine.phase
  case PairWait, AlternateWait:
    return true;
  case Moving:
    return engine.steps < Steps();
  else
    return false;
  endswitch;
end;

procedure AcceptRefill();
var
  bucket  : Bucket;
  content : RowState;
begin
  bucket := refill[0].bucket;
  content.valid := true;
  content.bucket := bucket;
  content.entry := refill[0].entry;
  for index : RefillIndex do
    if index + 1 < refill_count then
      refill[index] := refill[index + 1];
    endif;
  endfor;
  undefine refill[refill_count - 1];
  refill_count := refill_count - 1;
  outstanding[bucket] := false;

  -- A refill for a row that the insert holds for another bucket is dropped,
  -- and its commands look up again once the insert has ended.
  if Held(bucket) then
    WakeRefill(bucket, true, false);
  elsif Guarded(bucket) then
    WakeRefill(bucket, false, false);
  else
    ReplaceRow(bucket);
    AddPending(RowOf(bucket), content);
    WakeRefill(bucket, false, true);
    if engine.phase = AlternatePage & engine.target = bucket then
      engine.phase := AlternateWait;
    endif;
    -- A read not yet taken is withdrawn
    if engine.phase = AlternateRequest & engine.target = bucket then
      engine.phase := AlternateWait;
    endif;
  endif;
end;

function ClearWaiting() : Entry;
begin
  for key : Entry do
    if key != Empty then
      if command[key].status = UpdateWait then
        return key;
      endif;
    endif;
  endfor;
  return Empty;
end;

procedure StartClear(key : Entry);
var
  bucket : Bucket;
begin
  bucket := command[key].bucket;
  if OnChain(BucketOf(key, 0)) | OnChain(BucketOf(key, 1)) then
    command[key].status := InsertWait;
  elsif !Cached(bucket) then
    command[key].status := Ready;
  else
    command[key].status := Updating;
    StartUpdate(ClearStep, bucket, key);
  endif;
end;

-- second half of a read-modify-write, two cycles after its read
procedure FinishUpdate();
var
  bucket  : Bucket;
  row     : Row;
  merged  : RowState;
  key     : Entry;
begin
  bucket := update.bucket;
  row := RowOf(bucket);
  key := update.key;
  merged := Merged(row, update.rows[TableOf(bucket)]);

  switch update.purpose
  case PairRead:
    for table : Table do
      merged := Merged(RowOf(BucketOf(engine.key, table)), update.rows[table]);
      assert Holds(merged, BucketOf(engine.key, table)) "held row replaced";
      engine.pair[table] := merged.entry;
    endfor;
    engine.phase := Choose;

  case AlternateRead:
    assert Holds(merged, bucket) "held row replaced";
    if merged.entry = Empty then
      engine.phase := Moving;
    else
      undefine engine.target;
      undefine engine.victim;
      undefine engine.source;
      undefine engine.path;
      engine.phase := Choose;
    endif;

  case MoveStep:
    assert Holds(merged, bucket) "held row replaced";
    merged.entry := key;
    AddPending(row, merged);
    drive[bucket] := key;
    engine.register := Empty;
    if key = engine.key then
      stored[key] := true;
    endif;
    if engine.steps = Steps() then
      EndInsert();
    endif;

  case ClearStep:
    if !Holds(merged, bucket) | merged.entry != key then
      command[key].status := Ready;
    else
      merged.entry := Empty;
      AddPending(row, merged);
      drive[bucket] := Empty;
      stored[key] := false;
      Finish(key);
    endif;
  endswitch;

  undefine update;
  update.valid := false;
end;

-- one op on the bank port per update slot, waiting writes first
procedure UpdatePort(write : boolean; index : PendingCount);
var
  key : Entry;
begin
  if write then
    bank[pending[index].row] := pending[index].content;
    pending[index].written := true;

  elsif EngineWantsPort() then
    switch engine.phase
    case PairWait:
      StartUpdate(PairRead, BucketOf(engine.key, 0), engine.key);
      update.rows[1] := bank[RowOf(BucketOf(engine.key, 1))];
      engine.phase := Reading;
    case AlternateWait:
      StartUpdate(AlternateRead, engine.target, Empty);
      engine.phase := Reading;
    else
      EngineStep();
    endswitch;

  elsif refill_count > 0 then
    AcceptRefill();

  else
    key := ClearWaiting();
    if key != Empty then
      StartClear(key);
    endif;
  endif;
end;

-- ============================================================================
-- Clock
-- ============================================================================

-- Lookup-slot cycle: R2 of the lookup read two cycles before, then R0 of the
-- next one. Update-slot cycle: R1 stash search, the update's second half,
-- then the port. The port picks its write from the table as it stood at the
-- start of the cycle.
procedure Cycle(key : Entry);
var
  index : PendingCount;
  write : boolean;
begin
  if lookup_slot then
    if probe.valid then
      Resolve();
    endif;
    undefine probe;
    probe.valid := false;
    if key != Empty then
      probe.valid := true;
      probe.key := key;
      for table : Table do
        probe.rows[table] := bank[RowOf(BucketOf(key, table))];
      endfor;
      command[key].status := Probing;
    endif;
    DropWritten();
  else
    if probe.valid then
      probe.stash := stash;
    endif;
    index := FirstWaiting();
    write := index < pending_count;
    if update.valid then
      FinishUpdate();
    endif;
    UpdatePort(write, index);
  endif;
  lookup_slot := !lookup_slot;
end;

-- ============================================================================
-- Rules
-- ============================================================================

function Allowed(key : Entry; op : Op) : boolean;
begin
  return key != Empty & (op != Store | !stored[key]);
end;

ruleset key : Entry; op : Op do
  rule "cycle with a new command"
    lookup_slot & engine.phase != Choose & budget > 0 & Allowed(key, op) & command[key].status = Idle
  ==>
  begin
    budget := budget - 1;
    command[key].op := op;
    command[key].missed := false;
    Cycle(key);
  end;
end;

ruleset key : Entry do
  rule "cycle with a replay"
    lookup_slot & engine.phase != Choose & key != Empty & command[key].status = Ready
  ==>
  begin
    Cycle(key);
  end;
end;

rule "cycle"
  engine.phase != Choose
==>
begin
  Cycle(Empty);
end;

ruleset path : Path do
  rule "engine takes a path"
    engine.phase = Choose & PathOpen(path)
  ==>
  begin
    TakePath(path);
  end;
end;

rule "index full"
  engine.phase = Choose & forall path : Path do !PathOpen(path) end
==>
begin
  EndInsert();
end;

-- The command table takes the engine's read in any later cycle, since the
-- reads of R2 misses go first
rule "engine read taken"
  engine.phase = AlternateRequest
==>
begin
  RequestRead(engine.target);
  engine.phase := AlternatePage;
end;

ruleset bucket : Bucket do
  rule "drive returns a bucket"
    reading[bucket] & refill_count < REFILL_DEPTH
  ==>
  begin
    reading[bucket] := false;
    refill[refill_count].bucket := bucket;
    refill[refill_count].entry := answer[bucket];
    undefine answer[bucket];
    refill_count := refill_count + 1;
  end;
end;

-- ============================================================================
-- Start
-- ============================================================================

-- V sits in bucket A and W in bucket C, row D is invalid after the sweep
startstate "index with two keys"
begin
  lookup_slot := true;

  undefine bank;
  bank[RowA].valid := true;
  bank[RowA].bucket := BucketA;
  bank[RowA].entry := KeyV;
  bank[RowX].valid := true;
  bank[RowX].bucket := BucketC;
  bank[RowX].entry := KeyW;
  bank[RowD].valid := false;

  drive[BucketA] := KeyV;
  drive[BucketC] := KeyW;
  drive[BucketD] := Empty;
  drive[BucketE] := Empty;
  stash := Empty;

  undefine pending;
  pending_count := 0;
  undefine probe;
  probe.valid := false;
  undefine update;
  update.valid := false;
  undefine engine;
  engine.phase := EngineIdle;
  for row : Row do
    engine.held[row] := false;
  endfor;
  engine.register := Empty;

  for key : Entry do
    undefine command[key];
    command[key].status := Idle;
    stored[key] := key = KeyV | key = KeyW;
  endfor;
  for bucket : Bucket do
    outstanding[bucket] := false;
    reading[bucket] := false;
  endfor;
  undefine answer;
  undefine refill;
  refill_count := 0;
  budget := COMMAND_BUDGET;
  guarded := Empty;
  guard_fresh := false;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function CopiesOf(key : Entry) : Copies;
var
  count : Copies;
begin
  count := 0;
  for bucket : Bucket do
    if drive[bucket] = key then
      count := count + 1;
    endif;
  endfor;
  if stash = key then
    count := count + 1;
  endif;
  return count;
end;

function InMove(key : Entry) : boolean;
begin
  if engine.phase != Moving then
    return false;
  endif;
  return engine.victim = key;
end;

invariant "no key has two live copies"
  forall key : Entry do
    key = Empty
    | CopiesOf(key) = (stored[key] ? 1 : 0)
    | (InMove(key) & CopiesOf(key) = (stored[key] ? 2 : 1))
  end;

function Agrees(row : Row) : boolean;
var
  state : RowState;
begin
  state := Live(row);
  return !state.valid | state.entry = drive[state.bucket];
end;

invariant "cached rows agree with the drive"
  forall row : Row do
    Agrees(row)
  end;

liveness "every command can complete"
  forall key : Entry do
    command[key].status = Idle
  end;
