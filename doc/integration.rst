.. ============================================================================
.. integration.rst : notes for chip integration of kvt
.. ============================================================================

=============================
Poblano-KVT Integration Notes
=============================

1. Block
========

The block ``kvt`` is delivered as a hardened block with both copies of the
tile ``kvt_table`` inside it. It sits between the network-side parser, which
abuts its west edge, and the SSD host-queue block, which sits across a routing
channel on its east edge. Firmware reaches it over AHB-Lite from the north
edge, where the clocks, resets and scan ports also enter. The block has one
supply domain, and its outline is frozen with the RTL after the first
synthesis.

The ports and their behaviour are specified in the Poblano-KVT Interface
Specification, and the port budgets, floorplan and clocking in the Poblano-KVT
Block Specification. These notes give what the chip must provide and what it
may rely on.

2. Hand-off Views
=================

The views handed to chip integration are built by ``make handoff`` into
``build/handoff/``, from the routed databases of both levels. The target
depends on the flow's final stages, so a clean checkout builds the layouts
first, and nothing is built again while they are current. None of the views
is kept in the repository. ``MANIFEST.txt`` gives the commit they were built
from and the SHA-256 of each file. The files are listed below.

==========================  ==========================================  ========================
File                        Contents                                    Use
==========================  ==========================================  ========================
kvt.gds                     Full layout of kvt with both tiles merged.  Chip assembly, DRC and
                            The SRAMs are the empty cells that the kit  LVS
                            gives
kvt.lef                     Outline and signal pins (west and east on   Chip floorplan and
                            M4, north on M5). M1 to M7 closed except    routing
                            for a channel in front of each pin. VDD
                            and VSS pins on the M8 and M9 straps
kvt_CORNER.lib              Timing model of mode func at the corner     Chip timing
kvt.v, kvt_table.v          Netlists, with the tiles as instances       Chip timing, simulation
                            ``u_table0`` and ``u_table1``, fill and     and LVS
                            tap cells included
kvt_CORNER.spef             Extracted parasitics of the top at the      Flat timing across the
                            corner                                      levels
kvt_table_CORNER.spef       Extracted parasitics of the tile at the     Flat timing across the
                            corner, applied to each instance by its     levels
                            path
kvt.func.sdc,               Constraints of mode func at 1.0 GHz and at  Chip timing and the flat
kvt_1100.func.sdc           1.1 GHz, written by the timer from the      check
                            routed top
kvt.shift.sdc               Constraints of mode shift, written by the   Chip timing and the flat
                            timer from the routed top                   check
pins_west.txt               Pin order of the west edge                  The parser
pins_east.txt               Pin order of the east edge                  The host-queue block
bus_plan.rst                Routed length, station registers, layers    Chip timing review
                            and worst stage slack of each long bus
kvt_spares.csv,             Every spare cell of the level: name,        Metal-only fixes
kvt_table_spares.csv        class, cell, place (DEF origin in um),
                            orientation and cluster
==========================  ==========================================  ========================

CORNER stands for SS, TT or FF.

The block is delivered in two grades, 1.0 GHz and 1.1 GHz, on one layout of
each level. Both grades use the same GDS, LEF, netlists, SPEF and Liberty.
Only the functional constraints differ, and the hand-off holds one file for
each grade, ``kvt.func.sdc`` for 1.0 GHz and ``kvt_1100.func.sdc`` for
1.1 GHz. The chip times the block with the file of its grade. The shift
constraints serve both grades.

The timing models are written one corner at a time, from the functional
constraints without their driving cells, so that the chip's own drivers set
the slew at each input. Their arcs hold the block's clock insertion delay but
no derate, so the chip must apply the derates of the block's constraints
(5% on cells and wires, 10% on the SRAMs) where it reads a model. Figures
through the SRAMs in every view are estimates, because the macros have a
typical timing view only. Only mode func has a model. The path exceptions
between ``clk`` and ``ahb_hclk`` are not in it, since they apply only between
registers inside the block.

