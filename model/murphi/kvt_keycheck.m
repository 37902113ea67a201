-- ============================================================================
-- kvt_keycheck.m : full-key check against the host-queue block
-- ============================================================================

-- ============================================================================
-- Sizes
-- ============================================================================

-- One command is in flight, since kvt_messages checks the order between
-- commands on one b0 and fingerprint.
const
  TAGS         : 1;
  EXTENTS      : 3;
  QUEUE_DEPTH  : 5;
  RESET_BUDGET : 2;
  STASH        : 2;

type
  Tag        : scalarset(TAGS);
  Extent     : scalarset(EXTENTS);
  Key        : scalarset(2);
  Location   : 0..2;
  Op         : enum { Store, Retrieve, Delete };
  Phase      : enum { Lookup, ReadWait, RecordWait, Update, Respond };
  Check      : enum { Unread, Waiting, Holds, Other };
  Kind       : enum { BucketWrite, BucketRead, RecordWrite, RecordRead, ValueRead };
  Mode       : enum { Running, Sweeping };
  Position   : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  ResetCount : 0..RESET_BUDGET;
  Count      : 0..8;

  -- owner is the key of the store that placed the entry, kept for the checks
  -- only, since the block itself sees the fingerprint and the extent
  Entry : record
    present : boolean;
    extent  : Extent;
    owner   : Key;
  end;

  KeyRecord : record
    written : boolean;
    key     : Key;
  end;

  Line : record
    valid  : boolean;
    extent : Extent;
    key    : Key;
  end;

  Found : record
    present : boolean;
    extent  : Extent;
  end;

  Command : record
    busy    : boolean;
    phase   : Phase;
    op      : Op;
    key     : Key;
    cached  : boolean;
    extent  : Extent;
    freed   : Found;
    check   : array [Location] of Check;
    checked : array [Location] of Extent;
  end;

  Message : record
    kind      : Kind;
    engine    : boolean;
    tag       : Tag;
    location  : Location;
    entry     : Entry;
    extent    : Extent;
    key       : Key;
    epoch     : boolean;
    confirmed : boolean;
    expect    : Found;
    reload    : ResetCount;
  end;

-- ============================================================================
-- State
-- ============================================================================

-- index is the block's view of the two buckets and the stash entry of K and
-- J, disk the same slots on the drive after every accepted bucket write, and
-- records the key record at the head of each extent. Queue entries below
-- accepted have been accepted on bio_. The row of the table-0 slot is cached
-- while row_cached is set, and is otherwise read from the drive. reload_sent marks
-- the stash read of the sweep.
var
  mode        : Mode;
  epoch       : boolean;
  resets      : ResetCount;
  row_cached  : boolean;
  reload_sent : boolean;
  command     : array [Tag] of Command;
  index       : array [Location] of Entry;
  disk        : array [Location] of Entry;
  records     : array [Extent] of KeyRecord;
  line        : Line;
  free        : array [Extent] of boolean;
  queue       : array [Position] of Message;
  queue_count : QueueCount;
  accepted    : QueueCount;

-- ============================================================================
-- Functions
-- ============================================================================

procedure ClearEntry(var entry : Entry);
begin
  entry.present := false;
  undefine entry.extent;
  undefine entry.owner;
end;

procedure ClearCommand(t : Tag);
begin
  undefine command[t];
  command[t].busy := false;
end;

function SameEntry(first : Entry; second : Entry) : boolean;
begin
  if first.present != second.present then
    return false;
  endif;
  if !first.present then
    return true;
  endif;
  return first.extent = second.extent & first.owner = second.owner;
end;

procedure ClearLine();
begin
  line.valid := false;
  undefine line.extent;
  undefine line.key;
end;

function Holding(location : Location; extent : Extent) : boolean;
begin
  return index[location].present & index[location].extent = extent;
end;

