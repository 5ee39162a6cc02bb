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
     - 346 clock buffers added by the split, core reset three levels deep, ``col_bus`` 0.27 ns late; placement parasitics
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
     - 0 router violations, two antenna rounds; worst path ``rf_address[7]_reg`` into the register file's clock gate, through a flop driving 0.30 pF with 1.54 ns of slew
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

The whole run was in its DRC step when this record was first written. Every check before it had run: setup at the slow corner missed by 0.220 ns on 14 endpoints (``rf_address[3]_reg`` into the register file's clock gate, and the column bus), the port skew by 0.035 ns, the clock slew at the typical corner reached 772 ps on 352 pins, and 4 slew and up to 6 capacitance pins were over. Hold, recovery and removal passed in every mode and corner, and so did LVS, IR drop, power, equivalence, crossings, the gate-level bench, coverage and mutants. Three rows of ``signoff/pending`` that were written for run record 08 had nothing left under them, which fails the run too. The flat timing script and the clock script ran on this run's outputs (``excerpts/flat_timing_2.txt``, ``excerpts/clock_2.txt``): the column paths met setup by 2.31 ns and hold by 0.93 ns, insertion delay was 3.668 ns, and skew 1.335 ns. The scan shift simulation passed all twelve chains of this final netlist.

Clock skew
----------

The split shortened the wide leaves, but the macro-wide skew did not fall. With the routed parasitics of the detailed route, the registers of the accumulator's gated branch between the visibility banks still arrive at 3.16 to 3.48 ns, against 2.28 to 2.78 ns for nearly all other registers. Their leaves are now compact (``clknet_leaf_35_u_fold.u_accumulate.gated_clk``: eight loads within 62 by 23 um), but the leaf buffer drives 0.47 pF with 0.74 ns of delay and 0.38 ns of wire after it, so it lies far from its loads. A check of every clock net found 533 leaf nets whose buffer lies more than 60 um from the centre of its loads, and branch buffers of the register tree up to 900 um from theirs (``clknet_6_21__leaf_clk_regs``: buffer at (657, 888) um). The tree builder lays its H over the bounding box of the L, so branch points fall in the notch and on the SRAMs, and legalization moves their buffers to the nearest rows. The next fix is a register tree for the arm and another for the corridor, balanced against each other, and leaf buffers moved back to their loads before legalization. This was not run.
