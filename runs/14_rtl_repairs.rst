RTL repairs after release 1.1
=============================

Three faults in the top-level RTL were repaired in commit 110d315, and the documents were completed in commit 32a74ed. ``corr_tile`` is not touched. This run rebuilt both levels at ``THREADS=4`` from an empty build folder, the tile to its views and the top from synthesis, and then ran ``make THREADS=4 signoff`` at commit 32a74ed on that build. The tile took 19 minutes to its views and the top 56 minutes from floorplan to its final database (26 of them in detailed routing and 17 in the ECO). ``make signoff`` took 34 minutes and ended with exit status 0. The machine of this run is faster than that of run record 13, so its times do not compare with the earlier ones.

Faults and repairs
------------------

**Calibration fold.** The dump timer took the calibration enable when it registered the dump, while the fold read ``CAL_T`` and the shift from the register file as each baseline's word passed the update stage. A write that landed in between gave the later baselines the new ``T`` or shift with the old enable. The timer now passes only the pair decision (``start_pair``), and the fold takes the enable, ``CAL_T`` and the shift on its start edge and holds them for all 64 baselines. The other values that a fold or a swap reads over several cycles are the fold's start fields, the correction set and the accepted equalizer set. All of them are registered once, and register accesses to the correction and equalizer memories wait for the fold and the load.

**Register-port reset.** ``u_reg_core.u_req_sync`` was cleared by the output of ``u_rst_reg_core`` that is asserted at once. ``req_seen`` and the enables behind it (``rf_write``, ``take``, ``issue``, ``config_write``) could then fall in mid-cycle, and the registers that they enable, which ``reg_rst_n`` does not reset, could take a write in part. The synchronizer is now cleared by the resampled reset ``reg_core_rst_n``, as the handshake state is. The two other resets asserted at once were read for the same cause, and no partial update survives at either. ``ro_valid`` (``core_arst_n``) reaches the readout's output, skid and bank-release registers, which the core reset clears two edges later, while ``ro_valid`` stays 0. The front end's held fields (``reg_arst_n``) can be loaded in part, but the core never takes that request, and the next request loads them whole first.

**First tap swap.** ``taps_valid`` was set on the edge that set the swap marker, and the loader cleared its complete flag and loaded the active set one edge later. For one cycle ``EQ_LOAD`` read 0x601. ``taps_valid`` is now set on the loader's edge. No other register field reports one event from registers updated at different edges.

Tests before and after
----------------------

Each test was run on the release 1.1 RTL (commit 93dbc51) with the new testbench, and on the repaired RTL (``excerpts/repairs_14.txt``). The ten earlier runs pass on both.

.. list-table::
   :header-rows: 1

   * - Test
     - Release 1.1 RTL
     - Repaired RTL
   * - ``+test=calibration_writes``
     - BENCH FAIL, 74 mismatches. ``CAL_CTRL`` = 0 raised 3 cycles before the noise-off pulse sets all 64 coefficients to 0, raised 45 and 100 cycles after it sets baselines 19 to 63 and 47 to 63 to 0. In the sweep, a write raised 5 cycles before the pulse gives baseline 0 the value 976, which is neither 1024 nor 640.
     - BENCH PASS, 106,839 cycles. The sweep gave the new settings up to 5 cycles before the pulse and the old ones from 4 cycles before it, on all 64 baselines each time.
   * - ``+test=first_swap``
     - BENCH FAIL. ``EQ_LOAD`` reads 0x601 with the first pulse 4 cycles after ``reg_req`` rises.
     - BENCH PASS, 11,844 cycles. Every read gives 0x201 or 0x411.
   * - ``tests/reset_edges/run.sh``
     - RESET EDGES FAIL, 140 faults in 60 placements, such as ``u_reg_core.req_seen fell 0.050 ns after the clk edge``. At the ports every write was without effect, because a simulation without delays cannot show a partial write.
     - RESET EDGES PASS, 60 placements, every write done whole.

