Release 1.1: the clean run
==========================

This is the run that release 1.1 names. ``make THREADS=4 signoff`` ran in a fresh clone of commit f7b6a04 beside the locked limits, with its build folder empty at the start and nothing brought forward. The flow is that of run record 12's release run with one change, the ECO's clock leaf split (commit 162aeca). The commits after it up to f7b6a04 change only the bad-input cases' script, records and documents. The run started at 15:36 UTC and ended at 20:07 UTC, after 4 hours 31 minutes, with exit status 0.

Databases against run record 12
-------------------------------

The tile's final database and its slow Liberty view are byte for byte those of run record 12's release run (``cmp``), and so are the top's placed, clock tree, global route and detailed route databases. The tile's figures and the top's stages up to detailed routing in run record 12 therefore stand for this run, and only the top's ECO stage onward is new.

.. list-table::
   :header-rows: 1

   * - Top level, stage
     - Setup slow (ns)
     - Hold fast (ns)
     - Slew, cap, fanout pins (flow)
     - Cells
     - Cell area (um2)
   * - place
     - +0.131 (release 1.0: +0.567)
     -
     -
     - 35,759 (41,160)
     - 688,271 (723,330)
   * - clock tree
     - +0.101 (+0.284)
     - +0.039 (+0.014)
     - 0 (0)
     - 38,203 (43,702)
     - 774,687 (810,017)
   * - global route, 0 overflow
     - -0.072 (-0.011)
     - +0.050 (+0.050)
     - 18 (2)
     - 38,326 (43,769)
     - 776,874 (811,233)
   * - detailed route, 0 router violations
     - +0.134 (+0.397)
     - +0.024 (-0.026)
     - 29 (61)
     - 38,503 (43,881)
     - 777,837 (811,842)
   * - ECO, 2 clock leaves split, 33 drivers sized up
     - +0.119 (+0.399)
     - +0.048 (+0.039)
     - 0 (2)
     - 38,577 (43,978)
     - 779,089 (813,464)

The ECO split the two ``reg_clk`` leaves that run record 12's sign-off failed on clock slew, and its database is byte for byte the one of run record 12's trial of the split on the same routed top (``cmp`` of ``eco.odb``):

.. code-block:: text

   eco: clock net clknet_4_6__leaf_reg_clk split, 1 of 5 sinks moved to clkbuf_4_6__f_reg_clk_split_0
   eco: clock net clknet_4_4__leaf_reg_clk split, 2 of 6 sinks moved to clkbuf_4_4__f_reg_clk_split_0
   eco: 33 drivers sized up
   eco: setup_slack_slow_ns 0.119
   eco: hold_slack_fast_ns 0.048
   eco: drv_violations 0
   eco: cells 38577

The pin that the flow still counted after run record 12's ECO, ``clkbuf_4_4__f_reg_clk`` with six flops and four antenna diodes, is one of the two split leaves, and no pin is over its limit in the flow's count now.

Cell accounting
---------------

``tests/cells/run.sh`` classified every instance of each stage's database of both levels of this run. The table gives the final databases against release 1.0 (run record 11, classified in run record 12). Tie cells are counted before and after sharing in the same tables: the top's floorplan database holds 5,827, one per tied pin, and its placed database 918. The tile's floorplan database holds none, because no pin of the tile is tied.

.. list-table::
   :header-rows: 1

   * - Class
     - Tile 1.0
     - Tile 1.1
     - Top 1.0
     - Top 1.1
   * - synthesis logic, flip-flops, clock gates and cells resized since synthesis
     - 17,193
     - 17,193
     - 30,919
     - 30,918
   * - tie cells
     - 0
     - 0
     - 5,827
     - 918
   * - port buffers
     - 214
     - 214
     - 297
     - 298
   * - placement repair (``place*``)
     - 1,287
     - 1,019
     - 2,731
     - 1,751
   * - design repair (``repair_design``)
     - 324
     - 13
     - 1,217
     - 86
   * - scan enable tree
     -
     - 298
     -
     - 1,101
   * - timing repair and hold buffers
     - 173
     - 176
     - 594
     - 540
   * - clock tree builder, clock script, leaf splits and reset tree
     - 561
     - 557
     - 2,269
     - 2,240
   * - spare cells
     -
     - 300
     -
     - 540
   * - pin and antenna diodes
     - 137
     - 131
     - 124
     - 185
   * - all, fill and macros aside
     - 19,889
     - 19,901
     - 43,978
     - 38,577
   * - cell area (um2)
     - 304,182
     - 295,706
     - 813,464
     - 779,089

