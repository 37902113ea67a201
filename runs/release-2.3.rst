.. ============================================================================
.. release-2.3.rst : sign-off of release 2.3 in the working build
.. ============================================================================

==========================================
Run release-2.3: Sign-Off of Release 2.3
==========================================

1. Runs
=======

The mended RTL (``runs/mend-2.3.rst``) was laid out again with the flow of
release 2.2, in the working build on 15 cores. The tile's layout did not
change (GDS SHA-256 ``a767a723``, byte for byte release 1.2's). The top's
final GDS has SHA-256 ``2e29f388``. A comment edit of the top after the
layout gave a netlist identical to the one laid out. The steps and their
times are listed below.

=====================================  ==========  ====================================
Step                                   Time        Result
=====================================  ==========  ====================================
Layout of the top (run top5)           384 s       Top to GDS (flow slack +22.0 ps at
                                                   1.1 GHz, hold +4.3 ps at FF)
Spare stage of both levels             about       Both levels with spares
                                       330 s
Record of ``kvt_1100``                 1,088 s     Setup +39.3 ps, hold +5.2 ps, wire
                                                   length 1.121e6 um written
Record of ``kvt``                      996 s       Setup +83.5 ps written
Whole ``kvt_1100`` run without         stopped     29 checks passed, stopped in its
``--release`` on ``e1bd22d``           after       timing audit to free the machine
                                       about 70
                                       minutes
``kvt_table`` and ``kvt_table_1100``   1,190 s     SIGNOFF PASS (29 passed each)
with ``--release`` on ``3142745``,
side by side
``kvt`` with ``--release`` on          2,610 s     SIGNOFF FAIL on ``record`` alone
``3142745``                                        (30 passed)
Record of the synthesized cells of     51 s and    70,626 cells written for both top
both top configurations                53 s        configurations
``kvt`` with ``--release`` on          2,650 s     SIGNOFF PASS (31 passed)
``a0661a1``
``make handoff handoff-check``         87 s        LEF, Liberty (worst gap 1.0 ps),
                                                   both netlists and both spare maps
                                                   pass
``kvt_1100`` with ``--release`` on     2,210 s     SIGNOFF PASS (31 passed)
``a0661a1``
``make checks``                        84 s        Every own check passing (flat func
                                                   SS +73.5 and +30.2 ps, FF hold
                                                   +6.5 ps, SLVT 11.0%, utilization
                                                   59.3%, spare reach 34.2 um)
=====================================  ==========  ====================================

The layout step is ``make route spare-cells power-sources``. The record steps
are ``signoff run CONFIG --record --only slack,routing`` and, for the
synthesized cells, ``--only size``, each with its own output folder but the
first ``size`` run of ``kvt``, which emptied the folder of the failed
release run. The whole ``kvt_1100`` run without ``--release`` ran on the
bench before its new streams, to find faults of the layout early.

The first ``kvt`` release run failed only the comparison with the record of
release 2.2:

::

    FAIL  record       18 of 19 items passed, 0 s
            fail synth_cells: 70626, recorded as 68845 (within 1.38e+03)

Sign-off's own synthesis of the top grew by 2.6% with the per-tag retry
flags of the command table and their read in R2. The record of both top
configurations was renewed for that figure, and both top runs were made
again with ``--release`` on ``a0661a1``, which differs from ``3142745``, on
which the tiles ran, only in the record rows of the top, the reason text of
the planned-size row and the Block Specification.

2. Figures
==========

The release runs gave the figures below.

================  ==============  ==========  ==========  ========  ==========
Configuration     Verdict         Setup (ps)  Hold (ps)   IR drop   Power (mW)
================  ==============  ==========  ==========  ========  ==========
kvt_table         SIGNOFF PASS    +162.7      +6.3        0.22%     24.08
kvt_table_1100    SIGNOFF PASS    +94.5       +6.3        0.24%     25.23
kvt               SIGNOFF PASS    +83.5       +5.2        1.86%     114.97
kvt_1100          SIGNOFF PASS    +39.3       +5.2        2.00%     121.71
================  ==============  ==========  ==========  ========  ==========

The top's function checks in the ``kvt`` run: bench 16 of 16 runs, line
coverage 99.5% and branch coverage 98.6%, mutants 28 of 30 caught (93.3%)
and 18 of 20 in control logic (90%, one more proved equivalent). The
survivors are in ``kvt_alloc`` (a firmware class register bit stuck at 1,
an address bit of a free-list write, the request synchronizer's reset in the
logic of ``count_q``) and in ``kvt_cmd_table`` (mutant 105, the reset value
of the retry flag stuck at 1). Every new command clears the retry flag
before its first lookup, so mutant 105 changes no output, but no proof of
that was run and it stays a survivor. The tiles' draws gave 27 of 30 and 18
of 20, as at release 1.1.

The top's placed cells, from ``scripts/cell_classes.py`` on the routed top,
are 78,350 without taps and fill (70,637 synthesized, ratio 1.109), with
764 hold buffers against 1,880 at release 2.2. The spare stage added 774
cells in 43 clusters, the farthest register or logic cell 34.2 um from its
cluster against the limit of 35 um.

3. Not Run
==========

No clean checkout was built. ``make ci`` ran in the working build on
``cf5985c``, which adds documents only to ``a0661a1``, and passed in 592 s
(all three function runs, the proofs, placement with its checks and
equivalence, the early runs and the synthesis proof with its planted
fault), not from a clean clone. The whole-die DRC (``make drc-full``) and the window DRC of the
spares were not run on the new top. Sign-off's own ``drc`` check passed on
both levels at both grades. The bench's runs took 70 s together by the
sign-off command's note in the ``kvt`` run, with other runs on the machine.
