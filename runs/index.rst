Hakone-CORR runs
================

Every run below is timed with 5% OCV and 0.21 ns of setup uncertainty. Setup is taken at the slow corner (1.08 V, 125 C), and hold at the fast corner once the clock tree is built. Placement rows have ideal clocks and unrepaired hold. DRC is the router's count. The record of each run that decided something is beside this file. ``signoff.csv`` holds the figures of the last whole sign-off run of each level, which ``signoff run --record`` writes.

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
   * - commit 8260009 flow, clock tree
     - corr_tile
     - cts
     - +0.110
     - 0
     - +0.050
     - not run
     - not run
     - 291,400
     - 06_tile_route
   * - commit 8260009 flow, global route
     - corr_tile
     - grt
     - -0.152
     - -0.886
     - +0.064
     - 0
     - not run
     - 294,205
     - 06_tile_route
   * - commit 8260009 flow, routed
     - corr_tile
     - final, GDS
     - +0.295
     - 0
     - +0.068
     - 0
     - 0
     - 294,303
     - 06_tile_route
   * - whole sign-off run (signoff extraction)
     - corr_tile
     - SIGNOFF PASS
     - +0.045
     - 0
     - +0.060
     - 0
     - 0
     - 294,303
     - excerpts/signoff_corr_tile_2.txt
   * - commit 8260009 flow, clock tree
     - hakone_corr
     - cts
     - -0.203
     - -1.354
     - +0.041
     - not run
     - not run
     -
     - 07_top_clock_and_route
   * - commit 8260009 flow, global route
     - hakone_corr
     - grt failed
     -
     -
     -
     - 35
     - not run
     -
     - 07_top_clock_and_route
   * - block-only nets without diodes
     - hakone_corr
     - grt
     - -1.029
     - -37.165
     - +0.013
     - 0
     - not run
     -
     - 07_top_clock_and_route
   * - commit ff6774e flow, routed
     - hakone_corr
     - final, GDS
     - -0.988
     - -5.363
     - -0.122
     - 0
     - 0
     - 825,908
     - 08_top_first_route
   * - whole sign-off run (signoff extraction)
     - hakone_corr
     - SIGNOFF FAIL
     - -1.281
     - 
     - -0.070
     - 0
     - 0
     - 825,908
     - excerpts/signoff_hakone_corr_1.txt
   * - ECO trial on that route, nominal parasitics
     - hakone_corr
     - eco
     - -0.383
     - -1.626
     - +0.001
     - 0
     - 0
     - 
     - 08_top_first_route
   * - commit 198e6e0 flow, clock tree
     - hakone_corr
     - cts
     - -0.056
     - -0.115
     - +0.042
     - not run
     - not run
     - 
     - 09_top_second_route
   * - same, global route
     - hakone_corr
     - grt
     - -0.713
     - -27.770
     - +0.021
     - 0
     - not run
     - 
     - 09_top_second_route
   * - same, routed
     - hakone_corr
     - route
     - -1.161
     - -7.920
     - -0.272
     - 0
     - 0
     - 
     - 09_top_second_route
   * - first ECO stage, extraction before the edits
     - hakone_corr
     - eco failed (DRT-1010)
     - 
     - 
     - 
     - 
     - 
     - 
     - 09_top_second_route
   * - commit e1f7b88 ECO stage (sign-off RC scaling in its report)
     - hakone_corr
     - eco, final, GDS
     - -0.220
     - -1.567
     - +0.009
     - 0
     - 0
     - 
     - 09_top_second_route
   * - whole sign-off run with ``--record``
     - hakone_corr
     - SIGNOFF FAIL
     - -0.220
     - 
     - +0.030
     - 0
     - 0
     - 848,711
     - excerpts/signoff_hakone_corr_2.txt
   * - the same run with the pending rows corrected
     - hakone_corr
     - SIGNOFF OPEN
     - -0.220
     - 
     - +0.030
     - 0
     - 0
     - 848,711
     - excerpts/signoff_hakone_corr_3.txt
   * - commit 197a83e, third equalizer stage, frozen outline, scaled parasitics, input diodes
     - corr_tile
     - route, final
     - +0.290
     - 0
     - +0.069
     - 0
     - 0
     - 304,182
     - 10_regional_clock_tree
   * - whole sign-off run with ``--record``
     - corr_tile
     - SIGNOFF PASS
     - +0.273
     - 
     - +0.078
     - 0
     - 0
     - 304,182
     - excerpts/signoff_corr_tile_3.txt
   * - commit 1232783, regional clock tree
     - hakone_corr
     - grt
     - -0.084
     - -0.187
     - +0.034
     - 0
     - not run
     - 
     - 10_regional_clock_tree
   * - the same
     - hakone_corr
     - route
     - +0.142
     - 0
     - -0.024
     - 0
     - 0
     - 
     - 10_regional_clock_tree
   * - the same
     - hakone_corr
     - eco, final, GDS
     - -0.216
     - -0.216
     - +0.047
     - 0
     - 0
     - 812,263 without fill
     - 10_regional_clock_tree
   * - whole sign-off run with ``--record``
     - hakone_corr
     - SIGNOFF FAIL (equivalence, scan relink fault)
     - -0.216
     - 
     - +0.046
     - 0
     - 0
     - 812,263
     - excerpts/signoff_hakone_corr_4.txt

   * - clean rebuild, clone A at commit 2a2755c
     - hakone_corr
     - place
     - +0.567
     - 0
     - 
     - 
     - 
     - 723,331
     - 11_clean_rebuild
   * - the same
     - hakone_corr
     - cts
     - +0.284
     - 0
     - +0.014
     - 
     - 
     - 
     - 11_clean_rebuild
   * - the same
     - hakone_corr
     - grt
     - -0.011
     - -0.011
     - +0.050
     - 0
     - 
     - 
     - 11_clean_rebuild
   * - the same
     - hakone_corr
     - route
     - +0.397
     - 0
     - -0.026
     - 0
     - 0
     - 
     - 11_clean_rebuild
   * - clone B, ECO of commit 112e3a5
     - hakone_corr
     - eco, final, GDS
     - +0.399
     - 0
     - +0.039
     - 0
     - 0
     - 
     - 11_clean_rebuild
   * - whole sign-off run with ``--record``
     - corr_tile
     - SIGNOFF PASS
     - +0.273
     - 
     - +0.078
     - 0
     - 0
     - 304,182
     - excerpts/signoff_corr_tile_4.txt
   * - whole sign-off run with ``--record``
     - hakone_corr
     - SIGNOFF PASS
     - +0.399
     - 
     - +0.040
     - 0
     - 0
     - 813,464
     - excerpts/signoff_hakone_corr_5.txt
   * - release 1.1 flow, trial on release 1.0's floorplan and tile views
     - hakone_corr
     - place
     - +0.038
     - 0
     - -0.694
     - not run
     - not run
     - 688,656
     - 12_release_1_1
   * - the same
     - hakone_corr
     - cts
     - +0.079
     - 0
     - +0.031
     - not run
     - not run
     - 774,433
     - 12_release_1_1
   * - the same
     - hakone_corr
     - grt
     - +0.012
     - 0
     - +0.005
     - 0
     - not run
     - 776,472
     - 12_release_1_1
   * - the same
     - hakone_corr
     - route
     - +0.487
     - 0
     - +0.015
     - 0
     - 0
     - 777,240
     - 12_release_1_1
   * - the same
     - hakone_corr
     - eco
     - +0.475
     - 0
     - +0.042
     - 0
     - 0
     - 
     - 12_release_1_1
   * - release 1.1 tile, commit 1b351b1
     - corr_tile
     - route, final
     - +0.187
     - 0
     - +0.056
     - 0
     - 0
     - 295,705
     - 12_release_1_1
   * - whole sign-off run without ``--record``
     - corr_tile
     - SIGNOFF FAIL on ``record`` alone
     - +0.187
     - 
     - +0.057
     - 0
     - 0
     - 295,710
     - 12_release_1_1
   * - release run, commit 1b351b1 from an empty build folder
     - hakone_corr
     - eco
     - +0.120
     - 0
     - +0.048
     - 0
     - 0
     - 778,998
     - 12_release_1_1
   * - whole sign-off run with ``--record``
     - corr_tile
     - SIGNOFF PASS
     - +0.187
     - 
     - +0.057
     - 0
     - 0
     - 295,710
     - excerpts/signoff_corr_tile_5.txt
   * - whole sign-off run with ``--record``
     - hakone_corr
     - SIGNOFF FAIL on clock slew at typical alone
     - +0.120
     - 
     - +0.039
     - 0
     - 0
     - 778,998
     - excerpts/signoff_hakone_corr_6.txt
   * - ECO with the clock leaf split, on the release run's routed top
     - hakone_corr
     - eco, sign-off of clocks, electrical and slack passed
     - +0.119
     - 0
     - +0.040
     - 0
     - 0
     - 
     - 12_release_1_1
   * - release 1.1 clean run, fresh clone of f7b6a04, empty build
     - hakone_corr
     - eco, 2 clock leaves split
     - +0.119
     - 0
     - +0.048
     - 0
     - 0
     - 779,089
     - 13_release_1_1_clean_run
   * - whole sign-off run with ``--record``, release 1.1
     - corr_tile
     - SIGNOFF PASS
     - +0.187
     - 
     - +0.058
     - 0
     - 0
     - 295,705
     - excerpts/signoff_corr_tile_6.txt
   * - whole sign-off run with ``--record``, release 1.1
     - hakone_corr
     - SIGNOFF PASS
     - +0.119
     - 
     - +0.040
     - 0
     - 0
     - 779,089
     - excerpts/signoff_hakone_corr_7.txt
   * - ``signoff run --release`` at fe8c374, release 1.1
     - corr_tile
     - SIGNOFF PASS, record compared
     - +0.187
     - 
     - +0.058
     - 0
     - 0
     - 295,705
     - excerpts/release_corr_tile_1_1.txt
   * - ``signoff run --release`` at fe8c374, release 1.1
     - hakone_corr
     - SIGNOFF PASS, record compared
     - +0.119
     - 
     - +0.040
     - 0
     - 0
     - 779,089
     - excerpts/release_hakone_corr_1_1.txt
   * - RTL repairs, top from synthesis, empty build folder
     - hakone_corr
     - route
     - +0.039
     - 0
     - -0.012
     - 0
     - 0
     - 779,815
     - 14_rtl_repairs
   * - RTL repairs, top from synthesis, empty build folder
     - hakone_corr
     - eco, 2 clock leaves split
     - +0.252
     - 0
     - +0.051
     - 0
     - 0
     - 781,834
     - 14_rtl_repairs
   * - whole sign-off run with ``--record``, RTL repairs
     - corr_tile
     - SIGNOFF PASS
     - +0.187
     - 
     - +0.058
     - 0
     - 0
     - 295,705
     - excerpts/signoff_corr_tile_7.txt
   * - whole sign-off run with ``--record``, RTL repairs
     - hakone_corr
     - SIGNOFF PASS
     - +0.252
     - 
     - +0.051
     - 0
     - 0
     - 781,834
     - excerpts/signoff_hakone_corr_8.txt
   * - ``signoff run --release`` at 684089c, release 1.2
     - corr_tile
     - SIGNOFF PASS, record compared
     - +0.187
     - 
     - +0.058
     - 0
     - 0
     - 295,705
     - excerpts/release_corr_tile_1_2.txt
   * - ``signoff run --release`` at 684089c, release 1.2
     - hakone_corr
     - SIGNOFF PASS, record compared
     - +0.252
     - 
     - +0.051
     - 0
     - 0
     - 781,834
     - excerpts/release_hakone_corr_1_2.txt
   * - release 1.2 rebuilt from 40797d8, strict antenna check on the GDS
     - hakone_corr
     - final, antenna check FAIL (43 markers)
     - +0.252
     - 0
     - +0.051
     - 0
     - 0
     - 781,834
     - 15_macro_edge_antennas
   * - commit 1dfdb30 flow, 600 diodes at the macro edges
     - hakone_corr
     - grt
     - +0.003
     - 0
     - +0.050
     - 0
     - not run
     - 781,640
     - 15_macro_edge_antennas
   * - the same
     - hakone_corr
     - route
     - +0.093
     - 0
     - -0.000
     - 0
     - 0
     - 782,533
     - 15_macro_edge_antennas
   * - the same
     - hakone_corr
     - eco, 2 clock leaves split, antenna check PASS
     - +0.093
     - 0
     - +0.051
     - 0
     - 0
     - 784,739
     - 15_macro_edge_antennas
   * - whole sign-off run with ``--record``, diodes at the macro edges
     - corr_tile
     - SIGNOFF PASS
     - +0.187
     - 
     - +0.058
     - 0
     - 0
     - 295,705
     - excerpts/signoff_corr_tile_8.txt
   * - whole sign-off run with ``--record``, diodes at the macro edges
     - hakone_corr
     - SIGNOFF PASS
     - +0.093
     - 
     - +0.051
     - 0
     - 0
     - 784,739
     - excerpts/signoff_hakone_corr_9.txt
   * - ``signoff run --release`` at 1ed8552, release 1.3
     - corr_tile
     - SIGNOFF PASS, record compared
     - +0.187
     - 
     - +0.058
     - 0
     - 0
     - 295,705
     - excerpts/release_corr_tile_1_3.txt
   * - ``signoff run --release`` at 1ed8552, release 1.3
     - hakone_corr
     - SIGNOFF PASS, record compared
     - +0.093
     - 
     - +0.051
     - 0
     - 0
     - 784,739
     - excerpts/release_hakone_corr_1_3.txt

