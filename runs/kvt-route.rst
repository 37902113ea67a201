.. ============================================================================
.. kvt-route.rst : top clock trees, routing and GDS
.. ============================================================================

=================================
Runs kvt-7 to 16: Top Routing
=================================

1. Design
=========

The top's clock stage runs in four sessions. At SS the SRAM clock pins leave
the clock net and the trees of ``clk`` and ``ahb_hclk`` are built, with the
tiles' clock pins balanced by the insertion delay in their views. At FF each
SRAM clock pin is hung, through one BUFx4 placed at the pin, on the tree net
whose arrival leads the mean arrival of the registers that drive the SRAM by
about 40 ps. Setup is then repaired at SS and hold at FF, each with the
constraints read again after the tree is built. Global routing repeats that
split (setup at SS, hold at FF), and detailed routing keeps signals on M2 to
M7. The final stage, the reports and the GDS merge are the tile's, with the
tile's own GDS merged in for both instances.

2. Cause
========

The first tree (run kvt-7) hung each SRAM on the net whose driver arrival was
40 ps ahead, plus an allowance of 10 ps for the buffer. The wire from that
net to the SRAM was not counted, and the SRAMs came 7 ps after their
registers at FF. Hold repair then inserted 11,862 buffers. Most ends were
scan inputs::

    SI  from a register   3696
    D   from a port        710
    wd_in of an SRAM       299
    D   from a register     17

The hook-up now measures each SRAM's arrival and moves its buffer's input to
the tree net that makes up the error, twice, and hold repair may use the LVT
delay cells (run kvt-8). That left 8336 hold buffers at the clock stage, but
global routing with 50% of M2 and 20% of the upper layers in reserve then
overflowed by 8246 tracks, mostly on M2, M4 and M6 between the north edge of
``u_table1`` and the allocator's SRAMs, where the tiles' result buses turn
east and west.

With 30% of M2 and M3 and 10% of the upper layers in reserve (run kvt-9) no
gcell edge was short of tracks. Only 54 edges went past the adjusted capacity,
each by one track that the reserve still held.

Detailed routing of that run stopped after three calls with 2533 markers, all
on M6 and V6 along y = 96 um, the tiles' north edge. The report held 768
end-of-line keep-out markers, 693 shorts, 332 end-of-line spacing and 332
metal spacing markers on M6, and 204 cut spacing markers on V6, for example::

    violation type: Cut Spacing
      srcs: net:net34007 net:net35529
      bbox = (56.9920, 96.0640) - (57.0240, 96.0960) on Layer V6

The tile's abstract closed every layer that the tile uses over its whole
outline, M5 and M6 included, and that outline covered the tiles' signal pins
on M5 at the north edge. The router could reach them only through the
obstruction.

3. Fix
======

The tile's abstract is now closed inside and keeps its real shapes within
2 um of the edge, so each pin can be reached from above and from the north
(run kvt-10). The top was rebuilt from synthesis on that view. Detailed
routing then closed in one call, in 15 s of wall time on eight threads.

4. Figures
==========

The figures of the four runs are listed below. Clock and global routing
figures are estimates from placement or global routes; final figures are read
from the extracted SPEF, one corner a session.

==============================  ============  ============  ============  ============
Figure                          kvt-7         kvt-8         kvt-9         kvt-10
==============================  ============  ============  ============  ============
Hold buffers, clock stage FF    11,862        8336          8336          7930
Hold buffers, global route FF   not run       not kept      not kept      4744
Global route overflow (tracks)  not run       8246          0             0
Setup WNS at SS, global (ps)    not run       33.9          33.9          41.9
Hold WNS at FF, global (ps)     not run       5.6           5.4           5.2
Detailed route markers          not run       not run       2533          0
Setup WNS at SS, final (ps)     not run       not run       not run       32.5
TNS at SS, final (ps)           not run       not run       not run       0.0
Hold WNS at SS, final (ps)      not run       not run       not run       11.4
Hold WNS at FF, final (ps)      not run       not run       not run       4.4
Cell area (um2)                 not kept      not kept      not kept      41,539
==============================  ============  ============  ============  ============

The worst setup path of run kvt-10 lies in the probe's stage after the bank
read::

    Startpoint: u_probe.r2_tag[2]$_DFF_P_
    Endpoint: u_probe.decision_extent[28]$_DFF_P_
      312.99  clock network delay (propagated)
                                     32.46   slack (MET)

