.. ============================================================================
.. kvt-sram-clock.rst : SRAM clock lead at the top, trials
.. ============================================================================

==========================================
Runs kvt-11 to 13: SRAM Clock Lead Trials
==========================================

1. Cause
========

The kept hook-up (run kvt-10) picks a tree net by its driver's arrival and
corrects the choice twice by the measured error. It leads the SRAMs by 13 to
57 ps at FF, around the 40 ps that the clock plan asks for. Three changes were
tried on copies of the clocked database, each from the same placement.

2. Attempts
===========

In run kvt-11 each SRAM tried every tree net early enough for its lead, three
times over all nine SRAMs, with the registers' mean arrival read again after
each trial. The leads came to 32 to 44 ps. The SRAM buffers then loaded upper
tree nets with long wires, the registers' mean arrival rose by 8 to 11 ps, and
the skew between those branches grew. After hold repair at FF on the global
routes, setup at SS fell from 32.7 ps to -19.9 ps on a path between branches::

    Startpoint: u_probe.r0_signature[14]$_DFF_P_
    Endpoint: u_cmd_table.tail[23]$_SDFFE_PP0P_
      288.84  clock network delay (propagated), launch
      256.46  clock network delay (propagated), capture
                                -19.91   slack (VIOLATED)

Run kvt-12 added a second setup repair at SS after the hold repair at FF. Setup
at SS came back to 17.2 ps, but FF hold fell to -2.8 ps. A hold repair on the
routed database at FF (the ECO stage) inserted 549 buffers, routed them with
no marker and reached 4.7 ps, yet took setup at SS to -17.0 ps. Each session
sees one corner, so neither repair can keep the other corner's margin.

Run kvt-13 placed each SRAM's buffer beside the driver of the chosen tree
net, so that the long wire would load the new buffer and not the tree. The
trials and the final arrivals no longer agreed, and the leads spread from
-24 to 52 ps. The change was dropped.

3. Decision
===========

The hook-up of run kvt-10 was kept, since it closed both corners without
repair on the routed database. The ECO stage that was tried here became the
flow's last stage (see the top's routing record).

4. Figures
==========

The figures of the trials, against the kept run, are listed below.

===============================  ============  ============  ============  ============
Figure                           kvt-10        kvt-11        kvt-12        kvt-13
===============================  ============  ============  ============  ============
SRAM lead at FF (ps)             13 to 57      32 to 44      32 to 44      -24 to 52
Hold buffers, clock stage FF     7930          7868          7868          not run
Setup WNS at SS, final (ps)      32.5          -19.9         17.2          not run
TNS at SS, final (ps)            0.0           -59.6         0.0           not run
Hold WNS at FF, final (ps)       4.4           4.8           -2.8          not run
After the ECO at FF (ps)         not needed    not run       4.7 / -17.0   not run
===============================  ============  ============  ============  ============

The last row gives FF hold and SS setup after the ECO.

5. Not checked
==============

A hold repair that keeps the slow corner's setup margin, for example by a
setup derate in the fast session or by dont-touch on the slow corner's
critical nets, was not tried.
