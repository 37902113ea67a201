.. ============================================================================
.. signoff-grid.rst : whole sign-off runs after the grid rebuild
.. ============================================================================

====================================================
Run signoff-2: whole sign-off, both levels, new grid
====================================================

Both levels were taken through whole sign-off runs on commit ``9fb308e``, the
tile first. The layouts come from the flow of commit ``b602c46`` (the top's
new grid, the tile's abstract closed below its pins and the ECO margin, see
the run record of runs kvt-17 to 19), and the bench from commit ``75accf8``.

Results
=======

The verdicts are listed below.

==========  ==========================================================  ==========================================
Level       Passed                                                       Failed or open
==========  ==========================================================  ==========================================
kvt_table   28 checks, SIGNOFF PASS                                      None
kvt         29 checks, among them slack, drc, lvs, routing, ir, gatesim, record: cell area 13,127 um2 against the
            mutants, coverage and levels                                 13,471 um2 recorded from the earlier layout
==========  ==========================================================  ==========================================

The top's record check compares the main figures with ``runs/signoff.csv``,
which held the figures of the layouts of commit ``b48edb9``. The new grid and
the ECO margin moved the cell area by 2.6%, past the 2% that the check
allows. A second whole run of the top with ``--record`` wrote the new figures
into ``runs/signoff.csv`` and ended with SIGNOFF PASS (29 checks passed, the
record check not applicable while it records).

Worst paths
===========

The worst paths of each level are listed below.

==========  =====  ==========  ===============================  ==========================================
Level       Check  Slack       From                             To
==========  =====  ==========  ===============================  ==========================================
kvt         Setup  +21.5 ps    ``rst_n`` (port, func, SS)       ``u_cmd_table.state[61][2]``
kvt         Hold   +5.5 ps     ``u_probe.r0_signature[15]``     ``u_probe.r0_signature[10]`` (func, FF)
kvt_table   Setup  +162.7 ps   ``res_row[100]`` register        ``res_row[100]`` (port, func, SS)
kvt_table   Hold   +6.3 ps     ``upd_row[26]`` (port, func, FF)  ``update_row_q[26]``
==========  =====  ==========  ===============================  ==========================================

Report lines
============

The top's static drop now peaks at the north edge, between the free-list
SRAMs::

    drop/VDD  1.7494 % (at most 2), 12.2 mV at rebuffer14456 (179.793, 182.25)
    drop/VSS  1.8449 % (at most 2), 12.9 mV at sram_clock_buffer_0 (179.847, 182.52)

The DRC deck ran on a sample of the top's windows and found no marker in the
rules that it judges::

    note: the deck ran on 141 of the die's 703 windows; --seed draws others
    note: 100173 markers lie in 13 rules that stock blocks break too, and are not judged

The largest classes of those unjudged markers are the via enclosure rules
V5.M6.AUX.2 (22,871), V4.M5.AUX.2 (17,901), V7.M8.AUX.2 (14,049) and
V6.M7.AUX.2 (12,811), then M1.S.2 (9,071) and LIG.S.4-5 (8,684).

The mutants that survive at the top are the same seven as with the earlier
bench::

    survivor 3 (all): rtl/kvt.sv:722: '~bio_engine_turn' stuck at 0, in the logic of bio_prefer_engine
    survivor 12 (all): rtl/kvt_clock_gate.sv:12: ... inverted at pin CLK of u_ingress.g_skid[1].u_gate.u_icg

Not checked
===========

The DRC deck leaves out the windows that it does not draw, and the SRAMs are
black boxes taken as their LEF pins. Every figure through an SRAM carries its
typical timing view with the 10% derate.
