.. ============================================================================
.. kvt_table-clock.rst : tile clock tree, hold at FF and timing views
.. ============================================================================

===================================
Runs kvt_table-4 to 8: Clock Tree
===================================

1. Cause
========

The tile's views were first written from the placed database, before any
clock tree. The view then carried the whole clock net as the load of its
``clk`` pin (258 fF) and no insertion delay, which the top would balance
against wrongly. A clock stage was added, and hold at FF was then found to
fail on the bank inputs, since the banks' typical view keeps its 50 ps hold
at every corner while the registers that drive them get faster::

    update_row_q[84]$_DFF_P_/QN  ->  g_bank[2].u_bank.u_macro/wd_in[84]
      58.80   clock network delay, bank
      50.00   library hold time
      -3.60   slack (VIOLATED), FF

2. Attempts
===========

Hold repair with SS and FF loaded in one session (run kvt_table-5) inserted
510 buffers, reached the buffer limit and ended at -29 ps. The failing ends
were the input port registers, whose budgets count from the mean clock
arrival, and that arrival was taken from the other corner.

Hanging the bank clock pins on the root buffer's output after the tree was
built (run kvt_table-6), to clock the banks ahead of their registers, loaded
the root with four long wires. Register latency rose from 86 ps to 178 ps at
SS and the banks still came 43 ps late at FF, so FF hold fell to -22 ps. The
change was taken back.

3. Fix
======

The clock stage builds the tree, reads the constraints again once the tree
stands, and repairs setup and hold at SS. A second session with FF alone then
repairs hold, as sign-off times each corner alone (run kvt_table-7).

In run kvt_table-8 the bank clock pins leave the clock net while the register
tree is built, and each pin channel then gets a BUFx6f of its own on the clock
root, placed at the channel mouth. The banks are clocked 42 ps ahead of the
latest register at SS. The tile's request inputs now arrive at least 20 ps
after the mean clock arrival, the clock-to-output of the probe registers that
drive them at FF. The views are written from this database, one corner a
session and without port drivers.

4. Figures
==========

The figures before and after are listed below.

==========================  ============  ============  ============  ============
Figure                      Placed views  One session   Two sessions  Bank buffers
==========================  ============  ============  ============  ============
Run                         kvt_table-3   kvt_table-5   kvt_table-7   kvt_table-8
``clk`` pin load (fF)       258.4         2.4           2.4           2.4
Setup WNS at SS (ps)        175.7         299.1         290.0         296.6
Hold WNS at SS (ps)         -13.2         -29.2         21.3          8.5
Hold WNS at FF (ps)         not timed     not timed     5.4           6.6
Hold buffers                0             510           706           240
==========================  ============  ============  ============  ============

The latency report of run kvt_table-8 reads::

      78.83         network latency g_bank[0].u_bank.u_macro/clk
             121.33 network latency res_row[18]$_DFF_P_/CLK
              42.50 skew

5. Not checked
==============

182 of the 240 hold buffers still sit on the request inputs at SS, where the
port registers clocked after the mean arrival lose their hold margin. The
20 ps input floor was then taken back (run kvt_table-15), because the tile's
sign-off configuration bounds every input's ``-min`` at 0. The same run moved
the results' output delay to 700 ps, as that configuration asks. The tile then
closes at 152.9 ps of setup slack at SS and 5.1 ps of hold at FF, with 659
hold buffers. The lead
of the banks was set at SS, not tuned at FF. Figures rest on placement wires
and a typical-only SRAM model, so they are estimates.
