Top level: first detailed route and sign-off
============================================

``hakone_corr`` was taken from its global route of run record 07 through detailed routing, antenna repair, fill, GDS and views with the flow at commit ff6774e, and its whole ``signoff`` run was made without ``--record``. The ECO stage held no edit. Sign-off failed on slack, clocks and electrical checks, and on the record check, which wants a recorded run.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - TNS (ns)
     - Hold fast (ns)
     - Skew slow (ns)
     - Other
   * - global route (run record 07)
     - -1.029
     - -37.165
     - +0.013
     - 1.11
     - 46,979 cells
   * - detailed route, flow's nominal extraction
     - -0.988
     - -5.363
     - -0.122
     - 0.99
     - 0 router violations, 90 antenna nets before one repair round and 0 after, 47,109 cells, 42 minutes at 8 threads
   * - sign-off (max RC at slow, min RC at fast)
     - -1.281
     - 
     - -0.070
     - 1.10 (own clock script)
     - LVS, DRC (without density), IR drop, power 128.8 mW, equivalence, gate-level bench, coverage and mutants pass

The full console output is ``excerpts/signoff_hakone_corr_1.txt``. Its failures:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -1.2805 ns (at least 0), u_fold.u_accumulate.base_low_re[1]_reg/Q to u_fold.u_accumulate.low_re[16]_reg/D; 70 of 13171 endpoints miss
   fail hold/func/fast_1p32V_m40C: -0.070374 ns (at least 0), u_fold.bank0_rdata[45]_reg/Q to u_fold.u_accumulate.base_low_re[13]_reg/D; 33 of 13166 endpoints miss
   fail recovery/shift/slow_1p08V_125C: -1.3536 ns (at least 0), rst_n to coef_address[0]_reg/RESET_B; 136 of 1096 endpoints miss
   fail port_skew/func/slow_1p08V_125C/clk: 0.57385 ns (at most 0.5), ro_data[15]_reg/CLK at 3.161, mean 2.587
   fail slew/func/typ_1p20V_25C: 552.7 ps (at most 150), u_fold.u_accumulate.sum_re[17]_reg/CLK; 398 of 6231 pins over
   fail capacitance/func/slow_1p08V_125C: 28 pins over; worst front_wdata[31]_reg/Q 542.3 fF (at most 300)
   fail fanout/func/slow_1p08V_125C: 2 pins over; worst clkbuf_0_u_fold.u_calibrate.coef_clk/X 16 (at most 8)

Causes
------

Setup. The worst path ran inside the accumulator of the fold engine. It carried three ``sg13g2_dlygate4sd3_1`` cells (0.63 ns each) that the global-route stage had put in for hold, a ``sg13g2_o21ai_1`` driving 80 fF with 1.28 ns of slew, and launch and capture clocks about 0.4 ns apart on the accumulator's gated branch. The column bus paths of run record 07 came next, at -0.34 ns in the flow. Sign-off read 0.29 ns less slack than the flow on the same path, because it takes the extraction rules' capacitance times 1.12 at the slow corner, and the flow took it at 1.0.

Clocks. Below the clock gates the tree builder left leaves of eight registers up to 840 um apart (``clknet_leaf_14_u_fold.u_gather.gated_clk``) and root buffers with 16 loads. The accumulator's gated branch, in the congested area between the visibility banks, arrived 0.5 ns after the rest of the top's registers with routed parasitics, which set the macro's skew.

Reset. In scan shift ``test_mode`` passes ``rst_n`` around its synchronizer, and sign-off bounds the path by one core period. Placement had buffered the core reset as a chain of ``sg13g2_buf_1``, eight levels of fanout 8 in series, 5.3 ns behind the 1.66 ns of the port buffer.

Capacitance. The register-port data nets (``front_wdata``, ``cr_wdata``) run across the arm, and the flow repaired them on estimated wire loads, which were 40 to 80% below the extracted ones.

Fixes
-----

Commit 198e6e0 splits leaves wider than 100 um and buffers over fanout 8 after the tree, rebuilds the core reset as a three-level tree of ``sg13g2_buf_8``, clocks the 66 ``col_bus`` registers 0.27 ns late, and fills the ECO stage (the Hakone-CORR flow, sections Clock trees and ECO). A trial of the ECO stage on this routed database, with nominal parasitics, gave these figures in the flow after the reroute:

.. list-table::
   :header-rows: 1

   * - 
     - Setup slow (ns)
     - TNS (ns)
     - Hold fast (ns)
     - Slew, capacitance or fanout
   * - routed, before the ECO
     - -0.988
     - -5.363
     - -0.122
     - 52 nets
   * - after the ECO trial
     - -0.383
     - -1.626
     - +0.001
     - 7 violations

The trial added 160 cells and resized 28, routed 521 nets again without a router violation and needed one antenna round. It was not signed off.

Other results on this top
-------------------------

The flat timing script (``excerpts/flat_timing_1.txt``) met setup and hold on every column path between neighbouring tiles (func: setup +2.37 ns slow, hold +0.91 ns fast) and on every path between the top and each tile in func mode. In shift mode the paths from ``rst_n`` into ``u_tile2`` missed by 0.85 ns, which is the reset chain above. The clock script (``excerpts/clock_1.txt``) measured 3.435 ns of insertion at the slow corner, within 4.6 ns, and a macro-wide skew of 1.102 ns, against 0.6 ns, with the tiles within 0.17 ns of each other. The scan shift simulation passed all twelve chains of this final netlist.

The flat script needed one fix before it could read sign-off's output. It looked for ``parasitics/slow.spef``, while sign-off names its files after the kit's corners, and its first run failed on the missing file.
