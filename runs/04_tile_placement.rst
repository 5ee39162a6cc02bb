Tile placement at EQ_TAPS 2
===========================

Four placements of ``corr_tile`` decided its core size, its placement guides and a change of the equalizer's pipeline. All are at the slow corner with ideal clocks, scan flip-flops, 5% OCV and 0.21 ns of setup uncertainty.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ns)
     - TNS (ns)
     - Cells
     - Cell area (um2)
     - Utilization, start and placed
     - Die (um)
   * - core sized before scan replacement
     - +0.032
     - 0
     - 18,107
     - 269,061
     - 59.5%, 62.7%
     - 658.08 x 669.06
   * - core sized with scan flip-flops
     - +0.089
     - 0
     - 18,117
     - 269,333
     - 53.8%, 56.4%
     - 692.64 x 706.86
   * - plus regions for slice strips and the column register
     - +0.060
     - 0
     - 18,153
     - 269,535
     - 53.8%, 56.4%
     - 692.64 x 706.86
   * - plus an equalizer region
     - -0.897
     - -15.2
     - 19,701
     - 284,765
     - 53.8%, 59.6%
     - 692.64 x 706.86

Core size
---------

The floorplan check failed, because the first run sized the core from the cell area before scan replacement and the tile started at 59.5% instead of the specification's 54%. The core is now sized with every flip-flop counted at its scan twin's area.

Placement guides
----------------

Regions that made the eight column slices into west-to-east strips, with the column register at the west edge, reproduced the intended west-to-east order of the slices but cost 30 ps. An added region for the row equalizers raised the wirelength from 542k to 839k um and missed by 0.9 ns. Neither is kept, so the slices are placed as a ring around the equalizers, which the layout picture shows.

Worst path and the equalizer change
-----------------------------------

The worst path of the kept run started at ``row_in[16]``, the swap marker with its 2.0 ns input budget, ran through 1 ns of buffering to the 40-bit select between pending and active taps, and through the tap multiply into ``g_row[0].u_equalizer.term_re_q[17]_reg``. The RTL was changed, because this margin would likely go after a clock tree and routing. The changed equalizer registers the samples and the swapped taps first, the swap marker only enables the active taps' clock gate, and the tap products, sum, rounding and saturation share the second stage. ``L_eq`` stayed 2. A placement of that RTL in a scratch build gave +0.232 ns with 17,859 cells (264,737 um2), and the bench passed unchanged.

Hold is not repaired before the clock tree. The worst hold slack, -0.413 ns, is on ``col_in`` and comes from its -0.5 ns minimum input delay, which asks the tile's hold repair for about 0.5 ns of delay in the column input path.
