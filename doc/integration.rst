Hakone-CORR integration
=======================

Hakone-CORR is one hard macro, ``hakone_corr``, on IHP SG13G2. It takes a sample of each of 16 elements on ``smp_data`` in every cycle of the 140 MHz core clock ``clk``, correlates them in four tiles and sends integrated visibilities as frames on the ``ro_*`` readout port. The dump strobe ``tim_*`` comes from the instrument timing block, and the macro is controlled through a register port on its own 20 MHz clock ``reg_clk``. Its outline is an L, and the chip's readout-and-housekeeping block fills the notch. What is seen at the ports and in the registers is given in the Hakone-CORR interface.

Figures that depend on the layout come from the signed-off build of run record 15 (release 1.3), unless a figure names another run.

Outline and placement
---------------------

The macro's bounding box is 2,833.92 by 1,486.38 um (4.21 mm2), with its origin at the south-west corner. A notch of 850.08 by 597.24 um is cut out of the north-east corner, so the inner corner of the L lies at (1,983.84, 889.14) um and the L covers 3.70 mm2. The notch holds no cell, wire or grid of the macro, and your readout-and-housekeeping block is placed there.

The abstract gives the bounding box as its size and the L as a polygon on the ``OVERLAP`` layer. Its obstructions are the macro's own shapes bloated by one pitch, with the notch cut out of them, so your placer and router see the notch free.

Place the macro in R0, with the notch in the north-east. The pin sides, the column bus that runs west to east through the tiles and the clock trunk were all designed for that orientation, and no other has been checked.

Inside the L the four tiles (``u_tile0`` in the west to ``u_tile3`` in the east) form a row along the south edge. A corridor of top-level logic runs above them over the full width and on under the notch. The north-west arm holds the sample capture and column equalizers at its west end, the four SRAMs along its north edge and the fold and readout logic between the two visibility banks next to the notch.

Layers
~~~~~~

No routing layer is free over the macro.

.. list-table::
   :header-rows: 1

   * - Layer
     - Use over the L
   * - Metal1
     - cell pins and supply rails
   * - Metal2 to Metal5
     - the macro's signals, and inside the tiles their Metal4 and Metal5 grid
   * - Metal5
     - straps across the SRAMs' supply pins
   * - TopMetal1
     - upright supply straps, 2.2 um wide at a pitch of 37.8 um
   * - TopMetal2
     - horizontal supply straps at the same width and pitch, which are the supply pins

The abstract leaves the gaps between the TopMetal1 and TopMetal2 straps open. Put a routing blockage on both layers over the L, except where your grid joins the supply pins, because the macro was extracted and timed with no wire above its own.

Pins
~~~~

Every signal pin is 0.8 by 0.2 um and reaches 0.8 um into the macro from its edge. Positions below follow from the floorplan script, and the abstract holds the exact ones.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports, in order
     - Layer
     - Span
     - Pitch
   * - west
     - ``smp_data[0]`` to ``smp_data[127]``, south to north
     - Metal3
     - y from about 1,080 to 1,293 um
     - 1.68 um
   * - west
     - ``tim_dump``, ``tim_state[0]``, ``tim_state[1]``, south to north
     - Metal3
     - y from about 796 to 799 um
     - 1.68 um
   * - notch's west edge, x = 1,983.84 um
     - ``ro_data[0]`` to ``ro_data[63]``, ``ro_valid``, ``ro_last``, ``ro_ready``, south to north
     - Metal3
     - y from about 1,169 to 1,224 um
     - 0.84 um
   * - notch's south edge, y = 889.14 um
     - ``reg_*`` in name order from ``reg_ack`` to ``reg_wr``, then ``rst_n``, ``test_mode``, ``scan_en``, ``scan_in[0]`` to ``scan_in[11]`` and ``scan_out[0]`` to ``scan_out[11]``, west to east
     - Metal4
     - x from about 2,357 to 2,555 um
     - 1.92 um
   * - north, y = 1,486.38 um
     - ``clk``
     - Metal4
     - x = 1,179.26 um
     -

