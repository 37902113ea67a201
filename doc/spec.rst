.. ============================================================================
.. spec.rst : kvt block specification, floorplan and clocking
.. ============================================================================

===============================
Poblano-KVT Block Specification
===============================

1. Design
=========

The block ``kvt`` is the key-value command translator of an Ethernet KV-SSD
bridge. It takes store, retrieve, delete and list commands from the
network-side parser on its west edge, looks each key up in a two-table cuckoo
index whose buckets are cached on chip, and sends block I/O commands and
responses to the SSD host-queue block on its east edge. An index entry holds a
fingerprint of its key, and the whole key is kept in a record at the head of
the entry's extent on the drive, against which the block checks a fingerprint
match before it acts on it. Value payloads bypass the block, except values of
64 bytes or less, which are cached together with their key. Firmware fills
the extent free lists and reads the counters over AHB-Lite on the north edge.

The block is built in ASAP7 for 1.0 GHz at the slow corner (SS, 0.63 V, 100
C). It sustains one retrieve every two cycles, which is 500 million retrieves
per second, and a retrieve hit leaves the east edge at most 12 cycles after
its last key beat is accepted on the west edge. A second grade runs the same
layouts at 1.1 GHz, with the same bounds in cycles and 550 million retrieves
per second (section 15). Data flows from west to east.
The design has about 71,000 standard cells as synthesized and about 82,000 as
placed (section 9) and 17 SRAM macros in two levels,
the top ``kvt`` and the bucket table tile ``kvt_table``, which is hardened
once and placed twice.

What is seen at the ports (signals, message formats, command outcomes,
registers and reset behaviour) is specified in the Poblano-KVT Interface
Specification and is not repeated here.

2. Units
========

The units are listed below in data-flow order. Each is one module in a file of
the same name.

==============  ================================================  ==============
Module          Function                                          Storage
==============  ================================================  ==============
kvt_ingress     Accepts command beats, assigns a command tag (0   Two 64x256
                to 63), takes a store's extent, writes the key    SRAMs
                into the parked-key store and compares record
                beats with it
kvt_hasher      Runs both CRCs over 32 key bytes a cycle,         Flops
                derives b0, b1, the fingerprint and the
                value-cache index, and passes key and value
                beats on to the value cache
kvt_cmd_table   Holds the 64 commands in flight, parks commands   Flops
                on bucket misses and behind unfinished stores
                and deletes of the same key, and replays them
                from the parked key
kvt_probe       Issues lookups to both tiles, searches the        Stash flops
                stash, merges the results with the pending row
                writes and the displacement register, and
                checks the matches against the value-cache
                line
kvt_displace    Runs one store or delete at a time, confirms      Flops
                its matches by their key records, inserts with
                at most eight cuckoo moves, and owns the
                row-update path and its pending row writes
kvt_confirm     Sends RECORD_READs, compares each record reply    Flops
                with the command's key, and holds a retrieve
                left with two or more matches
kvt_table       Bucket table tile with four banks, bank select,   Four 256x128
                and tag and fingerprint compare                   SRAMs
kvt_alloc       Four size-class free lists of extent starts,      Two 256x64
                refilled by firmware, deletes and overwrites      SRAMs
kvt_vcache      Value cache of 128 lines of a 64-byte key and a   Four 256x128
                64-byte value, direct mapped on the value-cache   SRAMs, one
                index, with the key entries of the line compare   256x32 SRAM
kvt_egress      Formats block I/O commands, bucket reads and      Flops
                writes, and responses, with one ordered output
                for each port, driven from a two-entry output
                buffer
kvt_csr         AHB-Lite slave, fabric registers and the          Flops
                crossing to the core clock
==============  ================================================  ==============

Four wrappers stand between the units and the library. The SRAM wrappers
(``kvt_sram_256x128``, ``kvt_sram_256x64``, ``kvt_sram_256x32`` and
``kvt_sram_64x256``) hold the macros, ``kvt_sync`` is the two-register
synchronizer and ``kvt_clock_gate`` holds the ASAP7 ICG cell. No other module
names a macro, a synchronizer cell or a clock gate. The package ``kvt_pkg``
holds the widths, field positions and codes of the interface.

2.1 Index
---------

The index uses partial-key cuckoo hashing over two tables. Bucket number b0
(17 bits) comes from CRC A and the fingerprint (16 bits) from CRC B. The
alternate bucket b1 is b0 XOR a hash of the fingerprint, so an entry can be
moved between its two buckets without its key. A fingerprint of 0 is replaced
by 1, so the hash term is not 0 and b1 differs from b0. Table 0 holds bucket
b0 and table 1 holds bucket b1 of each key. A table has 131,072 buckets of two
slots, and the index holds 524,288 entries plus the stash. A slot holds the
fingerprint, the extent start block (31 bits) and the value length (13 bits),
and a fingerprint of 0 marks an empty slot.

Each table's bucket cache is one tile of four banks of 256 rows, 1,024 rows in
all, direct mapped. Bits 1:0 of the bucket number select the bank and bits 9:2
the row. The row's 8-bit tag field holds a valid bit and bits 16:10 of the
bucket number, so 128 buckets share each row. The valid bit lets the reset
sweep mark all rows empty without a spare encoding in the slots.

A fingerprint match is not a key match. A full index of 524,288 keys holds
about 2^37 pairs of keys against 2^33 values of b0 and fingerprint, so about
16 pairs share both, and a lookup of an absent key matches another key's slot
about once in 16,384 lookups. Two such keys are two entries of the index. The
entries that match a key are every slot with its fingerprint in b0 of table 0
and b1 of table 1 and every stash entry with its b0 and fingerprint, counted
once per extent. A match is confirmed against the value-cache line or against
the key record at the head of its extent before a command acts on it (section
4.8).

3. Retrieve Pipeline
====================

A retrieve hit passes the stages listed below. Cycle 0 is the cycle in which
the last key beat is accepted on ``cmd_``.

=====  =====  =========  ============================================================
Cycle  Stage  Place      Work
=====  =====  =========  ============================================================
1      H1     West       Both CRCs over the beat, combined with the state of a first
                         beat, and the beat sent on to its key entry
2      H2     West       b0, b1, fingerprint and value-cache index registered
3      S1     Wire       Station to the input registers of both tiles and to the
                         value-cache address register
4      R0     Tiles      Input registers drive the bank addresses. The value cache
                         reads the key half of the line and its key-length word
5      R1     Tiles      Read data 218 ps into the cycle, bank select, tag and
                         fingerprint compare, tile output register, stash search in
                         the top. The value cache compares the line's key and key
                         length with the key entry and reads the line's tag
6      R2     Centre     Merge of both tiles, the stash, the pending row writes and
                         the displacement register, all matches collected
7      S2     Wire       Station to the east. The line's tag is compared with every
                         distinct match, which settles the outcome, and the value
                         half is read when the tag is valid
8      E1     East       VALUE_READ command or first value beat formatted
9      E2     East edge  Output buffer drives ``bio_`` or ``rsp_``
=====  =====  =========  ============================================================

The latency runs from cycle 0 to the cycle in which the VALUE_READ command
beat (value not cached) or the first value beat (value cached) is valid on the
east edge. A two-beat key has its first beat in H1 one cycle earlier, and the
second beat is combined with that state.

The command's key reaches the line compare in a key entry. Every key beat of a
retrieve that the hasher takes, from ingress or from a replay, is registered
in H1 and carried on the 256-bit lane from the hasher to the value cache,
where it is written into one of three key entries of 512 bits and a key
length. The entry is taken with the first key beat and given back when the
lookup is issued in S1, because a new key reaches the entry only two cycles
later, after the compare in R1. The line's key half is read in R0, so the
compare of 64 bytes and the key length follows the read data in R1 next to the
banks, and its one-bit result is carried to S2 with the line's tag. The key
does not travel with the lookup, and the parked-key macros are not read for
it.

In S2 the tag of the line is compared with the extent of each distinct match.
A match whose extent the tag holds is confirmed by an equal key and ruled out
by a different one. A confirmed match returns the cached value. With exactly
one match left the VALUE_READ is sent at once and the response is marked
unconfirmed. With none left the retrieve ends NOT_FOUND, and with two or more
it waits for their key records (section 4.8), outside the latency bound. A
retrieve is answered only when both of its rows are in the bucket cache,
because a match in one row does not show that the other row holds no entry of
its own key.

The banks are shared by lookups and row changes in alternate cycles. Lookups,
replays and list reads use the lookup slot. The row-update path and the chain
reads of the displacement engine use the update slot. A lookup that reaches
the tiles in an update slot waits one cycle in S1, so a hit takes 9 cycles or
10. The bound is 12 cycles, and the 2 cycles between are held for station
registers that layout may need on S1 and S2. They are not spent on logic.

One lookup slot every two cycles carries one retrieve every two cycles. The
ports keep up with that rate. A two-beat key holds ``cmd_`` for two cycles, a
cached hit sends two beats on ``rsp_``, and an uncached hit sends one beat on
``bio_`` and one on ``rsp_``. Cached hits use the response port fully, so any
backpressure on ``rsp_`` lowers the rate. Each retrieve reads both halves of
its line and both of its tag words, so at the full rate the value-cache banks
and the tag macro are busy in every cycle. Line writes of stores and
invalidations therefore hold new retrieve lookups while they wait, and a cached
value whose response cannot leave at once is kept in a line buffer in the
egress rather than read a second time.

4. Bucket Cache
===============

4.1 Misses, parking and replay
------------------------------

