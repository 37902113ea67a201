.. ============================================================================
.. drc-full.rst : the flow's DRC deck over the whole merged die
.. ============================================================================

====================================
Runs drc-full-1 and 2: Whole-Die DRC
====================================

1. Design
=========

``make drc-full`` runs the flow's KLayout deck for ASAP7, read from its
installed place under the platform, over the top's final GDS with both tiles
merged. Sign-off runs the same deck on a sample of 10 um windows. This run
covers the whole die. The die is cut into 45 windows of 40.6 by 36.5 um, each
with 2 um of the layout around it, and each window is checked flat in a
session of its own, four sessions at a time. A marker counts in the window
that holds its centre, so the cut edges, which break shapes inside the halo,
add nothing, and no marker counts twice.

Markers are counted in the rules that sign-off judges. The rules that stock
ASAP7 blocks break as well (the kit's cells, their abutment, the vias onto
their pins, the router's wire rules that the technology LEF does not give,
and the supply grid's via arrays) are counted apart and not judged. The run
read the layouts that run signoff-2 signed off (commit 9fb308e, top GDS
SHA-256 beginning 7d7b2e9e), with the repository at commit d1536cc.

2. Result
=========

The deck ran its 258 rules on all 45 windows in 6730 s of wall time on 4
threads, while the machine also carried other work. No marker lies in a
judged rule. The 341,095 markers of the stock rules are listed below, against
the 100,173 that sign-off found on its 141 windows of the same layout.

=====================  ==========
Stock rule             Markers
=====================  ==========
GATE.S.1               66
LIG.LISD.S.7           216
LIG.S.4-5              15,950
M1.S.2                 16,709
M4.S.3                 142
M4.S.4                 86
M4.S.5                 8,010
M5.S.5                 2,226
V0.S.1                 207
V2.M3.AUX.2            27,957
V4.M5.AUX.2            79,683
V5.M6.AUX.2            52,559
V6.M7.AUX.2            67,312
V7.M8.AUX.2            69,972
=====================  ==========

The check's closing line reads::

    PASS drc-full: 0 markers in 0 judged rules, 341095 in 14 stock rules; 258 rules ran on 45 windows

3. Cause and Fix
================

The deck itself runs the whole die hierarchically on 8 threads. Run that way
on the top, held to 4 cores, it reached only the fin rules in 1092 s, because
the top holds about 850,000 instances, 758,011 of them fill and tap cells::

    "space" in: asap7.lydrc:150
    Elapsed: 119.700s

A second run with the hierarchy off and tiles of 40 um on 4 threads was no
faster, with 103 operations done after 699 s, and both were stopped. The
windows, checked flat one to a session, need no change to any rule line of
the deck. The run-time copy under ``build/drc_full/`` differs from the
installed deck only in its engine lines (no hierarchical mode, one thread).

The first reading of the window reports failed on 16,709 markers under a
rule with no name::

    rule : 16709 markers
    FAIL drc-full: 16709 markers in 1 judged rules, 324386 in 13 stock rules; 258 rules ran on 45 windows in 6730 s

The deck writes its M1.S.2 markers (M1 spacing, a stock rule)
under a blank category name, with the rule given in the description only::

    <name>'  '</name>
    <description>M1.S.2 : Min. spacing between two M1' edges, when one edge is > 36 nm : 25nm</description>

The check now takes a rule's name from its description where the name is
blank, and the finished window reports were read again (``--reuse``). The
figures before and after are listed below.

===========================  ===============  ===============
Figure                       First reading    Second reading
===========================  ===============  ===============
Judged markers               16,709           0
Stock markers                324,386          341,095
Stock rules with markers     13               14
Verdict                      FAIL             PASS
===========================  ===============  ===============

4. Not Checked
==============

The deck reads drawing datatype 0 only, so the pin shapes, which the stream
writes on datatype 251, are not checked as metal. The SRAMs are empty cells,
as the kit gives them, so only the metal around them is checked. The
latch-up rule ACTIVE.LUP.1 looks 30 um around each device, further than the
2 um halo, and a window can therefore miss a tap beyond its edge. No
ACTIVE.LUP.1 marker was found in any window.

5. Run drc-full-2 on the Layout of Run kvt-35
=============================================

``make drc-full`` ran on the top's final GDS of run kvt-35 (the layout that
release 1.0 signs off, repository at commit ``6f05aec``, the same layout as at
``f7cb3d9``) with 3 threads, in 9,334 s of wall time while other runs shared
the machine. No marker lies in a judged rule. The stock rules' markers are
listed below.