The readout pins face the notch across its west edge, and the register, reset and test pins face it across its south edge. The block in the notch should therefore have its own pins for these ports on the facing sides. The strobe pins sit beside the corridor, next to the dump timer, because the 3.9 ns budget of ``tim_*`` covers the long wire from the far side of the die.

Port timing
-----------

Every functional port is registered at the macro's boundary, and ``ro_ready`` enters a skid buffer. Each budget is the time that your side of the path may take, counted from the mean arrival of the clock at the macro's registers. For an input it holds the clock-to-output of your register and your wire up to the pin. For an output it holds your wire from the pin and the setup time of your register. Every minimum delay is 0, so an input must not change at the pin before that mean arrival, and your path from an output pin must cover the hold time of your register by itself.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - ``func``
     - ``shift``
   * - ``smp_data``
     - in
     - ``clk``
     - 2.9 ns
     - 10 ns
   * - ``tim_dump``, ``tim_state``
     - in
     - ``clk``
     - 3.9 ns
     - 10 ns
   * - ``ro_ready``
     - in
     - ``clk``
     - 3.2 ns
     - 10 ns
   * - ``ro_data``, ``ro_valid``, ``ro_last``
     - out
     - ``clk``
     - 3.2 ns
     - 10 ns
   * - ``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata``
     - in
     - ``reg_clk``
     - 25 ns
     - 10 ns
   * - ``reg_ack``, ``reg_rdata``
     - out
     - ``reg_clk``
     - 25 ns
     - 10 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[10:0]``
     - in
     - ``clk``
     - 1.786 ns
     - 10 ns
   * - ``scan_out[10:0]``
     - out
     - ``clk``
     - 1.786 ns
     - 10 ns
   * - ``scan_in[11]``, ``scan_out[11]``
     - in, out
     - ``reg_clk``
     - 12.5 ns
     - 10 ns
   * - ``rst_n``, ``reg_rst_n``
     - in
     - none
     - asynchronous
     - asynchronous

In ``shift`` both clocks run at 25 MHz and every port gets a quarter of the 40 ns period. The scan and test ports get a quarter of the period of their chain's clock in ``func`` too.

The budgets assume that each input, ``clk`` and ``reg_clk`` included, is driven by ``sg13g2_buf_4`` or a stronger cell, and that each output drives at most 20 fF (50 fF on ``reg_ack`` and ``reg_rdata``). Where your wire is longer than that allows, put a buffer next to the pin. The constraints themselves are described in the Hakone-CORR constraints, and the hand-off holds them written out flat for each mode.

Clocks
------

Core clock
~~~~~~~~~~

``clk`` enters at the north pin. A trunk runs from there to a hub in each of seven regions of the top level (two in the arm, the channel between the visibility banks, and one corridor segment above each tile) and, as a balanced H along the corridor, to the clock pins of the four tiles. Each region's registers have their own tree, and every group is padded to one arrival, with each tile pin early by the tile's own insertion delay. The SRAM clock pins lead the mean register arrival, by 0.08 to 0.27 ns at the slow corner in run record 15, to help their read paths.

.. list-table::
   :header-rows: 1

   * - Sinks, run record 15
     - Count
     - Slow
     - Typical
     - Fast
   * - top-level registers
     - 6,507
     - 2.546 to 2.958 ns
     - 1.619 to 1.883 ns
     - 1.111 to 1.297 ns
   * - tile registers
     - 4 x 1,762
     - 2.647 to 2.933 ns
     - 1.698 to 1.881 ns
     - 1.174 to 1.298 ns
   * - SRAM clock pins
     - 4
     - 2.537 to 2.731 ns
     - 1.595 to 1.707 ns
     - 1.080 to 1.152 ns

The skew across the macro, tiles included, was 0.413 ns at the slow corner, 0.264 ns at the typical one and 0.186 ns at the fast one (``runs/excerpts/checks_15.txt``), against a target of 0.6 ns. The Liberty model of each corner carries the macro's clock tree arcs from an OpenROAD run of that corner alone.