-- Copies left by a core reset during a move hold one fingerprint and extent
-- and count as one match.
function Distinct(location : Location) : boolean;
begin
  if !index[location].present then
    return false;
  endif;
  for other : Location do
    if other < location & Holding(other, index[location].extent) then
      return false;
    endif;
  endfor;
  return true;
end;

function Owned(key : Key) : Found;
var
  result : Found;
begin
  result.present := false;
  for location : Location do
    if index[location].present & index[location].owner = key then
      result.present := true;
      result.extent := index[location].extent;
    endif;
  endfor;
  return result;
end;

-- line holds this match for another key
function RuledOut(t : Tag; location : Location) : boolean;
begin
  return line.valid & line.extent = index[location].extent & line.key != command[t].key;
end;

function CachedHit(t : Tag; location : Location) : boolean;
begin
  return line.valid & line.extent = index[location].extent & line.key = command[t].key;
end;

function AlreadyRead(t : Tag; extent : Extent) : boolean;
begin
  for location : Location do
    if command[t].check[location] != Unread then
      if command[t].checked[location] = extent then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function Replies(t : Tag) : Count;
var
  count : Count;
begin
  count := 0;
  for location : Location do
    if command[t].check[location] = Waiting then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- extent whose record holds the key, if one does
function Confirmed(t : Tag) : Found;
var
  result : Found;
begin
  result.present := false;
  for location : Location do
    if command[t].check[location] = Holds then
      assert !result.present | result.extent = command[t].checked[location]
        "two records hold one key";
      result.present := true;
      result.extent := command[t].checked[location];
    endif;
  endfor;
  return result;
end;

-- ============================================================================
-- Block I/O queue
-- ============================================================================

function Room(count : Count) : boolean;
begin
  return queue_count + count <= QUEUE_DEPTH;
end;

procedure Push(message : Message);
begin
  assert queue_count < QUEUE_DEPTH "block I/O queue overflow";
  queue[queue_count] := message;
  queue_count := queue_count + 1;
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

procedure SendBucketWrite(t : Tag; location : Location);
var
  message : Message;
begin
  undefine message;
  message.kind := BucketWrite;
  message.engine := false;
  message.tag := t;
  message.location := location;
  message.entry := index[location];
  Push(message);
end;

procedure SendRecordWrite(t : Tag);
var
  message : Message;
begin
  undefine message;
  message.kind := RecordWrite;
  message.engine := false;
  message.tag := t;
  message.extent := command[t].extent;
  message.key := command[t].key;
  Push(message);
end;

-- reload keeps the reset count for the checks only, since the block sees the
-- epoch alone
procedure SendBucketRead(t : Tag);
var
  message : Message;
begin
  undefine message;
  message.kind := BucketRead;
  message.engine := false;
  message.tag := t;
  message.location := 0;
  message.epoch := epoch;
  message.reload := resets;
  Push(message);
end;

procedure SendStashRead();
var
  message : Message;
begin
  undefine message;
  message.kind := BucketRead;
  message.engine := true;
  message.location := STASH;
  message.epoch := epoch;
  message.reload := resets;
  Push(message);
end;

-- The owner rides along so that the reply can be checked against the entry
-- that was looked up.
procedure SendRecordRead(t : Tag; location : Location);
var
  message : Message;
begin
  assert !AlreadyRead(t, index[location].extent) "record read twice by one command";
  undefine message;
  message.kind := RecordRead;
  message.engine := false;
  message.tag := t;
  message.location := location;
  message.extent := index[location].extent;
  message.key := index[location].owner;
  message.epoch := epoch;
  Push(message);
  command[t].check[location] := Waiting;
  command[t].checked[location] := index[location].extent;
end;

procedure SendValueRead(t : Tag; extent : Extent; confirmed : boolean);
var
  message : Message;
begin
  undefine message;
  message.kind := ValueRead;
  message.engine := false;
  message.tag := t;
  message.extent := extent;
  message.key := command[t].key;
  message.confirmed := confirmed;
  message.expect := Owned(command[t].key);
  Push(message);
