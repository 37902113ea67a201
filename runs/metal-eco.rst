.. ============================================================================
.. metal-eco.rst : two rehearsals of the metal-only ECO on the 2.0 top
.. ============================================================================

==============================================
Runs metal-a and metal-b: Metal-Only ECO
==============================================

1. Rehearsals
=============

Two rehearsal changes show the metal-only ECO stage (``flow/metal_eco.tcl``),
first on the top of release 1.2 and again on the top of release 2.0, which
is laid out anew at 1.1 GHz. They are test cases of the flow and never ship.
Each is a patch in ``eco/`` that make applies to a copy of the RTL and bench
under ``build/rehearsal/NAME``. The released sources are untouched.

* (a) The register block refuses a write to a read-only core register
  (offsets 020 to 050) with a two-cycle ERROR response at once, where the
  release ignores it with OKAY. This is a combinational change of the
  address-phase decision in ``kvt_csr``, on the north edge. Bench case
  ``+test=read_only`` fails on the released RTL ("write of read-only core
  register 020 answered OKAY") and passes on the rehearsal's.
* (b) Ingress takes the core-ready flag through one more register, with the
  core's synchronous reset, before ``cmd_ready_q``, so ``cmd_ready`` rises a
  cycle later after the reset sweep. This needs a spare flip-flop clocked
  from the tree, in ``kvt_ingress`` on the west side, 137 um from (a). Bench
  case ``+test=ready_delay`` fails on the released RTL ("cmd_ready high 4
  cycles after the last stash page, expected 5 or more") and passes on the
  rehearsal's, as do the twelve runs of the bench.

In release 2.0 the bench runs at the grade's 0.909 ns. Both cases still fail
on the released RTL with the same lines. The refill port register of
release 2.0 acts as the queue's head while the queue is empty, so (b)'s count
from the last stash page did not move. The patch of (b) was written again
for the ingress's new copies of its read pointer and valid flag.

2. Finding the Patch
====================

As in release 1.1, a strict register-by-register equivalence job between
the rehearsal's synthesis and the routed netlist lists the points that
differ (``make rehearsal-points-NAME``). For (a) they are
``u_csr.bus_state_q[1]`` and ``u_csr.hresp_q``, both fed only by the
address phase's refusal term, which must now also take a read-only write.
For (b) they are ``u_ingress.cmd_ready_q`` and the new register
``u_ingress.core_ready_q``. The gate patches (``eco/rehearsal_a.gates``,
``eco/rehearsal_b.gates``) were proved on a copy of the routed netlist with
the spares as new cells, each against a bad copy that the proof refuses
(``make rehearsal-gates-check-NAME``). In (b) the equivalence pairs the new
RTL register with the spare flip-flop by its function.

On the 2.0 top the sweeps name the same points, and the patches were found
again with the new layout's net names. In (a) the refusal term
``_037713_`` keeps its third load, which leads to ``bus_state_q[0]`` and
``hreadyout_q``, since a read-only write sets those two as any core access
does, and only ``_087083_/B2`` and ``_096505_/A`` move to the new refusal
net. In (b) the new register takes the core reset net ``net36840`` and
drives pin B of ``cmd_ready_q``'s AND gate ``_117783_``, on the clock leaf
``clknet_leaf_134_clk``.

3. Build
========

``make metal-eco-a metal-eco-b`` builds each patch on the released top. On
the 2.0 top the stage took these spares, nearest by class to the middle of
the cells on the nets that each gate joins:

=========  ===================  =====  ================  ===========
Rehearsal  Gate                 Class  Spare             Distance
=========  ===================  =====  ================  ===========
a          read_only_address    oai    spare_38_oai0     23.9 um
a          read_only_write      nor    spare_38_nor0     24.4 um
a          refusal              mux    spare_38_mux0     24.7 um
b          ready_next           and    spare_17_and0     20.1 um
b          ready_register       flop   spare_20_flop1    30.3 um
b          ready_held           inv    spare_20_inv0     8.6 um
=========  ===================  =====  ================  ===========

No cell was placed, moved, resized or removed. Rehearsal (a) routed 11 nets
again: the three new nets, the seven nets of the register block that the
spares now load or leave, and the low tie of cluster 38. Rehearsal (b)
routed 8: three new nets, the core-ready and reset nets that the AND and
the flip-flop load, the clock leaf ``clknet_leaf_134_clk`` of
``cmd_ready_q`` that now also clocks the spare, and the ties of clusters 17
and 20. ``held_nets.py compare`` found no other
net whose wires changed in either layout. The layouts are pictured in
``doc/images/kvt_metal_eco_a.png`` and ``kvt_metal_eco_b.png`` (spares used
in red, changed wire segments in blue, from ``make metal-eco-pictures``).

4. Sign-Off
===========

4.1 Release 2.1
---------------

Rehearsal (a)'s equivalence failed at its cause, the reference netlist. The
rehearsal's synthesis of the patched RTL maps every unit anew, so sign-off's
proof of the routed netlist against it had to work through the hasher's CRC
trees, which the two netlists build differently. A synthesis that follows
the release's operator choices (``synthesize -like``) did not help: 27 of
28 operators were built as before, and the netlist still came out with
69,796 cells against the release's 68,856 (the synthesis's own counts).

Each rehearsal's reference netlist is now joined from two syntheses
(``scripts/rehearsal_join.py``, ``make rehearsal-join-NAME``). It is the
release synthesis, in which the inputs of the points that the patch moves
(section 2) are taken over from the synthesis of the patched RTL. Each such
cone is copied back to register outputs, ports and macro pins, which both
netlists name alike, a register that only the rehearsal has is copied
under its own name, and the release cells that then drive nothing are
removed. The units that the patch leaves alone keep the mapping that the
routed top was built from. The join is proved against the patched RTL by
the project's strict proof of a synthesis (``tools/equiv_synth.sh``, with
the rehearsal synthesis's stages as hints), and a join in which the first
point keeps the release's cone is refused there as a difference.

=================================  ================  ================
Join                               Rehearsal a       Rehearsal b
=================================  ================  ================
Points                             2                 2
Logic cells copied                 62                103
Registers copied                   0                 1
Release cells removed              12                1
Instances, macros included         68,906            68,959
Proof against the patched RTL      EQUIVALENT, 16 s  EQUIVALENT, 16 s
Join without its first point       NOT-EQUIVALENT    NOT-EQUIVALENT
=================================  ================  ================

Both whole runs then ended SIGNOFF PASS in the working build at commit
``87c65f7``, one after the other and alone among top runs (``signoff run
signoff/kvt_1100.toml -D variant=rehearsal_NAME``). The equivalence check's
time is the figure that the run's log prints for it. The table compares
them with the runs of release 2.0.

==========================  ============  ============  ============  ============
Figure                      a, 2.0        a, 2.1        b, 2.0        b, 2.1
==========================  ============  ============  ============  ============
Reference synth_cells       69,567        68,895        69,042        68,948
equiv                       ERROR         PASS          PASS          PASS
equiv time (s)              1,023         274           414           290
Registers proved            19,355        19,522        19,523        19,523
Setup at SS (ps)            +41.1         +41.1         +43.2         +43.2
Hold at FF (ps)             +7.4          +7.4          +6.5          +6.5
Passed checks               30            31            31            31
Verdict                     SIGNOFF FAIL  SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
==========================  ============  ============  ============  ============

The 2.0 run of (a) left 167 of 19,522 registers undecided after the
command's last SAT step, which ran at a conflict limit of 50,000. In the 2.1
run the first step, at a limit of 1,000, decided every point. ``frozen``
passed in both runs with no change to base layers, ports, pins, pin order or
outline. ``make rehearsals`` passed after the change: each bench case fails
on the released RTL and passes on the rehearsal's, each sweep names the
same two points, and each gate patch is proved with its changed copy
refused. The command's ``patience`` was not raised. The join copies only
the data cones of registers. A patch that moves a clock or a reset pin
would need the join to copy that cone too, and the script refuses any point
that is not a register's data.

4.2 Release 2.0
---------------

Each rehearsal is now a variant of the grade's configuration
(``signoff/kvt_1100.rehearsal_a.toml``, ``signoff/kvt_1100.rehearsal_b.toml``),
since the layout ships at 1.1 GHz, with base layers, ports, pins, pin order
and outline frozen against the 2.0 top. Rehearsal (a) ran whole twice in
the working build, at commits ``017e0bd`` and ``fca30c8``. Both runs ended SIGNOFF FAIL with
30 checks passed, ``frozen`` among them, and ``equiv`` failed: "167 of 19522
registers' next states are undecided", all of them hasher state registers
(``u_hasher.first_state_a_q`` and the like). The command's last SAT step on
those cones ended at its time limit of about 600 s without an answer, where
the same step took 29 s on the 1.2 rehearsal. The rehearsal's own
synthesis has 69,578 cells against the release's 68,856, so its CRC trees
map differently from those of the routed netlist that the patch changes.
The other figures of the runs equal the release's (setup +41.1 ps, hold
+7.4 ps at the grade). The project's strict proof of the gate patch on a
copy of the routed netlist against the same synthesis passed (``make
rehearsal-gates-check-a``), with its changed copy refused. A third run was
stopped to free the machine for rehearsal (b).