The bucket cache is write-through. Each row change is sent to the drive as a
BUCKET_WRITE when it is made, so a row can be replaced at any time without a
write-back. A lookup misses when its row is invalid or holds the tag of
another bucket. The command is then parked in the command table and a
BUCKET_READ is issued. When the refill has been written into the row, the
command is replayed from its parked key through the hasher and the lookup
slot. A command whose bucket already has a read outstanding is parked behind
that read and issues no second read. Refills may arrive in any order. A refill
releases only the commands parked on its own read, which the command table
finds by command tag, space and bucket, and a refill to a read sent before the
last core reset is dropped (section 4.8).

A lookup issues one read, of b0 unless its table 0 row hit, so a command that
misses both rows is replayed twice. Misses of different commands overlap
their round trips. The command table holds 16 outstanding reads. A miss that
finds neither a read of its bucket nor a free read is looked up again as the
miss that it was, so it counts as a miss after a refill only when the miss
before it did. A retrieve waits for the displacement engine only when one of
its rows is held by the running insert, or when it holds the guard below and
misses once more after a refill. A store, delete or list that misses again
after its refill is handed to the engine instead, which pages its rows in and
holds them while it serves the command (sections 4.4 and 4.8).

Rows that many buckets share could otherwise replace each other's refills
without end, each before the replay that the refill released. One retrieve
at a time therefore holds the guard. A retrieve that misses again after its
refill takes the guard when it is free. While it holds the guard, a refill of
another bucket into its b0 row of table 0 or its b1 row of table 1 is
accepted and dropped, and the commands waiting for that bucket are looked up
again. The guard is given up at the retrieve's first lookup that finds both
rows and ends other than as a retry. A bucket that the engine pages in for
the command it serves, home row or chain, is written all the same, because
the engine may wait for it while the guarded retrieve waits for the engine's
locks. The guard takes effect in the row-update path three cycles after the
retrieve's R2, so a refill whose update read returns before then can still
replace a guarded row once. A holder that misses once more after a refill has
lost a row in one of these ways. It gives the guard up and is handed to the
engine, whose queue serves waiting commands in turn. A holder whose miss found
no free read has lost nothing and keeps the guard. A retrieve that misses again in the
lookup that its reserved turn replays stays with the engine, which pages the
rows in and looks the retrieve up with them held. Commands on shared rows therefore cannot miss
without end.

4.2 Order on one key
--------------------

The command table keeps b0 and the fingerprint of each unfinished command. A
later store or delete with the same pair is parked until all earlier commands
with that pair have completed, retrieves included. A later retrieve is parked
behind earlier unfinished stores and deletes with that pair. Each command
therefore sees the effect of every earlier store and delete of its key and of
none that came after it. Two retrieves of one key with no store or delete
between them may complete in either order, because they return the same entry.
Commands on different keys may complete in any order. A command counts as
completed when the last beat of its response has been accepted on ``rsp_``.

The wait of a store or delete behind an earlier retrieve is needed when the
retrieve is parked on a refill. Without it, a delete that arrives behind the
retrieve hits once the refill is written, completes first, and the retrieve's
replay then answers NOT_FOUND.

4.3 Row-update path
-------------------

Every row change (insert, move, overwrite, delete and refill) goes through one
row-update path as a read-modify-write in the update slot, so changes to one
row are applied one after another and none is lost. From its read until its
bank write, the new row stands in the table of pending row writes. The update
read itself takes the newest pending row of its bucket, so that back-to-back
changes to one row build on each other.

The update read also compares the row's tag with the bucket of the change. A
refill can replace the row between the lookup hit of a store or delete and its
update read, and the change is then not made. The command goes back to the
lookup slot, misses, and issues or joins the BUCKET_READ of its bucket. Only
the rows of a displacement chain are locked against replacement, and the two
rows of the guarded retrieve against refills of other buckets (section 4.1).

Each lookup compares the rows it read with the pending row writes and with the
displacement register in R2, and the newer row is used. A lookup therefore
cannot return a row older than a change already made. A pending row stays in
the table after its bank write until all lookups that read the bank before the
write have passed R2. A write presented to a tile in cycle w is read by
lookups presented from cycle w+1 on, and the last lookup presented before it
is in R2 in cycle w+2. The pending row is therefore kept until the end of
cycle w+2. Dropping it at the bank write would let a lookup that read the bank
one cycle earlier reach R2 with the old row.

4.4 Inserts and displacement
----------------------------

The displacement engine runs one insert at a time while lookups continue in
the lookup slot. Retrieves that miss go on without it (section 4.1). It first reads the chain of alternate buckets, paging in any
that are not cached, until it finds a free slot within eight moves or a free
stash entry. The chain is one path from b0 in table 0. At move i the victim is
slot (i - 1) mod 2 of the current bucket, or the other slot when the victim's
alternate lies on a row that the insert already holds, and the path does not
go back to try another victim. The rows on the chain are locked against replacement until the
insert ends. If neither is found, the insert ends with INDEX_FULL before any
row has changed, and the store's extent returns to its free list.

Otherwise the entries are moved from the free end of the chain backwards. Each
entry is written to its new bucket before its old slot is overwritten, and the
displacement register holds it between its read and that write. A stored key
is therefore always in a bank, in the pending row writes, in the displacement
register or in the stash, and a lookup finds it.

A chain bucket whose row is already held by the same chain ends that path,
because paging it in would replace a locked row. Buckets 0x00005 and 0x00405
of one table are an example, since both map to bank 1, row 1. The engine then
takes the other victim, or the stash when both alternates are held. A refill for a locked row is accepted and
dropped, so ``rfl_ready`` does not wait for an insert to end, and the commands
waiting for that bucket read it again after the insert ends.

A store or delete whose bucket b0 or b1 lies on the chain of the running
insert waits until the insert ends and is then looked up again. It therefore
does not act on a slot that a move is about to empty or fill.

A core reset between the two writes of a move can leave the moved entry in
both of its buckets on the drive. Both copies hold the same fingerprint and
extent, so a lookup returns the same result from either, and they count as
one match. A delete clears all copies with the key's fingerprint and extent in
both buckets and in the stash. A store that replaces an entry rewrites the
copy it selects and clears the others, so that no index entry is left holding
a freed extent. The clears are sent to the drive before the rewrite, so a core
reset between the writes leaves either the old entry whole or the new one, and
never the new extent beside the old.

4.5 Stash
---------

The stash holds the entries of inserts that found no free slot within eight
moves. It is a set of flop entries, 8 in this design (parameter
STASH_ENTRIES, 8, 16 or 32 accepted), each holding the
entry's b0 and its slot. Each lookup searches the whole stash in R1, matching
both b0 and the fingerprint, so the stash adds no cycle and the throughput
does not depend on its size. Each stash change is written through to the drive
as a BUCKET_WRITE of the stash space, one page per entry. After the sweep that
follows a core reset, the core reads all stash pages back and loads the
entries marked in use. It accepts a command only when every page has been
loaded from a refill of the current epoch (section 4.8).

4.6 Value cache and extents
---------------------------

A store takes its extent from the free list of its size class at ingress. The
class is chosen from the value length plus the 80 bytes of the key record,
because the record heads the extent. Values of up to 432, 944 and 1,968 bytes
therefore take classes 0, 1 and 2, and longer values class 3.

The value cache holds 128 lines, direct mapped on the 7-bit value-cache index.
A line holds the 64-byte key and the value of up to 64 bytes of the store that
wrote it, tagged with that store's extent. The key half of line i is word 2i
of each of the four data banks and the value half is word 2i+1. The tag macro
holds two words for each line, the valid bit and the whole 31-bit extent start
at word 2i and the key length at word 2i+1. The tag is valid only when the
store's value is cached. Bytes past the key length are 0, and value bytes
past the value length are kept as received. The upper 32 bytes of a value of
32 bytes or less are 0.

The accesses of each user of the value cache are listed below.

============  ========================================  =======================
User          Data banks                                Tag macro
============  ========================================  =======================
Retrieve      Key half in R0, value half in S2 when     Key-length word in R0,
              the tag is valid                          extent word in R1
Store         Key half, then value half (cached value)  Key-length word, then
                                                        extent word
Invalidate    None                                      Extent word read, then
                                                        written when it holds
                                                        the freed extent
Second read   Value half                                None
Reset sweep   None                                      All 256 words cleared
============  ========================================  =======================

The value cache takes one store at a time, and ingress holds the first beat of
the next store that needs an extent until the store before it has written its
line and sent its writes. A store's key beats and value beats reach the value
cache on the lane from the hasher and fill a 512-bit key buffer and a 512-bit
value buffer, whose upper halves stay 0 for a key or value of 32 bytes or
less. Once both are complete and the store's first lookup has given the line
index, the line is written in the order key half, value half, key-length
word, extent word. A lookup whose R0 falls between the first data write and
the extent write is forced to show no line, and a data write waits while a
lookup of the line is in flight or a waiting response holds it. The
RECORD_WRITE and the VALUE_WRITE are formed from the same buffers when the
engine knows the store's outcome (section 4.8).

At the full rate the retrieves take every bank cycle and every tag cycle. While
a line write or an invalidation waits, the value cache therefore holds new
retrieve lookups in S1, and the other lookups go on. A cached value whose
response cannot be loaded in E1, because earlier responses still hold the
port, is copied into a 512-bit line buffer in the egress. The value is read a
second time, in a bank cycle that no lookup uses, only when the buffer is
already in use.

When an extent is freed by a delete or an overwrite, or returned by a store
that ends INDEX_FULL, the line at the owning key's index is invalidated if its
tag holds that extent. A freed extent can be given to a later store only after
the freeing command's response is accepted on ``rsp_``.

The line compare costs the items listed below. The figures are counts of the
RTL, and their cells are part of the totals in section 9.

=================  ==========================================================
Item               Size
=================  ==========================================================
Key entries        Three entries of 512 key bits and a 6-bit key length, in
                   flops beside the data banks
Lane               A 256-bit beat and 12 bits of control, registered in H1 at
                   the hasher, one cycle of flight to the value cache on the
                   route of the former cached-value bus
