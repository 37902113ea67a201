.. ============================================================================
.. release-1.2.rst : clean-checkout sign-off of release 1.2
.. ============================================================================

==========================================
Run release-1.2: Sign-Off of Release 1.2
==========================================

1. Run
======

A clean clone of commit ``cf3bc90`` with an empty build folder ran ``make
signoff SIGNOFF_FLAGS=--release`` and then ``make handoff`` on a machine of
15 cores and 48 GB, while a rehearsal's sign-off run and the CI run below
shared it. ``make signoff`` built both levels from the sources (the 1.0 base
of the top, the functional ECO of 1.1 and the spare stage of 1.2), ran both
whole sign-off runs with the release bars, the routed ECO proof with its
planted fault, the metal-only stage's refused case and the own checks.

==================  ==========  ============================================
Command             Time        Result
==================  ==========  ============================================
``make signoff``    4,035 s     exit 0; ``kvt_table`` SIGNOFF PASS (28
                                passed), ``kvt`` SIGNOFF PASS (30 passed)
``make handoff``    41 s        exit 0; 20 files in the manifest
``make ci``         1,499 s     exit 0, from its own clean clone with an
                                empty HOME (``.ci/run``)
==================  ==========  ============================================

The README of 1.1 gave 49 minutes for ``make signoff``; this run took 67,
with the spare stage and the routed proof added and the machine shared. The
hand-off took 41 s because the layouts were built; ``make handoff-check
handoff-check-bad`` ran after it on the same build. The layouts of this
build are byte for byte those of the working build on which the rehearsals
were built and signed off (SHA-256 of both spared DEFs and of the 1.1 top).

In this clone the lock check reads N/A, because the locked limits are not
beside it. The recording run of the tile and the rehearsals' runs in the
working build passed the lock check.

2. Own Checks
=============

The own checks passed in the same run:

* Scan shift: 8 chains and 19,653 registers at the top, 1 chain and 342
  registers in the tile; 102 and 10 spare flip-flops off the chains.
* Four-state reset: 600 core and 239 fabric cycles with no unknown control
  output.
* Flat timing: func SS setup +2.9 ps and hold +24.4 ps, func FF hold +6.1 ps.
* Targets: utilization 59.1%, SLVT share 11.6%.
* Bus plan: written again, worst stage +88.3 ps on ``rsp_data``.
* Spare coverage: 33.5 um at the top and 31.8 um in the tile (limit 35 um).
* The routed ECO's two-step strict proof, and its undone-bit case refused;
  the metal-only stage's far gate refused.
* ``make handoff-check handoff-check-bad`` on the same build: the LEF,
  Liberty, netlist and spare-map checks pass (738 and 90 spares in place),
  and every bad case is refused.

3. Not Run
==========

* The DRC deck on the top's windows that the spares changed (``make
  drc-spare``). The 41 clusters touch most of the die's 45 windows, and the
  whole-die run took 6,730 s on 4 threads at 1.0. The tile's 4 changed
  windows passed (``make drc-spare-tile``, 573 s on 2 threads).
* The CI run's time without other load on the machine.
* Builds of the tags ``v1.0`` and ``v1.1`` were not repeated for this
  release. Their sources are unchanged in their commits.

4. Report Excerpts
==================

The check lines of the top's release run (run release-1.2) and the verdicts
of the tile and of both rehearsals (the lock line, N/A in this clone as
section 1 says, is left out):

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 76 s
    PASS  structure    7 of 7 items passed, 102 s
    N/A   antenna      the kit has no antenna rules
    PASS  design       14 of 14 items passed, 185 s
    PASS  crossings    5 of 5 items passed, 299 s
    PASS  bench        16 of 16 items passed, 425 s
    PASS  equiv        6 of 6 items passed, 434 s
    PASS  coverage     3 of 3 items passed, 515 s
    PASS  frozen       7 of 7 items passed, 533 s
    PASS  placement    4 of 4 items passed, 694 s
    PASS  lvs          7 of 7 items passed, 796 s
    PASS  grid         7 of 7 items passed, 867 s
    PASS  parasitics   3 of 3 items passed, 1080 s
    PASS  electrical   13 of 13 items passed, 1080 s
    PASS  slack        36 of 36 items passed, 1088 s
    PASS  corners      11 of 11 items passed, 1091 s
    PASS  power        4 of 4 items passed, 1102 s
    PASS  gatesim      24 of 24 items passed, 1249 s
    PASS  macros       23 of 23 items passed, 1288 s
    PASS  mutants      2 of 2 items passed, 1455 s
    PASS  rtl          7 of 7 items passed, 1518 s
    PASS  ir           2 of 2 items passed, 1538 s
    PASS  drc          3 of 3 items passed, 1542 s
    PASS  routing      5 of 5 items passed, 1816 s
    PASS  exceptions   3 of 3 items passed, 2179 s
    PASS  constrained  19 of 19 items passed, 2179 s
    PASS  clocks       16 of 16 items passed, 2180 s
    PASS  sdc          21 of 21 items passed, 2180 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kvt: 30 passed; not applicable: lock, antenna, rebuilt, fault
    SIGNOFF PASS kvt_table: 28 passed; not applicable: lock, antenna, rebuilt,
    rehearsal_a: SIGNOFF PASS kvt: 31 passed; not applicable: antenna, rebuilt
    rehearsal_b: SIGNOFF PASS kvt: 31 passed; not applicable: antenna, rebuilt