The image stage draws the placed levels (``make images``) and the routed ones (``make images-routed``). The pictures of the placed levels at commit 350a561 are ``corr_tile_place.png`` and ``hakone_corr_place.png``. The routed tile of run record 10 is ``corr_tile_final.png``. The routed tops of run records 08, 09, 10, 11, 12, 13, 14 and 15 are ``hakone_corr_final_1.png``, ``hakone_corr_final_2.png``, ``hakone_corr_final.png``, ``hakone_corr_final_11.png``, ``hakone_corr_final_12.png``, ``hakone_corr_final_13.png``, ``hakone_corr_final_14.png`` and ``hakone_corr_final_15.png``, and the routed tile of run records 12 to 15 (the same layout) is ``corr_tile_final_12.png``. ``hakone_corr_final_small.png`` is the last top at 600 pixels for the README. The pictures are the image stage's 1,000-pixel PNG files, reduced in size and colours with ImageMagick. In the tile, the highlighted groups are the column register, the equalizers, slices 0, 2, 4, 6 and 7 and the row copies. In the top, they are the feeders, the dump timer, the column equalizers, the fold engine, the readout, the register port and the loader.

At commit 350a561 the top's worst paths run inside the column equalizers, from the sample window through the tap products, sum and rounding into the result register that drives ``u_tile0``'s column input. They carry a chain of six ``rebuffer`` cells of the resizer's on a side branch (about 0.6 ns), which the route stage's repair must remove. The tile's worst paths are the same equalizer stage inside the tile, at +0.23 ns.