The kit has a single RC model, so the three SPEF files of a level hold the
same extraction, and the corners differ only in the cell libraries. The
constraint files name, for each port budget, the register clock pin that it
counts from, so they read without any script of the project.

Each view has a check of its own, and each check refuses a bad input. The
results of release 2.3 are listed below, from the hand-off checks on the
layouts of run release-2.3 in the working build.

=====================  =====================================================
Target                 Result
=====================  =====================================================
handoff-lef-check      Each of the 979 signal ports has one pin of one shape,
                       on the die edge and on a track of its layer. The west
                       and east pins follow the pin order files, and no
                       obstruction lies within 24 nm of a pin
handoff-liberty-check  Setup, hold and clock-to-output of 960 ports at SS, TT
                       and FF lie within 10 ps or 3% of flat timing of both
                       netlists with their SPEF. The worst gap is 1.0 ps
handoff-netlist-check  Every instance and signal connection of both netlists
                       equals its routed database, and every net that joins
                       two pins or more is named in each corner's SPEF
drc-full               Not run on the 2.3 top. On the 1.0 and 2.0 tops the
                       flow's DRC deck over the whole merged die found no
                       marker in a rule that sign-off judges. Sign-off's own
                       DRC passes on both levels
=====================  =====================================================

The figures of these checks and the bad cases are given in the run records
Hand-off Views and Whole-Die DRC.

3. Clocks and Resets
====================

The clocks and resets at the boundary are listed below.

============  ==========  ========================================================
Port          Clock       Requirement
============  ==========  ========================================================
clk           Own         Core clock, 1.0 GHz, or 1.1 GHz in that grade, also
                          100 MHz in shift
ahb_hclk      Own         Fabric clock, 400 MHz, or 440 MHz in the 1.1 GHz
                          grade, asynchronous to clk, also 100 MHz in shift
rst_n         clk         Core reset, synchronous, active low, shared with the
                          parser and the host-queue block
ahb_hresetn   ahb_hclk    Fabric reset, synchronous, active low
scan_en       Both        Scan shift enable, 1 in shift and 0 in func
============  ==========  ========================================================

``ahb_hclk`` is a port of its own and is not derived inside the block. If the
chip divides it from a faster clock, the divided clock itself, or its phase,
is delivered at the port, and the AHB interconnect is timed against that
clock. The port budgets count from the mean clock arrival at the block's port
registers, and the Liberty views carry the block's clock insertion delay in
their arcs.

The resets are asserted and released synchronously to their own clocks, and
each is held low for at least its minimum length with both clocks running
(Poblano-KVT Interface Specification, section 8). They may be asserted alone,
together or overlapping. ``rst_n`` is shared with the parser and the
host-queue block, and all three must see the same edges. The block registers
``rst_n`` before it acts on it, so its core reset starts and ends one cycle
after the edges at which ``rst_n`` falls and rises. Sections 4 and 5 give what
each neighbour sees in that added cycle. In mode ``shift`` the chip's test
controller drives both clocks at 10 ns and holds ``scan_en`` high. In mode
``func`` ``scan_en`` is low.

4. Parser
=========

4.1 Pins
--------

The parser abuts the west edge with no channel between the two blocks. The
290 ``cmd_`` pins are on M4 in the order of ``flow/pins_west.txt``, which the
block's pin placement reads, so the LEF follows it. The order from south to
north is listed below.

=====  ================================  =====
Order  Pins                              Count
=====  ================================  =====
1      cmd_data[0] to cmd_data[255]      256
2      cmd_header[0] to cmd_header[31]   32
3      cmd_valid                         1
4      cmd_ready                         1
=====  ================================  =====

The parser places each of its pins at the height of the matching pin in the
LEF, so that every net joins on one M4 track. A change of order is made in the
pin order file and taken by both blocks.

4.2 Timing
----------

