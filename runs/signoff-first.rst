.. ============================================================================
.. signoff-first.rst : first whole sign-off runs on routed layouts
.. ============================================================================

================================================
Run signoff-1: first whole sign-off, both levels
================================================

Both levels were taken through a whole sign-off run on the routed layouts of
commit ``b48edb9``, the tile first. The tile's run was repeated with the
committed bench (commit ``553c662``); the top's equivalence and RTL checks were
repeated after the tiles' scan inputs were held in the comparison.

Results
=======

The verdicts and the largest classes of failures are listed below.

==========  ==========================================================  =================================================
Level       Passed                                                       Failed or open
==========  ==========================================================  =================================================
kvt_table   25 checks, among them slack, drc, lvs, routing, ir (0.22%)   gatesim (both_resets from random starts), mutants
kvt         19 checks, among them slack in both modes, lvs, grid,        drc (2,990), ir (39%), routing (104), levels,
            power, clocks, crossings, structure; equiv and rtl on        mutants (22 of 30), gatesim
            the repeat
==========  ==========================================================  =================================================

Report lines
============

::

  PASS  slack        36 of 36 items passed
  figures: setup_slack_ns=0.037557 hold_slack_ns=0.004126 power_mw=111.23
  fail rule/V6.S.1-2-3: 2983 of 'Min. spacing between V6 : 45nm' at (216.20, 130.56) in kvt
  fail rule/M7.W.2: 7 of 'Max. horizontal width of M7 : 640nm'
  fail drop/VDD: 5.6343 % (at most 2), 39.4 mV at max_length31336 (253.962, 12.69)
  fail drop/VSS: 39.045 % (at most 2), 273 mV at max_length31336 (253.962, 12.96)
  fail rules/Lef58EolKeepOut/M5: 104, e.g. _015441_ and inst:u_table0 at 84.576 96.036 um

Worst paths
===========

The top's worst setup endpoint at SS has +37.6 ps and its worst hold endpoint
at FF +4.1 ps; the tile has +162.7 ps and +6.3 ps. Setup at FF and in the shift
mode has several hundred picoseconds and over 5 ns to spare.

Diagnosis and next steps
========================

The top's grid connects M6 to M7 with via arrays at a 34 nm cut spacing where
the deck wants 45 nm, and its M7 straps are too wide in places. The IR drop
peaks in the rows near the south macro row at x = 254 um, which reach VSS only
through a long path, so the grid there needs straps joined to the rails. The
end-of-line markers sit where top wires stop on the tiles' north pins, beside
the shapes of the tile's abstract, which the router's own check does not see.
The first runs were made with the IR feed points of the tile's pins only; with
the bumps over the block as feed points the top's drop fell from 14.7% and
47.0% to 5.6% and 39.0%.

Not run or not judged: the top's gatesim on the committed bench, and the
flat timing of both levels on the sign-off parasitics.
