.. ============================================================================
.. release-2.1.rst : sign-off of release 2.1 from a clean checkout
.. ============================================================================

==========================================
Run release-2.1: Sign-Off of Release 2.1
==========================================

1. Clean Checkout
=================

A clean clone of the release commit ``ef69c7e``, with an empty build folder
and the locked limits beside it, ran the steps below one after the other on
15 cores, with ``HOME`` empty. It built both levels from the sources, the
spares, the metal-only builds and the views, and ran every whole run. The
DRC of the spares' windows in the working build (``runs/drc-full.rst``,
section 6) shared the machine during the first two hours.

The steps and their times are listed below. Every configuration passed
``lock`` against the locked limits and ``record`` against
``runs/signoff.csv``.

=====================================  ==========  ====================================
Step                                   Time        Result
=====================================  ==========  ====================================
``make -j2 signoff                     5,748 s     exit 0: ``kvt_table`` and
SIGNOFF_FLAGS=--release``                          ``kvt_table_1100`` SIGNOFF PASS (29
                                                   passed each), ``kvt`` and
                                                   ``kvt_1100`` SIGNOFF PASS (31
                                                   each), the metal-only stage's far
                                                   gate refused, every own check
                                                   passing
``make signoff-rehearsals``            5,119 s     exit 0: the grade's tile run
                                                   SIGNOFF PASS (29), rehearsals (a)
                                                   and (b) SIGNOFF PASS (31 each)
``make handoff handoff-check``         74 s        exit 0: LEF, Liberty, both
                                                   netlists and both spare maps pass
=====================================  ==========  ====================================

The make run built the two levels to GDS, ran the tile runs side by side
and the two top runs one after the other. Clean runs of release 2.0 took
5,252 s for the same ``make signoff``, with no other work on the machine.
The layouts, GDS files included, are byte for byte those of the working
build and of release 2.0 (top GDS SHA-256 ``c0ce2c86``, tile ``a767a723``).

The release runs gave the figures below.

================  ==============  ==========  ==========  ========  ==========
Configuration     Verdict         Setup (ps)  Hold (ps)   IR drop   Power (mW)
================  ==============  ==========  ==========  ========  ==========
kvt_table         SIGNOFF PASS    +162.7      +6.3        0.22%     24.08
kvt_table_1100    SIGNOFF PASS    +94.5       +6.3        0.24%     25.23
kvt               SIGNOFF PASS    +129.4      +7.4        1.90%     115.53
kvt_1100          SIGNOFF PASS    +41.1       +7.4        2.04%     122.33
rehearsal (a)     SIGNOFF PASS    +41.1       +7.4        2.04%     122.33
rehearsal (b)     SIGNOFF PASS    +43.2       +6.5        2.04%     122.33
================  ==============  ==========  ==========  ========  ==========

The rehearsals' ``equiv`` took 274 s and 267 s, and ``frozen`` 444 s and
440 s, by the run's log. The own checks gave the figures of release 2.0:
flat timing at 1.0 GHz SS setup +125.1 ps and at 1.1 GHz +36.8 ps, FF hold
+7.8 ps at both, 8 scan chains of 20,206 registers, utilization 59.2%, SLVT
13.1%, every bus stage met (worst +98.9 ps on ``rsp_data``) and spare
coverage 33.4 um at the top and 31.8 um in the tile.

2. Power Record
===============

After the steps of section 1, ``signoff run signoff/kvt.toml --record
--out build/signoff/kvt-record`` ran in the same clean build, now that the
configuration names the tile's 1.0 GHz run (``runs/power-record.rst``). It
ended SIGNOFF PASS with 30 checks passed (``record`` not applicable while
recording) in 1,778 s and gave 115.53 mW, as the release run of ``kvt``
did. The ``runs/signoff.csv`` that it wrote is byte for byte the committed
one, so the record of release 2.0 stands as written, and a clean build and
the record give one power figure.

3. CI
=====

``make ci`` ran from a clean clone of commit ``93cc5a9`` with an empty HOME
through ``.ci/run``, on 15 cores, while the whole-die DRC ran on 6 threads
and the rehearsals' sweeps and proofs on 4. It ended with exit 0 after
764 s, against 1,431 s for release 2.0. The machine had at most 25.5 GB in
use. The five parts ran side by side, and their times are listed below.

=====================  ==========  ===============================================
Part                   Time        What limits it
=====================  ==========  ===============================================
``ci-layout``          764 s       Synthesis of both levels, placement of the top,
                                   the floorplan check and placed equivalence, the
                                   early runs (5.5 minutes for the top's) and the
                                   synthesis proof with its planted fault
``ci-function-top``    664 s       The top's mutant runs
``ci-function-tile``   535 s       The tile's mutant runs
``ci-function-grade``  262 s       The top's bench at 0.909 ns
``ci-proofs``          19 s        The index site proofs and their planted faults
=====================  ==========  ===============================================

Every check, mutant, proof, planted fault and bench run of release 2.0's CI
is still in it. The release commit differs from ``93cc5a9`` in the
rehearsals' join, the DRC targets of the rehearsals' windows and a comment
of ``ci.mk``, none of which CI runs.

4. Not Run
==========

* The builds of ``v1.0``, ``v1.1`` and ``v2.0``. Of ``v1.2`` only the tile
  was built again, to compare its layout (``runs/drc-full.rst``, section 6).
* ``make ci`` on the release commit itself.