Both blocks are timed on ``clk``. The budgets of the west edge are listed
below (Poblano-KVT Block Specification, sections 10 and 15.2). Each counts
from the mean clock arrival at the block's port registers.

====================================  =========  ======================================
Ports                                 Direction  Parser's share of the cycle
====================================  =========  ======================================
cmd_valid, cmd_header, cmd_data       In         400 ps at 1.0 GHz and 364 ps at
                                                 1.1 GHz, from the clock edge to the
                                                 block's pin
cmd_ready                             Out        400 ps at 1.0 GHz and 364 ps at
                                                 1.1 GHz, from the block's pin to
                                                 the parser's registers
====================================  =========  ======================================

The block is timed with each input driven by a BUFx4_ASAP7_75t_L and with
2 fF of load on ``cmd_ready``. The minimum external delay is 0 ns, so the
parser must not change an input before the clock edge reaches the block's
port registers. ``cmd_ready`` does
not depend on ``cmd_valid`` in the same cycle, so the handshake has no
combinational loop through the abutment.

4.3 Reset and readiness
-----------------------

What the parser sees on ``cmd_`` around a core reset is listed below. Edge 0 is
the first edge of ``clk`` at which ``rst_n`` is low, edge 1 the next one, and
edge R the first edge at which ``rst_n`` is high again.

==================================  ==============================================
Time                                West edge
==================================  ==============================================
Edge 0                              No beat transfers
Cycle after edge 0 (added cycle)    ``cmd_ready`` may still be high. A beat
                                    offered there is dropped, and the parser does
                                    not count it
From edge 1 to one cycle after      ``cmd_ready`` is low
edge R
Reset sweep                         ``cmd_ready`` stays low for 256 cycles and
                                    then until the host-queue block has answered
                                    the 8 stash reads, one for each stash entry
                                    (parameter STASH_ENTRIES, 8, 16 or 32)
End of the sweep                    ``cmd_ready`` rises, and STATUS bit 0 reads 1
==================================  ==============================================

A command may be offered during the sweep and waits with ``cmd_valid`` high
until ``cmd_ready`` rises. Commands without a response at the reset are
dropped, and a store or delete among them may or may not have taken effect,
so its key holds its old entry or its new one.

5. Host-Queue Block
===================

5.1 Pins and channel
--------------------

The host-queue block sits across a routing channel from the east edge. The
582 pins of ``rsp_``, ``bio_`` and ``rfl_`` are on M4 in the order of
``flow/pins_east.txt``, listed below from south to north. The host-queue block
places its pins in the same order, so the channel is routed without crossings.

=====  ================================  =====
Order  Pins                              Count
=====  ================================  =====
1      rsp_data[0] to rsp_data[255]      256
2      rsp_header[0] to rsp_header[31]   32
3      rsp_valid, rsp_ready              2
4      bio_data[0] to bio_data[127]      128
5      bio_valid, bio_ready              2
6      rfl_data[0] to rfl_data[127]      128
7      rfl_tag[0] to rfl_tag[31]         32
8      rfl_valid, rfl_ready              2
=====  ================================  =====

Every east port has a budget outside the block of 500 ps at 1.0 GHz and
455 ps at 1.1 GHz, which holds the channel's wires, with 8 fF of load on each
output (Poblano-KVT Block Specification, sections 10 and 15.2). ``rfl_ready``
does not depend on ``rfl_valid`` in the same cycle. ``bio_ready`` and
``rsp_ready`` may depend on valid.

From release 2.0 the block takes up to three ``rfl_`` beats ahead of a stalled
drain, two in its refill queue and one in a port register, where it took two.
``rfl_ready`` falls only when all three are held. The handshakes, order and
latency of ``bio_`` and ``rsp_`` are unchanged.

5.2 Drive contents
------------------

