.. ============================================================================
.. handoff.rst : hand-off views of kvt and their checks
.. ============================================================================

=============================
Run handoff-1: Hand-off Views
=============================

1. Design
=========

``make handoff`` writes the views of kvt into ``build/handoff/`` from the
final databases of both levels, in layout tool sessions of their own. The
netlists and parasitics of each level come from one session on its
``6_final`` database, the abstract from another, each corner's timing model
from a session that loads that corner alone, and each mode's constraints from
one more. The GDS is the top's final stream, which already holds the tiles'
layouts. The pin order files and the bus plan are copied, and the manifest
gives the commit and the SHA-256 of every file. The run read the routed
layouts that run signoff-2 signed off (commit 9fb308e, top GDS SHA-256
beginning 7d7b2e9e). From the routed databases the
whole target took 27 s on 4 threads, and a second call with the layouts
unchanged ran nothing. In a fresh checkout the stream script carries the
checkout's file time, so the flow streams both GDS files once more before
the first hand-off, and the copy of the GDS follows.

The abstract is written with every used layer closed and then rewritten.
M1 to M7 stay closed over the outline except for a channel in front of each
signal pin, one track pitch (48 nm) wider than the pin on each side and that
much deeper than it, so the chip reaches each pin on its own track. VDD and
VSS become pins on their M8 and M9 straps, and M8 and M9 are otherwise free.

The timing models are written from the functional constraints with the
``set_driving_cell`` lines removed, because a driving cell would be counted
into every arc. The constraint files are written back by the timer after the
project's constraints are read on the routed top, so each port budget names
the register clock pin that it counts from.

2. Checks
=========

Each view has a check of its own, and each check refuses a bad input kept in
``tests/cases/``. The checks and their results on this run are listed below.

======================  ================================================  ===============================
Target                  Result                                            Bad case, result
======================  ================================================  ===============================
handoff-lef-check       979 ports, one pin of one shape each, on the      ``handoff_lef_swapped_pins.sed``,
                        die edge and on a track (290 west, 582 east on    refused: position 0 of the west
                        M4, 107 north on M5). West and east follow the    edge holds ``cmd_data[1]``
                        pin order files. 920 obstructions on M1 to M7,
                        none within 24 nm of a pin
handoff-liberty-check   5670 figures of 960 ports at SS, TT and FF,       ``handoff_liberty_fast_as_slow.sed``,
                        worst gap 8.1 ps                                  refused: 1813 of 1890 figures
                                                                          off, worst gap 256.1 ps
handoff-netlist-check   Connections equal the database at both levels.    ``handoff_netlist_crossed_bits.sed``,
                        Every net of two pins or more is named in each    refused: two nets join pins that
                        corner's SPEF                                     no database net joins.
                                                                          ``handoff_spef_dropped_net.awk``,
                                                                          refused: net ``_0001_`` unnamed
drc-full                No marker in a judged rule over the whole die     ``handoff_drc_narrow_wire.txt``,
                        (run drc-full-1, run record Whole-Die DRC)        refused: one M2.W.1 marker
======================  ================================================  ===============================

