Top clock tree and first global routes
======================================

``hakone_corr`` at commit 8260009 (``EQ_TAPS`` 2, 31,202 cells after synthesis) was placed, given its clock tree and sent to global routing. It stopped there.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS slow (ns)
     - TNS (ns)
     - Hold fast (ns)
     - Cells
     - Other
   * - place
     - -0.012
     - -0.012
     - -0.701
     - 42,507
     - 4 own chains and 8 from the tiles, floorplan check all PASS
   * - clock tree
     - -0.203
     - -1.354
     - +0.041
     - 45,259
     - top registers 2.45 to 3.01 ns, tile registers 2.49 to 2.66 ns at the slow corner, macro-wide skew 0.56 ns slow and 0.45 ns fast (placement parasitics)
   * - global route, abstract blocking every layer
     - not reached
     -
     -
     -
     - overflow 1,395 (Metal2 614, Metal3 663, Metal4 118)
   * - global route, abstract with ``-bloat_factor 1``
     - not reached
     -
     -
     -
     - overflow 35 (Metal2 3, Metal3 5, Metal4 23, Metal5 4)

Clock tree
----------

The tree builder's own tree first put the 30 clock gates on one macro tree with the tiles and SRAMs and padded everything with delay buffers, for 3.4 to 5.4 ns of insertion and 2.0 ns of skew. The top's ``clock.tcl`` now takes the macro clock pins off the net, builds the tree for the top's registers and clock gates, and adds a buffered run from the north clock pin down to the corridor with a balanced H to the four tile clock pins (within 2 ps of each other) and a run to each SRAM. The trunks are padded so that the tile pins lead the top's registers by the tile's insertion delay, read from the tile view's clock arcs, and the SRAM clock pins lead by 0.3 ns. These figures rest on placement parasitics, and the balancing uses Metal5 clock RC while the SDC then restores the platform's RC, so arrivals moved by about 0.35 ns between balancing and the reports.

The worst setup paths after the tree run from the column equalizers' coefficient registers, which sit behind a clock gate and are clocked about 0.4 ns late, into the column bus register. Gated and ungated branches are not balanced yet.

Global route
------------

The first global route overflowed on 1,395 gcells, all of them column-bus nets at the tile edges. The tile's abstract blocked every layer that held a shape, and the gcells at the column pins had no capacity. Writing the abstract with ``-bloat_factor 1`` brought the overflow to 35, at the gcells where the bus enters a tile. Metal3 adjustments of 0.2 and 0.3 left 31 and 35 and were not kept. The top has no detailed route, GDS or sign-off run yet.

Global route without overflow
-----------------------------

The 35 overflows were not a pin-access fault. ``grt.tcl`` put an antenna diode beside every block input on the nearest row, and the channels between tiles have no rows, so each of the 198 tile-to-tile column-bus nets got its diode in the corridor, 25 to 160 um north of its pins (for example ``col_bus[124]``: pins at y = 581.7 um, diode at (743.5, 722.0)). Each of those nets then needed a vertical leg up its channel, 66 legs in a 19.2 um channel with about 48 vertical tracks. All 35 overflow cells lay between y = 640.8 and 684 um, at the upper end of the pin columns, and 23 of them on Metal4, the vertical layer.

Nets that join only block pins within 40 um, with no port, now get no diode. Their top-level wire is a straight run of about 20 um on Metal3. In the tile, 63 of the 66 ``col_out`` nets reach their driver on Metal1 to Metal3 and three on Metal4, and each ``col_in`` drives one delay cell. No deck has checked this antenna argument yet.

.. list-table::
   :header-rows: 1

   * - Run
     - Metal2
     - Metal3
     - Metal4
     - Metal5
     - Wire (um)
     - Worst setup (ns)
   * - 596 diodes
     - 3
     - 5
     - 23
     - 4
     - 3,356,215
     - stopped at GRT-0116
   * - 398 diodes
     - 0
     - 0
     - 0
     - 0
     - 3,307,010
     - -1.185 before repair, -1.029 after

After repair the top reads a total negative setup slack of -37.165 ns, hold +0.013 ns at the fast corner, 2 slew or capacitance violations and 46,979 cells. The worst endpoint is ``col_bus[0]_reg/D``, the column equalizers' result register. Clock skew with global-route parasitics reads 1.11 ns at the slow corner, against 0.56 ns after the tree, so the hand-built trunk needs balancing with routed RC. Detailed routing was not started.
