First synthesis and EQ_TAPS
===========================

The flow's synthesis (yosys with the delay-oriented ABC script on the slow library, buffers removed before counting) was run on the full-size RTL at each accepted equalizer size. The tile was synthesized alone, and the top level with the four tiles and the four SRAMs as black boxes.

.. list-table::
   :header-rows: 1

   * - EQ_TAPS
     - corr_tile cells
     - corr_tile area (um2)
     - hakone_corr cells
     - hakone_corr area with SRAMs (um2)
   * - 2
     - 16,466
     - 231,418
     - 32,718
     - 864,377
   * - 3
     - 18,197
     - 251,048
     - 39,263
     - 942,631
   * - 4
     - 18,705
     - 263,739
     - 42,398
     - 1,003,428

The Hakone-CORR requirements plan 15,500 cells a tile and 17,000 cells of top-level logic plus the hold store. ``EQ_TAPS`` is 2, because two taps come nearest at both levels. The throughput does not depend on the tap count.

The top level stays well above its planned size at every tap count. At three taps the eight column equalizers were about 19.7k cells, the fold engine's multiplier about 9.3k, the hold store 2.3k and the readout 2.3k. At two taps the top is 32,718 cells (the specification's limit is 34,000 with a size ratio of 1.5), and its area sets the corridor height in the floorplan.

On the tile, the area-oriented ABC script gave 0.36 ns less slack before placement (1.74 against 2.10 ns) for 5% less area and 16% fewer cells. The delay-oriented script is therefore kept. The area script would have brought the top to 32,067 cells at three taps. Its timing was not tried.
