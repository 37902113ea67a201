.. ============================================================================
.. interface.rst : ports, formats and registers of kvt
.. ============================================================================

==========================================
Poblano-KVT Interface Specification
==========================================

1. Overview
===========

The block ``kvt`` translates key-value commands from the network-side parser
into block I/O commands for the SSD host-queue block. Commands enter on the
west edge (``cmd_``), block I/O commands and responses leave on the east edge
(``bio_``, ``rsp_``), bucket refills enter on the east edge (``rfl_``), and
firmware reaches the control registers over AHB-Lite on the north edge
(``ahb_``). All core ports are synchronous to ``clk``. The AHB-Lite ports are
synchronous to ``ahb_hclk``, which is asynchronous to ``clk``.

The block comes in two grades, which differ only in their clock periods. At
1.0 GHz ``clk`` has a period of 1.000 ns and ``ahb_hclk`` 2.500 ns (400 MHz).
At 1.1 GHz they are 0.909 ns and 2.2725 ns (440 MHz). Scan shift runs both
clocks at 100 MHz in either grade. Everything this specification gives in
cycles holds at both grades.

Every streaming port uses a valid/ready handshake. A beat transfers in a cycle
in which both valid and ready are high at the rising edge of ``clk``. Once
valid is asserted it stays asserted, with its data stable, until the beat
transfers. A ready that is an input of the block (``bio_ready``, ``rsp_ready``)
may depend on valid in the same cycle. The block's own ``cmd_ready`` and
``rfl_ready`` never depend on ``cmd_valid`` or ``rfl_valid`` in the same cycle.

2. Ports
========

The ports of ``kvt`` are listed below by edge.

=================  ====  =====  =========  ==============================================
Port               Dir   Width  Clock      Function
=================  ====  =====  =========  ==============================================
clk                in    1      own        Core clock, 1.0 GHz or 1.1 GHz by grade
rst_n              in    1      clk        Core reset, synchronous, active low
ahb_hclk           in    1      own        Fabric clock, 400 MHz or 440 MHz by grade
ahb_hresetn        in    1      ahb_hclk   Fabric reset, synchronous, active low
scan_en            in    1      any        Scan shift enable
scan_in            in    8      any        Scan chain inputs (chain 7 on ahb_hclk)
scan_out           out   8      any        Scan chain outputs
cmd_valid          in    1      clk        Command beat valid
cmd_ready          out   1      clk        Command beat accepted
cmd_header         in    32     clk        Command header, sampled on the first beat
cmd_data           in    256    clk        Key, value or list beat
bio_valid          out   1      clk        Block I/O beat valid
bio_ready          in    1      clk        Block I/O beat accepted
bio_data           out   128    clk        Block I/O command or data beat
rsp_valid          out   1      clk        Response beat valid
rsp_ready          in    1      clk        Response beat accepted
rsp_header         out   32     clk        Response header, on every beat
rsp_data           out   256    clk        Response data
rfl_valid          in    1      clk        Bucket refill valid
rfl_ready          out   1      clk        Bucket refill accepted
rfl_tag            in    32     clk        Command tag, space and bucket of the read
rfl_data           in    128    clk        Bucket row read from the drive
ahb_hsel           in    1      ahb_hclk   Slave select
ahb_haddr          in    12     ahb_hclk   Byte address within the register window
ahb_htrans         in    2      ahb_hclk   Transfer type
ahb_hwrite         in    1      ahb_hclk   Write transfer
ahb_hsize          in    3      ahb_hclk   Transfer size, only 32-bit accesses are supported
ahb_hwdata         in    32     ahb_hclk   Write data
ahb_hready         in    1      ahb_hclk   Previous transfer complete on the bus
ahb_hrdata         out   32     ahb_hclk   Read data
ahb_hreadyout      out   1      ahb_hclk   Transfer done
ahb_hresp          out   1      ahb_hclk   Transfer response, 1 for ERROR
=================  ====  =====  =========  ==============================================

3. Commands
===========

3.1 Command header
------------------

A command is one to four beats on ``cmd_``. The header is sampled on the first
beat and is ignored on the others. Its fields are listed below.

