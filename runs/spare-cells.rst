.. ============================================================================
.. spare-cells.rst : spare clusters on the routed levels of release 1.2
.. ============================================================================

==========================================
Runs spare-1 and spare-2: Spare Cells
==========================================

1. Change
=========

Release 1.2 puts clusters of spare cells into the filler space of the routed
tile of release 1.0 and the routed top of release 1.1 (Poblano-KVT Block
Specification, section 14). ``make spare-cells`` runs the stage on each
level: ``scripts/spare_sites.py`` plans the clusters from the start DEF,
``flow/spare_cells.tcl`` places the spares and their tie cells, and only the
tie nets are routed. The top reads the views of the spared tile.

The router of the flow moves neighbouring wires to make way for new ones,
which reworked 173 nets around the functional ECO of release 1.1. Here the
tie nets are routed in a scratch DEF in which every other net's wires stand
as special wiring (``scripts/held_nets.py hold``, ``flow/held_route.tcl``),
which the router can neither move nor rip up. Their routes are then spliced
into the spared DEF (``held_nets.py splice``), and ``held_nets.py compare``
lists every net whose DEF entry changed against the start.

2. First Plan (spare-1)
=======================

The first plan chose sites with filler area nearby, took out the fillers in
a window around each and let the detailed placer legalize the spares there.
Three faults followed.

* In the tile, six pins of cluster 3 in the north band could not be reached,
  because held M2 wires ran over them. Blocking those places and planning
  again took three attempts.
* The router then left 18 shorts on M2 between held wires and the spare
  flip-flops' own shapes and tie wires.
* At the top, the placer moved spares up to 52 um from their site where the
  window had no room, and the coverage script read 37.5 um against the
  limit of 35.

3. Placed Plan (spare-2)
========================

The plan now marks each filler under which any signal wire or via of M1 or
M2 lies, places each spare at a site of its own in the open stretches of
rows nearest to its cluster's site (within 12 um, a flip-flop within 20
um), and takes out only the fillers that the spares replace. A site that
has no such room is dropped and the cover is planned again. No detailed
placement runs, and the fill placer fills what is left of the stretches.

=====================  ===============  ===============
Figure                 kvt_table        kvt
=====================  ===============  ===============
Clusters               5                41
Spare cells            90               738
Fillers replaced       not kept         2,870
Sites dropped          0                5
Route attempts         1                1
Tie nets routed        10               82
Other nets changed     0                0
Largest reach          31.8 um          33.5 um
=====================  ===============  ===============

Sign-off's figures before and after are listed below. The tile's come from
its release 1.0 run and its recording run of this release, the top's from
its release 1.1 run and run release-1.2 (a clean checkout of ``cf3bc90``).

=====================  ===============  ===============  ===============  ===============
Figure                 Tile before      Tile after       Top before       Top after
=====================  ===============  ===============  ===============  ===============
Placed cells           1,866            1,956            78,990           79,728
Cell area (um2)        253.7            263.4            13,735.8         13,815.9
Leakage (mW, TT)       0.5183           0.5184           1.4142           1.4150
Power (mW)             24.083           24.083           115.58           115.58
Setup at SS (ps)       +162.7           +162.7           +1.7             +1.8
Hold at SS (ps)        +24.3            +24.3            +26.0            +26.0
Hold at FF (ps)        +6.3             +6.3             +5.4             +5.5
IR drop                0.217%           0.217%           1.901%           1.901%
Wire length (um)       66,754           66,831           1,118,658        1,119,687
Vias                   27,370           27,698           1,097,694        1,100,754
Nets rerouted                           10                                82
=====================  ===============  ===============  ===============  ===============

The frozen checks pass on both levels with ``spare*`` exempt: no start cell
moved, removed or resized, the clock tree and pins unchanged. A logic and
timing run on the first spared layouts needed no entry for the spares in
any check.

4. Notes
========

* The flow's own report of the spared top, from its extraction of the
  spliced DEF, reads setup -19.5 ps at SS on the input path from
  ``rsp_ready`` (-2.1 ps before), while sign-off reads +1.8 ps on the same
  layout. Extracting the unchanged 1.1 DEF the same way gave the 1.1
  parasitics to within 0.03 fF in all, so the difference comes with the
  spared layout: the flow's extraction gives 58 fF more over all nets, up to
  0.46 fF on one clock net. Sign-off's figure is the one judged. The cause
  was found in release 2.0 (``runs/flow-correlation.rst``): the 58 fF are
  the spares' own pins, and the difference came from the cut resistance
  that the spliced layout lacked and from the order of SDC and parasitics.
* The tile's abstract changes only in its obstructions, which now cover the
  spares' metal; its pins are the same.
* The DRC of the windows that the spares changed was not run in full for
  this release (``make drc-spare``); sign-off's own DRC passes on both
  levels.
