.. ============================================================================
.. release-1.0.rst : clean-checkout build, sign-off and hand-off of 1.0
.. ============================================================================

==========================================
Release 1.0: Clean-Checkout Build and Runs
==========================================

1. Runs
=======

The repository was cloned at commit ``f7cb3d9`` into a new folder with an
empty build folder, on 15 cores. Every layout was built there from the
committed files, and the runs below were made in this order.

========================================  ==========  =====  ========================================
Command                                   Time        Exit   What it did
========================================  ==========  =====  ========================================
``make signoff``, release and record      52 s        2      Built the tile to GDS and its views,
                                                             then stopped: sign-off refuses
                                                             ``--release`` with ``--record``
``make handoff handoff-check``            5 m 47 s    0      Synthesis and layout of the top to GDS,
                                                             every hand-off view, every view check
                                                             passing
``make signoff SIGNOFF_FLAGS=--record``   39 m 45 s   0      Whole runs of both levels, SIGNOFF PASS
                                                             on each, figures recorded, then the own
                                                             checks, all passing
``make handoff handoff-check``            30 s        0      Views and checks again, up to date
========================================  ==========  =====  ========================================

A build from nothing to routed GDS of both levels therefore took under 7
minutes, and the whole sign-off with the own checks 40 minutes. The top's
routed DEF of this build is byte for byte the one of run kvt-35 in the
working build (equal SHA-256 for the tile's and the top's DEF), so the flow repeats exactly at 8 threads. The streamed GDS files
differ only in their time stamps.

2. Sign-off
===========

The last lines of the two whole runs are below.

::

    N/A   record       16 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kvt_table: 26 passed; not applicable: lock, frozen, antenna,
      rebuilt, levels, goals, faults, record

    PASS  mutants      2 of 2 items passed, 1406 s
    PASS  ir           2 of 2 items passed, 1540 s
    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS kvt: 28 passed; not applicable: lock, frozen, antenna,
      rebuilt, faults, record

The lock check has nothing to compare in a clone outside the project's own
place, so it is not applicable there. The release runs of section 3 were
made in the working tree, where it is judged.

3. Release Runs
===============

``signoff run --release`` ran on both levels in the working tree at commit
``1273b64`` (the sign-off record of the clean-checkout runs added to
``f7cb3d9``), on the same layouts, the tile in 6 minutes 39 seconds and the
top in about 33 minutes. Each ends as below.

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS kvt_table: 28 passed; not applicable: frozen, antenna,
      rebuilt, levels, goals, faults

    PASS  levels       1 of 1 items passed, 0 s
    PASS  goals        3 of 3 items passed, 0 s
    PASS  record       19 of 19 items passed, 0 s
    SIGNOFF PASS kvt: 30 passed; not applicable: frozen, antenna, rebuilt,
      faults

4. Own Checks
=============

=============  ==============================================================
Check          Result
=============  ==============================================================
scan-shift     8 chains, 19,653 registers shifted with the pattern seen
reset-x        600 core and 239 fabric cycles without an unknown control output
flat-timing    func SS setup +3.2 ps, hold +24.6 ps; func FF setup +161.5 ps,
               hold +6.2 ps, across the top and both tiles
targets        SLVT 11.7% (limit 32%); clk insertion 309.1 ps, skew 23.1 ps at
               SS; tile registers +3.3 and +1.8 ps against the top's mean
bus-plan       10 of 12 buses longer than 121.7 um, every stage met, worst
               +88.5 ps on ``rsp_data``
=============  ==============================================================

5. Against the README
=====================

Every figure of the README's targets table was read from these runs and
equals the one of the working build's runs on the same layouts (setup
+1.2 ps and hold +5.7 ps at the top, +162.7 ps and +6.3 ps in the tile, IR
drop 1.90% and 0.22%, 66,637 um2, 29 of 30 mutants, latency 10 cycles and
0.500 retrieves a cycle on the RTL and the routed netlist).

Not run here: the whole-die DRC, which ran in the working build on the same
layout (run drc-full-2, ``runs/drc-full.rst``, no judged marker in 9,334 s),
and the CI test command, which ran from a separate clone (section 6).

6. Test Command
===============

The README's test command ran through ``.ci/run`` from a separate clone of
commit ``81afb49`` (the release's files less these notes), with an empty
``HOME`` and only ``PATH``, ``FLOW_HOME`` and ``PDK_ROOT`` set, at the lowest
scheduling priority beside the release runs and the whole-die DRC. It ended
with exit 0 in 39 minutes 45 seconds. Sign-off's function checks with coverage
and mutants passed on both levels, the placed top passed its floorplan check
and its equivalence, the floorplan check refused its bad case, and both
early runs passed. Under that load the tile's bench runs took 43 s, over the
40 s at which sign-off notes that gate-level runs and mutants slow down. The
last such run on an idle machine took 23 minutes.
