-- ============================================================================
-- kvt_messages.m : bucket cache messages with the host-queue block
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

const
  TAGS        : 3;
  EXTENTS     : 3;
  QUEUE_DEPTH : 2;

type
  Tag          : scalarset(TAGS);
  Extent       : scalarset(EXTENTS);
  Key          : enum { KeyX, KeyY, KeyZ };
  Bucket       : enum { BucketA, BucketB };
  Op           : enum { Store, Retrieve, Delete };
  Phase        : enum { Ingress, KeyWait, Lookup, ReadWait, Update, Respond };
  Kind         : enum { BucketRead, BucketWrite };
  Position     : 0..QUEUE_DEPTH-1;
  QueueCount   : 0..QUEUE_DEPTH;
  IngressSlot  : 0..TAGS-1;
  IngressCount : 0..TAGS;
  OwnerCount   : 0..16;

  Entry : record
    present : boolean;
    extent  : Extent;
  end;

  Row : array [Key] of Entry;

  Command : record
    busy    : boolean;
    phase   : Phase;
    op      : Op;
    key     : Key;
    extent  : Extent;
    expect  : Entry;
    freed   : Entry;
    earlier : array [Tag] of boolean;
  end;

  CacheRow : record
    valid  : boolean;
    bucket : Bucket;
    row    : Row;
  end;

  Message : record
    kind   : Kind;
    bucket : Bucket;
    row    : Row;
  end;

  Refill : record
    present : boolean;
    row     : Row;
  end;

-- ============================================================================
-- State
-- ============================================================================

-- current holds each key's entry as last changed by the row-update path, and
-- announced its entry as due to a command that arrives now.
var
  command       : array [Tag] of Command;
  ingress       : array [IngressSlot] of Tag;
  ingress_count : IngressCount;
  cache         : CacheRow;
  outstanding   : array [Bucket] of boolean;
  queue         : array [Position] of Message;
  queue_count   : QueueCount;
  drive         : array [Bucket] of Row;
  refill        : array [Bucket] of Refill;
  free          : array [Extent] of boolean;
  current       : array [Key] of Entry;
  announced     : array [Key] of Entry;

-- ============================================================================
-- Functions
-- ============================================================================

-- KeyX and KeyY share bucket A, and bucket B maps to the same cache row
function BucketOf(key : Key) : Bucket;
begin
  if key = KeyZ then
    return BucketB;
  endif;
  return BucketA;
end;

function SameEntry(first : Entry; second : Entry) : boolean;
begin
  if first.present != second.present then
    return false;
  endif;
  if !first.present then
    return true;
  endif;
  return first.extent = second.extent;
end;

procedure ClearEntry(var entry : Entry);
begin
  entry.present := false;
  undefine entry.extent;
end;

procedure ClearCommand(t : Tag);
begin
  undefine command[t];
  command[t].busy := false;
end;

function Cached(bucket : Bucket) : boolean;
begin
  return cache.valid & cache.bucket = bucket;
end;

-- same-key parking
function Blocked(t : Tag) : boolean;
begin
  for u : Tag do
    if command[t].earlier[u] then
      if command[u].op != Retrieve | command[t].op != Retrieve then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function CanLookup(t : Tag) : boolean;
var
  bucket : Bucket;
begin
  bucket := BucketOf(command[t].key);
  return Cached(bucket) | outstanding[bucket] | queue_count < QUEUE_DEPTH;
end;

-- bucket write or read, in order on bio
procedure Send(kind : Kind; bucket : Bucket);
begin
  assert queue_count < QUEUE_DEPTH "block I/O queue overflow";
  queue[queue_count].kind := kind;
  queue[queue_count].bucket := bucket;
  if kind = BucketWrite then
    queue[queue_count].row := cache.row;
  endif;
  queue_count := queue_count + 1;
end;

function FirstForBucket(position : Position) : boolean;
begin
  for earlier : Position do
    if earlier < position then
      if queue[earlier].bucket = queue[position].bucket then
        return false;
      endif;
    endif;
  endfor;
  return true;
end;

procedure Remove(position : Position);
begin
  for next : Position do
    if next >= position & next + 1 < queue_count then
      queue[next] := queue[next + 1];
    endif;
  endfor;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure Arrive(t : Tag; op : Op; key : Key);
