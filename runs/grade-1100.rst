.. ============================================================================
.. grade-1100.rst : closure of the top at the 1.1 GHz grade
.. ============================================================================

=============================================
Runs grade-1 to grade-3: The 1.1 GHz Grade
=============================================

1. Change
=========

Release 2.0 closes one layout of the top at the 1.1 GHz grade (core clock
0.909 ns) and signs it off at both grades. The tile keeps its layout. The
top is laid out again from the current RTL with the grade's constraints
(``constraints/kvt_1100.func.sdc``), so the functional ECO of release 1.1 is
now part of the RTL build, with the same outline, macro places and
orientations, pin order and power grid. Placement repairs to the grade's SS
corner with scan flops, clock gates, OCV derates and uncertainty in place.

2. Runs
=======

Each run went through the whole flow to the spared layout. The slacks below
are the flow's own reports at the grade, in ps. Grade-1 read the SDC
before its parasitics in the final report, grade-2 and grade-3 read them in
sign-off's order (``runs/flow-correlation.rst``).

=========  ========  ===================================  ==========  =========  =========  =========
Run        Commit    RTL and flow                         Placed      Global     Final SS   Final FF
                                                          setup       setup      setup      hold
=========  ========  ===================================  ==========  =========  =========  =========
grade-1    b6b34f6   RTL of release 1.2                   +40.3       +11.9      +19.2      +8.9
grade-2    a225c33   RTL of release 2.0                   +58.3       +35.2      +25.0      +10.0
grade-3    bfb20ca   Hold into the SRAMs repaired with    +58.3       +35.2      +25.0      +10.0
                     15 ps more uncertainty
=========  ========  ===================================  ==========  =========  =========  =========

Grade-1 already met the grade in the flow, by a small margin at global
routing (+11.9 ps) and with its worst paths at the east edge. The RTL
changes of release 2.0 aim at the causes of the worst endpoints, and
grade-2 left +35.2 ps at global routing.

Sign-off's first run at the grade on grade-2 (``--only`` the timing checks)
read setup +41.0 ps at SS and hold -5.3 ps at FF on 18 SRAM write data
endpoints, such as ``u_vcache.g_bank[3].u_data.u_macro/wd_in[59]``, where
the flow read +10.0 ps. Both tools extract the same total resistance and
capacitance on the long SRAM clock leads, but split it differently, which
moves the clock's arrival at the SRAMs. Grade-3 repairs hold into the SRAMs
in the ECO stage with 15 ps more hold uncertainty on their clock pins. The
repair added 434 hold buffers on 382 endpoints. Setup did not move.

3. RTL Changes
==============

The placed timing of each change at the grade is listed below, measured on
``3_place`` with the grade's SDC, ideal clocks and the flow's repair. The
figures are in ps.

=========================================  ==============================  =========  =========
Change                                     Endpoint or path                Before     After
=========================================  ==============================  =========  =========
Output buffers on ``rsp_``                 From ``rsp_ready``              +40.2      +93.9
Output buffers on ``bio_``                 From ``bio_ready``              +69.9      +118.6
Refill port register                       From ``rfl_valid``              +69.7      +202.3
Round-robin pick as a tree                 Engine pick in the command      +40.3      +108.3
                                           table
Replay op and key length behind the        ``replay_key_len``              +62.0      removed
replay tag
Engine start's own register in the probe   ``u_displace.engine_state``     under 100  +118.3
Registered class emptiness                 From ``u_alloc.count_q``        +79.1      over 100
Ingress copies for the key decision        Select decision arrival         346.8      305.6
=========================================  ==============================  =========  =========

The port inputs now reach 7 (``rsp_ready``), 9 (``bio_ready``) and 2
(``rfl_valid``) registers, against 388, 144 and 320 in release 1.2. The
hasher's state registers stay limited by the 256-bit data select and the
CRC trees behind it (+52.8 ps placed), and the copies did not move them.
Splitting the CRC trees by beat kind would take them off the select, at
about 1,000 um2 of XOR cells, and was not needed at the grade.

4. Flow Against Sign-Off
========================

The flow's and sign-off's worst setup slack of the routed layouts at the
grade's SS corner are listed below, in ps.

==========================  ==========  ==========  =========================================
Layout and grade            Flow        Sign-off    Worst path
==========================  ==========  ==========  =========================================
2.0 top, 1.1 GHz (grade-3)  +25.0       +41.1       ``u_displace.engine_state[1]`` to
                                                    ``u_displace.u_row_update.state[1]``
2.0 top, 1.0 GHz            not run     +129.4      the same
1.2 top, 1.0 GHz            +1.1        +1.8        ``rsp_ready`` to ``rsp_data_q[9]``
==========================  ==========  ==========  =========================================

On the 2.0 top both tools name the same worst path, and the flow is 16.1 ps
pessimistic on it: 9.3 ps of data delay, 4.8 ps of the capture register's
setup time and 2.1 ps of capture clock. The flow's figure is the safe one,
so it was left. Hold at FF is +10.0 ps in the flow and +7.4 ps in sign-off
after the repair of grade-3.

In sign-off's timing table of the grade run, 2 endpoints lie under 50 ps of
setup slack and 410 under 100 ps, 2 of them from ports (``bio_ready`` and
``cmd_valid``). In release 1.2 at 1.0 GHz, 257 lay under 50 ps (254 from
ports) and 841 under 100 ps (663 from ports).

5. Before and After
===================

The top's figures of release 1.2 and of release 2.0 are listed below, from
the whole sign-off runs (run release-1.2 of the 1.2 top, the clean checkout
of ``14cbbf3`` in this release, and the ``--record`` runs of ``kvt`` and
``kvt_1100`` on the 2.0 top). Cell counts and shares come from the routed
DEF, spares included. The 1.2 layout was not run at the grade.

==========================  ================  ================  ================
Figure                      1.2 at 1.0 GHz    2.0 at 1.0 GHz    2.0 at 1.1 GHz
==========================  ================  ================  ================
Setup at SS                 +1.8 ps           +129.4 ps         +41.1 ps
Hold at FF                  +5.5 ps           +7.4 ps           +7.4 ps
Power at the workload, TT   115.6 mW          115.5 mW          122.3 mW
Leakage at TT               1.415 mW          1.416 mW          1.416 mW
IR drop, worst rail         1.90%             1.90%             2.04%
Placed cells with spares    79,728            78,578            78,578
Hold buffers                878               1,426             1,426
Other repair buffers        3,758             2,388             2,388
Cell area                   13,816 um2        13,886 um2        13,886 um2
Wire length                 1,119,687 um      1,046,135 um      1,046,135 um
SLVT share of cells         12.0%             13.6%             13.6%
==========================  ================  ================  ================

The tile is the same layout in both releases: setup +162.7 ps at 1.0 GHz
and +94.5 ps at 1.1 GHz, hold +6.3 ps, IR drop 0.22% and 0.24%, 1,956 cells
with 580 hold buffers, 231 other repair buffers and 2.4% SLVT, leakage
0.518 mW. Its power at the workload is 24.1 mW at 1.0 GHz and 25.2 mW at
1.1 GHz.

The hold buffers rose by 548: 434 of them are the SRAM write data repair of
grade-3, and the rest follow the new layout's clock tree. The repair
buffers fell by 1,370, since the east-edge inputs no longer fan out to
several hundred registers each.

6. Not Run
==========

* The flow's own report at 1.0 GHz, since the layout is closed at the grade.
* The 1.2 layout at the grade.
* Splitting the hasher's CRC trees, which the grade did not need.