end;

function FirstForExtent(position : Position) : boolean;
begin
  if queue[position].kind = BucketRead then
    return true;
  endif;
  for earlier : Position do
    if earlier < position then
      if queue[earlier].kind != BucketWrite & queue[earlier].kind != BucketRead then
        if queue[earlier].extent = queue[position].extent then
          return false;
        endif;
      endif;
    endif;
  endfor;
  return true;
end;

function Unsent(t : Tag) : boolean;
begin
  for position : Position do
    if position >= accepted & position < queue_count then
      if !queue[position].engine then
        if queue[position].tag = t then
          return true;
        endif;
      endif;
    endif;
  endfor;
  return false;
end;

-- ============================================================================
-- Commands
-- ============================================================================

procedure Arrive(t : Tag; op : Op; key : Key);
begin
  ClearCommand(t);
  command[t].busy := true;
  command[t].op := op;
  command[t].key := key;
  for location : Location do
    command[t].check[location] := Unread;
  endfor;
  command[t].freed.present := false;
  command[t].phase := Lookup;
end;

procedure Answer(t : Tag; result : Found);
var
  expect : Found;
begin
  expect := Owned(command[t].key);
  assert result.present = expect.present & (!result.present | result.extent = expect.extent)
    "retrieve answer differs from the index";
  command[t].phase := Respond;
end;

-- retrieve once its records are in
procedure Select(t : Tag);
var
  confirmed : Found;
  none      : Found;
begin
  confirmed := Confirmed(t);
  if confirmed.present then
    SendValueRead(t, confirmed.extent, true);
    command[t].phase := Respond;
  else
    none.present := false;
    Answer(t, none);
  endif;
end;

procedure LookupRetrieve(t : Tag);
var
  left   : Count;
  last   : Location;
  result : Found;
begin
  for location : Location do
    if Distinct(location) & CachedHit(t, location) then
      assert index[location].owner = command[t].key "cached value of another key";
      result.present := true;
      result.extent := index[location].extent;
      Answer(t, result);
      return;
    endif;
  endfor;

  left := 0;
  for location : Location do
    if Distinct(location) & !RuledOut(t, location) then
      left := left + 1;
      last := location;
    endif;
  endfor;

  if left = 0 then
    result.present := false;
    Answer(t, result);
  elsif left = 1 then
    SendValueRead(t, index[last].extent, false);
    command[t].phase := Respond;
  else
    for location : Location do
      if Distinct(location) & !RuledOut(t, location) then
        SendRecordRead(t, location);
      endif;
    endfor;
    command[t].phase := RecordWait;
  endif;
end;

procedure LookupChange(t : Tag);
begin
  for location : Location do
    if Distinct(location) then
      SendRecordRead(t, location);
    endif;
  endfor;
  if Replies(t) = 0 then
    command[t].phase := Update;
  else
    command[t].phase := RecordWait;
  endif;
end;

-- The looked-up slot may have been moved since its record was read, so the
-- change is made wherever the confirmed extent now is, without a new read.
function Current(t : Tag; location : Location) : boolean;
var
  target : Found;
begin
  target := Confirmed(t);
  return target.present & Holding(location, target.extent);
end;

-- other copies of the confirmed entry
procedure ClearCopies(t : Tag; selected : Location);
begin
  for location : Location do
    if location != selected & Current(t, location) then
      assert !index[location].present | index[location].owner = command[t].key
        "store changes another key's entry";
      ClearEntry(index[location]);
      SendBucketWrite(t, location);
    endif;
  endfor;
end;

procedure Place(t : Tag; selected : Location);
begin
  assert !index[selected].present | index[selected].owner = command[t].key
    "store changes another key's entry";
  index[selected].present := true;
  index[selected].extent := command[t].extent;
  index[selected].owner := command[t].key;
  SendBucketWrite(t, selected);
end;

