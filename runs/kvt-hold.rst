.. ============================================================================
.. kvt-hold.rst : hold buffers and placed size of the top
.. ============================================================================

==================================================
Runs kvt-20 to 25: Hold Buffers and Placed Size
==================================================

1. Cause
========

Run kvt-19, the layout that signed off, carried 12,170 hold buffers and
placed 89,350 cells against 57,563 synthesized (1.55 times). Four causes were
found, two in the clock structure and two in the repairs.

The scan chains were stitched by location after the first global placement,
before any tree existed. Of the 13,567 hops between two registers, 4,709
shared a leaf buffer and 6,036 a clock gate. Each of the 153 clock gates has
a subtree of its own, so a hop between two gates' registers splits near the
root. Reconvergence pessimism is removed in the flow's timer and at sign-off
alike, but such a hop shares only the root buffer, and the 5% early and
late derates then act on about 170 ps of unshared path on each side. At the clock
stage 7,152 of the 8,022 hold buffers ended at scan inputs, for example::

    151.52 ^ u_cmd_table.g_bank[39].extent_q[14]$_DFF_P_/CLK   launch
    184.36 ^ u_cmd_table.g_bank[8].extent_q[14]$_DFF_P_/CLK    capture
     -2.38   clock reconvergence pessimism
    -15.73   slack (VIOLATED)

The SRAM clock hook-up hung a BUFx4 at each SRAM pin on an upper tree net
after the tree had been balanced without that load. The wires reached 174 um
on ``clknet_1_0__f_clk``, 150 um on ``clknet_2_0__f_clk`` and 141 um on the
root net, and every register below those nets came late at FF, unevenly.
With the nine SRAM buffers taken off the same database, the arrivals at FF
were as follows.

=============================================  ==============  ==============
Clock pin                                      With hook-up    Without
=============================================  ==============  ==============
``u_ingress.g_skid[1].stored_q[123]``          217.6 ps        180.3 ps
``u_displace.queue_bucket[0][13]``             189.2 ps        175.6 ps
``u_cmd_table.g_bank[8].extent_q[14]``         184.4 ps        166.7 ps
=============================================  ==============  ==============

The skid registers behind ``u_ingress.g_skid[*].u_gate`` then sat 21 ps after
the mean arrival, against which the command inputs are held with a minimum
delay of 0, and most of the remaining hold buffers went to those inputs.

The hold repair also pads ends that already meet its margin. At global
routing, on the placement of run kvt-22, only 115 ends missed the 5 ps
margin, yet 1,214 buffers were inserted. With only the missed ends repaired
the same stage inserted 182.

The placed size came mostly from repair buffers, not hold buffers (section
4). The placer's own repair passes run at an overflow of 0.3 and 0.18, where
wires still read far longer than they end up, and left 16,428 buffers.
Without them, repair after placement inserted 2,418 buffers for slew and load
and 2,075 for setup, and removed 841. The repairs also sharpened the edges of
nets into or over the tiles and SRAMs against crosstalk, which neither the
Liberty limits nor sign-off's timing asks for. At global routing of run
kvt-19 that covered 4,450 nets with 5,330 buffers.

The insertion delay of 284 ps follows from the gated subtrees, up to four
levels below a gate whose registers spread over 144 x 110 um, to which the
whole tree is balanced. The shift mode's constraints hold the same 10 ps hold
uncertainty and derates as the functional mode, and the scan inputs' hold
checks are timed in both modes, so the shift constraints add no hold
requirement of their own.

2. Fix
======

After the tree is built, the chains are stitched again in tree order: depth
first through the tree, the nearest member or branch first, cut into the
same seven chains on ``clk`` and one on ``ahb_hclk``. Buffers left on the
former chain order are removed. Of 15,428 hops, 14,623 now share a leaf and
15,268 a clock gate (run kvt-20).

Each SRAM is now clocked through a BUFx8 tap buffer beside the driver of the
chosen tree net and the BUFx4 at its pin (run kvt-21). The register arrivals
at FF on estimated wires then spread over 18 ps (164.9 to 182.7 ps), against
48 ps before. A tap buffer alone, driving the SRAM pin, was tried first: its
wire was estimated as a signal net, six SRAMs came 29 to 103 ps late and
hold repair at the clock stage took 1,817 buffers.

At the top, the placer's repair passes and the crosstalk cures are off, and
hold repair pads only the ends that miss its margin. The margin stays 5 ps at
the clock stage and at global routing, on estimated wires (run kvt-22).