Compare            A three-way select of 518 bits, 518 exclusive-OR gates and
                   an AND tree, in R1 after the bank read data
Line result        Valid bit, 31-bit extent and the equal bit, 33 wires from
                   the value cache to the probe in S2
Macro ports        One key-half read and one key-length read per retrieve, no
                   read of the parked-key macros
=================  ==========================================================

The four free lists are FIFOs of 256 extents each. Two lists share each 256x64
macro, with two extents in a word. Stores take extents, and deletes,
overwrites and refused stores return them once their response is accepted
on ``rsp_``. Firmware
pushes, pops and counts them over AHB. A return to a full list waits until
firmware makes space and never drops the extent. A firmware push to a full
list ends with an ERROR response.

4.7 Order at the drive
----------------------

The egress sends all block I/O messages on ``bio_`` in one order, the order in
which its sources hand them in, without reordering between queues. The
host-queue block must complete accesses to one bucket or extent in the order
in which their commands were accepted on ``bio_``. Without that rule a refill
could return a bucket older than a write already sent, for example when a
write of bucket P is accepted, P is replaced in the cache, and a later read of
P is served before the write. In the same way a record read could return the
record of an extent's next owner.

The messages of one command keep the order below.

* A store or delete sends its RECORD_READs before any of its writes, and a
  retrieve that waits for records sends its VALUE_READ after the replies.
* A store hands in its RECORD_WRITE, then its VALUE_WRITE, before its first
  BUCKET_WRITE. A lookup that finds the new extent therefore reads it on the
  drive only after its record, whether by a VALUE_READ or by a record read of a
  colliding command, and a core reset between them leaves no index entry whose
  extent lacks its record.
* A store's or delete's response is sent only after all of its BUCKET_WRITE,
  RECORD_WRITE and VALUE_WRITE messages have been accepted on ``bio_``.

The egress takes messages from four sources: completions (VALUE_READs), the
value cache (RECORD_WRITEs and VALUE_WRITEs), the displacement engine
(BUCKET_WRITEs of rows and stash pages, and the stash reads after a reset) and
the command path (BUCKET_READs of the command table and RECORD_READs of the
confirm unit). The engine and the command path share one input. While both
have a message waiting they alternate message by message, so neither waits for
more than one message of the other. Bucket reads and record reads alternate in
the same way within the command path. Behind the turn stand the egress queue
and the two-entry output buffer that drives ``bio_``. The engine and the
command path are let in only while at most one message waits in the queue, so
the queue and the buffer hold at most four messages ahead of one that wins the
turn. These are two messages in the buffer, one in the queue and a VALUE_READ
handed in the same cycle. A message that wins the turn therefore reaches
``bio_`` after at most four others, however long ``bio_ready`` is held low.

4.8 Full-key check
------------------

Every extent begins with the key record of the key whose entry holds it, and
each store writes the record of its new extent. The block confirms a
fingerprint match against that record, or against the value-cache line, before
it acts on the match. The outcomes are those of the Interface Specification,
section 4.2. The records are read by RECORD_READ, and the replies return on
``rfl_`` between the refills.

Stores and deletes are confirmed in the displacement engine, which runs one
store or delete at a time. It reads both home rows through the row-update path
and holds them against replacement until it ends. It collects every slot of
the two rows with the key's fingerprint and every stash entry with the key's
b0 and fingerprint, and sends one RECORD_READ for each distinct extent among
them, naming the table and slot, or the stash entry, where it found it. It
then waits for every reply. The first match whose record holds the key is the
confirmed entry. A store or delete without a match reads no record.

The engine then reads its rows again and acts only on the slots that hold the
fingerprint and the confirmed extent. This compare-and-change finds the entry
wherever a cuckoo move or a refill had put it before the engine started, and
it needs no second record read. While the engine waits no slot of the key can
change, because it runs no move of its own, its rows are held, and stash
entries change only under the engine. A store with a confirmed entry replaces
it as in section 4.4, and a store without one inserts a new entry, which may
share its buckets with the other key's entry. A delete clears the confirmed
entry and its copies, or ends NOT_FOUND. The engine spends a drive round trip
on every store or delete that has a match, and the other engine work waits
meanwhile. Retrieves do not use the engine and go on, after a miss as well,
except the guard's holder when it misses once more after a refill (section
4.1).

A command that waits for records is unfinished in the command table, so a
later command with the same b0 and fingerprint waits for it as for one on the
same key (section 4.2). Since the command table compares signatures of b0 and
the fingerprint, two keys that share both are ordered as one key.

A retrieve is settled in S2 against its line (section 3). One that is left
with two or more matches is handed to the retrieve entry of the confirm unit
(``kvt_confirm``). The entry keeps the command tag, the host id, the key
length, the extents and lengths of the four table slots and a mask of the
stash entries to read. The stash entries need no copy, because entries with
the key's b0 and fingerprint change only under a store or delete of that pair,
which waits for the retrieve. The entry sends one RECORD_READ per remaining
match, waits for every reply, and completes with a VALUE_READ of the first
match whose record holds the key, marked confirmed, or with NOT_FOUND. A
retrieve with two or more matches in R2 that finds the entry busy is looked up
again. So is a retrieve whose match is seen only in the displacement
register, so that every record read names a slot.

The refill queue hands record beats to the confirm unit. Beat 0 is compared
there with the command's key length in bits 5:0 and zeros above. Beats 1 to 4
are compared with the parked key. The confirm unit hands each beat to a check
port in ingress, which reads the parked-key macro that holds those 16 bytes
and compares them in the next cycle. The read takes a macro only when no
replay holds it and goes ahead of new key beats, so the check is never
starved. Beats 3 and 4 of a one-beat key are compared with zeros, because the
upper half of its parked key is not written. One reply is compared at a time,
and its result (tag, table or stash, slot, equal) goes to the engine or to the
retrieve entry, whichever waits under that tag. A command keeps its tag until
every reply to its reads has arrived.

The confirm unit keeps a reset epoch bit, which every BUCKET_READ and
RECORD_READ carries. The bit takes no reset and flips in the first cycle after
each core reset. A reply whose epoch differs, or whose tag no waiting command
holds, is accepted and dropped, and so is every record reply during the stash
reload. A refill whose epoch differs is accepted and dropped whenever it
arrives. The refill queue compares the epoch behind its port register and
keeps the result with each entry.

The block I/O load of each kind of store is listed below in beats on ``bio_``.
L is the value length, m the number of distinct matches and r the number of
changed rows and stash pages, which is 1 for a free slot or a replaced entry,
1 more for a cleared copy, and one per row on the chain of a cuckoo insert.

=================================  ======================================  ======================
Store                              Messages                                Beats
=================================  ======================================  ======================
Value over 64 bytes                RECORD_WRITE, a BUCKET_WRITE per        6 + m + 2r
                                   change, a RECORD_READ per match
Value of 64 bytes or less          As above, and a VALUE_WRITE             7 + ceil(L / 16)
                                                                           + m + 2r
Refused, INDEX_FULL                RECORD_WRITE, VALUE_WRITE for a         6 + m, or
                                   cached value, a RECORD_READ per match   7 + ceil(L / 16) + m
=================================  ======================================  ======================

A store of a new key of up to 64 bytes into a free slot thus takes 9 to 13
beats against 3 to 7 before the key record, and ``bio_`` carries one beat a
cycle.

4.9 Model checking
------------------

The rules of sections 4.1 to 4.8 are checked by three Murphi models before
their RTL is final. The model ``kvt_messages`` covers the messages exchanged
with the host-queue block, with parking, replay, refills out of order and
same-key order. The model ``kvt_pipeline`` covers the probe and displacement
pipeline cycle by cycle, with the pending row writes, the displacement
register, the stash, the chain locks, the guard and the backward moves. The model
``kvt_keycheck`` covers the full-key check against the drive, with two keys
that share b0 and the fingerprint, record reads and writes, cuckoo moves
during a key check, extents freed and reused, and core resets during record
reads, bucket reads and the stash reload. Each counterexample they find becomes a testbench case.

The message model found two faults in the rules as first planned, both fixed
in sections 4.2 and 4.3. A store or delete could overtake an earlier retrieve
of its key that was parked on a refill, and a refill could replace a row
between a lookup hit and its row update, so that the update wrote one bucket's
entries under another bucket's number. The model also showed that the
host-queue block must complete accesses to one bucket in ``bio_`` order, and
it passes with these rules.

Without the guard of section 4.1, the pipeline model shows a retrieve's
refill replaced by another retrieve's refill of the same row before the
replay, the step that repeats without end once retrieves that miss again no
longer go to the engine. With the guard, a refill written for the guarded
retrieve is never replaced by another retrieve's refill before its lookup,
and the model passes. The model leaves out the engine's paging of home rows,
which can still take a guarded row (section 4.1).

The key-check model found one fault in the interface and settled three rules
of the block. A record read answered only after two core resets carries the
current epoch again, so the host-queue block must answer a RECORD_READ before
the second core reset after it was accepted, or never. A store sends its
RECORD_WRITE ahead of its first BUCKET_WRITE, and a store that replaces an
entry left in two slots clears the other copy before it rewrites the one it
selects. Otherwise a core reset between the writes leaves an entry whose
record names another key, or a key with two extents. A command keeps its tag
until every record reply has arrived, so that a late reply cannot reach the
next command on that tag. The counterexamples and the fault runs that undo
each rule are given in the Poblano-KVT Model Checking document, section 5.

5. Memories
===========

The 17 SRAM macros are listed below. Their total area is 21,722 um2.

===============  =============  ==========  =====  ================================  =========
Macro            Size (um)      Area (um2)  Count  Use                               Level
===============  =============  ==========  =====  ================================  =========
fakeram_256x128  16.72 x 84.00  1,404.5     8      Bucket banks, four in each tile   kvt_table
fakeram_256x128  16.72 x 84.00  1,404.5     4      Value-cache data, two 16-byte     kvt
                                                   words of each in a line, one of
                                                   the key and one of the value
