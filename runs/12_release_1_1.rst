Release 1.1: shared tie cells, a scan enable tree and spare cells
==================================================================

Release 1.1 rebuilds both levels from the frozen RTL with four changes to the flow. Tied pins share tie cells, the scan enable gets a tree of its own in place of repair buffers, both levels carry spare cell groups for metal-only changes, and the tile's clock tree is built from smaller buffers. The top's clock script was rewritten first, on release 1.0's placed database. Every run below was made at ``THREADS=4``.

Clock script rewrite
--------------------

``flow/hakone_corr/clock.tcl`` went from 899 lines and 22 procedures to 872 lines and 16, and now reads as the tree's steps. It was run on the placed top of run record 11, in a clone of commit 0181396 with only that file changed. The clock tree stage gave a ``cts.odb`` that ``cmp`` finds equal to run record 11's byte for byte, and a log that ``diff`` finds equal line for line (setup +0.284 ns, hold +0.014 ns at the fast corner, skew 0.455 ns at the slow corner, 43,702 cells). The flow's new edits came after that comparison.

Decisions and the lines behind them
-----------------------------------

**Tie cells.** At the top, 5,351 pins sit on tie-high cells (5,134 of them ``RESET_B`` of flops without reset) and 476 on tie-low cells (the SRAMs' BIST inputs). A tie net carries no timing, and the kit's tie cells have no capacitance limit, so only the fanout limit of 8 and the wire bound the sharing. The wire was bounded by the half-perimeter of the pins' box, and the bound was taken from the clock leaf nets of run record 11, which drive 8 flops each and routed clean: their median half-perimeter is 50.4 um in the tile and 67.4 um at the top. A trial grouping on the final top of run record 11 gave these counts of tie-high cells:

.. list-table::
   :header-rows: 1

   * - Half-perimeter bound
     - 20 um
     - 30 um
     - 40 um
     - 50 um
     - 60 um
   * - tie-high cells for 5,351 pins
     - 2,156
     - 1,450
     - 1,071
     - 842
     - 742

The flow takes 50 um. The tile has no tied pin.

.. code-block:: text

   ties: 5351 pins on sg13g2_tiehi share 863 cells
   ties: 476 pins on sg13g2_tielo share 61 cells
   ties: 4903 tie cells without a load removed

The first version removed the unloaded tie cells right after sharing them, and the place stage's ``repair_design`` then stopped with signal 11 in ``RepairDesign::repairDriver``. A trial without the sharing ran through, so the resizer's own list of drivers still held the removed cells. The cells are now removed at the end of the stage, after repair.

**Placement repair.** Timing-driven global placement keeps the buffers of its own ``repair_design`` (``keep resizer changes at: 1``). A tile trial that kept none of them (``-keep_resize_below_overflow 0``) left the work to the repair after placement, and it came out worse on both counts, so the default stays.

.. list-table::
   :header-rows: 1

   * - Tile, place stage
     - Placer's repair kept
     - Placer's repair dropped
   * - buffers of the repair after placement
     - 13 (``Inserted 13 buffers in 13 nets``)
     - 1,159 (``Inserted 1159 buffers in 306 nets``)
   * - cells
     - 19,079
     - 19,206
   * - setup, slow (ns)
     - +0.614
     - +0.050

The 306 nets are the logic's own nets over the fanout limit (row samples, controls and enables), which every trial repairs, so those buffers are asked for by the limit.

**Scan enable.** Repair had buffered ``scan_en`` net by net, with 583 buffers in the tile and 2,188 at the top (port buffers included) for 1,778 and 6,637 loads. The net is now kept from the placer's repair and built as a tree of 7 loads a buffer. A first version halved the loads down to the group size, and its upper levels came out with 4 loads a buffer (1,365 buffers at the top). Splitting into the fewest groups instead gave 298 buffers in the tile and 1,101 at the top.

**Tile clock tree.** The builder picks its sink buffer against 0.01 of each buffer's capacitance limit by default, which gave an ``sg13g2_buf_16`` at every leaf (``CTS-0051 Sink buffer is sg13g2_buf_16``, 564 of them, 25,400 um2). Trials of the clock tree stage on one placed tile:

.. list-table::
   :header-rows: 1

   * - Buffers, cap derate
     - Cell area at cts (um2)
     - Skew slow / fast (ns)
     - Insertion max, slow (ns)
     - Setup / hold (ns)
   * - buf_4, 8, 16; 0.01 (release 1.0's setting)
     - 305,623
     - 0.182 / 0.091
     - 1.463
     - +0.417 / +0.047
   * - buf_4, 8, 16; 0.1
     - 301,172
     - 0.191 / 0.105
     - 1.463
     - +0.418 / +0.054
   * - buf_4, 8, 16; 0.3
     - 299,245
     - 0.194 / 0.106
     - 1.464
     - +0.428 / +0.050
   * - buf_2, 4, 8; 0.1
     - 298,266
     - 0.188 / 0.108
     - 1.505
     - +0.413 / +0.053
   * - buf_2, 4, 8; 0.3 (taken)
     - 295,179
     - 0.209 / 0.109
     - 1.523
     - +0.424 / +0.054

A derate of 1.0 gave the same tree as 0.3. The top's tree was left as it is.

**Faults found on the way.** The spare cells are ``dont_touch``, and ``global_connect`` skips such cells (``ODB-0383``), so the first placed tile had 25 groups without supplies. Their supplies are now connected before they are made ``dont_touch``. At the top the clock script traced reset roots through the spare buffers, whose outputs are open, and stopped (``invalid command name "NULL"``). A buffer with an open output now counts as a load there, which changes nothing on a database without spares.

Repairs by level
----------------

.. list-table::
   :header-rows: 1

   * - Repair
     - Tile
     - Top
     - Kept because
   * - placer's timing-driven ``repair_design``
     - kept
     - kept
     - dropping it cost 0.56 ns of setup and added cells (tile trial above)
   * - ``repair_design`` after placement
     - 13 buffers
     - 27 buffers (release run)
     - nets over the fanout limit left by the placer
   * - scan enable buffering
     - replaced by a tree, 298 buffers for 583
     - replaced by a tree, 1,101 buffers for 2,188
     -
   * - tie cells
     - none
     - 918 cells for 5,827 (release run)
     -
   * - global-route ``repair_design``
     - no margin
     - 20% margin
     - the detailed router lengthens some nets beyond their estimate, where repair on the routed database finds nothing to insert (run record 11)
   * - hold repair
     - 0.05 ns margin
     - 0.05 ns margin
     - sign-off's fast hold was +0.078 ns (tile) and +0.040 ns (top) with it in release 1.0
   * - port buffers
     - 214
     - 297 in release 1.0
     - each port sees one buffer, which fixes the pin capacitance of the tile's views and keeps a long outside wire off the boundary register

Tile
----

The tile of commit 1b351b1 was built from an empty tile folder in the development build and signed off there without ``--record``. Every check passed except ``record``, which compares the figures with release 1.0's ``runs/signoff.csv`` and failed on cell area, power and wire length, as it must when those figures move. The four goals passed.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold fast (ns)
     - Cells
     - Cell area (um2)
     - Clock skew slow (ns)
   * - clock tree
     - +0.424 (release 1.0: +0.386)
     - +0.048 (+0.066)
     - 19,766 (19,752)
     - 294,927 (303,437)
     - 0.205 (0.171)
   * - global route
     - +0.103 (+0.266)
     - +0.051 (+0.077)
     - 19,882 (19,864)
     - 295,602 (304,046)
     - 0.229 (0.161)
   * - final
     - +0.187 (+0.290)
     - +0.056 (+0.069)
     - 19,901 (19,889)
     - 295,705 (304,182)
     - 0.222 (0.152)

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   FAIL  record       13 of 16 items passed, 0 s
           fail cell_area_um2: 2.9571e+05, recorded as 3.0418e+05 (within 6.08e+03)
           fail power_mw: 19.246, recorded as 24.504 (within 0.49)
   figures: ... cell_area_um2=2.9571e+05 wire_length_um=6.8748e+05 power_mw=19.246 period_ns=7.142 setup_slack_ns=0.18738 hold_slack_ns=0.057

The whole run is in ``excerpts/signoff_corr_tile_12_dev.txt``. Sign-off setup was +0.187 ns and hold +0.057 ns. Power in the sustained workload fell from 24.5 mW to 19.2 mW, most of it in the clock tree.

The tile has 12 more cells than release 1.0 (``tests/cells/run.sh``). The spares add 300, and the scan enable tree of 298 buffers replaces 582 scan enable buffers of placement and design repair (269 and 313). Repair buffers on other nets rose by 3 (1,019 and 13 against 1,018 and 11), hold buffers by 3, antenna diodes fell by 6 and the clock tree lost 4 buffers.

Top level, trial
----------------

Before the tile was rebuilt, the top's stages were run on release 1.0's floorplan with release 1.0's tile views, in a folder of their own, to judge the changes early.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold fast (ns)
     - Cells
     - Cell area (um2)
     - Other
   * - place
     - +0.038 (release 1.0: +0.567)
     -
     - 35,788 (41,160)
     - 688,656 (723,331)
     - 45 spare groups, 540 cells
   * - clock tree
     - +0.079 (+0.284)
     - +0.031 (+0.014)
     - 38,239 (43,702)
     - 774,433 (810,017)
     - skew 0.439 ns (0.455)
   * - global route
     - +0.012 (-0.011)
     - +0.005 (+0.050)
     - 38,352 (43,769)
     - 776,472 (811,233)
     - 0 overflow
   * - detailed route
     - +0.487 (+0.397)
     - +0.015 (-0.026)
     - 38,493 (43,881)
     - 777,240 (811,842)
     - 0 router violations, 27 slew, capacitance or fanout pins (61)
   * - ECO
     - +0.475 (+0.399)
     - +0.042 (+0.039)
     - 38,637 (43,978)
     -
     - 0 slew, capacitance or fanout pins, 28 drivers sized up

The pins over their limits at global route and after routing sit on the register-port data nets again (``front_wdata`` and ``front_address``). Their front end lies at the notch's south edge, some of its input logic is pulled into the channel between the banks, and a route between the two has to go round the west end of the lower bank, because the SRAM blocks Metal1 to Metal4 and Metal5 runs east to west. One such net, ``net10637``, has 7 loads within 392 um of half-perimeter and about 7,000 um of global route. The ECO's repair and size-up cleared them all in the trial. Placement setup is lower than release 1.0's, because ``repair_timing`` after placement works only on negative slack and both runs met. The floorplan check passed every item on the trial's clock tree database, spares included.

Release run
-----------

``make THREADS=4 signoff`` ran in a fresh clone of commit 1b351b1 beside the locked limits, with its build folder empty at the start. Its tile is byte for byte the tile of the development build above (``cmp`` of ``final.odb`` and of the slow Liberty view), so the tile's figures above stand for it.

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
   * - ECO, 33 drivers sized up
     - +0.120 (+0.399)
     - +0.048 (+0.039)
     - 1 (2)
     - 38,575 (43,978)
     - 778,998 (813,464)

The one pin left after the ECO is ``clkbuf_4_4__f_reg_clk``, whose net holds six flops and four antenna diodes. The flow counts the diodes as fanout, and sign-off counts them as capacitance.

.. code-block:: text

   ties: 5351 pins on sg13g2_tiehi share 857 cells
   ties: 476 pins on sg13g2_tielo share 61 cells
   scan enable: tree of 5 levels, 1101 buffers
   spares: 45 groups of 9 cells and 3 tie cells at a pitch of 180.0 um, 540 cells
   ties: 4909 tie cells without a load removed

Cell accounting
---------------

``tests/cells/run.sh`` classified every instance of each stage's database of both levels. The table gives the final databases against release 1.0.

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
   * - clock tree builder, clock script and reset tree
     - 561
     - 557
     - 2,269
     - 2,238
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
     - 38,575
   * - cell area (um2)
     - 304,182
     - 295,706
     - 813,464
     - 778,998

Of release 1.0's repair buffers, 2,187 at the top and 582 in the tile were on ``scan_en``. The tree that replaces them has 1,101 and 298. The other repair buffers changed little (top 1,837 against 1,761, tile 1,032 against 1,029). The top's clock script inserted fewer pad chains (475 cells against 544) on a placement with fewer cells, and the extra antenna diodes sit on longer routes across the banks.

Sign-off of the release run
---------------------------

The first pass stopped at the hand-off, because the project's check of the hand-off SDC counted the tile's 25 spare flops as registers without a clock (``There are 25 unclocked register/latch pins``). Their clock pins are tied low on purpose, so the check now allows spare flops alone, and the bad-input case ``sdc_clock_free`` shows that it still fails on unclocked flops (commit 156cede). ``make signoff`` was then run again in the same clone at that commit. Only the hand-off SDC steps ran again, because nothing else had changed, and the databases are those of the empty-build pass.

The tile gave SIGNOFF PASS with ``--record``, 28 checks passed, the lock compared (``excerpts/signoff_corr_tile_5.txt``). The top failed one check, ``clocks``, on clock slew at the typical corner:

.. code-block:: text

   FAIL  clocks       14 of 16 items passed, 365 s
           fail slew/func/typ_1p20V_25C: 246.56 ps (at most 150), front_wdata[4]_reg/CLK; 3 of 6553 pins over
           fail slew/shift/typ_1p20V_25C: 246.56 ps (at most 150), front_wdata[4]_reg/CLK; 3 of 6553 pins over

The three pins sit on two leaves of the ``reg_clk`` tree. The builder clustered register-port flops from both sides of the lower bank into one leaf each (``clknet_4_6__leaf_reg_clk`` holds ``front_wdata[4]_reg`` above the bank and four ``reg_rdata`` flops below it), and the routes go round the bank's west end. The flow's timing of the final database gives 0.302, 0.208 and 0.208 ns of slew at the slow corner on those pins, and no other register pin above 0.138 ns. The ECO now splits every clock leaf with a register pin above 0.15 ns at the slow corner, cutting its sinks at the widest gap (commit after 156cede). On this run's routed database it moves ``front_wdata[4]_reg`` to a copy of its leaf buffer above the bank and two ``reg_rdata`` flops to a copy below it:

.. code-block:: text

   eco: clock net clknet_4_6__leaf_reg_clk split, 1 of 5 sinks moved to clkbuf_4_6__f_reg_clk_split_0
   eco: clock net clknet_4_4__leaf_reg_clk split, 2 of 6 sinks moved to clkbuf_4_4__f_reg_clk_split_0

The whole run ended with SIGNOFF FAIL for the top, 29 checks passed and ``clocks`` failed (``excerpts/signoff_hakone_corr_6.txt``). DRC (0, without density), LVS (13 of 13), equivalence, the gate-level bench, IR drop, power and the six goals passed. ``make signoff`` therefore ended with exit status 2, after every step had run.

.. list-table::
   :header-rows: 1

   * - Top level, sign-off
     - slow
     - typical
     - fast
   * - setup, ``func`` (ns)
     - +0.120
     - +1.881
     - +2.517
   * - hold, ``func`` (ns)
     - +0.142
     - +0.085
     - +0.039
   * - setup, ``shift`` (ns)
     - +2.129
     - +3.964
     - +5.061
   * - hold, ``shift`` (ns)
     - +0.186
     - +0.108
     - +0.039

Power in the sustained workload was 116.4 mW, of which 77.1 mW are the four tiles at 19.2 mW each, and the final database holds 38,575 cells with 778,998 um2 of cells.

The project's own checks in the same ``make signoff`` all passed (``excerpts/floorplan_scan_12.txt``, ``excerpts/checks_12.txt``): the floorplan check on both final databases, spares included; the scan shift through all 12 chains (2 of 881 in the tile; at the top 8 of 881 through the tiles, 2,156, 2,157, 2,157 and 83); the four-state check; flat timing, with setup +0.120 ns (func, slow) and +0.798 ns (shift, slow) and hold +0.047 ns (fast, both modes); and the clock targets, with insertion 2.949 ns and skew 0.438, 0.259 and 0.171 ns at the slow, typical and fast corners.

The ECO with the leaf split was run on this run's routed database in a folder of its own, followed by the final stage and ``signoff run --only clocks,electrical,slack``:

.. code-block:: text

   eco: setup_slack_slow_ns 0.119
   eco: hold_slack_fast_ns 0.048
   eco: drv_violations 0
   eco: cells 38577
   PASS  electrical   19 of 19 items passed, 174 s
   PASS  slack        39 of 39 items passed, 174 s
   PASS  clocks       16 of 16 items passed, 306 s
   figures: period_ns=7.142 setup_slack_ns=0.11886 hold_slack_ns=0.039811

The other checks were not run on that database.

IR drop
-------

Static IR drop at the top was 0.12% on ``VDD`` (1.41 mV) and 0.11% on ``VSS`` (1.33 mV), with 116 mW in all. On both rails the worst points are the four tiles, each of which sign-off draws as one current of its whole power (19.2 mW) at its centre. Everything else stays under 1.04 mV. Run record 11 had its worst points at the tiles too, at 24.5 mW a tile, and 1.79 mV, so the drop there follows the tiles' power (1.41 / 1.79 = 0.79, against 19.2 / 24.5 = 0.79). Run record 09 read 0.65% with the same TopMetal2 sources, but its sign-off folder and databases no longer exist, so its worst point cannot be read. Between run records 09 and 11 the tile's outline was frozen (commit 197a83e), which moved its Metal5 supply pins under the top's TopMetal1 straps, and the top's clock tree was rebuilt by region (run record 10). Either can move the drop at the tiles, and neither was tried on its own.

Left for the next run
---------------------

When this record was written, no ``make signoff`` had run from an empty build folder with the ECO's clock leaf split, and ``runs/signoff.csv`` still held release 1.0's figures, because this release run's top did not pass. Run record 13 is that run, with SIGNOFF PASS at both levels.

``tests/cases/run.sh`` on the outputs of the release run first reported the two spare cell cases as MISSED, because the script passed the floorplan database to the check in a way that bash does not take as an assignment, and the check did not run. With that fixed (commit 0f3af26), all 28 cases failed as intended (``excerpts/cases_12.txt``), the two spare cell cases and ``sdc_clock_free`` among them. The top's figures of this run stand for the layout before the split.
