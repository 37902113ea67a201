.. ============================================================================
.. kvt-place.rst : first placements of the top level
.. ============================================================================

================================
Runs kvt-1 to 4: Top Placement
================================

1. Design
=========

The top was synthesized at SS in LVT with both tiles as hardened blocks read
by their slow view. The outline follows from 52% of the cells of both levels
and all 17 SRAMs over the core at 2:1, widened where the south row and the
east strip need it. Each register was then replaced by its SDFH twin, the
eight chains were stitched by location after a first global placement, and
the design was placed again, timing and routability driven, and repaired for
setup at SS.

2. Cause
========

The second placement (run kvt-2) met timing, but its trial route failed
before any congestion was judged. The router found no access point for 2031
block pins, ``u_table0/scan_out`` the first of them, because those pins lay on
no track of their layer.

The macros were placed at their computed places exactly. The south row stands
on y = 0, where the SRAM pins meet the M4 tracks, but the north row hangs from
the top edge, whose height follows the cell area, and the tiles start at
x = 40 um, off the M5 track pitch of their north pins. Run kvt-1 had passed by
chance with another outline height.

3. Fix
======

Macros are placed without ``-exact``, so that each moves by less than a track
pitch onto the tracks of its pins (run kvt-3). The congestion map of that run
showed the parked-key channel hot where it opens onto the band, so soft
blockages now keep global placement out of each SRAM pair's channel and 5 um
of its mouth (run kvt-4). The hot line at the parked-key pin edge stayed, since
it comes from the pins themselves (521 on a 46.8 um edge), and the router's
estimate did not move beyond the spread between runs.

4. Figures
==========

The figures of the four runs are listed below. Timing is at SS with ideal
clocks, 5% derates and 30 ps of setup uncertainty. The RTL changed between
runs, so the cell counts differ.

========================  ===========  ===========  ===========  ===========
Figure                    kvt-1        kvt-2        kvt-3        kvt-4
========================  ===========  ===========  ===========  ===========
Synthesized cells         61,792       not kept     57,134       57,723
Registers                 16,947       not kept     15,358       15,368
Core width (um)           351.5        not kept     347.3        347.8
Core height (um)          175.8        not kept     173.6        173.9
Placed cells              80,003       75,176       75,635       77,089
SLVT share                4.6%         9.4%         4.9%         8.2%
Setup WNS (ps)            62.8         69.2         48.0         63.0
Setup TNS (ps)            0.0          0.0          0.0          0.0
Hold WNS, ideal (ps)      -11.6        -12.6        -13.5        -7.2
Trial route               routes       2031 pins    routes       routes
Tracks over 115%          not kept     no access    166          257
========================  ===========  ===========  ===========  ===========

The chains of run kvt-4 hold 2,179 members each on ``clk`` (2,173 on chain 6),
the tiles among them, and 123 registers on ``ahb_hclk``. The floorplan check
passes on every target, utilization at 57.5% after scan swap and repair.

5. Not checked
==============

Hold is repaired only behind the clock tree, which the top does not have yet.
Nothing was routed in detail. The proof of the placed netlist against the RTL
ended without a verdict in each try (runs kvt-eq-1 to 5 in the table). With
free registers no relation was found within 900 s. With registers paired by
name the job ends in six minutes, but 600 registers of the reference, which
the reference names only by number (such as ``_25214_[0]``), find no partner,
and the tile inputs that rest on them are not compared. The flow's last
netlist is therefore not proved.

A clean copy of the repository ran ``make place-ci`` in 7 min 36 s: both
levels synthesized and placed, the tile's views written, both floorplan checks
and the expected failure of the bad case, and the proof (6 minutes of it). The
early sign-off run passed on both placed DEFs in 3 minutes.