Rehearsal (b) ran whole once on the sources of ``fca30c8``, alone among top runs,
and ended SIGNOFF PASS with 31 checks passed, ``frozen`` and ``equiv`` among
them: setup +43.2 ps at SS and hold +6.5 ps at FF at the grade, against
+41.1 ps and +7.4 ps of the release. Its synthesis has 69,042 cells, and the
command's proof step took 2 minutes.

Rehearsal (a)'s whole run therefore does not end SIGNOFF PASS in this
release. A synthesis of the rehearsal RTL that keeps the hasher's mapping,
or a longer time limit for the command's proof (``patience``), was not
tried.

4.3 Release 1.2
---------------

Each rehearsal is a variant of the top's configuration
(``signoff/kvt.rehearsal_a.toml``, ``signoff/kvt.rehearsal_b.toml``): its
design file and synthesis, its layout, and a frozen table that keeps base
layers, ports, pins, pin order and outline against the 1.2 top. The lock
check accepts both variants. Both whole runs end SIGNOFF PASS, frozen and
equivalence among their items (``make signoff-rehearsals``, run in the
working build at commit ``cf3bc90`` on layouts equal to those of run
release-1.2). The release column is run release-1.2; its frozen count is
the spare stage's tie nets against the 1.1 top, the rehearsals' are against
the 1.2 top. A first run of rehearsal (a) failed ``levels`` and ``record``
only, because the tile's run under ``build/signoff`` was still the one of
release 1.0, and a later one was stopped by the machine running out of
memory with two top runs at once; the run above followed alone.

