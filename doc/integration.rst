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

The views handed to chip integration are listed below. The Makefile builds all
of them from a clean checkout, from the routed databases of both levels, and
none of them is kept in the repository.

==========  ============================================  ========================
View        Contents                                      Use
==========  ============================================  ========================
GDS         Full layout of kvt with both tiles and all    Chip assembly, DRC and
            macros merged                                 LVS
LEF         Abstract of kvt with outline, pins and        Chip floorplan and
            layers, routing obstructions on M1 to M7,     routing
            and supply pins on the M9 straps
Liberty     Timing view of kvt for each corner (SS, TT    Chip timing
            and FF)
Netlist     Verilog netlists of kvt and kvt_table, with   Chip timing, simulation
            the tiles as instances u_table0 and u_table1  and LVS
SPEF        Extracted parasitics of kvt and of kvt_table  Flat timing across the
            for each corner, the tile's applied to each   levels
            instance by its path
SDC         Constraints of kvt in modes func and shift    Chip timing and the flat
                                                          check
Pin order   West and east pin order files                 The parser and the
                                                          host-queue block
Bus plan    Routed length, station registers, layers and  Chip timing review
            worst stage slack of each long bus
==========  ============================================  ========================

The timing views are written one corner at a time, from constraints without a
driving cell on the clock ports, so that the chip's own clock tree sets the
insertion delay. Figures through the SRAMs in every view are estimates,
because the macros have a typical timing view only and carry a 10% derate.

3. Pin Order
============

The pin order of the west edge, for the parser, and of the east edge, for the
host-queue block, is kept with the floorplan as one file for each neighbour.
Pin placement reads these files, so the LEF follows them. A neighbour places
its own pins in the same order, so that the parser abuts on matching tracks
and the channel to the host-queue block is routed without crossings. A change
of order is made in the file and taken by both sides. The pin counts of each
edge are given in the Block Specification, section 11.3.

4. Clocks and Resets
====================

The clocks and resets at the boundary are listed below.

============  ==========  ========================================================
Port          Clock       Requirement
============  ==========  ========================================================
clk           Own         1.0 GHz core clock, also 100 MHz in shift
ahb_hclk      Own         400 MHz fabric clock, asynchronous to clk, also 100 MHz
                          in shift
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
(Interface Specification, section 8). They may be asserted alone, together or
overlapping. ``rst_n`` is shared with the parser and the host-queue block, and
all three must see the same edges. In mode ``shift`` the chip's test
controller drives both clocks at 10 ns and holds ``scan_en`` high. In mode
``func`` ``scan_en`` is low.

5. Host-Queue Block
===================

The host-queue block must meet the following obligations:

* Complete accesses to one bucket (space and bucket number) or to one extent
  in the order in which their command beats were accepted on ``bio_``. Without
  this, a refill can return a bucket older than a write that the block has
  already sent.
* Answer each BUCKET_READ with exactly one refill, returning the command tag,
  space and bucket unchanged, and the row as last written (all zeros for a
  bucket never written). Refills may come in any order.
* Hold 2 x 131,072 bucket rows of 16 bytes (4 MiB) for the two tables and one
  page for each stash entry in space 2.
* Drop a message cut by ``rst_n`` whole, and complete every message whose last
  beat was accepted before the reset. Stores and deletes are answered once
  their writes are accepted, so an accepted write that is lost at a reset
  breaks the index on the drive.
* Answer the stash reads that the block issues after each core reset. The
  block accepts no command until they are answered.

Values longer than 64 bytes never pass through the block. The network side
writes them to the extent returned in the store's response, and the chip must
complete that write before it serves a VALUE_READ of the same extent.

6. Firmware
===========

Firmware must do the following:

* Wait for STATUS bit 0 before it accesses a core register. Until the core has
  left its reset and sweep, a core-register access ends with ERROR.
* Fill each size-class free list with FREE_PUSH after every core reset, with
  extents that no live key holds. The lists are empty after the reset, and
  stores end with NO_EXTENT until they are filled.
* Read FREE_COUNT and pop extents with FREE_POP before a list fills. Deletes,
  overwrites and refused stores return extents to their list, and a return to
  a full list waits for space, so a full list stalls the returns and, once
  they back up, the commands behind them. A FREE_PUSH to a full list ends with
  ERROR.
* Read FREE_COUNT after a fabric reset, because a FREE_PUSH or FREE_POP cut by
  the reset may have taken effect. The data of a cut FREE_POP is lost.
* Use 32-bit accesses only.

A firmware push takes at least 14 ns to cross the clocks (Block Specification,
section 12), so firmware adds at most about 70 million extents per second,
well below the command rate. A long burst of stores can empty a list faster
than firmware refills it.

7. Power
========

The block has one supply pair, VDD and VSS, with no power domains and no
retention. Its M8 and M9 mesh carries power only, and the chip connects to the
M9 straps. The block's IR analysis feeds each rail at points on those straps,
one every 50 um in each direction, and the chip's bumps or grid must feed it
at least as densely.

The static IR drop limit is 3% of the supply on each rail from the block's M9
straps to its cells, shared out as 1.0% in the tile and 2.0% in the top. The
chip's grid above the straps is budgeted separately. For the analysis the
macros draw 45 mW in all, as estimated in the Block Specification, section
11.5, and the logic draws the power of the sign-off run on the testbench's
workload.