=========  ==========  =======================================================
Bits       Field       Meaning
=========  ==========  =======================================================
31:30      op          0 store, 1 retrieve, 2 delete, 3 list
29:24      key_len     Key length in bytes minus one (1 to 64 bytes)
23:11      value_len   Value length in bytes of a store, 1 to 8191
10:0       host_id     Returned unchanged in the response header
=========  ==========  =======================================================

3.2 Command beats
-----------------

The beats of each command are listed below. Byte i of a key or value beat is
carried on bits 8i+7 to 8i. Key bytes past the key length must be zero, since
they enter the hash.

=========  ========================================================================
Op         Beats
=========  ========================================================================
store      Key beats (1 if key_len < 32, else 2), then value beats when value_len
           is 64 or less (1 if value_len is 32 or less, else 2)
retrieve   Key beats
delete     Key beats
list       One beat, bucket number in bits 16:0, other bits ignored
=========  ========================================================================

A store whose value is longer than 64 bytes carries no value beats, because its
payload bypasses the block and reaches the drive through the host-queue block, and the block issues no VALUE_WRITE for it.

3.3 Hash and placement
----------------------

Two CRC-32 values are computed over the key beats, zero-padded to whole beats:
CRC A with the reflected polynomial 0xEDB88320 and CRC B with the reflected
polynomial 0x82F63B78. Bits enter in the order bit 0 to bit 255 of the first
beat, then of the second beat. Both registers start at 0xFFFFFFFF XOR key_len,
where key_len is the 6-bit header field (key length minus one), and have no
final XOR. Each bit updates a register as
``crc = (crc >> 1) ^ (((crc ^ bit) & 1) ? poly : 0)``.

The fields derived from them are listed below.

==================  ===========================================================
Field               Derivation
==================  ===========================================================
b0 (17 bits)        CRC A bits 16:0
fingerprint (16)    CRC B bits 15:0, replaced by 1 when it is 0
b1 (17 bits)        b0 XOR ({1'b0, fingerprint} XOR {fingerprint, 1'b0})
value index (7)     CRC A bits 31:25
bank (2)            bits 1:0 of the bucket number
row (8)             bits 9:2 of the bucket number
row tag (7)         bits 16:10 of the bucket number
==================  ===========================================================

Table 0 holds bucket b0 and table 1 holds bucket b1 of every key. The partner
of a slot held in bucket b of table t is bucket ``b XOR h(fingerprint)`` in the
other table, where h is the XOR term above, so an entry can be moved without its
key. The size class c of a store is chosen from its extent size, which is the
key record (80 bytes, section 3.5) plus the value length L: c is 0 for
L + 80 up to 512 bytes, 1 up to 1024, 2 up to 2048 and 3 above.

3.4 Row and slot format
-----------------------

A bucket row is 128 bits, laid out as below. A slot whose fingerprint is 0 is
empty.

=========  ==========  ========================================================
Bits       Field       Meaning
=========  ==========  ========================================================
127        valid       Row holds a bucket (cache only, 0 on the drive)
126:120    tag         Bucket number bits 16:10 (cache only)
119:60     slot 1      Second slot
59:0       slot 0      First slot
=========  ==========  ========================================================

=========  ==========  ========================================================
Slot bits  Field       Meaning
=========  ==========  ========================================================
59:44      fp          Fingerprint, 0 for an empty slot
43:13      extent      Extent start block
12:0       length      Value length in bytes
=========  ==========  ========================================================

A stash entry is kept on the drive as one page of the stash space, with the
entry's b0 in bits 76:60, its slot in bits 59:0 and bit 127 set while the entry
is in use. The stash has 8 entries, set by the parameter STASH_ENTRIES (8, 16
or 32 accepted), so the drive keeps 8 stash pages.

3.5 Extent layout and key record
--------------------------------

Every extent begins with a key record of 80 bytes, five 16-byte beats, that
names the key whose index entry holds the extent. The value follows at byte
offset 80 of the extent. The record is laid out as below.

=========  ==========  ========================================================
Beat       Bits        Contents
=========  ==========  ========================================================
0          5:0         key_len, as in the command header (key length minus one)
0          127:6       0
1 to 4     127:0       Key bytes 16(k-1) to 16(k-1)+15 in beat k, byte i of a
                       beat on bits 8i+7 to 8i, 0 past the key length
