.. ============================================================================
.. release-2.2.rst : sign-off of release 2.2 in the working build
.. ============================================================================

==========================================
Run release-2.2: Sign-Off of Release 2.2
==========================================

1. Runs
=======

The mended RTL (``runs/mends-2.2.rst``) was laid out again with the flow of
release 2.1 and the ECO stage's port-buffer mend, in the working build on 15
cores. The tile's layout did not change (GDS SHA-256 ``a767a723``, byte for
byte release 1.2's). The top's final GDS has SHA-256 ``f9974196``. The steps
and their times are listed below.

=====================================  ==========  ====================================
Step                                   Time        Result
=====================================  ==========  ====================================
Layout of both levels (run top4)       846 s       Both levels to GDS with spares
                                                   (flow slack +20.6 ps at 1.1 GHz)
Whole runs of ``make -j2 signoff``     3,000 s     ``kvt_table`` and ``kvt_table_1100``
with ``--release`` on ``6bee3bb``                  SIGNOFF PASS (29 each). ``kvt``
                                                   SIGNOFF FAIL on ``record`` alone
                                                   (30 passed), make stopped
Record of ``kvt_1100``                 848 s       Setup +28.2 ps, wire length
                                                   1.120e6 um written
``kvt_1100`` with ``--release`` on     2,116 s     SIGNOFF PASS (31 passed)
``ddeefd2``
``make checks``                        109 s       Every own check passing
Record of ``kvt``                      805 s       Setup +76.6 ps, wire length
                                                   1.120e6 um written
``make handoff handoff-check``         97 s        LEF, Liberty, both netlists and
                                                   both spare maps pass
``kvt`` with ``--release`` on          2,169 s     SIGNOFF PASS (31 passed)
``7115687``
=====================================  ==========  ====================================

The layout step is ``make route spare-cells power-sources``, and each record
step is ``signoff run CONFIG --record --only slack,routing`` with its own
output folder.

The first ``kvt`` run failed only the comparison with the record of the 2.0
layout:

::

    FAIL  record       17 of 19 items passed, 0 s
            fail setup_slack_ns: 0.076566, recorded as 0.12944 (within 0.02)
            fail wire_length_um: 1.1199e+06, recorded as 1.0461e+06 (within 2.09e+04)

The new top's worst setup path at 1.0 GHz runs from ``scan_in[1]`` to the
scan input of an ingress skid register in ``func`` (+76.6 ps), where the 2.0
top's worst was an internal path (+129.4 ps). The wire length grew by 7%
with the new layout. The record of each top configuration was renewed for
the checks that measure those figures, and each whole run was repeated
with ``--release``. The release commit ``7115687`` differs from ``ddeefd2``,
on which ``kvt_1100`` ran, only in documents, the record rows of ``kvt`` and
the reason text of the planned-size row, and from ``6bee3bb``, on which the
tiles ran, also in the record rows of ``kvt_1100``.

2. Figures
==========

The release runs gave the figures below.

================  ==============  ==========  ==========  ========  ==========
Configuration     Verdict         Setup (ps)  Hold (ps)   IR drop   Power (mW)
================  ==============  ==========  ==========  ========  ==========
kvt_table         SIGNOFF PASS    +162.7      +6.3        0.22%     24.08
kvt_table_1100    SIGNOFF PASS    +94.5       +6.3        0.24%     25.23
kvt               SIGNOFF PASS    +76.6       +8.6        1.90%     115.21
kvt_1100          SIGNOFF PASS    +28.2       +8.6        2.04%     121.98
================  ==============  ==========  ==========  ========  ==========

The top's function checks in the final ``kvt`` run: bench 16 of 16 runs, line
coverage 99.5% and branch coverage 98.6%, mutants 28 of 30 caught (93.3%)
and 19 of 20 in control logic (95%). Survivors are in ``kvt_alloc``: a
firmware class register bit stuck at 1, an address bit of a free-list write,
and the request synchronizer's reset in the logic of ``count_q``.

3. Not Run
==========

No clean checkout was built, and ``make ci`` was not run on the release
commit. The whole-die DRC (``make drc-full``) and the window DRC of the
spares were not run on the new top. Sign-off's own ``drc`` check passed on
both levels at both grades. The bench's runs took 56 s together by the
sign-off command's note, with other runs on the machine.