In this bench the all-zero case shows for a ``CAL_CTRL`` write raised 3 cycles before the pulse, and a write raised 15 cycles before it acts before the fold in both RTLs. The impossible ``EQ_LOAD`` value shows with the first pulse 4 cycles after ``reg_req`` rises. Both offsets count from the instant at which the bench raises ``reg_req``.

Layout of the top
-----------------

The tile's final figures are those of run record 13 (setup +0.187 ns, 19,901 cells, 295,705 um2), and its routed picture reduced as in ``runs/`` is pixel for pixel ``corr_tile_final_12.png``. Synthesis of the top gave 31,203 cells without buffers (30,911 in release 1.1) and 6,590 flip-flops (6,553). The 37 new flip-flops hold ``CAL_T`` and the shift.

.. list-table::
   :header-rows: 1

   * - Top level, stage
     - Setup slow (ns)
     - Hold fast (ns)
     - Slew, cap, fanout pins (flow)
     - Cells
     - Cell area (um2)
   * - place
     - +0.400 (release 1.1: +0.131)
     -
     -
     - 36,031 (35,759)
     - 691,892 (688,271)
   * - clock tree
     - +0.198 (+0.101)
     - +0.016 (+0.039)
     - 5 (0)
     - 38,394 (38,203)
     - 776,723 (774,687)
   * - global route, 0 overflow
     - +0.006 (-0.072)
     - +0.035 (+0.050)
     - 0 (18)
     - 38,514 (38,326)
     - 778,878 (776,874)
   * - detailed route, 0 router violations
     - +0.039 (+0.134)
     - -0.012 (+0.024)
     - 21 (29)
     - 38,686 (38,503)
     - 779,815 (777,837)
   * - ECO, 2 clock leaves split, 28 drivers sized up
     - +0.252 (+0.119)
     - +0.051 (+0.048)
     - 3 (0)
     - 38,805 (38,577)
     - 781,834 (779,089)

The ECO split the two ``reg_clk`` leaves that reach round the lower bank, as in release 1.1, and its hold repair lifted the routed hold of -0.012 ns:

.. code-block:: text

   eco: clock net clknet_4_6_0_reg_clk split, 3 of 5 sinks moved to clkbuf_4_6_0_reg_clk_split_0
   eco: clock net clknet_4_4_0_reg_clk split, 2 of 6 sinks moved to clkbuf_4_4_0_reg_clk_split_0
   eco: 28 drivers sized up
   eco: setup_slack_slow_ns 0.252
   eco: hold_slack_fast_ns 0.051
   eco: drv_violations 3

The flow's three pins are fanout counts that include antenna diodes: ``clkbuf_4_4_0_reg_clk`` drives 4 flip-flops and 8 diodes, ``fanout12453`` 8 pins and 4 diodes, ``fanout12460`` 7 pins and 2 diodes. Sign-off counts fanout without the diodes, and its electrical check passed.

``tests/cells/run.sh`` classified the top's final database. Against release 1.1, synthesis logic, flip-flops and clock gates rose by 292 to 31,210, placement repair fell by 39 to 1,712, and the clock tree, clock script and reset tree fell by 37 to 2,203. The other classes moved by 7 or fewer.

Sign-off
--------

The tile gave SIGNOFF PASS with ``--record``, 28 checks passed, with the figures of run record 13 (``excerpts/signoff_corr_tile_7.txt``). The top gave SIGNOFF PASS with ``--record``, 30 checks passed, the lock compared (``excerpts/signoff_hakone_corr_8.txt``). The gate-level simulation passed all 24 runs, DRC found no violation (without density), LVS matched (13 of 13) and the six goals passed: 38,805 cells, 781,834 um2 of cells and 116.2 mW.