fakeram7_256x32  8.36 x 42.00   351.1       1      Value-cache tags, two words a     kvt
                                                   line (extent, key length)
fakeram_256x64   16.72 x 42.00  702.2       2      Extent free lists, two lists in   kvt
                                                   each
fakeram7_64x256  33.25 x 46.80  1,556.1     2      Parked keys, one 32-byte half in  kvt
                                                   each, read by replays and record
                                                   checks
===============  =============  ==========  =====  ================================  =========

Each wrapper has the ports ``clk``, ``enable``, ``write``, ``address``,
``write_data`` and ``read_data``. Read data is valid in the cycle after the
enable, and the read data of a write cycle is the old word and is not used.
The project keeps behavioural models of the four macros, because the kit ships
none for ``fakeram7_64x256``.

All pins of these macros are on the left edge in M4. Read data appears 218 ps
after the clock, and address, data and enables need 50 ps of setup and 50 ps
of hold. The macros' Liberty has a typical view only, so all timing figures
through a macro are estimates and carry a 10% derate on the macro, beside the
5% on-chip variation of the other cells.

6. Clocks and Modes
===================

The clocks are listed below with their setup and hold uncertainty. SDC clock
names equal their port names.

======  ================  ==============  ======  ======  ======================
Clock   Port              Period          Setup   Hold    Use
======  ================  ==============  ======  ======  ======================
Core    clk               1.000 ns        30 ps   10 ps   Core logic, SRAMs and
                                                          tiles
Fabric  ahb_hclk          2.500 ns,       75 ps   10 ps   AHB slave and fabric
                          asynchronous                    registers
Shift   clk and ahb_hclk  10.000 ns       300 ps  10 ps   Both clocks in mode
                                                          shift
======  ================  ==============  ======  ======  ======================

Setup uncertainty is 3% of each period and hold uncertainty is 10 ps. The
clocks of the 1.1 GHz grade are given in section 15.1. The modes are ``func``
and ``shift``. ``scan_en`` is held at 0 by case analysis in ``func`` and at 1
in ``shift``, where both clocks run at 100 MHz.

The core and fabric clocks are asynchronous. Signals cross only through
``kvt_sync``, in a four-phase request and acknowledge handshake. The address
and data of a crossing are held stable from before the request rises until the
acknowledge returns, so they need no synchronizer. Each path between the
clocks has a maximum delay of one core period (1.0 ns), counted without clock
latency, and no hold check. Held data thus settles at the far side before the
request or acknowledge that qualifies it has passed the two registers of its
synchronizer.

Clock gates are ASAP7 ICG cells behind ``kvt_clock_gate``, with the test
enable on ``scan_en``. They gate large register banks with a common enable,
such as the stash and the command table entries.

The SRAM clock pins hang on the register tree and are clocked about 40 ps
ahead of the registers that drive them, with the lead set at the fast corner.
The lead covers most of the 50 ps hold of the macro inputs, so few hold
buffers are needed, and the read paths keep the rest of the cycle. The top's
tree balances the clock pin of each tile by the latency given in the tile's
timing view.

Timing is closed with LVT cells. SLVT cells are used only where repair needs
them, up to 32% of the cells.

7. Resets
=========

Both resets are synchronous and active low, and each clears only its domain.
Every register that holds a valid bit, a state or a count takes its domain's
reset directly, so one edge clears the logic. Registers behind a clock gate
hold data only, or their gate is enabled while the reset is low. Data
registers qualified by a valid bit carry no reset.

7.1 Core reset
--------------

``rst_n`` clears the core domain and both tiles. It is shared with the parser
and the host-queue block, so a transfer in progress on ``cmd_``, ``bio_``,
``rsp_`` or ``rfl_`` is dropped on both sides, and no beat transfers at an
edge at which ``rst_n`` is low.

The block registers ``rst_n`` before it uses it, in one register for each
region that it resets: the west (ingress and hasher), the centre (command
table, probe, displacement engine, confirm unit and the block I/O merge), the
east (value cache and egress), the north (allocator, counters and the core side
of the register block) and each tile. The copies take no reset of their own.
The core reset therefore starts one cycle after the first edge at which
``rst_n`` is low and ends one cycle after the first edge at which it is high
again, and it lasts as many cycles as ``rst_n``. No path from the ``rst_n``
pin reaches the logic, and each copy drives only its own region. In the added
cycle at the start the ports still run, and a beat offered there is dropped by
both sides. An inbound beat is taken and cleared by the reset, and the
neighbours do not count an outbound one. A core reset alone has these
effects:

* Commands in flight are dropped without a response. Their messages accepted
  on ``bio_`` before the reset stand, and the others are not sent, so each key
  that they touched holds its old entry or its new one.
* The sweep after the reset marks all bucket rows and value-cache tags
  invalid, and the stash is reloaded from the drive. The free lists are empty
  and the counters read 0.
* The reset epoch of the bucket and record reads flips, so refills and replies
  to reads sent before the reset are accepted and dropped, during the stash
  reload or after it.
* The fabric domain keeps running, and its registers keep their values. The
  core reset clears the crossing's acknowledge register and the core-ready
  flag at its first edge, and the fabric side sees both low through their
  synchronizers at most 7.5 ns later (section 7.4). From then until the sweep
  ends, STATUS reads 0 and a core-register access ends with an ERROR response
  after two wait states, however long the reset lasts. An access whose
  address phase comes earlier but after the fall of ``rst_n`` ends with ERROR
  after at most seven wait states.
* A core-register access in progress at the reset completes with OKAY and its
  read data if the first register of the fabric's acknowledge synchronizer
  took the acknowledge before the reset cleared it. An acknowledge given two
  or more core cycles before the first edge at which ``rst_n`` is low is high
  for at least 3.0 ns, longer than a fabric cycle, so it is always taken. A
  later one is high for one or two core cycles and may be missed. An access
  whose acknowledge was not taken ends with ERROR within 25 ns of the fall of
  ``rst_n``. The free lists and counters are cleared either way, so a cut
  access leaves nothing behind.

While the core is in reset or in its sweep, it neither acts on nor
acknowledges a request from the fabric side. The fabric side drops a request
that the reset cut within 20 ns of the fall of ``rst_n``, long before the
sweep ends, so the core never acts on it.

7.2 Fabric reset
----------------

``ahb_hresetn`` clears the AHB slave, the fabric registers (SCRATCH reads 0)
and the fabric side of the crossing. The core domain keeps running, and
commands are not affected. The fabric's request falls at the first edge of the
reset. If the core has already seen the request, it completes the access, so a
FREE_PUSH takes effect and a FREE_POP removes its extent, whose read data is
then lost. If it has not, the access is dropped. The core clears its
acknowledge register in the cycle after its synchronizer shows the request
low, whatever the state of the access. Firmware reads FREE_COUNT after a
fabric reset to learn whether a cut push or pop took effect.

After either reset, the fabric side waits until its synchronizers hold the
core's state and the handshake is idle before it starts a crossing or answers
a core-register access with ERROR. An access offered meanwhile is extended
with wait states.

7.3 Both resets
---------------

When both resets are low together, each domain clears as above and the
handshake starts idle on both sides from any power-up state. The core runs its
sweep after ``rst_n`` rises. The two resets may be asserted and released in any
order and may overlap by any amount.

7.4 Minimum lengths
-------------------

Each reset must last long enough for every clock, pipeline and handshake that
it clears. The minimum lengths are listed below, and both clocks must run
while either reset is low, because each derivation counts edges of the other
clock.

============  =========  ===================  ======================================
Reset         Clock      Minimum              Set by
============  =========  ===================  ======================================
rst_n         clk        8 cycles (8.0 ns)    The fabric side seeing the core-ready
                                              flag fall through its synchronizer
ahb_hresetn   ahb_hclk   4 cycles (10.0 ns)   The core dropping its acknowledge and
                                              the fabric synchronizer holding the
                                              idle level
============  =========  ===================  ======================================

The pipelines need one edge of the core reset, since the registers that hold a
valid bit or a state take the reset directly. The neighbours clear their side
of the handshakes on ``cmd_``, ``bio_``, ``rsp_`` and ``rfl_`` at the first
edge at which ``rst_n`` is low and the block its side one edge later, and a
beat offered in the cycle between is dropped by both (section 7.1). What sets each minimum is the handshake between the domains.

For ``rst_n``, the fabric side must see the core reset through the
two-register synchronizer of the core-ready flag, so that a crossing in flight
ends with ERROR and is not left waiting for an acknowledge that the reset has
cleared. The flag falls at the first edge of the core reset, one cycle after
``rst_n`` falls, and the core reset lasts as many cycles as ``rst_n`` is low,
so the figures count from that edge. The first fabric edge after it comes up
to 2.5 ns later and may resolve to the old value. The next fabric edge then
captures the new value, and the second register takes it one fabric cycle
after that, 7.5 ns after the core reset began in the worst case. Eight core
cycles (8.0 ns) cover this with 0.5 ns to spare. The sweep that follows
keeps the flag low for at least 256 more cycles, but the minimum does not rely
on it.

For ``ahb_hresetn``, the core must see the fabric's request fall and drop its
acknowledge, and the fabric's acknowledge synchronizer must hold the dropped
value before the fabric logic leaves reset. Otherwise a short fabric reset
leaves the acknowledge of an earlier crossing high, and the next access
completes on stale data. The request falls at fabric edge 0. The core's first
synchronizer register captures the fall within two core cycles, counting one
cycle for a capture that resolves to the old value. The second register takes
it one cycle later and the acknowledge register one cycle after that, at most
4.0 ns after edge 0. Fabric edge 2 (5.0 ns) is the first edge certain to
capture the low acknowledge, and edge 3 moves it to the second register. A
reset held at edges 0 to 3, which is 4 fabric cycles, leaves the handshake
idle in the first fabric cycle after the reset, whether or not the
synchronizer registers are reset.