procedure WriteLine(t : Tag);
begin
  if command[t].cached then
    line.valid := true;
    line.extent := command[t].extent;
    line.key := command[t].key;
  else
    ClearLine();
  endif;
end;

-- A cut after the record write leaves the extent's record rewritten but
-- unused, and a cut after a copy is cleared leaves the old entry whole.
procedure StoreUpdate(t : Tag);
var
  target   : Found;
  replace  : boolean;
  found    : boolean;
  selected : Location;
begin
  target := Confirmed(t);
  replace := target.present;
  found := false;
  for location : Location do
    if !found then
      if replace ? Current(t, location) : !index[location].present then
        found := true;
        selected := location;
      endif;
    endif;
  endfor;

  if !found then
    assert !replace "confirmed entry lost";
    command[t].freed.present := true;
    command[t].freed.extent := command[t].extent;
    undefine command[t].extent;
    return;
  endif;

  command[t].freed := target;
  SendRecordWrite(t);
  ClearCopies(t, selected);
  Place(t, selected);
  WriteLine(t);
  undefine command[t].extent;
end;

procedure DeleteUpdate(t : Tag);
var
  target : Found;
begin
  target := Confirmed(t);
  if target.present then
    for location : Location do
      if Current(t, location) then
        assert !index[location].present | index[location].owner = command[t].key
          "delete clears another key's entry";
        ClearEntry(index[location]);
        SendBucketWrite(t, location);
      endif;
    endfor;
    if line.valid & line.extent = target.extent then
      ClearLine();
    endif;
    command[t].freed := target;
  endif;
end;

-- ============================================================================
-- Commands from the parser
-- ============================================================================

ruleset t : Tag; key : Key do
  rule "retrieve arrives"
    mode = Running & !command[t].busy
  ==>
  begin
    Arrive(t, Retrieve, key);
  end;

  rule "delete arrives"
    mode = Running & !command[t].busy
  ==>
  begin
    Arrive(t, Delete, key);
  end;
end;

ruleset t : Tag; key : Key; extent : Extent; cached : boolean do
  rule "store arrives"
    mode = Running & !command[t].busy & free[extent]
  ==>
  begin
    Arrive(t, Store, key);
    command[t].extent := extent;
    command[t].cached := cached;
    free[extent] := false;
  end;
end;

-- ============================================================================
-- Key check
-- ============================================================================

ruleset t : Tag do
  rule "lookup"
    command[t].busy & command[t].phase = Lookup & Room(3)
  ==>
  begin
    if !row_cached then
      SendBucketRead(t);
      command[t].phase := ReadWait;
    elsif command[t].op = Retrieve then
      LookupRetrieve(t);
    else
      LookupChange(t);
    endif;
  end;

  -- Every match was read at the lookup. A match that is new at the update
  -- would be a key stored behind this command's back.
  rule "update"
    command[t].busy & command[t].phase = Update & Room(4)
  ==>
  begin
    for location : Location do
      if index[location].present then
        assert AlreadyRead(t, index[location].extent) "match appears after the key check";
      endif;
    endfor;
    if command[t].op = Store then
      StoreUpdate(t);
    else
      DeleteUpdate(t);
    endif;
    command[t].phase := Respond;
  end;

  rule "response"
    command[t].busy & command[t].phase = Respond & !Unsent(t)
  ==>
  begin
    if command[t].freed.present then
      free[command[t].freed.extent] := true;
    endif;
    ClearCommand(t);
  end;
end;

-- ============================================================================
-- Displacement engine
-- ============================================================================

procedure EngineWrite(location : Location);
var
  message : Message;
begin
  undefine message;
  message.kind := BucketWrite;
  message.engine := true;
  message.location := location;
  message.entry := index[location];
  Push(message);
end;