=========  ==========  ========================================================

Each store that ends OK has written the record of its new extent with a
RECORD_WRITE, so a record is rewritten whenever an extent is given to a new
store. The host-queue block places a bypassed payload at offset 80, and a
VALUE_WRITE's data beats also start there.

4. Command outcomes
===================

4.1 Normal operation
--------------------

Each accepted command ends with exactly one response (section 6). The outcome
of each command is listed below.

=========  =================================================================================
Op         Outcome
=========  =================================================================================
store      Takes an extent of its size class at ingress. If the key is found (section 4.2),
           that entry's extent and length are replaced and the old extent is returned to its
           free list. Otherwise the entry is inserted in the first free slot of b0, then of
           b1 (slot 0 first), else
           through at most eight cuckoo moves, else into the stash. Every changed row is
           written to the drive, the key record with a RECORD_WRITE, and a value of 64
           bytes or less with a VALUE_WRITE. Status OK with the new extent. INDEX_FULL when
           no place is found, with no row changed and the extent returned. NO_EXTENT when
           the class list is empty. BAD_LENGTH when value_len is 0.
retrieve   Status OK with the entry's extent and length when found. A value of 64 bytes or
           less whose value-cache line holds the key and the extent is returned in two
           response beats. Otherwise a VALUE_READ is issued on ``bio_`` before the
           response, which is marked unconfirmed when the block has not compared the key
           (section 4.2). NOT_FOUND otherwise.
delete     Clears the entry and its copies, writes the rows to the drive, invalidates the
           value-cache line if its tag holds the extent, and returns the extent to its free
           list. Status OK with the freed extent, or NOT_FOUND.
list       Status OK with the rows of bucket n of table 0 (bits 127:0) and table 1 (bits
           255:128), read through the bucket cache. Bits 127:120 of each row are 0, as on
           the drive.
=========  =================================================================================

A store that inserts and finds both b0 and b1 full follows one path of cuckoo
moves, which starts at b0 in table 0. At move i (1 to 8) the victim is slot
(i - 1) mod 2 of the path's current bucket, or the other slot when the
victim's alternate bucket lies on a row that the insert already holds. The
insert holds the rows of b0 in table 0, of b1 in table 1 and of every bucket
on its path, a row being the bank and row bits 9:0 of a bucket in one table.
The path ends at the first alternate bucket with a free slot, and the moved
entry takes that bucket's first free slot, slot 0 first. When both
victims' alternates lie on held rows, or eight moves find no free slot, the
entry goes to the stash, and with the stash full the store ends INDEX_FULL.
The stash is therefore used only when this path holds no free slot within
eight moves.

A store takes its extent, or ends NO_EXTENT, as it leaves ingress. Ingress
passes commands on in their order of arrival, and the value cache holds one
store at a time, so a store that takes an extent leaves ingress only once the
store before it that took one has handed its RECORD_WRITE and VALUE_WRITE to
``bio_`` and written its value-cache line. That is at most 8 cycles after
the later of its own last beat and the acceptance of the earlier store's last
such beat on ``bio_``, unless the line write waits behind a cached response
of the same line that is held on ``rsp_``, which can last as long as
``rsp_ready`` stays low. The class
list is read when the store leaves, and NO_EXTENT is given when it is empty
then.

A command takes one of the 64 command tags as it leaves ingress, and ingress
accepts up to two more beats while no tag is free. Up to 66 one-beat commands
can therefore be accepted on ``cmd_`` and not yet answered.

An entry matches a key when it holds the key's fingerprint and is in bucket
b0 of table 0, in bucket b1 of table 1, or in the stash with the key's b0. A
key is found when a matching entry's key record holds the key (section 4.2).

A bucket that is not in the bucket cache is read from the drive with a
BUCKET_READ and the command waits for its refill. A second command that needs
the same bucket waits for the same refill. Commands on one key (same b0 and
fingerprint) take effect in their order of arrival, so each sees the effect of
every earlier store and delete of the key and of none that came after it. Two
retrieves of one key with no store or delete between them may complete in
either order. Commands on different keys may complete in any order, and each
response carries the host_id of its command.

4.2 Key check
-------------