Against run record 12's release run, only the top's ECO class changed: the two leaf copies (``*_split_N``) join the clock script's class (477 against 475), and the cell area rose by 91 um2.

The tile has 12 more cells than release 1.0. The spares add 300, and the scan enable tree of 298 buffers replaces 582 scan enable buffers of placement and design repair (269 and 313). Repair buffers on other nets rose by 3, hold buffers by 3, antenna diodes fell by 6 and the clock tree lost 4 buffers. The reasons of each class are in run record 12.

Spares
------

``reports/spares.txt`` of each level lists the groups with the lower-left corner of their first cell. Each group is, from west to east, ``sg13g2_inv_2``, ``sg13g2_nand2_1``, ``sg13g2_nor2_1``, ``sg13g2_a21o_1``, ``sg13g2_xor2_1``, ``sg13g2_mux2_1``, ``sg13g2_buf_2``, ``sg13g2_buf_8`` and ``sg13g2_dfrbp_1``, with three ``sg13g2_tielo`` cells for the inputs.

.. list-table::
   :header-rows: 1

   * - Level
     - Pitch
     - Groups
     - Cells
     - Share of the level's cells
   * - ``corr_tile``
     - 140 um
     - 25
     - 300
     - 1.51% of 19,901
   * - ``hakone_corr``
     - 180 um
     - 45
     - 540
     - 1.40% of 38,577

With the four tiles' 100 groups, the macro holds 145 groups. The floorplan check in ``make signoff`` passed its spare cell item on both final databases (below).

Sign-off
--------

The tile gave SIGNOFF PASS with ``--record``, 28 checks passed, the lock compared (``excerpts/signoff_corr_tile_6.txt``), with the figures of run record 12's release run: setup +0.187 ns, hold +0.058 ns, 295,705 um2 of cells, 19.2 mW. The top gave SIGNOFF PASS with ``--record``, 30 checks passed, the lock compared (``excerpts/signoff_hakone_corr_7.txt``). The clock slew at the typical corner, which failed in run record 12, was 70.1 ps at most (``front_wdata[15]_reg``, limit 150 ps). DRC found no violation (without density), LVS matched (13 of 13), and the six goals passed:

.. code-block:: text

   PASS  clocks       16 of 16 items passed, 347 s
   goals placed_cells pass 38577 (at most 40000)
   goals cell_area_um2 pass 7.7909e+05 (at most 8.1346e+05)
   goals power_mw pass 116.36 (at most 137.86)
   SIGNOFF PASS hakone_corr: 30 passed; not applicable: frozen, rebuilt, faults, record

Both runs wrote their figures to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - Sign-off timing (ns)
     - slow
     - typical
     - fast
   * - ``corr_tile`` setup, ``func``
     - +0.187
     - +1.369
     - +2.017
   * - ``corr_tile`` hold, ``func`` and ``shift``
     - +0.241
     - +0.132
     - +0.058
   * - ``hakone_corr`` setup, ``func``
     - +0.119
     - +1.881
     - +2.517
   * - ``hakone_corr`` hold, ``func``
     - +0.142
     - +0.085
     - +0.040
   * - ``hakone_corr`` setup, ``shift``
     - +2.138
     - +3.971
     - +5.066
   * - ``hakone_corr`` hold, ``shift``
     - +0.191
     - +0.108
     - +0.040

