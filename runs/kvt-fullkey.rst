.. ============================================================================
.. kvt-fullkey.rst : closure of both levels after the full-key change
.. ============================================================================

============================================
Runs kvt-26 and 27: Closure after the Key Check
============================================

1. Change
=========

The full-key check (commit ``375a6a2``) adds the confirm unit, the key
entries and line compare of the value cache, record beats in the egress and
registered reset replicas. The top synthesizes to 69,220 cells with 18,969
registers, against 57,563 and 15,438 before, and the tile RTL is unchanged.
Both levels were built again on the flow of run kvt-25, in the frozen outline
of 365.09 x 182.52 um.

2. Failures and fixes by class
==============================

Setup. The worst path of the last whole sign-off run, from the ``rst_n`` port
to ``u_cmd_table.state``, is gone: every unit now takes its reset from a
replica register of its region, and ``rst_n`` reaches only those registers.
The flow's worst setup path at SS after routing is +16.7 ps on the new
value-cache store path. Section 4 gives the sign-off figures.

Hold. Run kvt-26 missed hold at FF by 7.2 ps. The ECO repairs setup at SS,
then hold at FF, then setup at SS again, and the last setup pass put SLVT
buffers on the data inputs of value-cache bank 2, whose clock pin sits
27 ps after the launching registers::

    149.95   u_vcache.value_high_q[9]/CLK    launch
    213.52   rebuffer38721/Y (BUFx2_ASAP7_75t_SL)
    228.02   u_vcache.g_bank[2].u_data.u_macro/wd_in[9]
    234.09   data required time (50 ps SRAM hold)
     -6.07   slack (VIOLATED)

The ECO now reads hold at FF once more after the last setup pass (run
kvt-27), which left hold at +10.1 ps at FF and setup unchanged.

Gate-level runs. The tile's gate-level runs failed in every run from a start
state of all ones, on an assertion in the value cache at the first edge. The
registered reset holds no value before its first edge, so the checks in the
RTL ran on the start state. The checks now start with the first reset. A
first version of that fix used a conditional-compile block, which sign-off's
design check refuses because synthesis and simulation then read different
code; the flag is now set by an initial block.

Electrical, DRC, routing and IR. No failure (section 4).

3. Size
=======

=====================================  ===========  ===========
Figure                                 kvt-19       kvt-27
=====================================  ===========  ===========
Synthesized cells, top                 57,563       69,220
Placed without taps and fill, top      89,350       76,735
Hold buffers, top                      12,170       1,155
Placed over synthesized                1.55         1.109
Design area, top (um2)                 -            41,654 (59%)
=====================================  ===========  ===========

4. Sign-off
===========

Filled in from the whole runs below.
