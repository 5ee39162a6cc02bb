First CI run
============

The first run of ``.ci/run`` in a fresh clone (empty build folder, ``HOME`` unset to an empty folder) took about 17 minutes and ended::

   ci: tile_floorplan FAILED in 1 s
       FAIL utilization  62.7% (269045 of 428970 um2), setting 0.54, target 54% +-2
   ci: failed steps: tile_floorplan
   7 passed, 1 failed

.. list-table::
   :header-rows: 1

   * - Step
     - Result
     - Time
   * - top_function (lock, design, bench, coverage, mutants of hakone_corr)
     - passed
     - 549 s
   * - tile_function (lock, design, bench, mutants of corr_tile)
     - passed
     - 183 s
   * - xprop
     - passed
     - 1 s
   * - tile_flow (synthesis to global placement)
     - passed
     - 98 s
   * - tile_floorplan
     - failed
     - 1 s
   * - tile_early, top_synth, top_early
     - passed
     - 27, 38, 34 s

Two causes stood behind the failure. The tile's core was still sized before scan replacement (see the tile placement record), and the check measured the placed database, to which placement adds the port buffers and the fanout trees of ``scan_en`` and ``rst_n`` (2.6 points on the tile). The core is now sized with scan flip-flops, and CI names the floorplan database as the source of the starting utilization (``FP_START_ODB``), while every other item is still judged on the placed database. A missing start database fails the item.

The mutants of that run left four survivors at the top and two in the tile, within the bars: ``frame_count[10]`` stuck at 0 (it needs 1,024 frames), the reset of the acknowledge synchronizer's second stage, the ``test_mode`` arm of the core reset synchronizer, and the condition that loads the fold's correction set at the top. In the tile, the reset of one slice's product register and one bit of the swap-instant tap select, whose code the equalizer change has since removed.
