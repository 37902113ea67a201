.. ============================================================================
.. power-record.rst : the top's power record at 1.0 GHz
.. ============================================================================

===============================================
Run power-1: Power Record of the Top at 1.0 GHz
===============================================

1. Finding
==========

Sign-off counts each copy of the tile in the top's power with the power of
the tile's own whole run. The top at 1.0 GHz (``signoff/kvt.toml``) named no
run for the tile, so the command took a run of the tile that it found under
``build/signoff``. Both grades' tile runs lie there, and both are runs of
the level ``kvt_table``. The working build's record run of ``kvt`` read the
1.0 GHz tile run (24.08 mW a copy) and recorded 115.535 mW. The clean build
of release 2.0, in which ``make -j2`` finished the grade's tile run last,
read that run (25.23 mW a copy) and gave 117.829 mW, within the record
check's 2% by 0.01 point. The log of that clean run says so::

    note: each kvt_table counts with the 25.23 mW of its own run

The internal, switching and leakage power of the top's own cells were equal
in both runs (37.845, 7.109 and 1.416 mW). The difference was the macros'
share, 94.918 against 97.212 mW, which is twice the difference between the
two tile runs (2 x 1.147 mW).

2. Fix
======

``signoff/kvt.toml`` now names the tile's 1.0 GHz run by path
(``report = "build/signoff/kvt_table/report.json"``), as
``signoff/kvt_1100.toml`` already named the grade's. The top's levels check
reads the same run. No make rule changed, since the order of the runs no
longer matters.

3. Runs
=======

Both runs below are ``--only power`` runs of the working build's final
layout, after the grade's tile run had been made the newer of the two
(commit ``9583e65`` and the configuration before and after the fix).

=======================  ==================  ==================
Figure                   Before the fix      After the fix
=======================  ==================  ==================
Tile run read            kvt_table_1100      kvt_table
Tile copy (mW)           25.23               24.08
Macros and tiles (mW)    97.212              94.918
Top power (mW)           117.829             115.535
=======================  ==================  ==================

The record was then written again from the clean checkout of the release
commit (run release-2.1, ``runs/release-2.1.rst``).