=====================  ==========
Stock rule             Markers
=====================  ==========
GATE.ACTIVE.S.4        1
GATE.S.1               132
LIG.LISD.S.7           188
LIG.S.4-5              19,585
M1.S.2                 20,625
M4.S.3                 148
M4.S.4                 118
M4.S.5                 11,450
M5.S.5                 3,340
V0.S.1                 288
V2.M3.AUX.2            27,957
V4.M5.AUX.2            79,683
V5.M6.AUX.2            68,214
V6.M7.AUX.2            67,312
V7.M8.AUX.2            69,972
=====================  ==========

The check's closing line reads::

    PASS drc-full: 0 markers in 0 judged rules, 369013 in 15 stock rules; 258 rules ran on 45 windows in 9334 s

The stock markers rose from 341,095 to 369,013, mostly in the cell rules
(LIG.S.4-5, M1.S.2) and the via rules of M6, since the layout holds more
cells and gate copies than that of run drc-full-1. GATE.ACTIVE.S.4 has one
marker, where the first run had none. What section 4 leaves unchecked holds
for this run too.

6. Run drc-full-3 on the 2.0 Top
================================

``make drc-full`` ran on the final GDS of the 2.0 top with both tiles
merged (``build/flow/kvt/spare/6_final.gds``, SHA-256
``c0ce2c86fc67a2073071661322ec258bd7851259f611e95b5465b5b0831d7fbc``). It
is the file that the release runs of 2.0 and 2.1 sign off: the clean
checkout of release 2.0 and the working build wrote it byte for byte alike.
The repository stood at commit ``9583e65``. The deck ran its 258 rules on
all 45 windows in 5,107 s of wall time on 6 threads, while rehearsal runs,
CI and proofs shared the machine. No marker lies in a judged rule. The
stock rules' markers are listed below against those of run drc-full-2 on
the 1.0 top.

=====================  ============  ============
Stock rule             1.0 top       2.0 top
=====================  ============  ============
GATE.ACTIVE.S.4        1             0
GATE.S.1               132           77
LIG.LISD.S.7           188           648
LIG.S.4-5              19,585        20,194
M1.S.2                 20,625        21,244
M4.S.3                 148           141
M4.S.4                 118           107
M4.S.5                 11,450        11,044
M5.S.5                 3,340         3,188
V0.S.1                 288           399
V2.M3.AUX.2            27,957        27,957
V4.M5.AUX.2            79,683        79,683
V5.M6.AUX.2            68,214        63,205
V6.M7.AUX.2            67,312        67,312
V7.M8.AUX.2            69,972        69,972
Total                  369,013       365,171
=====================  ============  ============

The check's closing line reads::

    PASS drc-full: 0 markers in 0 judged rules, 365171 in 14 stock rules; 258 rules ran on 45 windows in 5107 s

The grid's via array rules on V2, V4, V6 and V7 give the same counts as on
the 1.0 top, since the grid is unchanged. The other counts follow the new
placement and routing of the 2.0 top.

``make drc-spare`` ran the same deck on the windows of the same GDS that
the spare stage changed against the routed top: 10,447 boxes from
``scripts/eco_windows.py`` touch 31 of the 45 windows, and each of those
was checked whole. It found no marker in a judged rule and 285,740 markers
in the 14 stock rules, in 5,889 s of wall time on 6 threads beside the
clean release run, at commit ``ef69c7e``. The other 14 windows hold no
change of the spare stage, and drc-full-3 above checked them on the same
file.

The windows that each rehearsal's metal-only build changed were checked
with the same deck on the rehearsal's own GDS (``make drc-metal-a``,
``make drc-metal-b``). The boxes come from ``scripts/eco_windows.py``
against the released top's DEF, and each window that touches one is
checked whole.

==========  =======  ==========  ============  ==============  =========
Rehearsal   Boxes    Windows     Judged        Stock markers   Wall time
==========  =======  ==========  ============  ==============  =========
a           344      1 of 45     0             9,911           1,589 s
b           1,048    5 of 45     0             63,178          3,106 s
==========  =======  ==========  ============  ==============  =========

Both ran side by side on 3 threads each, beside rehearsal (b)'s whole run
and, for (b), the start of the clean release run, at commit ``50e4bc9``. The tile's layout is unchanged since release 1.2. Its final
GDS (SHA-256 ``a767a72304544d0df8ebd92974b754b910e627392cf37ac0743af2a836ccf1f2``)
was compared with one built again from a clean checkout of ``v1.2``: the
routed and spared DEFs are byte for byte equal, and KLayout finds the two
GDS files equal in layout data, which differ only in the time stamps that
the 1.2 stream wrote. The tile's DRC runs of releases 1.0 and 1.2
(``make drc-spare-tile``) therefore stand.
