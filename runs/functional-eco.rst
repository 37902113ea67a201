.. ============================================================================
.. functional-eco.rst : release 1.1 gate changes on the routed 1.0 top
.. ============================================================================

=============================================
Runs kvt-eco-1 to 4: Functional ECO of 1.1
=============================================

1. Change
=========

Release 1.1 gives every index of the RTL a defined value (Poblano-KVT Block
Specification, section 13.1). Two sites change the logic of the top. A value
cache lookup that names key entry 3 now compares unequal, and an egress
record beat past the fifth is sent as zero. The tile's RTL is unchanged, so
its layout and views are those of release 1.0.

The change is carried into the routed, signed-off 1.0 top (run kvt-35) as a
functional ECO. The layout stages build the 1.0 top from the 1.0 sources in
``base/rtl``, and ``flow/functional_eco.tcl`` (``make functional-eco``)
applies the gate changes of ``flow/functional_eco.patch`` to its routed
database. The top is not synthesized again. The current RTL is synthesized
only as the reference of the proofs and of sign-off's netlist checks.

2. Finding the Patch
====================

The points to patch were found with the equivalence checker. A strict,
register-by-register job between the synthesis of the 1.1 RTL and the
unpatched 1.0 layout named the 128 bits of ``u_egress.bio_data_q`` as
differing::

    points that differ, with registers paired by name or behaviour (128):
    u_egress.bio_data_q[0]$_DFFE_PP_:data, u_egress.bio_data_q[1]$_DFFE_PP_:data ...

With those bits patched it named ``u_vcache.s3_equal_q``, and with that
register patched too it ended EQUIVALENT. Each register's next value is kept
as the 1.0 netlist computes it and is overridden only where the new RTL
defines the old x. The override needs the head message's source field and
the output register's load, which are nets of the 1.0 netlist. They were
found by random simulation of the routed netlist against the register values
(``make eco-nets``). Patching at the register inputs takes one gate a bit. A
shared point further up the select logic, which could take fewer gates, was
not searched.

3. Patch
========

The patch adds 140 cells and removes and resizes none. It is listed below.

=============================  ===============  =====  ==========================================
Cell                           Master           Count  Function
=============================  ===============  =====  ==========================================
``eco_entry_known``            OR2x6            1      ``s2_entry_q`` is not 3, beside its register
``eco_entry_valid``            AND2x2           1      ``s3_equal_q`` input and that condition
``eco_beat_past``              NOR2x1           1      ``bio_beat_q`` is 6 or 7
``eco_record_past``            AND3x4           1      and the head message is a record
``eco_record_keep_0`` to 7     INVx3            8      keep signal for 16 data bits each
``eco_beat_zero_0`` to 127     OA21x2           128    ``bio_data_q`` input, cleared on such a load
=============================  ===============  =====  ==========================================

The load enters each bit's OA21 through the inverted load net nearest the
bit, at most 12 new loads a net, because it arrives late from ``bio_ready``
and a first try with the load inside a shared AND4 lost 258 ps of setup (run
kvt-eco-1). The entry check first took the entry register's outputs straight
to the AND beside ``s3_equal_q``, 170 um away, and sign-off read 0.398 ns of
slew there. The OR beside the register drives that wire instead, first at x2
(0.346 ns, run kvt-eco-3) and then at x6 (run kvt-eco-4).

4. Layout Stage
===============

The stage reads the routed 1.0 database and its extraction, removes the
fillers, creates the cells and nets of the patch, and starts each new cell at
its target register, or at the middle of the cells that it reads and drives.
Every cell of 1.0 is then locked while ``detailed_placement`` legalizes the
new cells into the space that fillers held. The nets whose pins changed lose
their wires and are routed again between ``global_route
-start_incremental`` and ``-end_incremental``, then by ``detailed_route``.
Fillers and supply connections are restored. No timing repair runs, because
the patched layout meets setup, hold, slew and load as it stands. The stage
takes about three minutes on 8 threads.

The stage's own record (``reports/functional_eco_changes.txt``) compares
every instance and every wire with the 1.0 database. The figures of run
kvt-eco-4 are below.

==================================  ==================
Item                                Run kvt-eco-4
==================================  ==================
Cells added                         140
Cells removed or resized            0
Cells of 1.0 moved                  0
Nets routed again (patch)           288
Other nets whose wires changed      173, 9 of them clock nets
Fillers removed, added, changed     720, 249, 93
Wire length                         1,118,601 to 1,120,011 um (+0.13%)
Router markers                      0
==================================  ==================

The router does not keep every wire outside the patch. It rerouted 173
neighbouring nets near the new cells, among them 9 clock nets, although
nothing asked it to. OpenROAD has no option that holds a net's wires during
``detailed_route``. The smallest change to the database that would hold them
is to write the other nets as special wires for the routing and back after
it, which was not tried. The DEF of the patched top is otherwise the same
text as the 1.0 top's, which ``scripts/eco_windows.py`` checks.

5. Result
=========

The figures are sign-off's, of the 1.0 top (release 1.0, run kvt-35, commit
``f7cb3d9``) and of the patched top (run kvt-eco-4, whole run from a clean
checkout of ``9d98cec``, ``runs/signoff.csv``).

==================================  ==================  ==================
Figure                              1.0                 1.1 (ECO)
==================================  ==================  ==================
Setup slack, worst mode and corner  +1.2 ps             +1.7 ps
Hold slack, worst mode and corner   +5.7 ps             +5.4 ps
IR drop, worst rail                 1.90%               1.90%
Power at the workload               115.6 mW            115.6 mW
Wire length                         1,117,250 um        1,118,658 um
Placed cells                        78,824              78,964
==================================  ==================  ==================

The worst setup path is the same one, from ``rsp_ready`` to
``u_egress.rsp_data_q[9]``, and its data and capture clock delays are
unchanged. The port budget of ``rsp_ready`` is referred to a register clock
of the tree, and the router's rework of clock nets near the patch moves that
reference arrival. In run kvt-eco-3 it cost 0.9 ps (+0.4 ps), with the launch
clock taken at ``u_cmd_table.g_bank[36].value_len_q[11]`` instead of
``u_ingress.g_skid[0].stored_q[154]``. In run kvt-eco-4 the margin is +1.7
ps. The margin thus moves with the router's neighbours by about a
picosecond, and the rework of clock nets was not prevented.

Equivalence of the patched top with the 1.1 RTL is proved in two conclusive
steps (``make equiv-eco``): the RTL's reference equals its own synthesis with
every x free, and that netlist equals the patched layout register by
register. Both end EQUIVALENT in about 20 s. The layout with the patch on bit
5 of ``bio_data_q`` undone is refused (``make equiv-eco-bad``).

.. image:: ../doc/images/kvt_functional_eco.png

The picture shows the new cells in red and the wire segments that changed in
blue, among the 1.0 cells, over 114 to 328 um in x and 92 to 144 um in y. The
cell at the west end is the entry check beside ``u_vcache.s2_entry_q``, and
the group at the east end lies beside ``u_egress.bio_data_q``.
