.. ============================================================================
.. release-1.1.rst : release 1.1 runs from a clean checkout
.. ============================================================================

============================
Release 1.1: Clean Checkout
============================

1. Runs
=======

The repository was cloned at commit ``9d98cec`` into a folder of its own,
with an empty build folder and no HOME, and ``make signoff
SIGNOFF_FLAGS=--record THREADS=8`` ran there on the 15 cores of the machine.
It built both levels to GDS from the 1.0 sources in ``base/rtl``, applied the
functional ECO, ran both whole sign-off runs and the own checks, and ended
with exit 0 after 2,952 s (49 minutes). Other work shared the machine, the
ECO's window DRC and the hand-off among it.

==========================  ===========================================
Item                        Result
==========================  ===========================================
``kvt_table``               SIGNOFF PASS, 26 passed
``kvt``                     SIGNOFF PASS, 29 passed, frozen check among them
Scan shift                  PASS, 8 chains, 19,653 registers
Reset X                     PASS
Flat timing                 func SS setup +3.1 ps, FF hold +6.0 ps
Targets                     PASS, SLVT 11.7%
Bus plan                    PASS, worst stage +88.1 ps (``rsp_data``)
==========================  ===========================================

The README of release 1.0 gave 40 minutes for ``make signoff``, a run that
started with the layouts built. A clean checkout of ``0773099`` with an
empty build folder took 93 minutes. This run took 49 minutes, with the
machine less loaded.

``make handoff handoff-check`` and ``make drc-eco`` ran in the working build
on the same layouts, and were not timed from a clean checkout. Every view's
check passed and refused its bad case, and the DRC deck found no marker in a
judged rule on the 11 windows that the ECO changed (4,449 s on 3 threads).

2. Not Run
==========

The test command ``make ci`` was not run from a clean clone with an empty
HOME for this release.

3. Release Runs
===============

``signoff run --release`` ran on both levels in the working build, on the
layouts of ``9d98cec``, after the clean run. It ended SIGNOFF PASS on
``kvt_table`` (28 passed) and on ``kvt`` (31 passed).
