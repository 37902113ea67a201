.. ============================================================================
.. kvt_table-supply-pins.rst : tile supply pins and scan twins off the grid
.. ============================================================================

=====================================
Run kvt_table-1 to 3: Supply Pins
=====================================

1. Cause
========

The first placement of the tile (run kvt_table-1) met timing, but a count of
supply pins found 684 of them unconnected. The scan swap creates each SDFH
register as a new instance, and new instances are not on the supply nets
until ``global_connect`` runs again. The same run showed that the tile's
``VDD`` and ``VSS`` ports had shapes on M1, M2 and M5 besides M6, because the
rails and M5 straps reach the die edge. The top could then feed the tile
below M6, against the plan.

The first fix dropped every pin that held a shape below M6. Each port had one
pin holding all its shapes, so both supply ports lost every pin, and pin
placement then gave each of them a single M5 signal pin. The supply check
that now closes the placement stage stopped run kvt_table-2::

    [WARNING PSM-0038] Unconnected shape on net VDD at (48.960um, 96.036um) - (48.984um, 96.120um), layer: M5.
    [ERROR PSM-0069] Check connectivity failed on VDD.

2. Fix
======

The scan swap ends with ``global_connect``. The grid script rebuilds each
supply port from its M6 shapes alone, one pin a shape. The placement stage
fails on any unconnected supply pin and on ``check_power_grid`` for both nets,
and the floorplan check requires the tile's supply pins on M6 only.

3. Figures
==========

The figures before and after are listed below. Timing is at SS with ideal
clocks, 5% derates and 30 ps of setup uncertainty.

==========================  ============  ============
Figure                      kvt_table-1   kvt_table-3
==========================  ============  ============
Unconnected supply pins     684           0
Supply pin layers           M1 M2 M5 M6   M6
Setup WNS (ps)              369.1         196.8
Setup TNS (ps)              0.0           0.0
Hold WNS before tree (ps)   -13.4         -12.8
Cells without taps          1036          1399
==========================  ============  ============

The loss of setup slack comes with the routing layer limit of M2 to M5, set in
the same change, under which repair inserted 85 buffers against slew. Hold
before the tree is repaired in the clock stage (run kvt_table-4: 5.8 ps).

4. Not checked
==============

Only the slow corner was timed. The grid was checked for connectivity, not
for drop, and nothing was routed.