Two keys can share b0 and the fingerprint, and each is then an entry of its
own. A fingerprint match is therefore confirmed against the key before a
command acts on it. Matching entries are counted once per fingerprint and
extent, so the two copies that a core reset can leave during a cuckoo move
(Poblano-KVT Block Specification, section 4.4) are one match.

A match is confirmed in one of two ways. The value-cache line at the key's
value index holds the key and value of the store that wrote it, tagged with
its extent. When the line's tag holds the match's extent, the line's key
decides, for a retrieve only. Otherwise the block reads the extent's key
record with a RECORD_READ and compares the key length and all 64 key bytes
with the command's key. A command reads the record of one extent at most once.

The outcome of each op is listed below.

=========  =================================================================================
Op         Key check and outcome
=========  =================================================================================
store      Reads the record of every match. It replaces the entry whose record holds its
           key, and inserts a new entry only when none does, so no key is stored twice.
           A store without a match reads no record.
delete     Reads the record of every match, and clears the entry whose record holds its key
           together with its copies, or ends NOT_FOUND. A delete without a match reads no
           record and ends NOT_FOUND.
retrieve   With a match whose extent the line's tag holds and whose key the line holds, the
           cached value is returned, confirmed. Otherwise, with exactly one match left that
           the line did not rule out, a VALUE_READ is issued at once and the response is
           marked unconfirmed. With two or more such matches, their records are read and
           a VALUE_READ is issued only for the match whose record holds the key, with the
           response marked confirmed, or the retrieve ends NOT_FOUND. A match ruled out by
           the line and no other match ends NOT_FOUND without a read.
=========  =================================================================================

The network side compares the key record at the head of an unconfirmed
retrieve's extent with the request's key, and reports the key as not found on
a mismatch. A retrieve hit that needs no record read keeps the 12-cycle bound.
A record read makes the command wait for the drive, so the bound does not hold
for it.

A store or delete acts on the confirmed entry by its fingerprint and extent.
When a cuckoo move or a refill has changed the slot since the lookup, the
command looks itself up again and acts on the entry that holds the confirmed
extent, without a second record read. A command that waits for a record
counts as unfinished for the ordering rules on its key (section 4.3), so
commands on two keys that share b0 and the fingerprint are ordered as
commands on one key.

The outcomes for two keys K and J with one b0 and fingerprint are listed below,
with J stored first.

===============================  ==============================================================
Command on K                     Outcome
===============================  ==============================================================
Store, K not stored              J's record read, K inserted as a second entry
Store, K stored                  Both records read, K's entry replaced, J's kept
Retrieve, K not stored           NOT_FOUND if J's line rules J out, else an unconfirmed
                                 VALUE_READ of J's extent that the network side refuses
Retrieve, K stored               K's cached value, or both records read and K's extent read
Delete, K not stored             J's record read, NOT_FOUND, J kept
Delete, K stored                 Both records read, K's entry cleared, J kept
===============================  ==============================================================

4.3 Ordering rules
------------------

The outcome where requests meet on one resource is given below.

=============================  ================================================================
Requests                       Outcome
=============================  ================================================================
Same key, any ops              A store or delete waits for every earlier command on the key,
                               and a retrieve for earlier stores and deletes. Two retrieves
                               with no store or delete between them complete in either order
Same bucket row, two keys      Row changes are applied one at a time in the update slot, in the
                               order they reach it. The order between keys is free
Lookup and row update          A lookup returns the row as changed by every update that has
                               read it before the lookup's bank read
Refill for a replaced row      A refill is written only to a row that no insert holds. A refill
                               for a held row is accepted and dropped, and its commands issue a
                               new BUCKET_READ after the insert ends. The order of refills for
                               different buckets is free
Refill and a row change        A store or delete whose row a refill replaces after its lookup is
                               looked up again and reads its bucket anew. The order between the
                               refill and the change is free
Stash                          Every lookup searches the stash. An insert into the stash and a
                               lookup of the same key are ordered as commands on one key
Two keys, same b0 and          Ordered as commands on one key. Each store or delete acts only on
fingerprint                    the entry whose record holds its key
Record read and a cuckoo move  The move may come first. The command then acts on the entry
                               that holds the confirmed extent, wherever the move put it
Record reads of one command    Replies may arrive in any order and between bucket refills. Each
                               reply names the match it confirms
