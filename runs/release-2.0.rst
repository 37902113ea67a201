.. ============================================================================
.. release-2.0.rst : sign-off of release 2.0 at both grades
.. ============================================================================

==========================================
Run release-2.0: Sign-Off of Release 2.0
==========================================

1. Runs
=======

Both levels were signed off at both grades on the same layouts, first with
``--record`` in the working build and then with ``--release`` from a clean
checkout. The record runs wrote the figures of ``runs/signoff.csv`` that the
release runs compare against.

The working build ran these whole runs, on commits ``bfb20ca`` to
``f7ddbcb``, which differ in documents and records only, with other runs
sharing the machine.

================  =====================  ==========  ==========  ==========
Configuration     Verdict                Setup (ps)  Hold (ps)   IR drop
================  =====================  ==========  ==========  ==========
kvt_table_1100    SIGNOFF PASS, 28       +94.5       +6.3        0.24%
kvt_table         SIGNOFF PASS, 28       +162.7      +6.3        0.22%
kvt_1100          SIGNOFF PASS, 30       +41.1       +7.4        2.04%
kvt               SIGNOFF PASS, 30       +129.4      +7.4        1.90%
================  =====================  ==========  ==========  ==========

A clean clone of the release commit ``fca30c8`` with an empty build folder
and the locked files beside it ran ``make -j2 signoff
SIGNOFF_FLAGS=--release`` and then ``make handoff`` on 15 cores. It built
both levels from the sources and ran the whole runs with the release bars,
the two tile runs side by side and the two top runs one after the other.
Another top run of the working build (a rehearsal) was started beside it,
and the machine ran out of memory during the clean checkout's ``kvt_1100``
run, which was killed after 4,615 s of the make run. That run was then
started again by hand in the same clean build, alone among top runs, and
``make checks`` after it. The table below gives each step.

=====================================  ==========  ====================================
Step                                   Time        Result
=====================================  ==========  ====================================
``make -j2 signoff``, first run        4,615 s     ``kvt_table`` SIGNOFF PASS (29
                                                   passed), ``kvt_table_1100`` SIGNOFF
                                                   PASS (29), ``kvt`` SIGNOFF PASS
                                                   (31); ``kvt_1100`` killed by the
                                                   kernel for memory, exit 2
``make handoff``                       54 s        exit 0
``kvt_1100`` with ``--release``, by    1,961 s     SIGNOFF PASS (31 passed)
hand
``make checks``                        94 s        exit 0, the same figures as in the
                                                   working build (section 4)
``make ci``                            1,431 s     exit 0, from its own clean clone of
                                                   ``fca30c8`` with an empty HOME
                                                   (``.ci/run``)
=====================================  ==========  ====================================

Every release run passed ``lock`` against the locked files and ``record``
against the figures of the working build's runs, which they equal. A whole
``make signoff`` without a break was therefore not timed for this release;
its steps add up to 6,576 s of sign-off and 6,670 s with the checks. The
README of 1.2 gave 4,035 s for one grade. The layouts, GDS files included,
are byte for byte those of the working build.

2. Release 1.2 Again
====================

A clean checkout of the 1.2 release commit ``14cbbf3`` with an empty build
folder ran ``make signoff`` once, in the background, on 15 cores. It ended
with exit 0 after 3,945 s: ``kvt_table`` SIGNOFF PASS (28 passed) and
``kvt`` SIGNOFF PASS (30 passed), with ``lock`` not applicable in a clone
without the locked files beside it, the routed ECO proof and its planted
fault refused as expected, the metal-only stage's far gate refused, and the
own checks passing (flat timing at SS +2.9 ps setup, at FF +6.1 ps hold;
utilization 59.1%; every bus stage met). The README of 1.2 gave 4,035 s for
the same command on ``cf3bc90``.

3. Rehearsals
=============

Both rehearsals ran as variants of ``kvt_1100`` in the working build
(``runs/metal-eco.rst``). Rehearsal (b) ended SIGNOFF PASS with 31 checks
passed. Rehearsal (a) ended SIGNOFF FAIL twice with 30 checks passed and
``equiv`` undecided on 167 hasher registers at the command's time limit; a
third run was stopped. Rehearsal (a)'s second run shared the machine with
the clean checkout's top run and caused the memory shortage of section 1.

4. Own Checks and Hand-Off
==========================

The own checks passed in the working build on the 2.0 layouts:

==================  ============================================================
Check               Result
==================  ============================================================
scan-shift          8 chains at the top with 20,206 registers and the tile's
                    chain of 342, every pattern seen after the flush; 108
                    spare registers off the chains
reset-x             600 core and 239 fabric cycles with no unknown control
                    output
flat-timing         1.0 GHz: SS setup +125.1 ps, FF hold +7.8 ps; 1.1 GHz: SS
                    setup +36.8 ps, FF hold +7.8 ps, both levels flat with
                    sign-off's parasitics
targets             Utilization 59.2% as the outline section counts it, SLVT
                    13.1% of all levels' cells (limit 32%), tile registers
                    within 11.0 ps of the top's mean clock arrival (limit 30)
bus-plan            7 of 12 buses longer than a third of the width, every
                    stage met at the grade, worst +98.9 ps on ``rsp_data``
spare-coverage      Top 33.4 um, tile 31.8 um (limit 35 um)
==================  ============================================================

Each check's bad case was refused, as was every hand-off check's. ``make
handoff handoff-check`` passed: the LEF's 979 ports on the edge and on
track in pin order, the Liberty of 960 ports within 1.2 ps of flat timing at
SS, TT and FF, both netlists equal to their databases, and both spare maps
equal to the layouts. The hand-off holds ``kvt.func.sdc`` and
``kvt_1100.func.sdc`` beside one GDS, LEF, Liberty set, netlist pair and
SPEF set.

5. Not Run
==========

* The whole-die DRC with the flow's deck (``make drc-full``) and the DRC of
  the spares' windows (``make drc-spare``) on the 2.0 top. Sign-off's own
  DRC passed on every level, grade and rehearsal.
* The builds of ``v1.0`` and ``v1.1``.