7.5 Sweep and stash reload
--------------------------

After ``rst_n`` rises, the core marks all bucket rows and value-cache tags
invalid, one row a cycle for 256 cycles. During the sweep all cycles are
update slots. Both tiles write row r of all four banks at once (``upd_sweep``)
and the value cache writes tag word r in the same cycle. The core then issues one
BUCKET_READ of the stash space for each stash entry and loads the pages marked
in use. Only refills of the current epoch are loaded and counted, and the sweep
ends when every stash page has been loaded from one.

While the sweep lasts, ``cmd_ready`` is low and STATUS bit 0 is 0. During the
256 cycles of invalidation ``rfl_ready`` is low. While the stash pages are
read back it is high, the stash refills of the current epoch are loaded, and
every refill or record reply to a read sent before the reset is accepted and
dropped. The free lists are empty after the
reset, so stores end with NO_EXTENT until firmware has filled them.

What the first cycle after each reset accepts is listed below.

==================  ==========================================================
Reset               First cycle after release
==================  ==========================================================
rst_n alone         No command and no refill is accepted, and the sweep
                    starts. A command offered then waits with cmd_valid high
                    until cmd_ready rises at the end of the sweep. A
                    core-register access ends with ERROR and a fabric-register
                    access completes with OKAY.
ahb_hresetn alone   An AHB address phase is accepted. A fabric-register access
                    completes with OKAY and no wait states, except an access
                    to STATUS, which takes 3 wait states while the
                    core-ready synchronizer refills. A core-register
                    access completes after its crossing, with wait states
                    while the synchronizers refill. The core ports are not
                    affected.
Both                As for rst_n alone on the core ports, and as for
                    ahb_hresetn alone on the AHB side, where a core-register
                    access ends with ERROR.
==================  ==========================================================

8. Scan
=======

Every flop is a scan flop, and the RTL has no latches and no asynchronous
resets. The top has 8 chains on ``scan_in[7:0]`` and ``scan_out[7:0]``. Chain
7 is on ``ahb_hclk`` and chains 0 to 6 are on ``clk``. No chain mixes clocks,
so no lockup latch is needed, and no chain ends on the first register of a
synchronizer. Each tile has one chain on its ``scan_in`` and ``scan_out``, and
the top stitches it into a core chain. The scan ports are declared in the RTL
with the outputs tied to 0, and the flow stitches the chains by location after
the first global placement. In ``shift`` both clocks run at 10 ns and the
clock gates are held open by ``scan_en``. The spare flip-flops of section 14
are on no chain, and a spare flip-flop that a metal-only fix puts to work
stays off the chains unless the fix joins it to one.

9. Levels
=========

The block has two levels, each with its configuration and sign-off run. They
are listed below.

==========  ======================  ==================================  =============
Level       Instances               Contents                            Cells placed
==========  ======================  ==================================  =============
kvt_table   u_table0 (table 0),     Four bucket banks, input and        1,869 each
            u_table1 (table 1)      output registers, bank select, tag
                                    and fingerprint compare, write
                                    path
kvt         Top                     All other units and 9 macros        78,350
==========  ======================  ==================================  =============

The tile exists twice, so it is hardened once and placed twice, and its
compare logic sits next to its banks. Only the hit flags and one 128-bit row
leave a tile, not four rows. The top's sign-off counts each tile with the
timing view, layout and power of the tile's run.

The requirement plans about 50,000 standard cells as placed. The design of
release 2.3 synthesizes to 70,637 cells at the top and 976 in each tile, and
places 78,350 at the top and 1,869 in each tile, not counting taps, fill and
spares, with the stash at its smallest size of 8 entries. The planned size of
this design is therefore the measured 82,088 placed cells over all three
instances, 83,042 with the spares of section 14. Most of the excess over the
requirement's figure is per-command state for 64 commands in flight and the
scan registers, and nothing is padded or cut to reach a size. The top's
sign-off limits allow at most 94,000 cells, which is a ceiling of that
configuration and not the planned size.

The top's placed cells are listed below by class, from the routed top of
release 2.3 (``scripts/cell_classes.py`` on run release-2.3). Clock gates whose
registers lie in groups far apart have a copy beside each group, and every
signal port has a buffer.

=============================  ========  ====================================
Class                          Cells     Added by
=============================  ========  ====================================
Logic                          50,565    Synthesis
Scan registers                 19,638    Synthesis, swapped for scan twins
Clock tree buffers and gates   1,436     Clock tree, RTL clock gates and copies
Hold buffers                   764       Hold repair
Other repair buffers           4,965     Slew, load and setup repair
Port buffers                   971       Port rules
SRAMs and tiles                11        Floorplan
Placed, without taps and fill  78,350    1.109 times the 70,637 synthesized
Taps and ties                  7,323     Tap rows and constant inputs
=============================  ========  ====================================

The units' shares of a synthesis of the release 1.1 RTL with the hierarchy
kept are listed below. The changes of release 2.0 (section 15) add about 550
registers, mostly in the output buffers of ``kvt_egress``.

==============  ===========  ======================================================
Unit            Cells        Main storage
==============  ===========  ======================================================
kvt_cmd_table   21,973       Per-command state for 64 commands
kvt_egress      8,926        Output queues, line buffer and record beats
kvt_vcache      7,273        Key entries, line compare, store buffers and locks
kvt_displace    7,224        Insert path, stash write-through and refill queue
kvt_hasher      6,910        Two CRC-32 trees over 256 bits and the key lane
kvt_probe       5,357        Stash of 8 entries, merge, match extents and select
kvt_ingress     3,263        Beat buffer, tag pool and record beat compare
kvt_alloc       2,718        Free-list heads and prefetch
kvt_row_update  2,660        Row read-modify-write and pending row writes
kvt_confirm     1,686        Record reads and their replies
kvt_csr         807          AHB-Lite slave and crossing
kvt_counters    746          Core registers and counters
kvt_table       976          Bank select and compare, in each tile
==============  ===========  ======================================================

The unit counts add up to 70,603 cells with the hierarchy kept, against
69,220 flat.

9.1 Tile ports
--------------

The ports of ``kvt_table`` are listed below. The floorplan and the top rely on
them.

===========  ====  ======  ====================================================
Port         Dir   Width   Function
===========  ====  ======  ====================================================
clk          in    1       Core clock
rst_n        in    1       Core reset, synchronous, active low
scan_en      in    1       Scan shift enable
scan_in      in    1       Tile scan chain input
scan_out     out   1       Tile scan chain output, tied to 0 in the RTL
lkp_valid    in    1       Lookup slot request
lkp_bucket   in    17      Bucket number, bank in bits 1:0, row in 9:2, tag in
                           16:10
lkp_fp       in    16      Fingerprint to compare
upd_valid    in    1       Update slot request
upd_write    in    1       1 writes upd_row, 0 reads the row
upd_sweep    in    1       With upd_write, writes row 9:2 of the bucket in all
                           four banks
upd_bucket   in    17      Bucket number of the update
upd_row      in    128     Row to write
res_valid    out   1       Result of a lookup or an update read
res_update   out   1       1 when the result answers an update read
res_hit      out   1       Row valid and its tag equal to the request's
res_match    out   2       For each slot, row hit and slot fingerprint equal to
                           a nonzero lkp_fp
res_row      out   128     Row of the selected bank
===========  ====  ======  ====================================================

9.2 Tile timing
---------------

All tile inputs and outputs are registered inside the tile. A request
presented in cycle c is captured at the end of c, drives the banks in c+1, is
compared and selected in c+2, and its result is on ``res_*`` in c+3. At most
one of ``lkp_valid`` and ``upd_valid`` is high in a cycle. The top guarantees
it and the tile checks it with an assertion. A write presented in cycle c is
read by requests presented from cycle c+1 on. While ``res_valid`` is low the
other ``res_*`` outputs carry no meaning, but they always come from registers.
The tile routes signals on M1 to M5 and carries its supply pins on M6, which
leaves M6 and M7 above it to the top.

10. Port Budgets
================

The port budgets are listed below. They are the specification's locked
figures. A budget is the external part of the path, counted from the mean
clock arrival at the port registers. Each input is driven by a
``BUFx4_ASAP7_75t_L`` and each output carries the load shown. The minimum
external delay is 0 ns, so all ports keep a hold check. The inside column is
what remains for the path between pin and port register, after the budget and
the setup uncertainty. The budgets of the 1.1 GHz grade are given in section
15.2.

======  ======================  =========  ========  ========  ======  =========
Mode    Ports                   Clock      Input     Output    Load    Inside
======  ======================  =========  ========  ========  ======  =========
func    cmd_*                   clk        0.40 ns   0.40 ns   2 fF    570 ps
func    bio_*, rsp_*, rfl_*     clk        0.50 ns   0.50 ns   8 fF    470 ps
func    ahb_*, with             ahb_hclk   1.25 ns   1.25 ns   4 fF    1,175 ps
        ahb_hresetn
func    rst_n, scan_en,         clk        0.50 ns   0.50 ns   4 fF    470 ps
        scan_in, scan_out
shift   All ports               Both       4.00 ns   4.00 ns   4 fF    5,700 ps
======  ======================  =========  ========  ========  ======  =========

11. Floorplan
=============

11.1 Outline
------------

The outline is a rectangle twice as wide as tall at a starting utilization of
52%, counting macros and standard cells over the core. The plan estimated
21,722 um2 of SRAM and 7,000 um2 of cells, a core of (21,722 + 7,000) / 0.52 =
55,235 um2, about 332 x 166 um. The outline is set from the frozen RTL, with
the areas listed below. Each tile counts with its four banks and with the
standard-cell area of its routed outline, filler included, because no top cell
can be placed there.