The SRAM clock arrivals of run kvt-10 at FF, against the mean arrival of the
registers that drive each SRAM, are listed below.

==================================  ==============  ==========  =========
SRAM                                Registers (ps)  SRAM (ps)   Lead (ps)
==================================  ==============  ==========  =========
u_alloc.u_list_high.u_macro         171.4           128.3       43.1
u_alloc.u_list_low.u_macro          175.6           128.4       47.2
u_ingress.u_key_high.u_macro        174.1           161.0       13.1
u_ingress.u_key_low.u_macro         174.3           138.2       36.1
u_vcache.g_bank[0].u_data.u_macro   168.8           139.2       29.6
u_vcache.g_bank[1].u_data.u_macro   169.1           139.2       29.9
u_vcache.g_bank[2].u_data.u_macro   169.3           112.1       57.2
u_vcache.g_bank[3].u_data.u_macro   169.3           112.2       57.1
u_vcache.u_tags.u_macro             172.3           137.4       34.9
==================================  ==============  ==========  =========

5. Port Buffers and the ECO Stage
=================================

The first sign-off run on the routed top (the database of run kvt-10) met
setup and hold at every corner (setup at SS 46 ps, hold at FF 4.4 ps), but its
port rule failed::

    electrical fail port_buffers 23 ports meet logic with no buffer or pad
    between: ahb_haddr[0], ahb_haddr[10], ahb_haddr[11], ahb_haddr[1], ...

The tile's own run failed the same rule on ``lkp_valid``, ``upd_valid`` and
``scan_out``. Buffering every port at placement (run kvt-14) moved the whole
top, and setup at SS ended at -31.4 ps on ``rsp_ready``, which enables 256
response registers within its 500 ps budget. The ECO stage now buffers on the
routed database only the ports that meet logic or a register (66 at the top,
3 in the tile), keeps those buffers out of later repairs, and mends what is
left in three sessions: SS (setup), FF (hold on the extracted wires) and SS
again (setup on the extracted wires).

The RTL changed meanwhile (a register ahead of the core's readiness
synchronizer), so the top was synthesized again before the ECO stage ran on
it (run kvt-15, ECO on the top alone). With the tile's port buffers its views
changed, and the top was built once more from synthesis on them (run kvt-16).

The figures of those runs are listed below.

==============================  ============  ============  ============
Figure                          kvt-14        kvt-15        kvt-16
==============================  ============  ============  ============
Port buffers                    every port    66 (ECO)      66 (ECO)
Setup WNS at SS, final (ps)     -31.4         1.8           18.8
TNS at SS, final (ps)           -450.3        0.0           0.0
Hold WNS at SS, final (ps)      5.3           13.4          18.2
Hold WNS at FF, final (ps)      2.9           7.0           3.5
Global route overflow (tracks)  0             0             0
Detailed route markers          0             0             0
Cell area (um2)                 41,598        41,884        41,651
==============================  ============  ============  ============

In run kvt-15 the first ECO session took setup to -73.2 ps, the hold session
inserted 1028 buffers, and the last session resized 106 cells to reach
1.8 ps. In run kvt-16 no repair was needed after the port buffers. Its worst
setup path at SS is in the probe::

    Startpoint: u_probe.r1_b0[5]$_DFF_P_
    Endpoint: u_probe.r2_stash_slot[42]$_DFF_P_
                                     18.77   slack (MET)

6. Not checked
==============

In run kvt-16 the four value-cache banks lead their registers by -3 to 2 ps
at FF and the other SRAMs by 29 to 54 ps, because the hook-up chooses among
existing tree nets only. Their hold is met by buffers. The top carries 12,748
hold buffers, most of them on scan paths that the functional mode times, and
733,000 filler cells, which make its DEF 170 MB. A partial sign-off run on run kvt-16
(routing, electrical, slack) passed electrical and slack at every corner and
mode, but the router's fresh check still finds 104 end-of-line keep-out
markers on M5 where top wires end on the tiles' north pins, against the tiles'
own shapes just below the pins (102 in run kvt-10)::

    rules/Lef58EolKeepOut/M5: 104 ... _015441_ and inst:u_table0 at
    84.576 96.036 um ...

The first whole sign-off run (run kvt-10) also failed the grid's V6 spacing
(3517 markers) and M7 width (7 markers), and static IR drop (VDD 14.7%, VSS
47.0%). DRC, LVS and IR were not run again on run kvt-16.
Every figure rests on typical-only SRAM models and the tiles' views, so it is
an estimate.