Three repairs followed from sign-off's reading of that layout. The scan
enable is held by case analysis, so the flow timed its net from an ideal edge
and read 186 ps of slew at three far clock gates, where sign-off read 358 ps
against a limit of 320. Its tree is now repaired at global routing with the
case removed, and the final report reads the limits the same way. A hold
repair at FF can size a cell down to a delay cell that misses the slew limit
at SS, so the ECO at SS repairs slew and load where they are missed (run
kvt-23). The ECO's hold margin at FF rose from 2 ps to 5 ps, since sign-off
read a command input 0.5 ps short (run kvt-24), and then to 10 ps, since the
flat timing check with the tiles read the same paths 6 ps below the flow's
extraction and missed by 1.1 ps (run kvt-25)::

    hold/func/FF  -0.000481 ns  cmd_data[37] to u_ingress.g_skid[1].stored_q[37]$_DFF_P_/D   (kvt-23)
    flat_timing kvt: miss func_FF: hold -1.1 ps at u_ingress.g_skid[1].stored_q[282]$_DFF_P_/D   (kvt-24)

3. Figures
==========

The figures of run kvt-19 and of the kept run kvt-25 are listed below. Hold
buffers are counted as inserted at each stage, and as cells in the final
layout. The tree figures are those of the targets check over all 15,999
registers of ``clk``, tiles included.

=========================================  ===============  ===============
Figure                                     kvt-19           kvt-25
=========================================  ===============  ===============
Hold buffers, placement                    17               24
Hold buffers, clock stage (FF)             8,022            737
Hold buffers, global routing (SS, FF)      2, 4,884         8, 262
Hold buffers, ECO (SS, FF)                 314, 5,149       0, 313
Hold buffers in the final layout           12,170           1,382
Placed cells without taps and fillers      89,350           64,029
Placed over synthesized cells              1.552            1.112
Insertion, skew at SS (ps)                 329.6, 47.0      305.1, 32.5
Insertion, skew at FF (ps)                 210.0, 45.6      187.9, 26.5
SRAM lead at FF (ps)                       12 to 89         21 to 80
Setup WNS at SS, flow final (ps)           26.1             21.4
Hold WNS at FF, flow final (ps)            5.6              10.1
Sign-off setup at SS (ps)                  21.5             27.6
Sign-off hold, SS and FF (ps)              5.5 (FF)         1.5, 7.0
Flat timing hold at FF (ps)                5.5              2.2
Global routing overflow (tracks)           2                4
Router markers after the ECO               0                0
Design area (um2)                          41,307           39,256
=========================================  ===============  ===============

The intermediate runs are in the run list. Run kvt-20 left 1,167 hold
buffers at the clock stage, run kvt-21 737 at the clock stage and 1,222 at
global routing, and run kvt-22 1,747 in its final layout, at 1.118 times the
synthesized cells.

4. Cells by Class
=================

The final layouts were counted by class from their DEF with
``scripts/cell_classes.py``, by the instance name prefixes of the flow's steps
and by master. The synthesized netlist holds 57,563 cells.

==================================  ===========  ===========
Class                               kvt-19       kvt-25
==================================  ===========  ===========
Logic                               41,837       41,931
Scan registers                      15,438       15,438
Clock tree buffers and gates        1,460        1,321
Hold buffers                        12,170       1,382
Other repair buffers                18,366       3,664
Port buffers                        68           282
Taps and ties                       7,330        7,336
Fillers                             750,733      816,070
Tiles and SRAMs                     11           11
==================================  ===========  ===========

Logic includes the cones that setup repair rebuilt. The ECO buffers each
port that meets logic, and with fewer repair buffers at the ports it now
places 282 of them.

5. Not Checked
==============

Sign-off was run on run kvt-25 with slack and electrical only, both of which
pass. The whole run, the routed netlist's equivalence among it, is still to
do. The placed netlist was proved equivalent by the flow's own check, the
floorplan check passes, and all eight chains shift through the final netlists
in simulation.

Crosstalk on nets into or over the tiles and SRAMs is no longer cured by the
flow, and sign-off does not analyse it.

The hold at SS is thin. Sign-off reads 1.5 ps from ``u_vcache.u_tags.u_macro``
to ``u_vcache.s3_tag_q[13]``, because the tags SRAM hangs on the root net
and is led by 80 ps at FF (89 ps in run kvt-19), where 40 ps is the aim. The
hook-up's choice among the tree nets was not refined further.

The skid registers still sit about 7 ps after the mean arrival at FF, since
their gate's subtree runs four levels over long wires. Most of the remaining
hold buffers are delay cells on the command inputs into them, which the
interface's minimum input delay of 0 at the mean arrival requires with this
tree. Moving late clock gates to an earlier tree net was tried at the SRAM
hook-up and moved no gate once the tap buffers were in, so it was taken out.
The tree builder's copies of clock gates made the tree deeper (latency 206 to
286 ps at SS) and saved no hold buffers. Copies placed by the project itself
were not tried, because sign-off's register and equivalence checks would
have to follow them. A rebalance of the standing tree changed nothing.
