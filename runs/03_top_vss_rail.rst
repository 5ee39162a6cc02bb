Top placement: VSS rail lost under the notch
============================================

With the scan enable buffered, the top placed at +0.225 ns (``EQ_TAPS`` of 3), but the place stage failed its supply check. The log had 305 lines of the form::

   [WARNING PSM-0038] Unconnected shape on net VSS at (1993.820um, 936.165um)
   [WARNING PSM-0039] Unconnected instance _45094_/VSS

93 cells in the corridor's top row, from x of about 2,000 to 2,550 um, reached ``VSS`` by net but not by metal.

Cause
-----

A Metal1 rail is centred on its row's edge. The corridor's top row ended exactly on the notch's south edge, so half of its ``VSS`` rail lay outside the L, and ``pdngen`` dropped the rail under the notch. The north edge had the same fault: its rail stuck 0.22 um out of the die.

Fix
---

The die edge now lies 0.84 um above the last row, both under the notch and along the north edge. A margin of 0.42 um still lost the rail (cut at x = 1999.94 um), so that run was stopped after the floorplan.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - row edge on the notch edge (``EQ_TAPS`` 3)
     - +0.225 ns, supply check failed on 93 cells
   * - 0.42 um margin
     - rail still cut, stopped after the floorplan
   * - 0.84 um margin (``EQ_TAPS`` 2)
     - +0.112 ns, VDD and VSS connected in every row