The drive holds 2 x 131,072 bucket rows of 16 bytes (4 MiB) for the two
tables and one 16-byte page for each of the 8 stash entries in space 2
(parameter STASH_ENTRIES, 8, 16 or 32 accepted).
Every extent that firmware hands to the block begins with an 80-byte key
record (Poblano-KVT Interface Specification, section 3.5), and its value
starts at byte 80. The extent sizes of each class are given in section 7.

5.3 Messages
------------

The host-queue block answers each message kind as listed below. Fields and
beat layouts are given in the Poblano-KVT Interface Specification, section 5.

=============  ===========  ==========================================================
Kind           Data beats   Host-queue block
=============  ===========  ==========================================================
BUCKET_READ    0            Answers with one refill on ``rfl_``, with the command tag,
                            space and bucket unchanged and the row as last written
                            (all zeros for a row never written)
BUCKET_WRITE   1            Writes the row to the bucket or stash page
VALUE_READ     0            Reads the record and the value of the extent for the
                            network side
VALUE_WRITE    1 to 4       Writes the value bytes from byte 80 of the extent
RECORD_WRITE   5            Writes the key record to bytes 0 to 79 of the extent
RECORD_READ    0            Answers with a record reply of five beats on ``rfl_``
=============  ===========  ==========================================================

A record reply carries beats 0 to 4 of the record in order, with ``rfl_tag``
bit 31 set, the beat number in bits 30:28, and the epoch, command tag, space
and entry of the read. No other ``rfl_`` beat may come between the five beats,
but ``rfl_valid`` may fall between them. Refills and record replies may arrive
in any order, and so may the replies to the reads of one command.

5.4 Order
---------

The host-queue block must complete accesses to one bucket (space and bucket
number) or to one extent in the order in which their command beats were
accepted on ``bio_``. Without this, a refill can return a row older than a
write that the block has already sent, and a record read or a VALUE_READ can
return the record of a store that reused the extent after it.

A RECORD_READ must be answered before the second core reset after it was
accepted, or not at all. The epoch in the read is one bit, so a reply held
across two core resets carries the current epoch again and would be taken for
the reply to a newer read with the same tag and slot. At each core reset the
host-queue block therefore discards every RECORD_READ that it accepted before
the previous core reset and has not answered.

5.5 Bypassed payloads
---------------------

A value longer than 64 bytes never passes through the block. After an OK
store response, the network side sends the payload to the host-queue block
for the extent in the response (``rsp_data`` bits 43:13), and the host-queue
block writes it from byte 80 of the extent, leaving the key record in bytes 0
to 79 unchanged. A store that ends with another status has taken no extent,
and its payload is dropped. The payload write is an access to the extent and
must complete before the host-queue block serves any access to the extent
accepted on ``bio_`` after the store's response. A delete or overwrite of the
key can free the extent right after the store, and a later store then sends
its RECORD_WRITE and VALUE_WRITE for the same extent, which a late payload
write would overwrite.

5.6 Reset
---------

At a core reset the host-queue block must do the following:

* Drop a message cut by ``rst_n`` whole, and complete every message whose last
  beat was accepted before the reset. Stores and deletes are answered once
  their writes are accepted, so an accepted write that is lost at a reset
  breaks the index on the drive.
* Count no beat on ``bio_``, ``rsp_`` or ``rfl_`` in the added cycle after the
  first edge at which ``rst_n`` is low. Valid and ready may both be high
  there, but no beat transfers at an edge at which ``rst_n`` is low.
* Answer the 8 stash reads (BUCKET_READ of space 2, command tag 0), one for
  each stash entry (parameter STASH_ENTRIES, 8, 16 or 32 accepted), that the
  block issues after its 256 cycles of invalidation. ``rfl_ready`` is low
  during those cycles and high while the stash pages are read back, when every
  refill or record reply to a read sent before the reset is accepted and
  dropped. The block accepts no command until the stash reads of its current
  reload are answered.
