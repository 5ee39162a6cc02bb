Tile to GDS and its first whole sign-off run
============================================

``corr_tile`` ran through the clock tree, global and detailed routing, antenna repair, fill and GDS with the flow of the working tree after commit 864ea87 (the route stages were not yet committed). Figures are the flow's own reports: setup at the slow corner and hold at the fast corner, 5% OCV, 0.21 ns setup and 0.05 ns hold uncertainty.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS slow (ns)
     - TNS (ns)
     - Hold fast (ns)
     - Hold TNS (ns)
     - Cells
     - Cell area (um2)
     - Clock skew slow (ns)
   * - clock tree, before repair
     - -0.015
     - -0.022
     - -0.522
     - -25.493
     - 18,627
     - 288,560
     - 0.158
   * - clock tree, after repair
     - +0.110
     - 0
     - +0.050
     - 0
     - 18,802
     - 291,400
     - 0.165
   * - global route, before repair
     - -0.924
     - -10.612
     - +0.053
     - 0
     - 18,802
     - 291,400
     - 0.164
   * - global route, after repair
     - -0.152
     - -0.886
     - +0.064
     - 0
     - 19,049
     - 294,205
     - 0.162
   * - detailed route, final
     - +0.295
     - 0
     - +0.068
     - 0
     - 19,067
     - 294,303
     - 0.163

Global routing had no overflow on any layer (Metal2 69%, Metal3 35%, Metal4 16% used) and 964 mm of wire. Detailed routing took 5 minutes on 4 threads and ended with 0 router violations, 0 antenna violations and 0 slew, capacitance or fanout violations. As ``signoff help closing`` warns, setup read about 0.8 ns worse at global route than after the tree, and better again once routed and extracted. Hold repair at the fast corner put the expected delay into the ``col_in`` path, since the -0.5 ns minimum input delay made the tree stage start at -0.522 ns.

The clock's insertion delay is 1.12 to 1.28 ns at the slow corner, with 0.163 ns of skew among the tile's 1,682 registers.

First whole sign-off run
------------------------

The whole ``signoff run signoff/corr_tile.toml`` on that database passed every check but one (excerpt in ``excerpts/signoff_corr_tile_1.txt``)::

   SIGNOFF FAIL corr_tile (not signed off): 27 passed; failed: record

``record`` failed only because ``runs/signoff.csv`` had no row yet. Sign-off's own extraction gave a worst setup slack of +0.045 ns and a worst hold slack of +0.060 ns over both modes and corners, 22.1 mW on the workload, and a clean DRC (density not checked), LVS, antenna, routing and IR check. The equivalence and RTL checks compare functional mode only (``scan_en`` and ``test_mode`` at 0), and 16 of 5,148 compare points of the RTL check rest on 20,000 random cycles. One mutant survives, the missing reset of a slice's product register, which is argued unobservable in the Hakone-CORR verification, section Coverage and mutants.

A second whole run with ``--record`` wrote the figures to ``runs/signoff.csv`` and gave the tile's first verdict (excerpt in ``excerpts/signoff_corr_tile_2.txt``)::

   SIGNOFF PASS corr_tile: 27 passed; not applicable: frozen, macros, rebuilt, levels, goals, faults, record

The picture of the routed tile is ``corr_tile_final.png``. Note that the flow scripts of the route stages that made this database were committed later than the run, so ``make signoff`` must rebuild and pass again before the verdict stands for a commit.
