Antennas at the macro edges
===========================

The kit's antenna rules, read strictly, count a driver or a diode as protecting a gate only on the layers from the one that joins them upward. Sign-off's antenna check judges the top's nets into the tiles through the tile's abstract, and the kit's deck asks whether a diode or driver is on a net only once the net is formed through every metal. Neither saw the faults below. This record shows them on the top of release 1.2, the change to the flow that removes them (commit 1dfdb30), and the sign-off of the new layout.

The new layout was built at ``THREADS=4`` in a build folder that held an earlier build of the same machine. ``make -j2 THREADS=4 signoff`` ran at commit 39c24df (the flow of commit 1dfdb30, the antenna check's report path of commit 43f275c, and documents), and each stage ran again where its inputs' content had changed: the tile's grt stage, whose database came out the same, and the top from global routing on. The tile's databases and views, and the top's synthesized netlist and floorplan, placed and clock tree databases, are byte for byte those of release 1.2 rebuilt on this machine (``cmp``). The top's routed and final databases are byte for byte those of the first build of commit 1dfdb30 earlier on this machine, and its GDS differs from that build's only in the date fields of the library and structure headers. The top took about 52 minutes from global routing to its GDS (33 of them in detailed routing and 14 in the ECO), and sign-off and the own checks 39 minutes more.

Reproduction
------------

Release 1.2 was rebuilt on this machine from commit 40797d8 at ``THREADS=4`` with an empty build folder. It gave the release figures exactly: setup +0.252 ns at the slow corner, hold +0.051 ns at the fast one, 38,805 cells and 781,834 um2 of cells in the final database. ``tests/antenna/run.sh`` on its final GDS, with the tiles and SRAMs inside, ran the kit's deck under the strict reading in 537 s and found 43 markers at four places (``excerpts/antenna_15.txt``). The cells were named from the final database; the flop's nets were read there too.

.. list-table::
   :header-rows: 1

   * - Place
     - Net
     - Worst cumulative ratio (limit 200)
     - Cause
   * - ``place11348/A`` (``sg13g2_buf_2``)
     - ``net6160``, driven by ``u_tile2/scan_out[0]``
     - 460.2 on Metal3
     - The tile's abstract puts its driver's diffusion at the output pin, but inside the tile the driver joins the pin only through a higher metal. On Metal3 the buffer's gate sees the top's wire and the tile's inner wire with no diffusion.
   * - ``place11352/A`` (``sg13g2_buf_4``)
     - ``net6158``, driven by ``u_tile1/scan_out[0]``
     - 329.7 on Metal3
     - The same.
   * - ``input91`` inside ``u_tile0`` (``row_in[0]``)
     - the top's net into the tile pin
     - 200.9 on Metal3
     - The top's wire into the pin adds to the tile's own, and the tile's diode for the pin joins it above Metal3.
   * - ``u_fold.u_accumulate.scaled_high_im[1]_reg``
     - a top net between top cells
     - 200.1 on Metal4
     - Not at a macro edge: the flow's ``repair_antennas`` counts the driver on every layer and keeps no margin below 200.

Change
------

``protect_macro_nets`` in ``flow/lib/diodes.tcl`` puts a ``sg13g2_antennanp`` on the top's nets at the macro edges, in the grt stage before the first global route, so that the repairs see the diodes' load. It runs again after the repairs and in the eco stage after the edits, for pins that the repairs or edits gave a new net. Each diode names the pin that it serves in its property ``protects``. The Hakone-CORR flow, section Routing, gives the rules.

.. list-table::
   :header-rows: 1

   * - Pins
     - Diodes
     - Distance from the diode to the pin in the final database (um, Manhattan)
   * - cell inputs that a tile output drives
     - 152
     - 2.7 to 15.3, median 5.9
   * - SRAM inputs on nets without a tie cell, on the nearest row outside the SRAM's halo
     - 248
     - 23.9 to 54.9, median 26.0
   * - tile input pins with a free row within 30 um
     - 200
     - 4.3 to 58.1, median 4.3
   * - SRAM inputs on tied nets (107 nets, a tie cell within 65 um, 2 to 8 SRAM gates a net)
     - none, 688 pins
     -
   * - tile column pins in the channels, which have no rows
     - none, 248 pins
     - the tile's own diode

The distances were read from the final database by a short OpenROAD query at the centre of each served pin, after legalization. Legalization moved some tile-pin diodes up to 58 um from their pins, beyond the 30 um at which they were put in, and they still protect the pin in the deck's reading.

A first trial had only the cell and SRAM diodes. The two buffers' faults were gone, but the check found ``input101`` inside ``u_tile2`` (``row_in[3]``) at 320.9 on Metal3 (10 markers). The tile's own diode for that pin, ``input_diode_100``, stands 25 um from it beside the port buffer, where the tile's legalizer put it, and the tile's router joined it through Metal4. The tile-pin diodes of the top were added for that. An earlier trial put the diodes in after the repairs, and the repair that followed could not recover ``A_MEN`` of the lower bank (0.63 ns of slew against 0.60), so the diodes go in before the first global route.

Layout of the top
-----------------

.. list-table::
   :header-rows: 1

   * - Top level, stage
     - Setup slow (ns)
     - Hold fast (ns)
     - Slew, cap, fanout pins (flow)
     - Cells
     - Cell area (um2)
   * - global route, 0 overflow, 600 diodes
     - +0.003 (release 1.2: +0.006)
     - +0.050 (+0.035)
     - 0 (0)
     - 39,086 (38,514)
     - 781,640 (778,878)
   * - detailed route, 0 router violations
     - +0.093 (+0.039)
     - -0.000 (-0.012)
     - 21 (21)
     - 39,250 (38,686)
     - 782,533 (779,815)
   * - ECO, 2 clock leaves split, 28 drivers sized up
     - +0.093 (+0.252)
     - +0.051 (+0.051)
     - 1 (3)
     - 39,384 (38,805)
     - 784,739 (781,834)

``tests/cells/run.sh`` classified both final databases. Against release 1.2 the top has 579 more cells: the 600 pin diodes, 22 fewer hold buffers (514), 5 more design repair buffers (98) and 4 fewer antenna repair diodes (177). The scan flip-flop class fell by 4 (6,581) and synthesis logic rose by 4 (24,554), with 28 resized cells in both: in the new layout the repairs sized up four scan flip-flops (``reg_rdata[15]_reg``, ``[17]``, ``[27]`` and ``[29]``, to ``sg13g2_sdfrbpq_2``), which the script counts as resized, so by the class counts four logic cells that were resized in release 1.2 kept their synthesis masters. The flip-flops were listed by master from both final databases; the logic cells were not listed. Every other class is the same. The ECO did not lift setup this time, because its worst path is no longer one that sizing reaches. In sign-off it runs from ``rf_address[1]_reg`` through the register file's read decode to ``core_rdata[5]_reg`` (+0.093 ns), with ``sg13g2_buf_1`` and ``sg13g2_inv_1`` cells driving 97 to 146 fF. That path lies in the register core, away from the macro edges; the diodes moved it by changing the global route that the repairs saw.

The flow's one fanout pin is ``fanout12427``, which drives 16 pins with its diodes. Sign-off counts the diodes as load capacitance and not as fanout, and its electrical check passed.

The routed top is ``hakone_corr_final_15.png`` (``hakone_corr_final_small.png`` at 600 pixels). The routed tile, reduced in the same way, is pixel for pixel ``corr_tile_final_12.png`` (ImageMagick ``compare``, 0 pixels differ).

Sign-off
--------

The tile gave SIGNOFF PASS with ``--record``, 28 checks passed, with the figures of run record 13 (``excerpts/signoff_corr_tile_8.txt``). The top gave SIGNOFF PASS with ``--record``, 30 checks passed, the lock compared (``excerpts/signoff_hakone_corr_9.txt``). DRC found no violation (without density), LVS matched, the gate-level simulation passed, and the goals passed: 39,384 cells (at most 40,000), 784,739 um2 of cells (lower than release 1.0's 813,464) and 116.2 mW (not higher than release 1.0's 137.9). ``runs/signoff.csv`` came out byte for byte as committed after the first sign-off of commit 1dfdb30.

.. list-table::
   :header-rows: 1

   * - ``hakone_corr``
     - slow
     - typical
     - fast
   * - setup, ``func`` (ns)
     - +0.093 (release 1.2: +0.252)
     - +1.858 (+1.862)
     - +2.406 (+2.424)
   * - hold, ``func`` (ns)
     - +0.136 (+0.124)
     - +0.090 (+0.073)
     - +0.051 (+0.051)
   * - setup, ``shift`` (ns)
     - +0.992 (+1.684)
     - +3.509 (+3.890)
     - +4.937 (+5.148)
   * - hold, ``shift`` (ns)
     - +0.202 (+0.197)
     - +0.109 (+0.107)
     - +0.051 (+0.051)
   * - port skew on ``clk`` (ns, limit 0.5)
     - 0.131 (0.143)
     - 0.081 (0.092)
     - 0.052 (0.060)
   * - port skew on ``reg_clk`` (ns, limit 1.5)
     - 0.357 (0.373)
     - 0.284 (0.298)
     - 0.232 (0.239)
   * - mean ``clk`` arrival (ns)
     - 2.806 (2.799)
     - 1.783 (1.777)
     - 1.220 (1.215)
   * - mean ``reg_clk`` arrival (ns)
     - 0.715 (0.707)
     - 0.452 (0.445)
     - 0.306 (0.301)

The clock slew at the typical corner was 72.5 ps at most (``eqc_valid[3]_reg``, limit 150 ps). Static IR drop was 0.124% on ``VDD``, worst at ``macro_diode_249``, and 0.111% on ``VSS``. The electrical check's worst pins were ``A_MEN`` of the correction memory (0.475 ns of slew against 0.595 at the slow corner) and ``fanout12427/X`` (fanout 8 of 8, diodes left out). Coverage and the surviving mutants are those of run record 14.

Own checks
----------

Every own script in the same ``make signoff`` passed (``excerpts/floorplan_scan_15.txt``, ``excerpts/checks_15.txt``), and ``make signoff`` ended with exit status 0:

- the strict antenna check on each level's final GDS: no marker on the tile (123 s of KLayout) or on the top with the tiles and SRAMs inside;
- the floorplan check on both final databases, with 45 spare groups at the top (1.37% of its 39,384 cells);
- the scan shift through all 12 chains (8 of 881 through the tiles, 2,169, 2,169, 2,169 and 83 at the top);
- the four-state check and the register-port reset placement;
- flat timing in both modes: ``func`` setup +0.093 ns and ``shift`` setup +0.992 ns at the slow corner, hold +0.051 ns at the fast corner in both; column paths setup +2.159 ns (slow) and hold +0.881 ns (fast); between the top and the tiles the worst setup +1.262 ns (into ``u_tile3``, ``func``, slow) and the worst hold +0.129 ns (out of ``u_tile1``, fast);
- the clock targets: skew across the macro, tiles included, 0.413 ns at the slow corner, 0.264 ns at the typical one and 0.186 ns at the fast one (limit 0.6 ns), and insertion delay 2.958 ns at most (limit 4.6 ns).

``tests/cases/run.sh`` then ran on the outputs of this run and passed in 318 s: all 26 cases failed as intended on each of their 30 items, the new ``antenna_driver_above`` among them (``excerpts/cases_15.txt``).

Release
-------

The records above were committed as 1ed8552, the release commit of release 1.3, which is tagged ``v1.3``. ``signoff run --release`` ran there on both levels, on this run's build, each with its own ``--out``. Both gave SIGNOFF PASS with the lock and the record compared: ``corr_tile`` 29 checks passed (``excerpts/release_corr_tile_1_3.txt``) and ``hakone_corr`` 31 (``excerpts/release_hakone_corr_1_3.txt``). At a release of over 10,000 cells sign-off leaves out the kit's extra DRC rules, which the ``--record`` run above passed. CI passed at 1ed8552 in a fresh clone with an empty ``HOME`` (9 of 9 steps, 483 s for the longest).

Clean run
---------

``make -j2 THREADS=4 signoff`` then ran in a fresh clone of commit c048517 beside the locked limits, with an empty build folder. It ended with exit status 0 after 2 hours 6 minutes, gave SIGNOFF PASS with ``--record`` on both levels, wrote ``runs/signoff.csv`` back unchanged, and every own check passed, the strict antenna check on both levels among them. Every database of both levels is byte for byte that of the build above (``cmp``), except the top's global route database; its routed, ECO and final databases are again the same.

Not checked or not met
----------------------

- The top's own input ports get no diode from the flow beyond those that antenna repair adds, and its abstract puts each output's driver diffusion at the pin, as the tile's does. The chip team is told so in the Hakone-CORR integration, section Sign-off status.
- A tile's own input diode can stand far from its pin when port buffers take the rows beside it (``row_in[3]``, 25 um, joined through Metal4). The top's diodes cover the 200 tile pins that have rows within reach; the 248 column pins in the channels rely on the tile's diode alone, and the strict check found no marker there. The tile's placement of its diodes was not changed.
- Legalization put some of the top's tile-pin diodes up to 58.1 um from their pins. The strict check judges them on the GDS; the flow itself does not hold the distance.
- The flow's ``repair_antennas`` keeps no ratio margin, and the release 1.2 top had a plain top net at 200.1 under the strict reading. The new layout has no such net, but nothing in the flow keeps one from coming back; the strict check in ``make signoff`` would fail on it.
- The flow's fanout report counts diodes (``fanout12427``, 16 pins). Sign-off counts them as capacitance and passed.
- The new setup margin of the top is +0.093 ns, against +0.252 ns in release 1.2, on a register-read path of weak cells that the ECO does not size (see "Layout of the top").
- The bad-input case ``antenna_driver_above`` judges the check by its log lines, as the other cases of ``tests/cases/run.sh`` do, and repeats their shape.