begin
  ClearCommand(t);
  for u : Tag do
    command[t].earlier[u] := false;
    if command[u].busy then
      if command[u].key = key then
        command[t].earlier[u] := true;
      endif;
    endif;
  endfor;
  command[t].busy := true;
  command[t].phase := Ingress;
  command[t].op := op;
  command[t].key := key;
  command[t].expect := announced[key];
  ClearEntry(command[t].freed);
  ingress[ingress_count] := t;
  ingress_count := ingress_count + 1;
end;

-- lookup slot
procedure Probe(t : Tag);
var
  bucket : Bucket;
begin
  bucket := BucketOf(command[t].key);

  if Cached(bucket) then
    if command[t].op = Retrieve then
      assert SameEntry(cache.row[command[t].key], command[t].expect)
        "retrieve returns an entry other than the last store or delete before it";
      command[t].phase := Respond;
    else
      command[t].phase := Update;
    endif;
    return;
  endif;

  if !outstanding[bucket] then
    Send(BucketRead, bucket);
    outstanding[bucket] := true;
  endif;
  command[t].phase := ReadWait;
end;

-- ============================================================================
-- Commands from the parser
-- ============================================================================

ruleset t : Tag; key : Key do
  rule "retrieve arrives"
    !command[t].busy
  ==>
  begin
    Arrive(t, Retrieve, key);
  end;

  rule "delete arrives"
    !command[t].busy
  ==>
  begin
    Arrive(t, Delete, key);
    ClearEntry(announced[key]);
  end;
end;

ruleset t : Tag; key : Key; extent : Extent do
  rule "store arrives"
    !command[t].busy & free[extent]
  ==>
  begin
    Arrive(t, Store, key);
    command[t].extent := extent;
    free[extent] := false;
    announced[key].present := true;
    announced[key].extent := extent;
  end;
end;

-- ============================================================================
-- Pipeline
-- ============================================================================

-- First lookups keep arrival order, and a command parked on its key leaves
-- the pipeline until the command that blocks it has responded.
rule "first lookup"
  ingress_count > 0 & CanLookup(ingress[0])
==>
var
  t : Tag;
begin
  t := ingress[0];
  for slot : IngressSlot do
    if slot + 1 < ingress_count then
      ingress[slot] := ingress[slot + 1];
    endif;
  endfor;
  undefine ingress[ingress_count - 1];
  ingress_count := ingress_count - 1;

  if Blocked(t) then
    command[t].phase := KeyWait;
  else
    Probe(t);
  endif;
end;

ruleset t : Tag do
  rule "replay lookup"
    command[t].busy & command[t].phase = Lookup & CanLookup(t)
  ==>
  begin
    Probe(t);
  end;

  -- update slot, read-modify-write
  rule "row update"
    command[t].busy & command[t].phase = Update & queue_count < QUEUE_DEPTH
  ==>
  var
    bucket : Bucket;
    key    : Key;
  begin
    key := command[t].key;
    bucket := BucketOf(key);

    -- A refill can replace the row between the lookup and this read, so the
    -- tag is compared again and a mismatch sends the command back to lookup.
    if !(cache.valid & cache.bucket = bucket) then
      command[t].phase := Lookup;
    else
      assert SameEntry(cache.row[key], command[t].expect)
        "update finds an entry other than the last store or delete before it";
      command[t].freed := cache.row[key];
      if command[t].op = Store then
        cache.row[key].present := true;
        cache.row[key].extent := command[t].extent;
        undefine command[t].extent;
      else
        ClearEntry(cache.row[key]);
      endif;
      current[key] := cache.row[key];

      if command[t].op = Store | command[t].freed.present then
        Send(BucketWrite, bucket);
      endif;
      command[t].phase := Respond;
    endif;
  end;

  rule "response"
    command[t].busy & command[t].phase = Respond
  ==>
  begin
    for u : Tag do
      if command[t].earlier[u] then
        assert command[u].op = Retrieve & command[t].op = Retrieve
          "commands on one key complete out of arrival order";
      endif;
    endfor;

    if command[t].freed.present then
      free[command[t].freed.extent] := true;
    endif;
    ClearCommand(t);

    for u : Tag do
      if command[u].busy then
        command[u].earlier[t] := false;
      endif;
    endfor;
    for u : Tag do
      if command[u].busy then
        if command[u].phase = KeyWait & !Blocked(u) then
          command[u].phase := Lookup;
        endif;
      endif;
    endfor;
  end;
