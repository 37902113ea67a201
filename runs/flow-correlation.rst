.. ============================================================================
.. flow-correlation.rst : flow timing against sign-off on the same layout
.. ============================================================================

=============================================
Run corr-1: Flow Timing Against Sign-Off
=============================================

1. Problem
==========

The flow's final report and sign-off disagreed on the setup slack of the
same layout at SS. Closure at the 1.1 GHz grade is judged at the flow before
sign-off runs, so the cause had to be found. The two layouts of the
earlier releases were read again, from the build of the clean-checkout run
of release 1.2, in sessions of the flow's layout tool.

The table below gives the setup slack at SS on the worst path of both
tools, from ``rsp_ready`` to ``u_egress.rsp_data_q[9]``, in ps.

===================  ============  ==============  ==========
Layout               Flow before   Flow with fix   Sign-off
===================  ============  ==============  ==========
Top of release 1.1   -2.1          +2.1            +1.7
Top of release 1.2   -19.5         +1.1            +1.8
===================  ============  ==============  ==========

2. Causes
=========

* The report read the SDC before the parasitics. The port budgets count
  from the register nearest the mean clock arrival (``at_mean_arrival``),
  which the timer then picked without wires: ``u_alloc.ahead_q[3][0]`` at
  301.3 ps of routed latency, where sign-off, which reads its SPEF first,
  picked a register at 297.1 ps. The 4.2 ps moved every port path of the
  1.1 top. The SPEF is now read before the SDC and again after its loads
  in the report, the ECO stage, the tile's views and the hand-off SDC.
* The spare stage builds its final database from the spliced DEF and the
  LEF files, which give the cut layers no resistance. Extraction then
  guessed the via resistance about 20% high (the tool says so with
  LPN-0085), so one net of the path read 1,736 ohm against 1,426 ohm. On
  the worst path this took 10.6 ps of data delay and 6 ps of reference
  latency, 17.2 ps of slack in all. ``flow/held_final.tcl`` now sets the
  platform's cut resistance before extraction, as every other stage has it.

The 58 fF more that the flow's extraction gave on the spared top are the
spares' own pins, which sign-off also sees (57.6 fF on the same nets). The
extraction rules and corner are the same in both tools. Reading sign-off's
own SPEF in the flow's session gives +1.7 ps, so the remaining 0.5 to
0.7 ps comes from the two extractors.

3. Left Open
============

* Hold into the SRAMs at FF reads about 15 ps higher in the flow than in
  sign-off, on the write data of the value cache banks. Both extractions
  give the long SRAM clock leads the same total resistance and
  capacitance, and sign-off's puts most of it in one segment. The first
  grade run missed sign-off's hold there by 5.3 ps on 18 endpoints, so the
  ECO stage repairs hold into the SRAMs with 15 ps more uncertainty on
  their clock pins (``runs/grade-1100.rst``).
* The tile's flow reads its result outputs 10 ps worse than sign-off,
  since the flow's tool times the output's reference pin with its early
  latency and a reconvergence credit. This is pessimistic, and the tile has
  a wide margin, so it was left.