Record read and extent reuse   An extent is reused only after the freeing command's response
                               is accepted on ``rsp_``, and the host-queue block completes
                               accesses to one extent in
                               ``bio_`` order, so a record read returns the record of the entry
                               that was looked up, and a VALUE_READ ahead of a reused extent's
                               RECORD_WRITE returns the old record and value
Reply and core reset           A refill or record reply to a read sent before a core reset is
                               accepted and dropped whenever it arrives, during the sweep or
                               after it. A read accepted before the previous core reset is
                               never answered
Refill and waiting commands    A refill releases only the commands parked on its own read, which
                               has its command tag, space and bucket
Extent freed and reused        A freed extent can be given to a later store only after the
                               freeing delete's or store's response is accepted on ``rsp_``.
                               The host-queue block must write a bypassed payload before it
                               serves any access to the extent accepted on ``bio_`` after the
                               store's response
Extent freed to a full list    The return waits until the list has space, and the extent is
                               never dropped
Pushes and takes on one list   Each push appends its extent once, and each extent is given to
                               one store or one FREE_POP. The order between firmware and
                               commands is free
AHB access, core in reset      ERROR response, no effect
AHB access, core sweeping      ERROR response, no effect
=============================  ================================================================

5. Block I/O port
=================

A block I/O message is a command beat, followed by data beats as its kind
requires. The command beat's fields are listed below.

=========  ===========  =====================================================
Bits       Field        Meaning
=========  ===========  =====================================================
127:124    kind         1 BUCKET_READ, 2 BUCKET_WRITE, 3 VALUE_READ,
                        4 VALUE_WRITE, 5 RECORD_WRITE, 6 RECORD_READ
123:118    cmd_tag      Command tag (0 to 63) of the command that caused it
117:116    space        0 table 0, 1 table 1, 2 stash (bucket kinds and
                        RECORD_READ)
115:99     bucket       Bucket number or stash entry (bucket kinds)
103:99     entry        Slot (0 or 1) of a table space, or stash entry
                        (RECORD_READ)
98:96      beats        Data beats that follow (0 to 5)
95         epoch        Reset epoch (BUCKET_READ and RECORD_READ)
43:13      extent       Extent start block (value and record kinds)
12:0       length       Value length in bytes (value kinds and RECORD_WRITE)
=========  ===========  =====================================================

Unused bits are 0. A BUCKET_WRITE is followed by one data beat holding the row.
A VALUE_WRITE of a value of 64 bytes or less is followed by ``(length + 15) / 16``
data beats holding value bytes 16k to 16k+15 in beat k, which the host-queue
block writes from byte 80 of the extent on. A RECORD_WRITE is followed by the
five beats of the key record (section 3.5), written from byte 0 of the extent.
A VALUE_READ reads the record and the value of the extent for the network
side. A RECORD_READ has no data beats and asks for the extent's key record on
``rfl_``. The host-queue block must complete accesses to one bucket or extent
in the order in which their commands were accepted on ``bio_``.

The messages of each op are listed below, with their beats on ``bio_``. A
store sends its RECORD_WRITE and, for a cached value, its VALUE_WRITE once
its outcome is known, ahead of its first BUCKET_WRITE, so a core reset
between them leaves no entry whose record names another key. A store that
ends INDEX_FULL may also have written the record of its extent, which is then
free.

=========================  =======================================================  ==========
Command                    Messages                                                 Beats
=========================  =======================================================  ==========
Store, value over 64 B     RECORD_WRITE, a RECORD_READ per match, a BUCKET_WRITE    6 + 1 per
                           per changed row                                          match + 2
                                                                                    per row
Store, value up to 64 B    As above, and a VALUE_WRITE of 1 + (L + 15) / 16 beats   up to 5
                                                                                    more
Retrieve, uncached hit     VALUE_READ, and a RECORD_READ per match when two or      1 + 1 per
                           more match                                               match
Delete                     A RECORD_READ per match, a BUCKET_WRITE per changed row  1 per
                                                                                    match + 2
                                                                                    per row
Any op, bucket miss        A BUCKET_READ per bucket not cached, and another after   1 each
                           a refill that a locked or guarded row dropped
=========================  =======================================================  ==========

