.. ============================================================================
.. kvt_table-channels.rst : congestion at the tile's bank pin edges
.. ============================================================================

=======================================
Runs kvt_table-9 to 14: Pin Channels
=======================================

1. Cause
========

A trial route of the placed tile (run kvt_table-9) found the design
unroutable, with the worst crowding right at the pin edge of the fourth
bank. A first detailed routing would leave 16083 violations among 2020 nets,
and the tightest area, from (74.1, 71.8) to (76.4, 74.1) um, asked for 197% of
the tracks that detailed routing fills without trouble.

The M5 straps, at a 4.32 um pitch from 0.9 um, put a strap pair at 26.82 um
and at 74.34 um, over the pin edges of both R0 banks (26.72 um and 74.16 um).
The floorplan log already showed the grid dropping its M4 to M5 vias there
(PDN-0195). Every bank pin is an M4 stub on that edge, and the strap closed
M5 above them.

2. Fix
======

The strap offset moved to 2.08 um, the offset at a 4.32 um pitch that keeps
every strap pair farthest from the four pin edges (1.28 um). Global placement
became routability driven as well as timing driven.

Three other changes were tried and taken back, since each crowded the channel
mouths more: cells held to half density in the channels, which pushed the
bank select out into the band and doubled the wires leaving each channel;
channels of 12 um; and a band of 14 um. The routability figures move by a
factor of two or more from one placement to the next, so only the strap
offset is a clear gain.

3. Figures
==========

The trial route figures are listed below.

======  ===============================  ===========  ===========  =========
Run     Change                           Violations   Tightest     Setup WNS
======  ===============================  ===========  ===========  =========
9       Straps over the pin edges        16083        197%         196.8 ps
10      Strap offset 2.08 um             1740         134%         221.7 ps
11      Routability driven placement     715          129%         282.8 ps
12      Channels at half density         4578         154%         163.8 ps
13      Channels of 12 um                1775         133%         312.3 ps
14      Band of 14 um                    4056         142%         314.2 ps
======  ===============================  ===========  ===========  =========

Run 11 stands. The router's estimate for it reads "may not route: nearly half
of such dies stayed open", at 3.6 violations a net where they lie.

4. Not checked
==============

Nothing was routed in detail. The second channel still carries about twice
the cells of the first in its upper quarter (514 against 358, end caps
included), because timing-driven placement gathers the compare logic there.