Because the port budgets count from the mean register arrival inside the macro, your tree must reach the ``clk`` pin earlier than the registers that face the macro, by the macro's mean insertion delay at each corner. Give your tree builder the clock tree arcs of the Liberty model as the pin's insertion delay, or set the pin's latency by hand from them. If you balance the pin with your own registers instead, each input gains about 2.8 ns of setup margin at the slow corner and loses as much hold margin against its minimum delay of 0, and each output loses about 2.8 ns of its budget.

Sign-off of run record 15 measured the mean arrival at the ``clk`` registers as 2.806 ns at the slow corner, 1.783 ns at the typical one and 1.220 ns at the fast one. Every port register lies within 0.5 ns of the mean arrival (port skew 0.131 ns at the slow corner), as sign-off's port skew check requires. Sign-off times each port path with the real arrival, so the budgets above hold.

Register-port clock
~~~~~~~~~~~~~~~~~~~

``reg_clk`` runs at 20 MHz with no fixed phase to ``clk``. It clocks only the register-port front end, which holds the address, write flag and data of each request. Its mean insertion delay in sign-off of run record 15 was 0.715 ns at the slow corner, 0.452 ns at the typical one and 0.306 ns at the fast one, and its port registers lie within 0.36 ns of that mean (sign-off's limit for ``reg_clk`` is 1.5 ns). Your register master can clock its side of the port from any tree, because the port's budgets of 25 ns are wide. You can stop ``reg_clk`` while no access is open (``reg_req`` and ``reg_ack`` at 0). The core runs on.

The only crossings between the two clocks are inside the macro, and you do not need to relate the clocks in any way.

.. list-table::
   :header-rows: 1

   * - Crossing
     - Direction
     - Means
   * - request
     - ``reg_clk`` to ``clk``
     - two-flop synchronizer ``u_reg_core.u_req_sync``
   * - write flag, address, write data
     - ``reg_clk`` to ``clk``
     - held by the four-phase handshake, taken after the synchronized request
   * - acknowledge
     - ``clk`` to ``reg_clk``
     - two-flop synchronizer ``u_reg_front.u_ack_sync``
   * - read data
     - ``clk`` to ``reg_clk``
     - held with the acknowledge, taken after the synchronized acknowledge
   * - ``reg_rst_n``
     - into both clocks
     - reset synchronizers ``u_rst_reg`` and ``u_rst_reg_core``

Each path of a crossing is bounded inside the macro by one core period. An access takes about 8 ``reg_clk`` cycles, and longer while the memory that it needs is busy.

Resets
------

``rst_n`` resets the core and ``reg_rst_n`` the register port. Both are active low and asynchronous, and you can drive them from any clock or none. Inside the macro each is released through a two-flop synchronizer in every domain that it clears, and the path from each pin is bounded by one core period in ``func``. What a reset of one domain alone does is given in the Hakone-CORR interface, section Register port, and in the Hakone-CORR plan, section Clocks, resets and modes.

To bring the macro up, follow these steps.

1. Hold ``test_mode`` and ``scan_en`` at 0, start ``clk`` and ``reg_clk``, and pull ``rst_n`` and ``reg_rst_n`` low.
2. Keep ``rst_n`` low for at least 4 ``clk`` cycles with ``clk`` running. ``ro_valid`` falls at once, and the rest of the core enters reset two edges later, so that a memory write under way completes.
3. Release both resets. A request that is high when ``reg_rst_n`` rises is taken only after ``reg_req`` has been seen low, so start with ``reg_req`` at 0.
4. Write the equalizer and correction coefficients through the register port, then load a temperature set with a write to ``EQ_LOAD``. After a core reset the taps are not valid, and every dump boundary is a discard until the first complete set has been swapped in, so the macro produces no data before this step.
5. Start ``tim_dump``.

The SRAM contents survive a core reset.

Scan test
---------

The macro has full scan in both clock domains, with twelve chains. Clock gates are the kit's ``sg13g2_slgcp_1``, opened by ``scan_en``.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Part
     - Flip-flops in each, run record 15
   * - 0 and 1, 2 and 3, 4 and 5, 6 and 7
     - ``clk``
     - ``u_tile0``, ``u_tile1``, ``u_tile2``, ``u_tile3``
     - 881
   * - 8, 9 and 10
     - ``clk``
     - top level
     - 2,169, 2,169 and 2,169
   * - 11
     - ``reg_clk``
     - top level, register-port front end
     - 83

Chain ``i`` runs from ``scan_in[i]`` to ``scan_out[i]``. The top level's 6,507 flip-flops on ``clk`` are split from west to east into three chains of equal length. No chain ends on the first stage of a synchronizer.

Shift the chains as follows.

1. Set ``test_mode`` to 1 for the whole test. The reset synchronizers then pass ``rst_n`` and ``reg_rst_n`` straight to the registers, so both pins act as direct asynchronous resets.
2. Hold ``rst_n`` and ``reg_rst_n`` at 1 while you shift, and change them only between patterns. Their paths are bounded by one core period (7.142 ns) in both modes, and they have no hold check.
3. Set ``scan_en`` to 1. Every clock gate opens, and the SRAM wrappers hold the memory enable ``A_MEN`` low, so the memories keep their contents and take no writes.
4. Run ``clk`` and ``reg_clk`` at 25 MHz. A full load of the longest chain takes 2,169 cycles, or 86.8 us.

The scan shift simulation (``tests/scan/run.sh``) passed all twelve chains of the final netlists of run record 15, with both clocks at 25 MHz and in phase. It has no delays, so it judges the chain order and not the timing. Capture cycles (``test_mode`` at 1, ``scan_en`` at 0) are not timed as a mode of their own, and no test patterns or fault coverage have been produced.

Power
-----

The macro has one supply pair, ``VDD`` and ``VSS``, and its supply pins are its TopMetal2 straps. The straps run horizontally over the whole L, 2.2 um wide, with one pair every 37.8 um, the first 13.6 um above the south edge. Straps below the notch run the full width of the macro, and straps beside the notch end at its west edge. Under them, upright TopMetal1 straps join the tiles' Metal5 supply pins and the SRAMs' Metal5 straps, and the SRAMs' ``VDDARRAY!`` is tied to ``VDD``.

Continue your TopMetal2 straps onto the macro's at the same heights, on the west edge, on the east edge below the notch and on the notch's west edge, and feed every one of them. Sign-off judged the static drop with each TopMetal2 pin shape held at the supply (101 shapes of ``VDD`` and 102 of ``VSS`` in run record 15), so a strap that you leave unfed raises the drop above the figures below.

Of the 3% static drop allowed per rail, 1.5% is the macro's, from its TopMetal2 pins to its cells, and the rest is yours, from the bumps or pads to those pins. The macro's drop is the sum of two levels.

.. list-table::
   :header-rows: 1

   * - Level
     - Static drop per rail
     - Run
   * - top-level grid
     - 0.124%
     - run record 15
   * - tile grid
     - 0.081%
     - run record 15
   * - macro, sum
     - 0.205%
     -

Sign-off holds each level to 1.5% on its own, so the macro's share is met by this sum and not by a limit of its own. No dynamic drop has been analysed. The macro drew 116.2 mW in the testbench's sustained workload, tiles and SRAMs included (sign-off of run record 15).

Memories
--------

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Use
   * - ``u_fold.u_bank0.u_macro``, ``u_fold.u_bank1.u_macro``
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - visibility banks
   * - ``u_fold.u_corr_mem.u_macro``
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - correction coefficients
   * - ``u_eq_mem.u_macro``
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - equalizer coefficients

Each memory sits behind a wrapper that ties every BIST input to 0, its bit mask to all ones and ``A_DLY`` to 1. The macro therefore offers no memory BIST, and scan does not reach the arrays. You can test the two coefficient memories through the register port (``COEF_ADDR``, ``CORR_DATA``, ``EQ_DATA_LO`` and ``EQ_DATA_HI``). The visibility banks can be read only in the frames of the readout.

Spare cells
-----------

Both levels carry groups of spare cells, so that a change after tape-out can be made in the metal layers alone. Each group holds an inverter, a NAND2, a NOR2, an AND-OR (``sg13g2_a21o_1``), an XOR2, a MUX2, buffers of two strengths (``sg13g2_buf_2`` and ``_8``), a flop with reset (``sg13g2_dfrbp_1``) and the three tie-low cells that hold its inputs. The outputs are open. The groups stand on a grid of 180 um over the top's rows and of 140 um in each tile, clear of the SRAMs, their halos, the notch and the channels, which gives 45 groups at the top and 25 in each of the four tiles, 145 groups in all. ``reports/spares.txt`` in each level's build folder lists them. A change inside a tile needs the tile's own metal masks, and since the four copies share one layout, it changes all four. Cell names, the grid and how to find the nearest group to a point are given in the Hakone-CORR flow, under "Tie cells, scan enable and spare cells".

Sign-off status
---------------

The macro and its tile are signed off in release 1.3. The whole sign-off runs of run record 15 gave SIGNOFF PASS for both levels (``runs/excerpts/signoff_hakone_corr_9.txt`` and ``runs/excerpts/signoff_corr_tile_8.txt``). Setup at the slow corner was +0.093 ns in ``func`` and hold at the fast corner +0.051 ns, DRC found no violation, LVS matched, and the antenna, clock slew and port skew checks passed.

Some checks were not made by sign-off at all, and your chip-level checks must cover them.

- Density. DRC ran without the density rules, so fill and density over the L are left to the chip.
- SRAM interiors. DRC and LVS treat the four SRAMs as black boxes and take the kit's layouts as they are. The tiles' interiors were checked at the tile's own level and passed.
- Glitch power. The power figure comes from the activity of a simulation without cell delays, so glitches are left out.
- Antennas across the hierarchy. The tile's abstract carries the gate and diffusion areas of every pin, so sign-off judges every net into a tile through the abstract, and the kit's deck in sign-off runs on each level's own layout. The project's own check (``tests/antenna/run.sh``) runs the kit's antenna deck under a stricter reading, in which a driver or diode counts only from the metal that joins it, on the macro's merged GDS with the tiles and SRAMs inside, and found no marker in run record 15. The SRAMs' insides are those of the kit's layouts. The macro's own abstract carries ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on every signal pin, written the same way, and the flow gives its input ports no diode beyond those that antenna repair adds, so your router judges and repairs your nets into the macro by those figures. The abstract puts an output's driver diffusion at the pin, although inside the macro the driver may join the pin only through a higher metal: give each gate of yours that a macro output drives a diode, as the macro does for the tile outputs, or run the strict reading on your merged GDS.
- Scan enable switching. ``scan_en`` is held by case analysis in both modes, and the delay of its buffer tree is not reported. Leave a whole shift period (40 ns) between each change of ``scan_en`` and the next clock edge.
- Equivalence with scan on. The netlists were compared with the RTL only with ``scan_en`` and ``test_mode`` at 0.
- Current density. Sign-off computes the static drop but does not judge the current density in the grid's straps and vias.
- Crosstalk and dynamic drop. Timing uses extracted parasitics without crosstalk, and the drop is judged only statically.

Hand-off and results
--------------------

``make handoff`` writes the views of the macro to ``build/hakone_corr/handoff/``: the merged GDS, the abstract with its L outline, slow, typical and fast Liberty models, the routed netlist, the extracted parasitics of each corner and the constraints of each mode. The tile's views are in ``build/corr_tile/handoff/``.

Two results are delivered beside the views.

.. list-table::
   :header-rows: 1

   * - Result
     - File
     - Figures
   * - flat timing between neighbouring tiles
     - ``runs/excerpts/checks_15.txt``, run record 15
     - column paths between tiles in ``func``, setup +2.159 ns at the slow corner and hold +0.881 ns at the fast corner. Every path between the top level and a tile met in both modes, the worst setup +1.262 ns (into ``u_tile3``, ``func``, slow) and the worst hold +0.129 ns (out of ``u_tile1``, fast).
   * - pin alignment of the tile's column pins
     - ``runs/excerpts/floorplan_scan_15.txt``, run record 15
     - 66 pairs of ``col_in`` and ``col_out`` pins at identical offsets on the tile's west and east edges, the four tiles in R0, channels of 19.20 um

The flat timing was read from the top's and the tile's netlists with their own parasitics, with propagated clocks, in both modes at the slow and fast corners.