A message cut by ``rst_n`` is dropped whole on both sides, and a message whose
last beat was accepted before the reset is completed.

From release 2.0 the block drives ``bio_`` from a two-entry output buffer.
What is seen on ``bio_`` does not change. The handshake, the order of the
messages and their latency are those of release 1.2.

A refill answers one BUCKET_READ. Its tag fields are listed below, and
``rfl_data`` carries the row as last written to the drive (all zeros for a
bucket never written).

=========  ===========  =====================================================
Bits       Field        Meaning
=========  ===========  =====================================================
27         epoch        As in the read
24:19      cmd_tag      Command tag of the read
18:17      space        As in the read
16:0       bucket       As in the read
=========  ===========  =====================================================

Other bits of ``rfl_tag`` are ignored. Refills may arrive in any order.

A record reply answers one RECORD_READ with the five beats of the extent's
key record, in beat order and with no other ``rfl_`` beat between them.
``rfl_valid`` may fall between the beats. Its tag fields are listed below.

=========  ===========  =====================================================
Bits       Field        Meaning
=========  ===========  =====================================================
31         record       1 for a record reply, 0 for a refill
30:28      beat         Record beat carried in ``rfl_data`` (0 to 4)
27         epoch        As in the read
24:19      cmd_tag      As in the read
18:17      space        As in the read
4:0        entry        As in the read
=========  ===========  =====================================================

Record replies and refills may arrive in any order, and so may the replies to
one command's reads. The epoch of every BUCKET_READ and RECORD_READ sent
between two core resets is the same, and it differs from the epoch of the
reads sent before the last core reset. A refill or reply whose epoch differs
from the current one is accepted and dropped. The epoch has one bit, so the
host-queue block answers a BUCKET_READ or RECORD_READ before the second core
reset after the read was accepted, or never. A command's response is sent
only after the replies to all of its record reads have been accepted, so a
late reply never meets a later command with the same tag.

``rfl_ready`` is a register of the block and never depends on ``rfl_valid``.
The block holds up to three ``rfl_`` beats that it has not yet applied, two in
its refill queue and one in a port register, where release 1.2 held two, and
``rfl_ready`` is low while three are held. A refill taken while no other beat
waits is applied in the cycle after it is taken, as before. Nothing else seen
on ``rfl_`` changes.

6. Responses
============

A response is one beat, or two for a retrieve that returns a cached value. Its
header is repeated on every beat, with the fields below.

=========  ===========  =====================================================
Bits       Field        Meaning
=========  ===========  =====================================================
31:30      op           The command's op
29:27      status       0 OK, 1 NOT_FOUND, 2 INDEX_FULL, 3 NO_EXTENT,
                        4 BAD_LENGTH
26         last         Last beat of the response
25:20      cmd_tag      Command tag
19         unconfirmed  1 in an OK retrieve response whose VALUE_READ was
                        issued without a key check
18:11      reserved     0
10:0       host_id      From the command header
=========  ===========  =====================================================

In a one-beat response with status OK ``rsp_data`` bits 43:0 hold the extent
and length, as in a slot, and the other bits are 0, except in a list response.
A response with any other status carries ``rsp_data`` of 0. A two-beat response
holds value bytes 0 to 31 in the first beat and 32 to 63 in the second, as they
were received with the store. For a value of 32 bytes or less the second beat is 0.

A store's or delete's response is sent only after all of its BUCKET_WRITE and
VALUE_WRITE messages have been accepted on ``bio_``.

From release 2.0 the block drives ``rsp_`` from a two-entry output buffer.
What is seen on ``rsp_`` does not change. The handshake, the order of the
responses and their latency are those of release 1.2.

7. Registers
============

The registers are 32 bits wide and are listed below. Registers marked core are
in the core domain, and an access to them while the core is in reset or in its
reset sweep ends with an ERROR response. Outside the first cycles after a
fabric reset (section 8), it ends within seven wait states, however long the
reset lasts.

=========  ==============  ====  ======  ============================================
Offset     Name            Acc.  Domain  Function
=========  ==============  ====  ======  ============================================
0x000      ID              RO    fabric  0x4B565401
0x004      SCRATCH         RW    fabric  Free for firmware, reset to 0
0x008      STATUS          RO    fabric  Bit 0 core ready (out of reset and sweep),
                                         bit 1 crossing busy. Reads 0 during a core
                                         reset and its sweep
