Hakone-CORR runs
================

Every run below is a flow run at the slow corner (1.08 V, 125 C) with ideal clocks, 5% OCV and 0.21 ns of setup uncertainty, unless a row says otherwise. Hold is not repaired before the clock tree, so the hold column shows the unrepaired figure. No run has reached global routing yet, so overflow and DRC counts are still open. The record of each run that decided something is beside this file.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - EQ_TAPS 3, first placement
     - corr_tile
     - place
     - +0.018
     - 0
     - -0.413
     - not run
     - not run
     - 291,570
     - 04_tile_placement
   * - EQ_TAPS 3, scan enable under case analysis
     - hakone_corr
     - place
     - -22.594
     - -88.6
     -
     - not run
     - not run
     -
     - 02_top_scan_enable
   * - EQ_TAPS 3, scan enable buffered
     - hakone_corr
     - place (supply check failed)
     - +0.225
     - 0
     - -0.75
     - not run
     - not run
     -
     - 03_top_vss_rail
   * - EQ_TAPS 2, core sized before scan
     - corr_tile
     - place
     - +0.032
     - 0
     - -0.413
     - not run
     - not run
     - 269,061
     - 04_tile_placement
   * - EQ_TAPS 2, core sized with scan flops
     - corr_tile
     - place
     - +0.089
     - 0
     - -0.413
     - not run
     - not run
     - 269,333
     - 04_tile_placement
   * - slice strip regions (not kept)
     - corr_tile
     - place
     - +0.060
     - 0
     - -0.413
     - not run
     - not run
     - 269,535
     - 04_tile_placement
   * - slice and equalizer regions (not kept)
     - corr_tile
     - place
     - -0.897
     - -15.2
     - -0.413
     - not run
     - not run
     - 284,765
     - 04_tile_placement
   * - EQ_TAPS 2, 0.84 um rail margin
     - hakone_corr
     - place
     - +0.116
     - 0
     - -0.747
     - not run
     - not run
     - 713,600
     - 03_top_vss_rail
   * - commit 350a561 (equalizer change)
     - corr_tile
     - place
     - +0.232
     - 0
     - -0.411
     - not run
     - not run
     - 264,737
     - excerpts/place_350a561.txt
   * - commit 350a561 (equalizer change)
     - hakone_corr
     - place
     - -0.047
     - -0.073
     - -0.749
     - not run
     - not run
     - 710,450
     - excerpts/place_350a561.txt

Pictures of the placed levels at commit 350a561 are ``corr_tile_place.png`` and ``hakone_corr_place.png``. In the tile, the highlighted groups are the column register, the equalizers, slices 0, 2, 4, 6 and 7 and the row copies. In the top, they are the feeders, the dump timer, the column equalizers, the fold engine, the readout, the register port and the loader.

At commit 350a561 the top's worst paths run inside the column equalizers, from the sample window through the tap products, sum and rounding into the result register that drives ``u_tile0``'s column input. They carry a chain of six ``rebuffer`` cells of the resizer's on a side branch (about 0.6 ns), which the route stage's repair must remove. The tile's worst paths are the same equalizer stage inside the tile, at +0.23 ns.
