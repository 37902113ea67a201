.. ============================================================================
.. kvt_table-route.rst : tile routing, fill, GDS and routed views
.. ============================================================================

======================================
Runs kvt_table-16 to 20: Tile Routing
======================================

1. Design
=========

The tile is routed from its clocked database in three stages. Global routing
runs at SS with setup repair on its wires, and again at FF with hold repair
alone. Detailed routing keeps signals on M2 to M5. The final stage places
plain fillers, checks antennas and the supply nets, writes the DEF, database
and netlist, and extracts the SPEF from which the per-corner reports and the
timing views are made. The GDS is merged in KLayout from the DEF, the
platform's layer map and the cell layouts. The banks have no layout and stay
empty cells.

2. Cause
========

The first route (run kvt_table-16) reserved half of M2, 30% of M3 and 20% of
the layers above. Global routing ended with 3232 tracks of overflow, all at
the mouth of the east bank channel, where the band's wires turn down to the
bank pins. The detailed router stopped after eight rounds with three shorts
there::

    violation type: Short
      srcs: net:_0641_ net:net1363
      bbox = (64.2960, 84.0430) - (64.3140, 84.2210) on Layer M3

A second call of ``detailed_route`` on the same wires cleared them in one
minute, so the stage now calls it again while markers remain, up to three
times.

The same run needed 659 hold buffers at FF. Most sit on scan paths, where one
register's output feeds the next one's scan input and only clock skew stands
against the 10 ps of hold uncertainty. Hold repair now may use the LVT delay
cells (HB1xp67 to HB4xp67), which the general bar on ``*xp*`` cells had left
out (run kvt_table-17).

3. Fix
======

Global routing now reserves 30% of M2 and M3 and 10% of M4 and above (run
kvt_table-18), a setting chosen for the top's horizontal crowding (see the
top's routing record). The tile's overflow fell to 1099 tracks, and detailed
routing closed in one call.

The abstract was first written with every used layer closed over the whole
tile. That also closed M5 and M6 over the signal pins, which stand at the
north edge inside that outline, and the top could reach them only by breaking
spacing. The view is now closed inside and keeps its shapes within 2 um of
the edge (run kvt_table-19). Its size, pins and supply pins are unchanged.

The tile's sign-off run then failed its port rule on ``lkp_valid``,
``upd_valid`` and ``scan_out``, which meet logic or a register directly. The
ECO stage buffers them on the routed database (run kvt_table-20). Timing is
unchanged to the tenth of a ps, and the views were written again.

4. Figures
==========

The figures of the runs are listed below. Timing is read from the extracted
SPEF of the final database, one corner a session.

==============================  ==============  ==============  ==============
Figure                          kvt_table-16    kvt_table-17    kvt_table-18
==============================  ==============  ==============  ==============
Global route overflow (tracks)  3232            3232            1099
Detailed route markers          0 (2 calls)     0 (2 calls)     0 (1 call)
Hold buffers, clock stage FF    659             168             168
Setup WNS at SS (ps)            151.4           151.4           151.6
Hold WNS at SS (ps)             22.0            23.1            22.5
Hold WNS at FF (ps)             6.8             6.0             6.3
Cell area (um2)                 5932            not kept        5912
==============================  ==============  ==============  ==============

The worst setup path of run kvt_table-18 ends at a result port::

    Startpoint: res_row[100]$_DFF_P_
    Endpoint: res_row[100] (output port clocked by clk)
                                    151.58   slack (MET)

The routed view's clock insertion at FF is 42 to 78 ps (``min_clock_tree_path``
and ``max_clock_tree_path`` over the slew table), against 45 to 80 ps in the
view of the clocked database.

5. Not checked
==============

The antenna check found nothing, but ASAP7 states no antenna rules, so it
proves nothing. The overflow left at global routing was not removed, only
routed through. DRC and LVS of the merged GDS were not run here, and the
banks' typical-only model makes every figure above an estimate.