0x010      FREE_PUSH0-3    WO    core    Appends bits 30:0 as an extent to list c (offset
                                         0x010 + 4c). ERROR when the list is full
0x020      FREE_POP0-3     RO    core    Removes the head of list c and returns it in bits
                                         30:0, with bit 31 set when one was removed
0x030      FREE_COUNT0-3   RO    core    Entries in list c (0 to 256)
0x040      CMD_COUNT       RO    core    Commands that left ingress since core
                                         reset, up to two behind those accepted
                                         on ``cmd_``
0x044      HIT_COUNT       RO    core    Retrieves answered OK, unconfirmed ones
                                         included
0x048      MISS_COUNT      RO    core    BUCKET_READs issued, stash reads included
0x04C      FULL_COUNT      RO    core    INDEX_FULL responses
0x050      STASH_COUNT     RO    core    Stash entries in use
=========  ==============  ====  ======  ============================================

Each free list is first in, first out. Stores and FREE_POP take extents from
its head in the order in which FREE_PUSH and the returns of freed extents
appended them.

Other offsets read 0 and ignore writes with an OKAY response. Outside the
reset and the sweep, writes to a read-only register are ignored and reads of
FREE_PUSH return 0, both with an OKAY response. Accesses other than 32 bits
wide end with an ERROR response.

8. Resets
=========

Both resets are synchronous and active low. ``rst_n`` must be held low for at
least 8 cycles of ``clk`` and ``ahb_hresetn`` for at least 4 cycles of
``ahb_hclk``, with both clocks running. The two resets may be asserted alone,
together or overlapping, in any order.

``rst_n`` is shared with the parser and the host-queue block. The block
registers ``rst_n`` before it acts on it, so its core reset starts one cycle
after the first edge of ``clk`` at which ``rst_n`` is low and ends one cycle
after the first edge at which it is high again. No beat transfers at an edge
at which ``rst_n`` is low. In the cycle after the first such edge (the added
cycle) the ports still run as in normal operation and may show valid or ready
high, and a beat offered there is dropped by both sides: the block drops an
inbound beat with its reset, and the neighbours do not count an outbound beat.
From the second edge at which ``rst_n`` is low until the reset ends
``cmd_ready``, ``rfl_ready``, ``bio_valid`` and ``rsp_valid`` are low.
Commands in flight at a core reset are dropped without a response.

After ``rst_n`` is released the core runs its reset sweep. It invalidates every
bucket row and value-cache tag in 256 cycles and then reads back the stash
pages, with one BUCKET_READ of space 2 and command tag 0 for each stash entry,
8 reads in this design (parameter STASH_ENTRIES, 8, 16 or 32 accepted). The
sweep ends when every stash page has been loaded from a refill of the
current epoch. During the 256 cycles of invalidation ``rfl_ready`` is low.
While the stash pages are read back, ``rfl_ready`` is high, and every refill
or record reply to a read sent before the reset is accepted and dropped, a
stash refill of a cut reload included. During the whole sweep ``cmd_ready`` is
low and STATUS bit 0 is 0. A core reset flips the epoch of the bucket and
record reads (section 5), so a refill to a read sent before the reset is also
dropped after the sweep. After a core reset the free lists are empty and the
counters read 0, except MISS_COUNT, which counts the stash reads. The fabric
registers are not affected.

A reset of the fabric domain alone clears the AHB slave, the fabric registers
and its pending crossing, and the core completes or drops the crossing it
holds. A crossing whose request the core has seen is completed, so a
FREE_PUSH takes effect and a FREE_POP removes its extent, whose data is lost.
A crossing whose request the core has not seen is dropped. Commands are not
affected.

After either reset the AHB slave accepts an address phase in its first cycle.
It waits until its synchronizers hold the core's state and the crossing
handshake is idle before it starts a crossing or ends a core-register access
with ERROR, and an access offered meanwhile is extended with wait states. A
core-register access in progress when ``rst_n`` is asserted completes with
OKAY if the core's acknowledge reached the fabric side's synchronizer before
the reset cleared it, and ends with ERROR otherwise (Poblano-KVT Block Specification,
section 7.1).