==========================================  =============
Content                                     Area (um2)
==========================================  =============
Top standard cells (57,552, synthesized)    9,090.4
Top SRAMs (9 macros)                        10,485.7
u_table0 (banks 5,617.9, cells 1,890.6)     7,508.5
u_table1                                    7,508.5
Total                                       34,593.1
==========================================  =============

The core is 34,593.1 / 0.52 = 66,525 um2. At 2:1, rounded up to whole rows of
0.27 um and sites of 0.054 um, it is 365.09 x 182.52 um (66,637 um2, 51.9%),
and the die equals the core. The south row needs 40 + 2 x (90.94 + 4) + 2 x
(43.44 + 4) + 20 = 344.8 um of width, which the outline holds. The outline is
frozen with the RTL.

11.2 Macros
-----------

All macros have their pins on a vertical edge, so macros are placed in
back-to-back pairs (MY, R0) whose pins face a shared 10 um channel that opens
towards the logic band. Macros keep a 2 um halo. The regions of the core are
listed below.

==============================  ==================================  ======================
Region                          Contents                            Orientation
==============================  ==================================  ======================
South row, from x = 40 um       u_table0, u_table1, then the four   Tiles R0, banks as two
                                value-cache banks                   (MY, R0) pairs
North row, west                 Two parked-key SRAMs, above the     One (MY, R0) pair
                                hasher
North row, centre               Two free-list SRAMs, next to the    One (MY, R0) pair
                                AHB pins
North row, east                 Value-cache tag SRAM, above the     MY, pins on a channel
                                egress
West column, x below 40 um      Ingress and hasher
East strip, last 20 um          Egress output buffers
Band between the rows           Command table, probe, stash,
                                displacement engine, egress queues
==============================  ==================================  ======================

A bank pair is 2 x 16.72 + 10 = 43.44 um wide and a tile of two pairs about 91
um. Starting at x = 40 um, the two tiles and two value-cache pairs end near x
= 310 um and leave the east strip free. In height, 166 um less the 84 um
banks, the 46.8 um north macros and their halos leaves about 27 um, which the
register band of the tiles above their banks and the logic band between the
rows share. Inside a tile the four banks form two pairs, the logic sits in the
channels and in a band above the banks, and the pins are on the north edge,
facing the probe. Station registers of the long buses are placed in the band
between the macro rows.

11.3 Pins
---------

The pins are placed by edge as listed below. Pins on the west and east edges
are on M4 and pins on the north edge on M5. The west and east pin order is
kept with the floorplan in one file for each neighbour, which pin placement
reads.

======  =======  ====================================================  =====
Edge    Length   Ports                                                 Pins
======  =======  ====================================================  =====
West    166 um   ``cmd_`` (290)                                        290
East    166 um   ``bio_`` (130), ``rsp_`` (290), ``rfl_`` (162)        582
North   332 um   ``ahb_`` (88, with ahb_hclk and ahb_hresetn), clk,    107
                 rst_n, scan_en, scan_in, scan_out
======  =======  ====================================================  =====

The east edge is the densest, with one pin every 0.29 um on average against
the 48 nm track pitch of M4.

11.4 Long buses
---------------

The buses longer than a third of the core width (about 110 um) are listed
below with the stage that carries them. Their bits are counted without valid
and status flags. The bus plan kept with the floorplan adds, for each, the
routed length, the station registers, the layers and the worst stage slack
from the routed database.

================  =====  =================  ===================  ======================
Bus               Bits   From               To                   Stage
================  =====  =================  ===================  ======================
Lookup            76     Hasher, west       Both tiles and the   S1 station, cycle 3
                                            value-cache address
Line tag          33     Value-cache tag,   Probe line check,    S2 station, cycle 7
                         east               centre band
Key and value     256    Hasher, west       Key entries and      Lane register in H1,
lane                                        store buffers of     key entries written
                                            the value cache,     in cycle 2
                                            east
Refill            160    ``rfl_`` pins,     Row-update path,     Refill port
                         east               centre band          register and queue,
                                                                 off the retrieve
                                                                 path
Block I/O writes  128    Row-update path,   Egress, east         Egress queue
                         centre band                             registers, off the
                                                                 retrieve path
================  =====  =================  ===================  ======================

11.5 Power grid and IR drop
---------------------------

Signals route on M1 to M7. The grid uses M1 and M2 rails, M5 and M6 straps,
and an M8 and M9 mesh that carries power only. Each rail is fed at points on
its M9 straps that stand for the chip's bumps over the block, one for each
rail every 50 um in each direction. The macros' M4 rails are joined from the
M5 straps, and each tile is joined at its M6 supply pins.

The static IR drop limit of 3% of the supply on each rail is shared out as
0.5% for the tile and 2.5% for the top at both grades, because the drops of
the two levels add. Up to release 1.2 the tile had 1.0% and the top 2.0%
(section 15.3). For the analysis the macros draw the estimated powers listed below. At
the top each tile draws the power of its sign-off run, 12 mW of macros and its
logic, through its M6 supply pins.

================  =======  ======  ====================  =======
Macro             Each     Count   Level                 Total
================  =======  ======  ====================  =======
fakeram_256x128   3 mW     8       kvt_table, 4 in each  24 mW
fakeram_256x128   3 mW     4       kvt                   12 mW
fakeram_256x64    2 mW     2       kvt                   4 mW
fakeram7_64x256   2 mW     2       kvt                   4 mW
fakeram7_256x32   1 mW     1       kvt                   1 mW
All macros                 17                            45 mW
================  =======  ======  ====================  =======

12. Sizes and Margins
=====================

The main sizes and margins are derived below. Cell counts and all timing
figures through an SRAM are estimates, because the macros have a typical view
only and carry the 10% derate.

==================  ==========================================  ======================
Item                Derivation                                  Figure
==================  ==========================================  ======================
Hit latency         9 stages from cycle 0, 1 more when the      9 or 10 of 12 cycles
                    lookup waits for a lookup slot, 2 held for
                    stations
Throughput          One lookup slot every two cycles at         500 M retrieves/s,
                    1.0 GHz and 1.1 GHz                         550 M at 1.1 GHz
Misses of one row   One refill a retrieve, 10 cycles of the     0.1 a cycle, 100 M/s
                    row-update path each                        (110 M), round trip
                                                                up to 120 cycles
Misses of both      Two refills a retrieve                      0.05 a cycle, 50 M/s
rows                                                            (55 M), round trip
                                                                up to 140 cycles
After an SRAM read  1000 ps less 30 ps uncertainty and 240 ps   730 ps, less wire
                    read (218 ps with the 10% derate)
SRAM input hold     50 ps hold and 10 ps uncertainty, against   Few hold buffers
                    the 40 ps clock lead and the
                    clock-to-output of the driving register
Stash               16 entries planned, 8, 16 or 32 accepted,   The sizing parameter
                    78 bits each
Parked keys         64 tags of 64 bytes                         Two 64x256 macros
Free lists          Two macros of 256 words, two extents a      1,024 extents, 256 a
                    word                                        class
Core                34,593 um2 / 0.52, at 2:1                   365.1 x 182.5 um
Cells               56,214 in the top and 976 in each tile      About 58,000
IR drop             3% on each rail, shared between the levels  Tile 0.5%, top 2.5%
SLVT share          LVT first, SLVT only for repair             At most 32% of cells
==================  ==========================================  ======================

The 730 ps after an SRAM read hold R1 in the tile, where the bank select, the
tag and fingerprint compare and the output register sit next to the banks. The
40 ps clock lead of the SRAMs adds about 40 ps to it. The tile's result then
has a full cycle to reach the merge in R2, which is why only the hit flags and
one row leave a tile.

The stash is the parameter that moves the size most. Each entry holds 78 bits
(b0, fingerprint, extent, length and an in-use bit) with its compare against
the lookup, so 16 entries hold 1,248 bits, 8 entries 624 and 32 entries 2,496.
The stash size sets how many failed inserts are absorbed before INDEX_FULL,
and it does not change the throughput.

The parked-key store holds a key of up to 64 bytes for each of the 64 command
tags, 64 x 64 bytes in two 64x256 macros with one 32-byte half each. A command
holds its tag from the time it leaves ingress until its response. Ingress
accepts up to two more beats while no tag is free, so up to 66 one-beat
commands can be accepted and unanswered. At one command every two cycles, 64
tags cover 128 cycles of that time.

A retrieve that misses is answered only after its replay, so a stream of
misses runs at the rate of the most used resource that all misses share. A
retrieve that misses one row takes two lookup slots, one BUCKET_READ and one
refill. One that misses both takes three lookup slots, two reads and two
refills, because a lookup reads one bucket (section 4.1). The resources per
retrieve are listed below in cycles.

=====================  ============  =============  ===============================
Resource               One row       Both rows      Limit
=====================  ============  =============  ===============================
Lookup slots           4             6              One slot every two cycles
Row-update path        10            20             One refill every 10 cycles
``bio_`` beats         2             3              One beat a cycle, with the
                                                    VALUE_READ of a found key
Hasher                 2 to 4        3 to 6         One key beat a cycle, a new
                                                    key and each replay
=====================  ============  =============  ===============================

A refill is a read-modify-write in the row-update path. It is accepted, reads
its row in an update slot, has the row four cycles later, writes it in the
next update slot and ends, and the next refill starts 10 cycles after the one
before. The row-update path therefore sets the rates, one retrieve every 10
cycles when one row misses and one every 20 cycles when both miss, which is
100 M and 50 M retrieves/s at 1.0 GHz and 110 M and 55 M at 1.1 GHz. Refills
take turns with the engine's row operations, so inserts at the same time
lower both rates.

