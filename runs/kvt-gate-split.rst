.. ============================================================================
.. kvt-gate-split.rst : routed setup of the top in the fixed outline
.. ============================================================================

=========================================================
Runs kvt-29 to 35: Setup of the Top in the Fixed Outline
=========================================================

1. Failure
==========

Run kvt-28 placed the full-key netlist in the frozen outline of
365.09 x 182.52 um and met setup at placement (+24.4 ps), but read -178.2 ps
at SS once routed and extracted, and -116.7 ps after the ECO. Run kvt-29
rebuilt it from a clean build folder with the same result. Global routing
already read -333.8 ps before its repair, and reported a hot spot over the
free-list SRAMs::

    GRT-9012  7% of the die asks for more than detailed routing can fill,
              up to 144% near (164.2, 78.7) um
    GRT-9010  52 gcell edges exceed the adjusted capacity by 52 tracks

2. Cause
========

Of the 84 nets named in the congestion markers over the west free-list SRAM,
52 were clock nets, mostly the level-two nets of the command-table bank
trees. Each bank's 66 descriptor registers are placed beside the units that
read them, in three groups up to 200 um apart (for bank 3: 18 registers near
x = 100 um, 24 near 220 um and 23 near 290 um). A bank has one clock gate, so
its tree crossed the logic band on wide clock wires for every group, and the
64 bank trees met where the band is narrowest. Over an SRAM only M6 runs
horizontally, so those crossings used up the tracks, and the data nets
detoured. The frozen outline is 5.4 um lower than the derived one of run
kvt-27, which had just enough room for the same trees.

A lower placement density (0.55 for 0.70, run kvt-30) spread the logic and
met setup at placement by 56.3 ps, but left the hot spot in place (up to 156%
at global routing), since the trees cross the band wherever the cells are.

Run kvt-29 also showed a fault of the ECO. Synthesis left 165 ports wired to
logic, so the ECO added port buffers and, because their nets had no extracted
wires, repaired setup on placement estimates. It resized 22,295 cells against
estimates that read -8 ps where the extraction had read -178 ps, and the
extracted slack after it was -300.5 ps.

3. Fix
======

- Clock gates are split by register group before the tree is built. Registers
  of one gate that lie within 30 um of each other form a group; a group of
  four or more gets a copy of the gate at its centre, and smaller groups join
  the nearest. 77 of the 162 gates gained 79 copies. The enable, one plain
  wire, now crosses the band instead of a tree.
- Every signal port of the top gets a BUFx4 at placement, kept out of later
  repairs. An ECO session that still finds a bare port adds its buffer,
  routes and extracts, and leaves repair to the next session.
- The ECO ends with an SS session that repairs slew and load only, to a 15%
  margin, with delay cells kept at their size (run kvt-33). Resized to a
  buffer, one such cell had taken 5 ps of FF hold from a command input path.

4. Results
==========

The table gives the flow's figures at SS (setup) and FF (hold).

=======================================  ==========  ==========  ==========
Figure                                   kvt-29      kvt-32      kvt-33
=======================================  ==========  ==========  ==========
Global route wirelength (um)             1,402,471   1,309,252   1,309,252
Gcell edges over capacity after repair   148         64          64
Setup at global route, before repair     -333.8 ps   -113.4 ps   -113.4 ps
Setup routed, before the ECO             -178.2 ps   -11.2 ps    -11.2 ps
Setup after the ECO                      -116.7 ps   -2.1 ps     -2.1 ps
Hold after the ECO (FF)                  10.0 ps     5.3 ps      9.7 ps
Hold buffers                             -           -           878
Placed without taps and fill             -           -           78,824
=======================================  ==========  ==========  ==========

Sign-off's timing on the layout of run kvt-32 passed setup by 3.0 ps and hold
by 5.6 ps, and found 6 pins over the 0.32 ns slew limit at SS (worst
0.3495 ns, command input nets of about 100 um driven by delay cells), which
the last ECO session of run kvt-33 repairs. The parasitics check passed: the
SRAM clock tap nets, renamed so that no net shares an instance's name, are
now extracted.

Placed cells of run kvt-33 by class: 49,978 logic, 18,969 scan registers,
1,559 clock buffers and gates, 878 hold buffers, 6,448 other repair buffers
and 981 port buffers, 1.139 times the 69,220 synthesized cells.