The Liberty check times the sampled ports twice at each corner, once on both
netlists with their SPEF (each tile's applied to its instance by path) and
once on the model alone inside a wrapper with the same ports. Both runs read
the constraints that the model was written from, and every timed port of the
functional mode gets a budget of zero against its clock at the port. The
figures compared are the setup and hold of each input and the latest and
earliest clock-to-output of each output, each with the clock uncertainty
included. A gap may reach 10 ps or 3% of the figure, whichever is larger,
because the model interpolates tables that were characterized at a few slews
and loads, and the tiles inside it are models too. The worst gaps by corner
are listed below.

======  ============  =================  =========================  =========================
Corner  Setup (ps)    Hold (ps)          Clock-to-output max (ps)   Clock-to-output min (ps)
======  ============  =================  =========================  =========================
SS      -8.1          0.0                +0.7                       -0.4
TT      -5.7          0.0                +0.6                       -0.3
FF      -2.0          0.0                +0.5                       -0.2
======  ============  =================  =========================  =========================

The worst setup gap is at ``cmd_valid``, whose path at SS runs through a port
buffer and two full adders to ``u_ingress.cmd_ready_q`` and meets setup in the
netlists with 813.6 ps. The model is the optimistic side there::

    port cmd_valid input clk 1000.000000 max 813.64 u_ingress.cmd_ready_q$_SDFF_PP0_/D
    port cmd_valid input clk 1000.000000 max 821.71 u_kvt/cmd_valid

Fifteen ports (``ahb_htrans[0]``, ``rfl_data[120]`` to ``[126]`` and
``rfl_tag[25]`` to ``[31]``) are read by nothing and are untimed in both
runs, and no input reaches an output without a register in either run.

The netlist check reads each netlist back into a session of its own and
compares every instance, master and signal connection with the routed
database, net by net as the set of pins that it joins. The figures are listed
below.

===========================  ============  ============
Figure                       kvt           kvt_table
===========================  ============  ============
Instances                    847,413       59,824
Fill and tap cells           758,011       57,954
Nets with pins               91,649        2,564
Nets of one pin              267           1
Nets named in each SPEF      91,382        2,563
===========================  ============  ============

The nets of one pin are tie cell outputs that drive nothing, so they carry no
wire.

3. Cause and Fix
================

The first Liberty check reset the derates in the model run, on the view that
the model's arcs already held them. Every clock-to-output then came out about
5% off, late figures short and early ones long::

    FAIL SS bio_data[2] clock-to-output max: model 467.1 ps, full 488.6 ps, gap -21.5 over 14.7
    FAIL SS bio_data[2] clock-to-output min: model 400.5 ps, full 380.0 ps, gap +20.5 over 11.4

The ratios (488.6 / 467.1 and 380.0 / 400.5) are the late and early derates
of the constraints, 1.05 and 0.95, so the model's arcs are written without
them. The model run now keeps the derates of the constraints, as a chip that
reads the model with the block's constraints will. The figures before and
after at SS are listed below.

=============================  ==============  ==============
Figure at SS                   Derates reset   Derates kept
=============================  ==============  ==============
Worst gap (ps)                 -27.7           -8.1
Figures over the tolerance     840             0
Worst clock-to-output gap      rsp_header[22]  rsp_data[253]
                               -27.7           +0.7
=============================  ==============  ==============

4. Not Checked
==============

Only the functional mode has a timing model. In shift every port is timed
against 10 ns, and the constraint file of that mode is handed off for the
flat check only. The model leaves out the path exceptions between ``clk`` and
``ahb_hclk``, as its writer warns, but they apply only between registers
inside the block. The SPEF of every corner is the same extraction, because
the kit has a single RC model. The SRAMs have typical timing views only, so
every figure through them is an estimate. The GDS has no check of its own
beyond the whole-die DRC, and LVS of the merged layout was not run here.

After this run the top was routed again from newer RTL. The LEF check passed
on that database as well (979 ports, 931 obstructions), but its GDS had not
been streamed yet, so the other views and checks were not repeated on it.

4. Run handoff-2 on the Final Layout
====================================

``make handoff handoff-check handoff-check-bad`` ran again on the layouts of
runs kvt-27 and kvt_table-19 (RTL of commit ``f3c4ba8``), in 1 minute 54
seconds on 4 threads. Every check passed and every bad case was refused. The
check lines are below.

::

    PASS lef: read back with 981 pins and 933 obstructions; 979 ports with one
      pin each on the edge and on track (west 290 east 582 south 0 north 107)
    PASS liberty: 5742 figures of 960 ports over SS,TT,FF; worst gap 1.2 ps;
      tolerance 10 ps or 3% of the figure
    PASS netlist kvt_table: connections equal the database; 2564 nets with pins
    PASS netlist kvt: connections equal the database; 78826 nets with pins

5. Run handoff-3 on the Layout of Run kvt-35
============================================

``make handoff handoff-check handoff-check-bad`` ran on the layouts of runs
kvt-35 and kvt_table-19 (commit ``4a83ea5``), in 1 minute 17 seconds on 4
threads. Every check passed and every bad case was refused. The check lines
are below. The bus plan in this hand-off is the one committed before the
whole sign-off run on this layout.

::

    PASS lef: read back with 981 pins and 926 obstructions; 979 ports with one
      pin each on the edge and on track (west 290 east 582 south 0 north 107)
    PASS liberty: 5742 figures of 960 ports over SS,TT,FF; worst gap 0.8 ps;
      tolerance 10 ps or 3% of the figure
    PASS netlist kvt_table: connections equal the database; 2564 nets with pins
    PASS netlist kvt: connections equal the database; 80907 nets with pins
      (58 of one pin); SPEF names all 80849 nets at SS, TT and FF