The command table holds 16 outstanding bucket reads. Each is held from its
issue, two cycles after R2, until its refill has been written, which is the
round trip from ``bio_`` to ``rfl_`` plus about 20 cycles, and up to 10 cycles
more while the refill waits for the row-update path. Both streams issue one
read every 10 cycles, so 16 reads cover 160 cycles, or a round trip of about
140 cycles. A miss that finds no free read is looked up again as the miss
that it was (section 4.1), which costs a lookup slot and nothing else.

Near that round trip the reads of a one-row stream run out at times and its
rate dips, so the round trips are those measured on the streams of bench run
refill: 160 retrieves that miss both rows and 96 that miss one, offered back
to back, at seeds 1 to 4 with 8 and with 32 stash entries (run streams-2.3).
The one-row rate reaches 0.1 at every round trip up to 120 cycles, and the
both-rows rate reaches 0.05 up to 145 cycles. At 138 and 140 cycles the
one-row streams ran at 0.098 to 0.109, and at 160 cycles the lowest rates
were 0.090 and 0.047. With a longer round trip R the rate falls towards 16
reads every R + 20 cycles.

A retrieve holds its tag for about R + 40 cycles when one row misses and
2R + 60 when both miss, so at these rates the 64 tags cover 640 and 1,280
cycles and never bind before the reads. A slower drive lowers the rate
through the reads and then through ``cmd_ready``.

The free lists hold 2 x 256 x 64 bits, two 31-bit extents to a word, which is
1,024 extents or 256 in each size class. That is small against 524,288 keys,
so deletes can fill a list, and firmware pops extents when a list nears full.
A firmware push passes the synchronizers four times (request and acknowledge,
rising and falling), at least 2 x (2 core + 2 fabric cycles) = 14 ns, so
firmware adds at most about 70 million extents per second against up to 500
million commands per second. A long burst of stores can therefore empty a list
faster than firmware refills it, and those stores end with NO_EXTENT.

13. Verification
================

The self-checking testbench is written from this specification and the
Interface Specification, with a SystemVerilog reference model as its
scoreboard. Its run ``+test=workload`` sustains retrieve hits and prints
``FIGURE retrieve_rate R`` (retrieves per cycle over the measured window) and
``FIGURE hit_latency_cycles N`` (the longest hit of the run), which sign-off
holds to at least 0.5 and at most 12. The other runs cover displacement and
stash overflow, misses with refills out of order, deletes and lists, commands
on one key, backpressure, firmware access, each reset alone and both together,
the review cases and mixed random traffic. The models of section 4.9 run
outside CI.

13.1 Index and Case Sites
-------------------------

Every array index, part select and case statement of both levels has a
defined value for every value of its select. The RTL has no shift by a
variable amount and no cast to an enumerated type. Three index sites at the
top have an index wider than their range needs. They are listed below, each
with an immediate assertion in its unit that fails when an index outside the
range is used. No bench run at either level fires one.

==============================  =======  ======  ========  ====================================  ==========================
Site (unit and signal)          Range    Index   Out of    Reached in operation                  Defined value at 1.1
                                         width   range
==============================  =======  ======  ========  ====================================  ==========================
``kvt_vcache`` key entry        0 to 2   2 bits  3         No, by construction. The hasher       Entry 3 compares unequal,
read in S2 (``entry_high``,                                gives a retrieve a free entry 0 to    so the lookup takes the
``entry_low``, ``entry_len``                               2, and every register on the way to   uncached answer
by ``s2_entry_q``)                                         S2 is loaded only from it
``kvt_egress`` record beat      0 to 4   3 bits  5 to 7    No, by construction. A record         Zero beat
(``record_beat`` by                                        message carries exactly 5 data
``bio_beat_q`` - 1)                                        beats, and the beat counter
                                                           restarts after the last
``kvt_egress`` response queue   0 to 5   3 bits  6 and 7   No, by construction. Both pointers    Write dropped, as in 1.0
writes (``queue_valid_q``,                                 are reset to 0 and advance only
``queue_read_done_q``,                                     through ``next_slot``, which wraps
``queue_passed_q``,                                        from 5 to 0
``queue_fence_q``) by
``queue_write_q`` and
``queue_head_q``
==============================  =======  ======  ========  ====================================  ==========================

The other index sites are in range by the width of their index: the command
table's tag and read-table indexes, the allocator's class indexes, the
ingress skid, tag and class selects, the stash, place and refill-queue
indexes of the displacement engine and the confirm unit, the row-update
path's slot select, the value cache's free-line queue, the egress ``bio_``
queue and value beats, and the tile's bank select. The stash indexes stay in
range only while the stash size is a power of two (8, 16 or 32 entries).

Every case statement has a default arm. The selects that can reach it are
listed below with the value that it gives.

==================================  ====================================  ==============================
Case (unit and select)              Values reaching the default           Value given
==================================  ====================================  ==============================
``kvt_alloc`` firmware operation    Other and count                       Operation ends at once
``kvt_alloc`` count and prefetch    Neither or both of add and            Count held
                                    remove
``kvt_cmd_table`` R2 decision       Complete, engine, miss, codes 6, 7    State held
``kvt_counters`` register read      Unused offsets                        Read data 0
``kvt_csr`` fabric register read    Unused offsets                        Read data 0
``kvt_csr`` bus state               Idle, last error cycle, codes 6, 7    Idle, OKAY, transfer taken
``kvt_csr`` core state              Answer, code 3                        Idle once the request falls
``kvt_displace`` mode               Run                                   Held
``kvt_displace`` engine state       Codes 20 to 31                        ``ENGINE_IDLE``
``kvt_displace`` write wait,        States without an arm                 Values set ahead of the case,
requests and chain level                                                  or level held
``kvt_egress`` response form        Plain, code 3                         Slot data
``kvt_ingress`` replay state        Second beat                           Idle once the beat is taken
``kvt_ingress`` check word          Codes 4 to 7                          0
``kvt_ingress`` check state         Compare, code 3                       Idle
``kvt_row_update`` row change       None, codes 6, 7                      No write
``kvt_row_update`` state            Done, code 7                          ``UPDATE_IDLE``
``kvt_vcache`` keep state           None, all 8 codes have an arm         ``KEEP_IDLE``
==================================  ====================================  ==============================

The reference for the equivalence check reports no read past an end, no
undriven net and no full or parallel case at either level. At the top it
still reports x constants. They are the writer's own don't-care at the
default of a register's next-value select, where the register is loaded
under an enable that is low whenever no arm is selected, so they reach no
register and no output. An explicit hold in the RTL gives the same
constant.

14. Spare Cells
===============

Both levels carry clusters of spare cells in the filler space of their
routed layouts, so that a late fix can be made in metal and vias alone.
The clusters are added by the spare stage (``flow/spare_stage.sh``, ``make
spare-cells``) on the routed tile and the routed top. Every cell of those
layouts keeps its place, orientation and master, and no wire of theirs
changes.

14.1 Contents
-------------

Each cluster holds the 18 cells listed below, all of the low-leakage
(LVT) flavour. The mix covers the gates that a late fix most often takes: a
changed condition needs an AND, OR, NAND or NOR and an inverter, a changed
select a multiplexer (an AO22 with an inverter), a compare an XOR or XNOR, a
complex term an AOI or OAI, a long wire a buffer, and a new state bit a scan
flip-flop. Each cluster has its own tie cells, so a fix finds both
constants beside the gates it uses.

================  ==========  ===  ==================================
Class             Cell        Qty  Inputs held at
================  ==========  ===  ==================================
Inverter          INVx2       2    Tie low
Buffer            BUFx2       1    Tie low
NAND2             NAND2xp5    2    Tie high
NOR2              NOR2xp33    2    Tie low
AND2              AND2x2      1    Tie high
OR2               OR2x2       1    Tie low
AOI21             AOI21xp5    1    Tie low
OAI21             OAI21xp5    1    Tie low
XOR2              XOR2xp5     1    Tie low
XNOR2             XNOR2xp5    1    Tie low
Multiplexer       AO22x1      1    Tie low
Scan flip-flop    SDFHx1      2    CLK, D, SE and SI tie low
Tie high          TIEHIx1     1    Drives the cluster's high net
Tie low           TIELOx1     1    Drives the cluster's low net
================  ==========  ===  ==================================

The cells are named ``spare_K_CLASSn`` (cluster ``K``, two digits a level)
and the tie nets ``spare_K_high`` and ``spare_K_low``. Outputs are unloaded.
A spare flip-flop's clock is tied low, so it never toggles and holds no
clock tree load, and its data, scan enable and scan input are tied low. No
spare is in the RTL or on a scan chain. A fix that puts a spare flip-flop to
work connects its clock pin to a leaf net of the tree near it.

14.2 Amount and Coverage
------------------------