-- An insert of another key moves an entry to its partner bucket or to the
-- stash, new place first, so a cut between the writes leaves two copies.
ruleset origin : Location; destination : Location do
  rule "cuckoo move"
    mode = Running & origin != STASH & origin != destination & index[origin].present & !index[destination].present & Room(2)
    & (row_cached | (origin != 0 & destination != 0))
  ==>
  begin
    index[destination] := index[origin];
    ClearEntry(index[origin]);
    EngineWrite(destination);
    EngineWrite(origin);
  end;
end;

-- ============================================================================
-- Sweep
-- ============================================================================

-- The stash entry is loaded from its refill, and the table slots are read
-- from the drive when a lookup needs them. Firmware refills the free lists
-- with every extent that no entry on the drive holds.
procedure EndSweep(stash : Entry);
begin
  index := disk;
  index[STASH] := stash;
  row_cached := false;
  for extent : Extent do
    free[extent] := true;
    for location : Location do
      if index[location].present & index[location].extent = extent then
        free[extent] := false;
      endif;
    endfor;
  endfor;
  mode := Running;
end;

rule "stash read"
  mode = Sweeping & !reload_sent & Room(1)
==>
begin
  SendStashRead();
  reload_sent := true;
end;

-- A refill of another bucket of the row replaces the table-0 slot's row.
rule "row replaced"
  mode = Running & row_cached & forall t : Tag do !command[t].busy end
==>
begin
  row_cached := false;
end;

-- ============================================================================
-- Host-queue block
-- ============================================================================

-- A bucket read returns the slot as it stands when the read is accepted,
-- since accesses to one bucket complete in bio_ order.
rule "bio accepts"
  accepted < queue_count
==>
begin
  if queue[accepted].kind = BucketWrite then
    disk[queue[accepted].location] := queue[accepted].entry;
    Remove(accepted);
  else
    if queue[accepted].kind = BucketRead then
      queue[accepted].entry := disk[queue[accepted].location];
    endif;
    accepted := accepted + 1;
  endif;
end;

ruleset position : Position do
  rule "drive completes"
    position < accepted & FirstForExtent(position)
  ==>
  var
    message : Message;
    found   : Found;
    t       : Tag;
    stored  : KeyRecord;
  begin
    message := queue[position];
    Remove(position);
    accepted := accepted - 1;
    if message.kind != BucketRead then
      stored := records[message.extent];
    endif;

    switch message.kind
    case RecordWrite:
      records[message.extent].written := true;
      records[message.extent].key := message.key;

    case ValueRead:
      -- network side compares the record of an unconfirmed value
      found.present := stored.written & stored.key = message.key;
      if found.present then
        found.extent := message.extent;
      endif;
      if message.confirmed then
        assert found.present "confirmed value read returns another key's record";
      endif;
      assert found.present = message.expect.present & (!found.present | found.extent = message.expect.extent)
        "network side answer differs from the index";

    case RecordRead:
      assert stored.written & stored.key = message.key
        "record read returns a record other than the looked-up entry's";
      t := message.tag;
      if mode = Sweeping | message.epoch != epoch then
        -- accepted and dropped
      elsif !command[t].busy then
        error "record reply for an idle command tag";
      elsif command[t].check[message.location] != Waiting then
        error "record reply for a slot that was not read";
      else
        if stored.key = command[t].key then
          command[t].check[message.location] := Holds;
        else
          command[t].check[message.location] := Other;
        endif;
        if Replies(t) = 0 & command[t].phase = RecordWait then
          if command[t].op = Retrieve then
            Select(t);
          else
            command[t].phase := Update;
          endif;
        endif;
      endif;

    case BucketRead:
      if message.epoch != epoch then
        -- accepted and dropped
      elsif message.location = STASH then
        if mode = Sweeping then
          assert message.reload = resets "sweep ends on a stash refill of a cut reload";
          EndSweep(message.entry);
        endif;
      elsif mode = Running then
        t := message.tag;
        if !command[t].busy then
          error "refill for an idle command tag";
        elsif command[t].phase != ReadWait then
          error "refill for a command that waits for no read";
        else
          if !row_cached then
            assert SameEntry(message.entry, index[0]) "refill writes a row older than the index";
            row_cached := true;
          endif;
          command[t].phase := Lookup;
        endif;
      endif;

    else
      error "bucket write completed after its acceptance";
    endswitch;
  end;
