.. ============================================================================
.. kvt-grid.rst : top supply grid and the tiles' pin edge
.. ============================================================================

===================================
Runs kvt-17 to 19: Grid and Pin Edge
===================================

1. Cause
========

The first whole sign-off run of the top (commit ``b48edb9``) failed drc, ir
and routing on the layout alone. The grid ran M6 and M8 straps in the same
direction and joined them with stacked vias only where the two happened to
overlap. Those stacks broke V6 spacing (2,983 markers) and drew M7 pads wider
than 640 nm (7 markers), and many M6 straps reached the M8 mesh only through
long detours. The worst VSS path ran into the channel between the first two
value-cache banks::

    drop/VDD  5.6343 % (at most 2), 39.4 mV at max_length31336 (253.962, 12.69)
    drop/VSS  39.045 % (at most 2), 273 mV at max_length31336 (253.962, 12.96)

The routing check found 104 end-of-line keep-out markers on M5 at the tiles'
north pins. The tile's abstract merged the shapes near its edge and wrote the
tile's own wire under each pin as an obstruction. A top wire that ends on the
pin then held that obstruction inside its keep-out, although both are one
net::

    Lef58EolKeepOut/M5: _015441_ and inst:u_table0 at 84.576 96.036 um

2. Fix
======

The grid gained M7 straps of 0.544 um, which cross both M6 and M8 and carry
the tiles' M6 supply pins as well. The M6 to M7 and M8 to M9 via arrays have
cut pitches of 78 and 114 nm. The abstract is written without merging, and a
short script moves each obstruction that lies on a pin's track and touches
the pin into the pin's shape.

Run kvt-17 left 6 V4 spacing markers at y = 96.08 um, where top vias landed
on the longer pins next to the tile's own vias, which the abstract does not
hold. The script now closes M1 to M4 over the whole tile outline, so top
wires reach the pins on M5 or from above. The same run left VDD at 2.63%, in
the channel between the free-list SRAMs at the north edge. The M7 straps
went from 21.6 to 10.8 um (run kvt-18), which brought VDD to 2.05%, and the
M8 offset now centres the rows of bumps on the die's height, so the north
edge lies 18 um from the last row instead of 27 um (run kvt-19).

Run kvt-18 also missed setup at SS by 13.1 ps on ``rst_n``, where the flow
had read +4.0 ps. The ECO stage now repairs setup at SS to a margin of 20 ps,
and hold at the corner that it runs, since setup repair at SS had left a
hold miss of 0.6 ps there.

3. Figures
==========

The sign-off figures of each layout are listed below (drc, ir, routing and
slack of the top, run with ``--only``). The deck runs on 141 of the die's 703
windows, as the command draws them.

==============================  ============  ============  ============  ============
Check                           b48edb9       kvt-17        kvt-18        kvt-19
==============================  ============  ============  ============  ============
V6 spacing, M7 width markers    2,990         0             0             0
V4 spacing markers              0             6             0             0
M5 end-of-line markers          104           0             0             0
Static drop VDD                 5.63%         2.63%         2.05%         1.71%
Static drop VSS                 39.0%         2.06%         1.65%         1.81%
Setup at SS                     +37.6 ps      not run       -13.1 ps      +21.5 ps
Hold at FF                      +4.1 ps       not run       +5.8 ps       +5.5 ps
==============================  ============  ============  ============  ============

The remaining drop lies at the north edge between the free-list SRAMs,
where the SRAM clock buffers sit, and leaves 0.29 points to the top's 2.0%.