* Return in ``rfl_tag`` bit 27 of each refill the epoch in bit 95 of the
  BUCKET_READ that it answers, as for a record reply. A refill to a read
  accepted before the reset may come at any time, during the sweep or after
  it, and is accepted and dropped. A BUCKET_READ must be answered before the
  second core reset after it was accepted, or not at all, so at each core
  reset the host-queue block discards every BUCKET_READ that it accepted
  before the previous core reset and has not answered.

6. Network Side
===============

6.1 Retrieve responses
----------------------

The network side receives the block's responses and the data that the
host-queue block reads for each VALUE_READ. A VALUE_READ and the response of
its retrieve carry the same command tag, and the VALUE_READ is accepted on
``bio_`` before the response is sent. What the network side does with each
OK retrieve response is listed below, by its beats and by header bit 19
(unconfirmed). The formats are given in the Poblano-KVT Interface
Specification, section 6.

=====  ======  ================================================================
Beats  Bit 19  Network side
=====  ======  ================================================================
2      0       Returns the cached value from ``rsp_data``, bytes 0 to 31 in
               the first beat and 32 to 63 in the second. The block has
               compared the key
1      0       Returns the value that the VALUE_READ reads from byte 80 of the
               extent. The block has compared the key through the record
1      1       Compares the key record that the VALUE_READ reads from bytes 0
               to 79 of the extent with the request's key, and returns the
               value only when they are equal. Otherwise it answers that the
               key is not found
=====  ======  ================================================================

The compare takes the key length field of record beat 0 (bits 5:0) and all
64 key bytes of beats 1 to 4, and checks them against the request's
``key_len`` and its key bytes, with bytes past the key length taken as 0. A
mismatch is the normal outcome when the requested key is absent and a stored
key shares its b0 and fingerprint.

The 12-cycle bound from the last key beat to the first value beat or the
VALUE_READ holds for every hit that needs no record read, cached or
unconfirmed. A retrieve that the block confirms through record reads waits
for the drive.

6.2 Stores and resets
---------------------

A store whose value is longer than 64 bytes carries no value beats. After its
OK response the network side sends the payload to the host-queue block for the
extent in ``rsp_data`` bits 43:13, to be written from byte 80 of the extent
(section 5.5). After any other status it drops the payload.

Commands without a response at a core reset are lost. A store or delete among
them may or may not have taken effect, and the network side can learn which by
a retrieve of the key once ``cmd_ready`` has risen.

7. Firmware
===========

7.1 Free lists
--------------

Each of the four free lists holds up to 256 extent starts of one size class,
first in, first out. The extent of a store holds the 80-byte key record and
the value, so the extents that firmware pushes must be at least as large as
listed below.

=====  ======================  ================
Class  Value length L (bytes)  Extent size
=====  ======================  ================
0      1 to 432                512 bytes
1      433 to 944              1,024 bytes
2      945 to 1,968            2,048 bytes
3      1,969 to 8,191          8,271 bytes
=====  ======================  ================

Firmware must do the following:

* Wait for STATUS bit 0 before it accesses a core register. Until the core has
  left its reset and sweep, a core-register access ends with ERROR.
* Fill each list with FREE_PUSH (offset 0x010 + 4c, extent in bits 30:0)
  after every core reset, with extents that no live key holds. The lists are
  empty after the reset, and stores end with NO_EXTENT until they are filled.
* Hold back the extents of stores, overwrites and deletes that had no
  response at a core reset. Each may still be held by an index entry on the
  drive, and it is pushed again only once the key's entry is known.
* Read FREE_COUNT and remove extents with FREE_POP before a list fills. A
  FREE_POP returns the head of the list with bit 31 set, and bit 31 clear
  when the list is empty. Deletes, overwrites and refused stores return
  extents to their list, and a return to a full list waits for space, so a
  full list stalls the returns and, once they back up, the commands behind
  them. A FREE_PUSH to a full list ends with ERROR.