The tile's setup in ``shift`` is over 22 ns at every corner, because ``shift`` times the tile's scan paths at the shift clock. At the top, port skew on ``clk`` was 0.270, 0.164 and 0.101 ns at the slow, typical and fast corners (limit 0.5 ns), and on ``reg_clk`` 0.668, 0.550 and 0.458 ns (limit 1.5 ns). The mean ``reg_clk`` arrival was 0.837, 0.537 and 0.366 ns, later than run record 11's 0.461, 0.290 and 0.195 ns, because the release 1.1 placement spreads the register-port front end over both sides of the lower bank (run record 12).

Own checks
----------

Every own script in the same ``make signoff`` passed (``excerpts/floorplan_scan_13.txt``, ``excerpts/checks_13.txt``): the floorplan check on both final databases, with 25 spare groups in the tile (1.51% of its cells) and 45 at the top (1.40%); the scan shift through all 12 chains (2 of 881 in the tile; at the top 8 of 881 through the tiles, 2,156, 2,157, 2,157 and 83); the four-state check; flat timing in both modes; and the clock targets.

.. list-table::
   :header-rows: 1

   * - Flat timing, worst path (ns)
     - setup, slow
     - hold, fast
   * - ``func``
     - +0.119
     - +0.047
   * - ``shift``
     - +0.806
     - +0.047
   * - column paths between tiles, ``func``
     - +2.151
     - +0.894

.. list-table::
   :header-rows: 1

   * - Clock ``clk`` across the macro
     - slow
     - typical
     - fast
   * - skew, tiles included (ns, limit 0.6)
     - 0.438
     - 0.259
     - 0.171
   * - insertion delay, earliest to latest register (ns)
     - 2.511 to 2.949
     - 1.602 to 1.861
     - 1.106 to 1.277
   * - skew inside each tile (ns)
     - 0.222
     - 0.138
     - 0.091

The script judges insertion at the slow corner against 4.6 ns (2.949 ns passed).

``tests/cases/run.sh`` then ran on this run's outputs in the same clone: all 28 bad-input cases failed as intended, in 484 s (``excerpts/cases_13.txt``).

IR drop
-------

Static IR drop at the top was 0.117% on ``VDD`` (1.41 mV at ``u_tile2``) and 0.111% on ``VSS`` (1.34 mV at ``u_tile0``), and 0.081% and 0.055% in the tile. The worst points are the tiles' currents again, as in run record 12, whose reading of what changed since run record 09 stands.

Pictures
--------

``hakone_corr_final_13.png`` is the routed top of this run, and ``hakone_corr_final_small.png`` the same at 600 pixels. The tile's routed picture is byte for byte that of run record 12 (``cmp`` of the image stage's PNG), so ``corr_tile_final_12.png`` stands for it.

Release 1.0 from its tag
------------------------

Tag ``v1.0`` was checked out in a fresh clone beside the locked limits, where ``signoff lock`` passed. ``make THREADS=4 views`` built the tile from an empty build folder with release 1.0's figures (final setup +0.290 ns, hold +0.069 ns, 19,889 cells), and the top's clock tree stage gave those of run record 11 (setup +0.284 ns, hold +0.014 ns, 43,702 cells, skew 0.455 ns). The top was not routed or signed off in that clone.

Release
-------

The records above were committed as fe8c374, the release commit. The clone of this run was pulled to it, and ``signoff run --release`` ran there on both levels, on this run's build and beside the locked limits, each with its own ``--out``. Both gave SIGNOFF PASS with the lock and the record compared: ``corr_tile`` 29 checks passed (``excerpts/release_corr_tile_1_1.txt``) and ``hakone_corr`` 31 (``excerpts/release_hakone_corr_1_1.txt``). At a release of over 10,000 cells sign-off leaves out the kit's extra DRC rules, which the ``--record`` runs above passed. Commit fe8c374 is tagged ``v1.1``. CI passed at it in a fresh clone with an empty ``HOME`` (8 of 8 steps, 1,194 s for the longest, beside the two ``--release`` runs).