==========================  ============  ============  ============
Figure                      Release 1.2   Rehearsal a   Rehearsal b
==========================  ============  ============  ============
Setup at SS (ps)            +1.8          +2.8          +1.1
Hold at SS (ps)             +26.0         +26.8         +25.4
Setup at FF (ps)            +163.7        +163.8        +163.7
Hold at FF (ps)             +5.5          +5.5          +5.5
Nets rerouted (frozen)      82            11            8
Wire length (um)            1,119,687     1,119,818     1,119,793
Passed checks               30            31            31
Verdict                     SIGNOFF PASS  SIGNOFF PASS  SIGNOFF PASS
==========================  ============  ============  ============

The worst setup path is the same in all three, the input path from
``rsp_ready`` to ``u_egress.rsp_data_q[9]``, whose port budget is measured
from the clock tree's arrivals. Rehearsal (b) adds a sink to the tree and
loses 0.7 ps there, and rehearsal (a) gains 1.0 ps. The loss was left,
since the path still meets and moving the tree's reference is not a
metal-only change.

5. Scan
=======

The spare flip-flop of (b) stays off the scan chains: joining it would put
a new register ahead of one on a gated clock, with shift hold that a
metal-only fix cannot repair, and would change a chain's length. ``make
scan-shift-rehearsal-b`` shifts all 8 chains and names it: "1 functional
register off the chains: spare_12_flop1 (neither loaded nor observed by
scan)". On the 2.0 top the spare is ``spare_20_flop1``, and all 8 chains
with 20,206 registers shift. With full-scan patterns, 1 register of 18,970 on
the 1.2 top (19,523 on the 2.0 top) is neither
controllable nor observable, and about 26 stuck-at faults on the three
spares and the AND that reads the flip-flop are left untested.

6. Refusal
==========

``make metal-eco-refused`` gives the stage one NAND2 gate on a net whose
cells lie inside the tiles. On the 1.2 top that was the net between the
tiles' scan pins, and the stage stopped at 56.9 um. On the 2.0 top a spare
cluster lies within 27 um of that net, so the case names ``net36872``, the
sweep flag that only the two tiles and their buffer load. The stage stops
with "refused, no free spare nand within 35 um for gate far_gate (nearest
spare_19_nand0 at 46.5 um)" and builds nothing.