* Read FREE_COUNT after a fabric reset, because a FREE_PUSH or FREE_POP cut by
  the reset may have taken effect. The extent of a cut FREE_POP is lost from
  the list.
* Use 32-bit accesses only.

A firmware push takes at least 14 ns to cross the clocks, or 12.7 ns at
1.1 GHz (Poblano-KVT Block Specification, sections 12 and 15.1), so firmware
adds at most about 70 or 78 million extents per second, well below the
command rate. A long burst of stores can empty a
list faster than firmware refills it.

7.2 Counters and resets
-----------------------

The counters are read as core registers and are listed below.

===========  ======  =========================================================
Register     Offset  Counts
===========  ======  =========================================================
CMD_COUNT    0x040   Commands as they leave ingress, up to two behind those
                     accepted on ``cmd_``
HIT_COUNT    0x044   Retrieves answered OK, unconfirmed ones included
MISS_COUNT   0x048   BUCKET_READs issued, the stash reads of the sweep included
FULL_COUNT   0x04C   INDEX_FULL responses
STASH_COUNT  0x050   Stash entries in use
===========  ======  =========================================================

After a core reset the free lists are empty and the counters read 0, except
MISS_COUNT, which counts the stash reads of the sweep. A fabric reset clears
the AHB slave and the fabric registers (SCRATCH reads 0) and leaves the core
registers as they are. Core-register accesses end with ERROR while the core
is in reset or in its sweep, and a core-register access in progress at a core
reset completes with OKAY only if the core's acknowledge reached the fabric
side before the reset cleared it (Poblano-KVT Interface Specification,
section 8).

8. Power
========

The block has one supply pair, VDD and VSS, with no power domains and no
retention. Its M8 and M9 mesh carries power only, and the chip connects to the
M9 straps. The block's IR analysis feeds each rail at points on those straps,
one every 50 um in each direction, and the chip's bumps or grid must feed it
at least as densely.

The static IR drop limit is 3% of the supply on each rail from the block's M9
straps to its cells, shared out as 0.5% in the tile and 2.5% in the top at
both grades. The
chip's grid above the straps is budgeted separately. For the analysis the
macros draw 45 mW in all, as estimated in the Block Specification, section
11.5, and the logic draws the power of the sign-off run on the testbench's
workload.

9. Metal-Only Fixes
===================

Both levels carry clusters of spare cells (Block Specification, section 14),
so that a fix found after the base layers are made can be built in metal
and vias. The spare maps of the hand-off give each spare's place and class.
Every register and logic cell lies within 35 um of a cluster. Each cluster
holds two inverters, a buffer, two NAND2, two NOR2, an AND2, an OR2, an
AOI21, an OAI21, an XOR2, an XNOR2, an AO22 (a multiplexer with an inverter)
and two scan flip-flops, with its own tie-high and tie-low cells. Spare
inputs are tied, outputs are unloaded, and spare flip-flops are on no chain.

A fix is made as follows:

* The changed RTL is synthesized, and a strict register-by-register
  equivalence job between that netlist and the routed netlist lists the
  registers whose next state differs (``make rehearsal-points-NAME`` shows
  it on the rehearsals).
* The cone that each needs is written as a gate patch of spare classes and
  the nets of the routed netlist (``eco/rehearsal_a.gates`` is an example),
  and proved on a copy of the netlist (``make rehearsal-gates-check-NAME``).
* ``flow/metal_eco.tcl`` builds the patch from the nearest free spares, routes
  the changed nets among all other wires held, and writes the new DEF, GDS,
  netlist and parasitics. It refuses a gate that no spare within 35 um can
  serve.
* The result is signed off with base layers frozen against the release and
  equivalence against the changed RTL. A spare flip-flop put to work takes
  its clock from a nearby leaf net of the tree, and stays off the scan
  chains unless the fix joins it to one; the scan shift check then names it.

A change inside a tile is built on the tile's own layout and needs the
tile's views to be written again, and the top's GDS merged again, since both
copies share one layout.