end;

-- ============================================================================
-- Host-queue block
-- ============================================================================

ruleset position : Position do
  rule "drive completes"
    position < queue_count & FirstForBucket(position)
  ==>
  var
    bucket : Bucket;
  begin
    bucket := queue[position].bucket;
    if queue[position].kind = BucketWrite then
      drive[bucket] := queue[position].row;
    else
      assert !refill[bucket].present "second refill for one bucket";
      refill[bucket].present := true;
      refill[bucket].row := drive[bucket];
    endif;
    Remove(position);
  end;
end;

-- refills in any order, written through the row-update path
ruleset bucket : Bucket do
  rule "refill written"
    refill[bucket].present
  ==>
  begin
    if !outstanding[bucket] then
      error "refill for a bucket without an outstanding read";
    endif;
    cache.valid := true;
    cache.bucket := bucket;
    cache.row := refill[bucket].row;
    outstanding[bucket] := false;
    refill[bucket].present := false;
    undefine refill[bucket].row;

    for t : Tag do
      if command[t].busy then
        if command[t].phase = ReadWait & BucketOf(command[t].key) = bucket then
          command[t].phase := Lookup;
        endif;
      endif;
    endfor;
  end;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "after reset sweep"
begin
  for t : Tag do
    ClearCommand(t);
  endfor;
  undefine ingress;
  ingress_count := 0;
  cache.valid := false;
  undefine cache.bucket;
  undefine cache.row;
  undefine queue;
  queue_count := 0;
  for bucket : Bucket do
    outstanding[bucket] := false;
    refill[bucket].present := false;
    undefine refill[bucket].row;
    for key : Key do
      ClearEntry(drive[bucket][key]);
    endfor;
  endfor;
  for extent : Extent do
    free[extent] := true;
  endfor;
  for key : Key do
    ClearEntry(current[key]);
    ClearEntry(announced[key]);
  endfor;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function DriveEntry(bucket : Bucket; key : Key) : Entry;
var
  latest : Entry;
begin
  latest := drive[bucket][key];
  for position : Position do
    if position < queue_count then
      if queue[position].kind = BucketWrite & queue[position].bucket = bucket then
        latest := queue[position].row[key];
      endif;
    endif;
  endfor;
  return latest;
end;

function DriveHolds(bucket : Bucket; key : Key) : boolean;
var
  latest : Entry;
begin
  latest := DriveEntry(bucket, key);
  if BucketOf(key) = bucket then
    return SameEntry(latest, current[key]);
  endif;
  return !latest.present;
end;

function Owners(extent : Extent) : OwnerCount;
var
  count : OwnerCount;
begin
  count := 0;
  if free[extent] then
    count := count + 1;
  endif;
  for key : Key do
    if current[key].present then
      if current[key].extent = extent then
        count := count + 1;
      endif;
    endif;
  endfor;
  for t : Tag do
    if command[t].busy then
      if command[t].op = Store & command[t].phase != Respond then
        if command[t].extent = extent then
          count := count + 1;
        endif;
      endif;
      if command[t].freed.present then
        if command[t].freed.extent = extent then
          count := count + 1;
        endif;
      endif;
    endif;
  endfor;
  return count;
end;

invariant "cached row holds the current entries"
  cache.valid ->
    forall key : Key do
      BucketOf(key) = cache.bucket
        ? SameEntry(cache.row[key], current[key])
        : !cache.row[key].present
    end;

invariant "drive holds the current entries after its queue"
  forall bucket : Bucket do
    forall key : Key do
      DriveHolds(bucket, key)
    end
  end;

invariant "every extent has exactly one owner"
  forall extent : Extent do
    Owners(extent) = 1
  end;

liveness "every command can complete"
  forall t : Tag do
    !command[t].busy
  end;
