Top level: second route with the clock-stage edits and the ECO stage
====================================================================

``hakone_corr`` was rebuilt from its clock tree with the flow of commit 198e6e0 (split clock leaves and buffers, a tree for the core reset, ``col_bus`` clocked late) and the ECO stage of commit e1f7b88, all through ``make`` at ``THREADS=4``, and its whole ``signoff`` run was made with ``--record``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - TNS (ns)
     - Hold fast (ns)
     - Slew, cap, fanout
     - Skew slow (ns)
     - Other
   * - clock tree
     - -0.056
     - -0.115
     - +0.042
     - 1
     - 0.59
     - 346 clock buffers added by the split, core reset three levels deep, ``col_bus`` 0.27 ns late, placement parasitics
   * - global route
     - -0.713
     - -27.770
     - +0.021
     - 1
     - 1.20
     - 0 overflow, 47,179 cells
   * - detailed route, nominal extraction
     - -1.161
     - -7.920
     - -0.272
     - 59
     - 1.21
     - 0 router violations, two antenna rounds. Worst path ``rf_address[7]_reg`` into the register file's clock gate, through a flop driving 0.30 pF with 1.54 ns of slew
   * - ECO, capacitance times 1.12 (slow) and 0.88 (fast)
     - -0.220
     - -1.567
     - +0.009
     - 12
     - 1.34
     - 131 cells added, 207 placed or changed, 679 nets routed again, 0 router violations, one antenna round
   * - final, nominal extraction
     - +0.010
     - 0
     - +0.014
     - 5
     - 1.20
     - 47,437 cells

The first attempt at this ECO stopped in the detailed router with DRT-1010 (non-orthogonal wires at the SRAM and tile pins, for example on ``col_bus[33]`` and ``row_in[0]``). That stage had extracted the routed database before the edits, which drops the router's patches. The stage now reads the route stage's SPEF and repairs setup with a 0.3 ns margin for sign-off's larger capacitance, and it extracts only after it has written ``eco.odb``.

Sign-off
--------

The whole run (``excerpts/signoff_hakone_corr_2.txt``, with ``--record``) took 70 minutes at ``-j 10`` and ended with SIGNOFF FAIL, on these items:

.. code-block:: text

   fail setup/func/slow_1p08V_125C: -0.21993 ns (at least 0), rf_address[3]_reg/Q to u_reg_file.u_config_gate.u_cell/GATE; 14 of 13173 endpoints miss, by 1.566 ns in all
   fail port_skew/func/slow_1p08V_125C/clk: 0.53494 ns (at most 0.5), u_readout.skid[59]_reg/CLK at 3.147, mean 2.612; 16 of 272 port registers over
   fail slew/func/typ_1p20V_25C: 772.32 ps (at most 150), u_fold.u_accumulate.low_im[0]_reg/CLK; 352 of 6231 pins over
   fail slew/func/slow_1p08V_125C: 4 pins over; worst _49127_/B1 2.716 ns (at most 2.507)
   fail capacitance/shift/slow_1p08V_125C: 6 pins over; worst _49126_/Y 426.6 fF (at most 300), _47081_/Y 345.6 fF (at most 300)
   fail pending/hold/func/*: nothing fails under the pending row hakone_corr:slack:hold/func/*: remove the row

The last kind of item, four in all, came from rows of ``signoff/pending`` that had been written for run record 08. With ``signoff/pending`` listing exactly the misses of this run, a second whole run with ``--record`` on the same layout gave SIGNOFF OPEN, with 27 checks passed and slack, clocks and electrical open on the same figures (``excerpts/signoff_hakone_corr_3.txt``). Hold passed in every mode and corner (+0.030 ns worst), and so did recovery and removal. DRC found no violation (density not checked), LVS, IR drop (0.65%), power (132.2 mW), equivalence, crossings, the gate-level bench, coverage and mutants passed.

The flat timing script and the clock script ran on this run's outputs (``excerpts/flat_timing_2.txt``, ``excerpts/clock_2.txt``). The column paths met setup by 2.31 ns and hold by 0.93 ns, and the paths between the top and each tile met in func. In scan shift the flat paths from ``rst_n`` into ``u_tile3`` missed the one-period bound by 0.070 ns, which sign-off does not see through the tile's Liberty view. Insertion delay was 3.668 ns and skew 1.335 ns. The scan shift simulation passed all twelve chains of this final netlist. The project's strict antenna check of that time, since removed, found 14 gates over a ratio of 200, the highest 711.6 on a column input of ``u_tile0`` and 557.8 on one column-bus bit into each of ``u_tile1`` to ``u_tile3``.

A clean clone at commit 198e6e0, built with ``make signoff`` at ``THREADS=4``, reached the top's detailed route with exactly these figures (setup -1.161 ns, TNS -7.920 ns, hold -0.272 ns) and then stopped in the ECO stage on DRT-1010, as the first attempt here did.

Clock skew
----------

The split shortened the wide leaves, but the macro-wide skew did not fall. With the routed parasitics of the detailed route, the registers of the accumulator's gated branch between the visibility banks still arrive at 3.16 to 3.48 ns, against 2.28 to 2.78 ns for nearly all other registers. Their leaves are now compact (``clknet_leaf_35_u_fold.u_accumulate.gated_clk``: eight loads within 62 by 23 um), but the leaf buffer drives 0.47 pF with 0.74 ns of delay and 0.38 ns of wire after it, so it lies far from its loads. A check of every clock net found 533 leaf nets whose buffer lies more than 60 um from the centre of its loads, and branch buffers of the register tree up to 900 um from theirs (``clknet_6_21__leaf_clk_regs``: buffer at (657, 888) um). The tree builder lays its H over the bounding box of the L, so branch points fall in the notch and on the SRAMs, and legalization moves their buffers to the nearest rows. The next fix is a register tree for the arm and another for the corridor, balanced against each other, and leaf buffers moved back to their loads before legalization. This was not run.