end;

-- ============================================================================
-- Core reset
-- ============================================================================

-- Unaccepted messages are cut, accepted ones are completed. The host-queue
-- block discards reads from before the previous reset, since a one-bit epoch
-- would take their replies for current ones. A reset may also cut the stash
-- reload of the sweep before it.
rule "core reset"
  resets < RESET_BUDGET
==>
var
  position : QueueCount;
begin
  for t : Tag do
    ClearCommand(t);
  endfor;
  while queue_count > accepted do
    undefine queue[queue_count - 1];
    queue_count := queue_count - 1;
  endwhile;
  position := 0;
  while position < queue_count do
    if queue[position].kind = RecordRead & queue[position].epoch != epoch
       | queue[position].kind = BucketRead & queue[position].epoch != epoch then
      Remove(position);
      accepted := accepted - 1;
    else
      position := position + 1;
    endif;
  endwhile;

  epoch := !epoch;
  resets := resets + 1;
  mode := Sweeping;
  reload_sent := false;
  undefine index;
  ClearLine();
  for extent : Extent do
    free[extent] := false;
  endfor;
end;

-- ============================================================================
-- Start
-- ============================================================================

startstate "empty index"
begin
  mode := Running;
  epoch := false;
  resets := 0;
  row_cached := true;
  reload_sent := false;
  for t : Tag do
    ClearCommand(t);
  endfor;
  for location : Location do
    ClearEntry(index[location]);
    ClearEntry(disk[location]);
  endfor;
  for extent : Extent do
    records[extent].written := false;
    undefine records[extent].key;
    free[extent] := true;
  endfor;
  ClearLine();
  undefine queue;
  queue_count := 0;
  accepted := 0;
end;

-- ============================================================================
-- Properties
-- ============================================================================

function HeldFor(extent : Extent; key : Key) : boolean;
begin
  for location : Location do
    if index[location].present then
      if index[location].extent = extent & index[location].owner = key then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- distinct extents of one key, counted apart from the block's own matching
function Extents(key : Key) : Count;
var
  count : Count;
begin
  count := 0;
  for extent : Extent do
    if HeldFor(extent, key) then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- record as it will be once every queued record write completes
function LatestRecord(extent : Extent) : KeyRecord;
var
  latest : KeyRecord;
begin
  latest := records[extent];
  for position : Position do
    if position < queue_count then
      if queue[position].kind = RecordWrite & queue[position].extent = extent then
        latest.written := true;
        latest.key := queue[position].key;
      endif;
    endif;
  endfor;
  return latest;
end;

function Named(location : Location) : boolean;
var
  latest : KeyRecord;
begin
  latest := LatestRecord(index[location].extent);
  return latest.written & latest.key = index[location].owner;
end;

function Owners(extent : Extent) : Count;
var
  count : Count;
begin
  count := 0;
  if free[extent] then
    count := count + 1;
  endif;
  for key : Key do
    if HeldFor(extent, key) then
      count := count + 1;
    endif;
  endfor;
  for t : Tag do
    if command[t].busy then
      if command[t].op = Store & (command[t].phase != Respond) then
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

invariant "no key stored twice"
  mode = Running ->
    forall key : Key do
      Extents(key) <= 1
    end;

invariant "key record of every entry names its key"
  mode = Running ->
    forall location : Location do
      index[location].present -> Named(location)
    end;

invariant "every extent has exactly one owner"
  mode = Running ->
    forall extent : Extent do
      Owners(extent) = 1
    end;

liveness "every command can complete"
  forall t : Tag do
    !command[t].busy
  end;