The amount follows from the distance that a fix's wires may run. Every
register and logic cell must lie within 35 um (Manhattan, cell centre to
the mean of a cluster's cells) of a cluster, so that a fix of a few gates
adds wire of the length of a local net. The clusters are planned at a reach
of 30 um, which leaves 5 um for the spread of a cluster's cells, and are
placed by a greedy cover of the logic cells followed by moving each cluster
to the middle of the cells nearest to it. On open rows this is a pitch of
about 50 um, but the clusters follow the logic and leave the SRAM and tile
areas out. Each cell of a cluster lies within 12 um of its site, a
flip-flop within 20 um, in filler space under which no signal wire or via of
M1 or M2 lies, so that the held wires leave its pins free.

=====================  ========  ======  ================  =============
Level                  Clusters  Spares  Share             Largest reach
=====================  ========  ======  ================  =============
``kvt_table`` (each)   5         90      4.6% of 1,956     31.8 um
``kvt``                43        774     0.98% of 79,158   34.2 um
=====================  ========  ======  ================  =============

The shares count placed cells without fill, taps and decaps, spares
included (run spare-2 for the tile, release-2.3 for the top). The tile's logic lies in two channels between its
bank pairs and a band along its north edge, so coverage needs five clusters
there, a larger share than the top's.

14.3 Area
---------

The spares take filler space only, so the outline and the utilization of
section 11.1 are nearly unchanged. Counted as that section counts it (top
standard cells without fill and taps, top SRAMs, and each tile's outline),
the top's utilization was 59.0% (39,321 of 66,637 um2) at release 1.1 and
59.1% (39,401 um2) with the spares of release 1.2. The top of release 2.0,
laid out again at the 1.1 GHz grade, has 59.2% (39,471 um2) with its
spares, the top of release 2.2 had 59.4% (39,608 um2), and the top of
release 2.3 has 59.3% (39,502 um2).

14.4 Metal-Only Fixes
---------------------

A fix is written as a gate patch (``eco/*.gates``) of spare classes and the
nets they join. ``flow/metal_eco.tcl`` takes for each gate the nearest free
spare of its class to the middle of the cells on the nets that it joins,
and refuses a gate that no spare within 35 um can serve. Only the
connections of the spares used and of the nets that the patch names change:
the spares' tie connections are removed, every other wire stays as it is,
and the nets that changed are routed again among the others held as special
wiring. No cell is placed, moved, resized or removed, so the base layers are
those of this release. The stage's make rules, its refused case and its two
rehearsals name nets of the release 2.0 top, so they stand in ``eco/eco.mk``
outside the build and run at the release 2.1 commit ``ef69c7e``. A fix to
this layout needs a refused case of its own nets first.

14.5 Sign-Off Entries
---------------------

A run of the logic and timing checks on the first spared layouts found no
check that sees the spares: the tied inputs and unloaded outputs, the tied
clocks of the spare flip-flops and their absence from the synthesized
netlist needed no entry in either configuration. Each configuration's frozen
table exempts ``spare*`` alone, with its reason, and compares the spared
layout with the one it starts from.


15. 1.1 GHz Grade
=================

Release 2.0 adds a grade in which the core and fabric clocks run 1.1 times
faster, with the same function, outline, macros and pins. One layout of each
level serves both grades and is judged by the sign-off of each. The configurations
``kvt_1100`` and ``kvt_table_1100`` judge the grade, and ``kvt`` and
``kvt_table`` judge 1.0 GHz.

15.1 Clocks
-----------

The clocks of the grade are listed below. Setup uncertainty stays 3% of each
period and hold uncertainty 10 ps.

======  ================  ==========  ==========  ==========  ======
Clock   Port              Period at   Period at   Setup at    Hold
                          1.0 GHz     1.1 GHz     1.1 GHz
======  ================  ==========  ==========  ==========  ======
Core    clk               1.000 ns    0.909 ns    27.3 ps     10 ps
Fabric  ahb_hclk          2.500 ns    2.2725 ns   68.2 ps     10 ps
Shift   clk and ahb_hclk  10.000 ns   10.000 ns   300 ps      10 ps
======  ================  ==========  ==========  ==========  ======

The fabric clock runs at 440 MHz, 2.5 core periods as at 1.0 GHz, because the
testbench runs the fabric at that ratio. Scan shift stays at 100 MHz. Each
path between the clocks is bounded to one core period, 909 ps. The minimum
reset lengths of section 7.4 hold in cycles, since both periods shrink by the
same factor, and are 8 core cycles (7.27 ns) and 4 fabric cycles (9.09 ns).
A firmware push takes at least 2 x (2 core + 2 fabric cycles) = 12.7 ns, so
firmware adds at most about 78 million extents per second.
Logic after an SRAM read has 909 ps less 27 ps of uncertainty and 240 ps of
read, about 640 ps less wire, against 730 ps at 1.0 GHz.

15.2 Port Budgets
-----------------

The neighbours on every edge belong to the same grade, so their side of each
port path shrinks with the period as the block's does. Every port therefore
keeps its share of the period. The budgets of the grade are listed below in
the form of section 10, where the inside column is what remains after the
budget and the setup uncertainty.

======  ======================  =========  ============  ============  =========
Mode    Ports                   Clock      Budget at     Budget at     Inside at
                                           1.0 GHz       1.1 GHz       1.1 GHz
======  ======================  =========  ============  ============  =========
func    cmd_*                   clk        400 ps        364 ps        518 ps
func    bio_*, rsp_*, rfl_*     clk        500 ps        455 ps        427 ps
func    ahb_*, with             ahb_hclk   1.250 ns      1.137 ns      1,067 ps
        ahb_hresetn
func    rst_n, scan_en,         clk        500 ps        455 ps        427 ps
        scan_in, scan_out
shift   All ports               Both       4.00 ns       4.00 ns       5,700 ps
======  ======================  =========  ============  ============  =========

Inputs and outputs have the same budget, and the drivers and loads are those
of section 10. Scan chain 7 on ``ahb_hclk`` has the 455 ps of the other scan
ports. A path between registers has about 88 ps less at the grade, and a
path from an east port 43 ps less.

15.3 IR Drop
------------

The static IR drop limit of 3% of the supply on each rail is shared as 2.5%
at the top and 0.5% in the tile, at both grades. In release 1.2 the tile used
less than a quarter of its 1.0% while the top came close to its 2.0%, and the
top of release 2.0 carries more registers. The new split replaces
the one that sections 11.5 and 12 gave up to release 1.2, and both sections
now give it. The macros draw the powers of section 11.5 at both grades.

15.4 East Edge
--------------

In release 1.2 the worst paths of the top at 1.0 GHz started at ``rsp_ready``, ``bio_ready``
and ``rfl_valid``. These inputs arrive at the end of their budget, half a
period into the cycle, and drove the load enables of the response, block I/O
and refill registers. Each of them now drives a few registers only. The
changes are listed below with the registers that each input reaches in the
synthesized netlist.

===============  ==========  ===================================================
Port             Registers   Change
                 reached,
                 1.2 to 2.0
===============  ==========  ===================================================
``rsp_ready``    388 to 7    Responses leave through a two-entry output buffer
                             read by a multiplexer. A response loads into a free
                             entry by a registered count, so ``rsp_ready``
                             moves only the count, the read pointer, the valid
                             and the registers of the accepted message
``bio_ready``    144 to 9    Block I/O messages leave through a two-entry
                             output buffer in the same way, in place of the
                             output register. The engine and the command path
                             are let in one queue entry earlier (section 4.7)
``rfl_valid``    320 to 2    Each beat is taken into a port register that loads
                             on ``rfl_ready`` alone and is pushed into the
                             refill queue from it. ``rfl_valid`` drives only the
                             register's valid and ``rfl_ready``
===============  ==========  ===================================================

The port handshakes of the Interface Specification hold, and valid and data
stay stable while a port is stalled. ``rfl_ready`` is still a register and counts the port
register with the queue, so it never depends on ``rfl_valid``. With the queue
empty the port register acts as its head, and a refill is applied in the
cycle after it is taken, as before. The block now takes up to three ``rfl_``
beats ahead of a stalled drain, two in the queue and one in the port
register, where it took two.

The second beat of a cached value waits in the egress until an entry of the
response buffer is free, so cached hits still leave one every two cycles. The
bound on the block I/O queue of section 4.7 holds, since the output buffer
takes the place of a queue entry.

15.5 Units
----------

The internal paths with little slack at the grade were changed at their
cause, by register copies and by shorter logic. The changes are listed below. None
changes a cycle count of the bench.

==================  ============================================================
Unit                Change
==================  ============================================================
kvt_round_robin     Finds the lowest request by halves, a tree of six levels in
                    place of a chain of 64, in the command table's engine and
                    replay picks
kvt_cmd_table       Reads the replay's op and key length from the descriptor
                    banks behind the replay tag register instead of loading
                    them through the pick
kvt_probe           Starts the displacement engine from a register of its own
                    beside the decision's action, so the engine reads one flop
                    rather than decoding the widely loaded action
kvt_alloc           Registers each class's emptiness beside its count, so the
                    ingress reads a flop instead of a nine-bit compare
kvt_ingress         Gives the key decision its own copies of the read pointer
                    and of the tag's valid flag, so it does not wait behind the
                    other loads of the originals
==================  ============================================================

The hasher is unchanged. Its state registers stay limited by the 256-bit data
select and the CRC trees behind it, and the ingress copies above bring the
select's decision earlier.

15.6 Latency and Throughput
---------------------------

The pipeline of section 3 is unchanged in cycles. The output buffers take the
place of the output registers in E2 rather than adding a stage, and the two
spare cycles of the bound stay reserved for bus stations. A stage is added to
the hit path only where the grade's bus plan shows that no station needs the
cycle. The figures of both grades are listed below.

=====================  =================  ===============  ===============
Item                   Cycles             At 1.0 GHz       At 1.1 GHz
=====================  =================  ===============  ===============
Hit latency, longest   10                 10.0 ns          9.09 ns
Hit latency bound      12                 12.0 ns          10.9 ns
Throughput             0.5 retrieves a    500 M            550 M
                       cycle              retrieves/s      retrieves/s
Misses of one row      0.1 retrieves a    100 M            110 M
                       cycle              retrieves/s      retrieves/s
Misses of both rows    0.05 retrieves a   50 M             55 M
                       cycle              retrieves/s      retrieves/s
Round trip, misses of  Up to 120          120 ns           109 ns
one row
Round trip, misses of  Up to 140          140 ns           127 ns
both rows
=====================  =================  ===============  ===============

15.7 Tile
---------

The tile keeps its layout. Its port budgets are derived again from the top at
0.909 ns, and it signs off at the grade with +94.5 ps of setup slack.