.. list-table::
   :header-rows: 1

   * - ``hakone_corr``
     - slow
     - typical
     - fast
   * - setup, ``func`` (ns)
     - +0.252
     - +1.862
     - +2.424
   * - hold, ``func`` (ns)
     - +0.124
     - +0.073
     - +0.051
   * - setup, ``shift`` (ns)
     - +1.684
     - +3.890
     - +5.148
   * - hold, ``shift`` (ns)
     - +0.197
     - +0.107
     - +0.051
   * - port skew on ``clk`` (ns, limit 0.5)
     - 0.143
     - 0.092
     - 0.060
   * - port skew on ``reg_clk`` (ns, limit 1.5)
     - 0.373
     - 0.298
     - 0.239
   * - mean ``reg_clk`` arrival (ns)
     - 0.707
     - 0.445
     - 0.301

The clock slew at the typical corner was 87.6 ps at most (``reg_rdata[18]_reg``, limit 150 ps). Static IR drop was 0.124% on ``VDD`` and 0.111% on ``VSS``. Coverage fell to 99.2% of lines and 98.7% of branches, because the register core's ``DECODE`` and ``MEMORY`` arms for a request that is no longer seen are no longer reached (the Hakone-CORR verification, section Coverage and mutants). The same three mutants survive as in release 1.1.

Every own script in the same ``make signoff`` passed (``excerpts/floorplan_scan_14.txt``, ``excerpts/checks_14.txt``): the floorplan check on both final databases, with 45 spare groups at the top (1.39% of its cells); the scan shift through all 12 chains (8 of 881 through the tiles, 2,169, 2,169, 2,169 and 83 at the top); the four-state check; the register-port reset placement; flat timing in both modes (``func`` setup +0.252 ns, ``shift`` setup +1.061 ns, hold +0.051 ns in both); and the clock targets.

.. list-table::
   :header-rows: 1

   * - Clock, tiles included
     - slow
     - typical
     - fast
   * - skew (ns, limit 0.6)
     - 0.424
     - 0.272
     - 0.191
   * - largest insertion delay (ns, limit 4.6)
     - 2.955
     - 1.879
     - 1.294
   * - skew inside each tile (ns)
     - 0.222
     - 0.138
     - 0.091

Release
-------

The records above were committed as 684089c, the release commit of release 1.2, which is tagged ``v1.2``. ``signoff run --release`` ran there on both levels, on this run's build, each with its own ``--out``. Both gave SIGNOFF PASS with the lock and the record compared: ``corr_tile`` 29 checks passed (``excerpts/release_corr_tile_1_2.txt``) and ``hakone_corr`` 31 (``excerpts/release_hakone_corr_1_2.txt``). At a release of over 10,000 cells sign-off leaves out the kit's extra DRC rules, which the ``--record`` run above passed. CI passed at 684089c in a fresh clone with an empty ``HOME`` (9 of 9 steps, 554 s for the longest).

Not checked or not met
----------------------

The build above was made in the working copy, at the RTL of commit 110d315, and ``make signoff`` ran at commit 32a74ed, whose changes after 110d315 are documents alone, so every stage was up to date. A second ``make THREADS=4 signoff`` then ran in a fresh clone of commit ffca27a beside the locked limits, with an empty build folder. It ended with exit status 0 after 1 hour 54 minutes, gave SIGNOFF PASS with ``--record`` on both levels and wrote ``runs/signoff.csv`` back unchanged, and every own check passed. Its tile databases and views, and the top's synthesized netlist and floorplan, placed and clock tree databases, are byte for byte those above (``cmp``). From global routing on, the top's databases differ in a few hundred bytes, in the order of some records, while every stage summary (slack, cells, area and clock figures) is the same. The cause of that difference was not found. The model masks ``EQ_LOAD`` [10:4] in its expected value before the first pulse, so ``reg_check`` cannot see the first-swap fault, and ``first_swap`` compares the whole value instead. The model's ``to_boundary()`` returns one more than the distance to the next boundary, which is harmless as the margin that the bench uses it for. Neither model point was changed.
