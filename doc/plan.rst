Hakone-CORR plan
================

Hakone-CORR correlates 8 row elements against 8 column elements of the sounder and forms 64 complex visibilities. It is one hard macro on IHP SG13G2 with a core clock ``clk`` of 140 MHz (7.142 ns). Four identical tiles (``corr_tile``, instances ``u_tile0`` in the west to ``u_tile3`` in the east) form the cross-products and the short sums. The top level (``hakone_corr``) equalizes the column streams, feeds the rows, corrects and integrates each dump into SRAM, updates the calibration and serves the readout and the register port. What is seen at the ports and registers is given in the Hakone-CORR interface.

Normal operation
----------------

Every cycle the top level registers one sample of each of the 16 elements. The column samples pass an equalizer each and travel east on the 66-bit column bus through the four tiles, with exactly one register in each tile. The row samples of tile ``k`` are delayed by ``D0 + k`` cycles in the row feeders and are equalized inside the tile, so that the row and column samples of one instant meet at the product stage of every tile. Each tile forms the 16 cross-products of its 2 rows against the 8 columns and adds them into 32 short accumulators.

A 1,024-cycle counter keeps the dump boundaries. At each boundary a marker on the column bus restarts the accumulators. At a dump it also copies their sums into the tile's shadow register. The fold engine then reads the 64 dump words, multiplies each by the correction coefficient of its baseline and adds it into a 32-bit word of the active visibility bank. After a register-set number of dumps the integration ends, the banks swap and the finished bank is sent on the readout port as a frame.

Noise-on and noise-off dumps calibrate the correction. The raw words of a noise-on dump are kept in a hold store, and the fold of the noise-off dump that follows updates the coefficient of every baseline from the difference of the pair.

Arithmetic
----------

Every number is two's complement. "Rounded half-up" means adding half of the last kept step and truncating towards minus infinity, so ``x * 2^-n`` becomes ``floor((x + 2^(n-1)) / 2^n)`` for ``n`` of 1 or more and ``x`` for ``n`` of 0.

Equalizer
~~~~~~~~~

Each element has an equalizer with ``EQ_TAPS`` complex taps ``h[t]``, each part 5 bits with 3 fractional bits. For the sample ``x[n]`` of instant ``n``, the full-precision sum is

``v[n] = h[0] x[n] + h[1] x[n-1] + ... + h[EQ_TAPS-1] x[n-EQ_TAPS+1]``

computed in complex arithmetic, separately for the real and the imaginary part. Each part of ``v`` is divided by 8, rounded to nearest with ties away from zero, and saturated to the range -7 to +7. So ``|v| = 12`` gives 2, ``|v| = 11`` gives 1, and ``v = -64`` gives -7. The samples before the first sample after a reset are 0.

The active taps of an equalizer apply to every output from the swap instant on (see "Coefficient loading"). An output at the swap instant uses the new taps on all the samples it reads.

Cross-products and short sums
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Baseline ``b = 8r + c`` takes the product of equalized row ``r`` and the conjugate of equalized column ``c``. With ``r = a + jb`` and ``c = x + jy`` the product is ``(ax + by) + j(bx - ay)``, at most 98 in each part. Each part is added into an 18-bit short accumulator. The accumulators never wrap, because 1,024 products of at most 98 sum to at most 100,352. A restart marker loads the product of the marked instant in place of the sum.

Correction
~~~~~~~~~~

Each dump word ``d`` is multiplied by the coefficient ``c`` of its baseline in the correction set of its integration, in complex arithmetic, and each part is rounded half-up from Q1.10 back to the dump scale:

``d' = round_half_up(d * c * 2^-10)``

Every state is corrected, noise-on and noise-off too. The result fits 21 bits.

Accumulation
~~~~~~~~~~~~

Each part of ``d'`` is added into the 32-bit visibility word ``{state, baseline}`` of the integration's bank. The sum saturates at -2^31 and 2^31 - 1. The first dump of a state in an integration writes ``d'`` in place of the sum.

Calibration update
~~~~~~~~~~~~~~~~~~

For a used pair (see "Dump timing"), every baseline computes ``m = on - off`` from the raw dump words of the noise-on and the noise-off dump, part by part, and updates its coefficient ``c`` in the set in use:

``c_new = sat12(c + round_half_up((T - c * m) * 2^-s))``

The product ``c * m`` and the difference are complex, with ``T`` real, so the imaginary part of the bracket is ``-(c * m)``. ``T`` is ``CAL_T``, ``s`` is ``CAL_CTRL`` [12:8], and ``sat12`` saturates each part to -2048 to 2047. The update is made only while ``CAL_CTRL`` [0] is 1. The fold takes ``CAL_CTRL`` and ``CAL_T`` once, as it starts, so a write during the fold acts from the next pair on. With two pairs of ``m = 1000``, ``c = 900``, ``T = 1,024,000`` and ``s = 12`` the coefficient moves to 930 and then to 953.

Pipeline and cycle table
------------------------

Call the rising edge of ``clk`` that registers the sample of instant ``n`` (and ``tim_dump`` of the same cycle) edge ``n``. ``D0`` is 1. The feeders' first register is the marker stage, where the dump timer's decision for instant ``n`` joins the samples, and the column samples pass the same stage.

.. list-table::
   :header-rows: 1

   * - Edge
     - Column path
     - Row path of tile ``k``
   * - ``n``
     - sample capture
     - sample capture
   * - ``n+1``
     - marker stage
     - feeder register 1
   * - ``n+1+k``
     -
     - feeder register ``1+k``, drives ``row_in`` of tile ``k``
   * - ``n+2`` to ``n+4``
     - column equalizer, 3 stages, drives ``col_in`` of tile 0
     -
   * - ``n+2+k`` to ``n+4+k``
     -
     - row equalizer in tile ``k``, 3 stages
   * - ``n+5+k``
     - column register of tile ``k``
     - row copies in tile ``k``
   * - ``n+6+k``
     - product register of tile ``k``
     - product register of tile ``k``
   * - ``n+7+k``
     - short accumulators and shadow register of tile ``k``
     - same

An equalizer registers the sample window with the active taps, then the tap terms, then the rounded and saturated sum. The column and row equalizers are the same module. Their latency ``L_eq`` of 3 (``EQ_STAGES``) is therefore the same, and it cancels. The restart and capture markers leave the marker stage through ``EQ_STAGES`` registers, so they reach tile 0 with the equalized sample of their instant. A register that the top level puts on the wires to a tile is one of the ``D0 + k`` feeder registers. No register is ever added to the column bus, because the alignment needs exactly one cycle per tile.

Dump timing
-----------

The dump timer works at the marker stage on the registered ``tim_dump``. Its 1,024-cycle counter marks a boundary on every instant at which it is 0. Every boundary restarts the short accumulators, and no sum holds more than 1,024 products. At each instant the timer decides as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Marker
     - Effect
   * - pulse, before the first pulse since reset
     - discard
     - counter restarts at this instant, no error
   * - pulse on a boundary
     - dump
     - ``tim_state`` names the state of the dump
   * - pulse off the boundary
     - discard
     - counter restarts at this instant, ``STATUS`` [0] is set
   * - boundary without a pulse, after the first pulse
     - discard
     - ``MISSED`` counts
   * - boundary without a pulse, before the first pulse
     - discard
     -
   * - neither
     - none
     -

A dump becomes a discard while the equalizer taps are not valid (see "Coefficient loading"). Nothing is folded before the first pulse or before the taps are valid.

A dump marker restarts the accumulators and copies the sums into the shadow register, so exactly 1,024 samples go into each dump. A discard marker restarts them without the copy.

Calibration pairs
~~~~~~~~~~~~~~~~~

A noise-on dump at boundary ``B1`` and a noise-off dump at ``B2`` form a used pair when ``B2`` is the next boundary after ``B1`` and ``B1`` is not a swap boundary at which a loaded equalizer set was swapped in, whatever its taps, or the correction set changed. Every noise-on dump that does not start a used pair counts once in ``BROKEN``, at the next boundary. A second noise-on dump replaces the first in the hold store.

Fold
----

The fold engine reads the 64 dump words in baseline order, tile 0 first, and reads a tile's words only after that tile has captured them. Because every memory is single-port, each baseline costs a read and a write in the visibility bank, and the fold takes 128 port cycles. The correction memory is read for every baseline and, in the fold of a noise-off dump that completes a used pair, written with the updated coefficient in the same 128 port cycles. The fold of a noise-on dump shifts the 64 raw words into the hold store, a 64-word shift register of 36 bits.

The fold window counts ``clk`` cycles from the edge that registers ``tim_dump`` to the edge at which the memory takes the last write of that dump. It must end within 160 cycles. The core keeps the longest window since reset in ``FOLD_MAX``. A fold that writes no word still counts a window of 144 cycles.

Only tile 0's capture adds to the window, because the train of 64 words starts at tile 0's capture and the later tiles capture while it runs. A calibration write ends the window two cycles later than a visibility write. The product ``c * m`` leaves the multiplier one cycle after the product of the dump word, and the update takes 4 stages where the add and saturate take 3.

.. list-table::
   :header-rows: 1

   * - Part of the window
     - Cycles
   * - marker to the shadow register of tile 0
     - 7
   * - dump path with corridor registers to the product step
     - 3
   * - correction multiply
     - 3
   * - add and saturate, or the ``c * m`` product and the update
     - 3, or 5
   * - train of 64 words, two port cycles each, to the last request
     - 126
   * - write latency
     - 2
   * - total
     - 144, or 146 with a calibration write

Integrations and frames
-----------------------

An integration lasts ``INT_LEN`` dumps. Discards do not count. The dump at which the count reaches or passes ``INT_LEN``, as it stands at that dump, ends the integration, and its boundary is a swap boundary. The fold of that dump still belongs to the ending integration and uses its correction set. At the swap boundary the correction set in use becomes ``CORR_SET`` [1:0], and a loaded equalizer set that is complete is swapped in. The next dump starts the next integration in the other bank.

An integration starts at its first dump. If the bank that it needs still holds a frame that has not been read out completely, the whole integration is skipped. A bank counts as read out once its word 257 has been transferred at an edge before the one that registers the ``tim_dump`` of the integration's first dump. A skipped integration is counted in ``SKIPPED`` at its first dump. It writes no visibility word and sends no frame, and the next integration tries the same bank again. Its dumps still fill the hold store and update the calibration, and its last dump still makes a swap boundary.

When an integration ends, the finished bank is queued for readout with its header, which is taken at that moment. The readout sends two header words and the 256 words of the bank, state-major. A state with no dump in the integration is sent as zeros, whatever the bank holds. Two frames can wait at once, one in each bank.

Coefficient loading
-------------------

A write to ``EQ_LOAD`` starts the coefficient loader. It copies the 16 words of the temperature set from the equalizer memory into the pending taps of all 16 equalizers, the rows through each tile's coefficient port. When every equalizer holds the set, the set is complete, and no further load is accepted until it has been swapped in. A write to ``EQ_LOAD`` while a load is busy or complete is refused and sets ``STATUS`` [1].

A complete set is swapped in at the next swap boundary. The swap marker travels with the sample of the marked instant to every equalizer, so all 16 change taps at the same sample instant.

After a core reset the taps are 0 and not valid. The first complete set is swapped in at the next boundary of any kind, without waiting for an integration to end, and from then on the taps are valid. That boundary and every one before it are discards, so no dump made with cleared taps is folded or used for calibration. You must therefore load a temperature set after every core reset before any data is produced.

Clocks, resets and modes
------------------------

``clk`` runs the whole datapath, the four SRAMs and the four tiles. ``reg_clk`` runs only the register-port front end, which holds the address, write flag and data of each request without a reset. A request crosses into the core through a two-flop synchronizer, and the acknowledge comes back the same way. The read data are held in the core while the acknowledge is up and are registered in the front end once the synchronized acknowledge is seen.

Core reset
~~~~~~~~~~

``rst_n`` clears the datapath, the tiles and the registers, but not the SRAM contents. ``ro_valid`` falls as soon as ``rst_n`` is 0. The rest of the core takes the assertion synchronously, two ``clk`` edges later, through a two-flop synchronizer. This lets a memory cycle that is under way complete. The flops at the memory pins then see the cleared, idle inputs, and a reset never lands inside a memory write. ``clk`` must therefore run while ``rst_n`` is low, for at least 4 cycles. The release is synchronized too. A register request that arrives during a core reset is held and acknowledged after the reset.

Register-port reset
~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` clears the front end asynchronously. The core half of the handshake, its request synchronizer included, is reset synchronously by ``reg_rst_n`` synchronized into ``clk``, so that an access it is doing is either completed or dropped whole. The rest of the core keeps running. After the reset the core half takes a new request only once it has seen the request low.

Modes
~~~~~

In ``func`` ``scan_en`` and ``test_mode`` are 0. In ``shift`` both clocks run at 25 MHz and ``scan_en`` is 1. Full scan covers both domains, with separate chains per clock and no chain that ends on a synchronizer's first stage. The reset synchronizers pass the reset pin through while ``test_mode`` is 1. The memory wrappers hold ``A_MEN`` low while ``scan_en`` is 1. Clock gates are the kit's ``sg13g2_slgcp_1`` behind a wrapper whose test enable is ``scan_en``.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Memory
     - Macro
     - Address
     - Users, in priority order
   * - visibility banks 0 and 1
     - ``RM_IHPSG13_1P_256x64_c2_bm_bist``
     - ``{state, baseline}``
     - fold into the active bank, readout of the finished one
   * - correction coefficients
     - ``RM_IHPSG13_1P_256x32_c2_bm_bist``
     - ``{set, baseline}``
     - fold (reads and calibration writes), register port
   * - equalizer coefficients
     - ``RM_IHPSG13_1P_256x48_c2_bm_bist``
     - ``{temperature set, element}``
     - coefficient loader, register port

Each macro sits behind a wrapper that ties the BIST inputs off and ``A_DLY`` to 1. Its read data go straight into a register at its pins, because the slow-corner clock-to-output is 5.1 to 5.4 ns of the 7.142 ns period. The flops that drive its inputs have no reset.

Floorplan
---------

The top level is an L-shaped hard macro. The chip's readout-and-housekeeping block fills the north-east notch, 30% of the width by 40% of the height, and the notch holds no cell, wire or grid of this block. The four tiles sit in one row along the south edge, ``u_tile0`` in the west to ``u_tile3`` in the east, all in orientation R0. A corridor of top-level rows runs over the full width on top of the tile row and on under the notch. The north-west arm above the corridor holds the rest of the top-level logic and the four SRAMs.

The scripts are ``flow/hakone_corr/floorplan.tcl`` and ``flow/hakone_corr/pdn.tcl``. They find every object by query: the tiles by master and name, the SRAMs by master and instance pattern, the tile's size from its LEF, and the ports by pattern. The outline was derived by the rules below from the first synthesized netlists and is now frozen. The scripts hold its figures and report the utilization that the current netlist gives in it.

The die is drawn as the L itself. ``initialize_floorplan`` in the installed OpenROAD takes a polygon for ``-die_area`` and ``-core_area`` and cuts the rows to it. ``write_def`` then writes a six-corner ``DIEAREA``, and ``pdngen`` keeps the grid inside it. The notch is therefore outside the die, and no blockage is needed there.

Areas
~~~~~

The first estimates follow from the cell counts of the Hakone-CORR requirements. A tile of about 15,500 cells is roughly 0.27 mm2 of cells, or about 0.5 mm2 at its starting utilization of 54%. The top-level logic, about 17,000 cells plus the 2,304-bit hold store, is roughly 0.5 mm2 of cells, or about 1.0 mm2 of rows at 52%. The SRAMs take 0.31 mm2 of macros and 0.39 mm2 with their 20 um halos.

The first synthesis replaced the estimates. The outline is frozen with the RTL, so that a later RTL change for timing does not move the die, and the floorplan check holds each die to these figures.

.. list-table::
   :header-rows: 1

   * - Frozen size
     - Value
   * - tile die
     - 686.88 x 699.30 um
   * - bounding box of the L
     - 2833.92 x 1486.38 um
   * - notch
     - 850.08 x 597.24 um
   * - corridor
     - 49 rows (185.22 um)
   * - arm west of the notch
     - 1983.84 um

Outline
~~~~~~~

The outline is built from the south edge up.

.. list-table::
   :header-rows: 1

   * - Size
     - Rule
   * - die width ``W``
     - west channel + 4 tile widths + 3 tile channels, so the tile row fills the width and leaves no pocket east of ``u_tile3``
   * - west channel
     - 28.8 um (60 Metal2 tracks), room for the 66 column-bus wires on Metal2 and Metal4 down to ``u_tile0``'s west pins
   * - tile channel
     - 19.2 um (40 site widths), under the 20 um limit for a plain channel
   * - corridor bottom ``y0``
     - tile height plus one row (3.78 um) of clearance, rounded up to a whole row
   * - corridor height ``h``
     - solved for the starting utilization of the top-level logic (below), at least 80 um, rounded up to a whole row, and frozen at 49 rows (185.22 um)
   * - rail margin ``m``
     - 0.84 um between the top row and the die edge, under the notch and along the north edge
   * - notch's south edge
     - ``y0 + h + m``, so the notch lies on top of the corridor
   * - core top
     - ``(y0 + h + m) / 0.6``, rounded up to a whole row
   * - die height ``H``
     - core top plus ``m``
   * - notch
     - ``0.3 W`` (rounded down to a site width) by ``H - y0 - h - m``

The rail margin keeps the Metal1 rails of the top rows inside the die. A rail is centred on its row's edge, and ``pdngen`` drops the part of the corridor's top rail that lies under the notch when the gap to the notch is too small (0.42 um is). The cells of that row then reach ``VSS`` by net but not by metal, and the place stage fails its supply check. At 0.84 um the rail runs over the full width.

The free row area of the top level is the corridor over the full width plus the arm west of the notch, less the SRAMs and their halos ``S``. With ``a = 0.7 x 0.4 / 0.6`` the arm grows with the corridor too, and

``free = (1 + a) W h + a W y0 - S``

The corridor height ``h`` is solved from this equation with ``free`` set to the cell area divided by ``core_utilization`` (0.52). The cell area is that of the netlist after buffer removal, with every flip-flop counted at the area of its scan twin (``sg13g2_dfrbp_1`` as ``sg13g2_sdfrbp_1``), because scan replacement runs after the floorplan script and the starting utilization is that of the scan netlist. A solution below 80 um is raised to 80 um. The top-level logic would then start below 52%, and the tile would have to become narrower and taller (see "Tile size").

Tile row
~~~~~~~~

The tiles are placed at ``y = 0`` from the west channel eastward with ``place_macro -exact``, which puts every tile on the same row of the site grid. All four are R0. ``col_in`` therefore stays on the west edge and ``col_out`` on the east edge, and the column bus crosses each channel straight on Metal3. The top level has no rows in the tile band, because the script removes every row below the corridor. The channels and the west channel thus stay plain routing channels.

Corridor
~~~~~~~~

The corridor carries the wires of ``u_tile2`` and ``u_tile3`` west to the fold engine, their pipeline registers and the clock trunk to the four tile clock pins. No SRAM halo reaches into it, because the lower visibility bank starts one halo above its top edge. It runs on under the notch, where ``u_tile3`` has its pin group. The wires of ``u_tile2`` leave through the corridor too, because its pin group lies under the lower bank, which blocks Metal1 to Metal4.

North-west arm and memories
~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Macro
     - Instance
     - Place
     - Orientation
   * - visibility bank 0
     - ``u_fold.u_bank0.u_macro``
     - against the north edge and the notch's west edge
     - R0, pins facing south
   * - visibility bank 1
     - ``u_fold.u_bank1.u_macro``
     - against the notch's west edge, one halo above the corridor
     - MX, pins facing north
   * - correction coefficients
     - ``u_fold.u_corr_mem.u_macro``
     - north edge, 40 um west of bank 0
     - R0, pins facing south
   * - equalizer coefficients
     - ``u_eq_mem.u_macro``
     - north edge, 40 um west of the correction memory
     - R0, pins facing south

Because the SRAM pins are all on the bottom edge, the two banks face each other across a channel of rows, which is meant for the fold, correction, hold store and readout logic next to the readout pins. The two coefficient memories face south into the middle of the arm, towards the loader and the register file. Sample capture, the column equalizers and the row feeders belong at the west end of the arm above ``u_tile0``, next to the ``smp_data`` pins. No fences are drawn, because the pins and the memory pins pull each group to its place.

The script stops with an error if the coefficient memories do not fit west of bank 0, or if fewer than 10 rows are left between the banks.

Halos
~~~~~

Every SRAM has a 20 um halo on each side that faces rows. The side against the north edge or the notch has none, since no row lies there. Neighbouring memories stand 40 um apart, so their halos meet and no sliver of rows is left between them. The halos are drawn as hard placement blockages rather than instance halos, because with instance halos ``pdngen`` left one of two memories side by side without its Metal5 straps (PDN-0232).

Pins
~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layer
     - Reason
   * - ``smp_data``
     - west, centred on the arm, element 15 at the north end
     - Metal3
     - the input capture block is adjacent on the west, and the capture registers are at the arm's west end
   * - ``tim_dump``, ``tim_state``
     - west, in the corridor's span
     - Metal3
     - the strobe comes from the far side of the die and its 3.9 ns budget covers that wire, so the pin sits next to the dump timer at the marker stage
   * - ``ro_*``
     - the notch's west edge, between the banks
     - Metal3
     - the link block is in the notch, and the readout logic is in the channel between the banks
   * - ``reg_*``, ``rst_n``, ``test_mode``, ``scan_*``
     - the notch's south edge, east of ``u_tile3``'s pin group
     - Metal4
     - the register master, the resets and test control belong to the housekeeping block, and the corridor below reaches every tile's pin group, which holds 8 of the 12 scan chains
   * - ``clk``
     - north, in the gap between the correction memory and bank 0
     - Metal4
     - this gap is within about 0.13 mm of the middle of the four tile clock pins, so the trunk down to the corridor splits into nearly equal halves

Pins on the west edge and the notch's west edge are 4 and 2 Metal3 tracks apart, those on the notch's south edge 4 Metal4 tracks apart. Every signal pin is on Metal3 or Metal4, below the top signal layer Metal5.

Power grid
~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Layer
     - Use
     - Width, pitch
   * - Metal1
     - rails in the top's rows
     - 0.44 um, every row
   * - Metal5
     - straps across the SRAMs' upright Metal4 pins ``VDD!``, ``VDDARRAY!`` and ``VSS!``, in a macro grid
     - 2.2 um, 19.6 um
   * - TopMetal1
     - upright straps over the whole L, crossing the tiles' Metal5 supply pins and the SRAM straps
     - 2.2 um, 37.8 um
   * - TopMetal2
     - straps over the whole L, the top's supply pins
     - 2.2 um, 37.8 um

The Metal1 rails drop to TopMetal1 through the kit's via stack. The tile macro grid only adds the Metal5 to TopMetal1 vias, because the tiles' grid ends in Metal5 straps, which are their supply pins. ``VDDARRAY!`` joins ``VDD``. ``pdngen`` also pins the Metal1 rails where they reach the die edge, and the script keeps only the TopMetal2 pins, so that the abstract shows the supply on TopMetal2 alone. The pitch of TopMetal1 and TopMetal2 is half the kit's, because the tiles' current also passes through them. The static drop is judged at sign-off, with 1.5% per rail for this level.

Tile size
~~~~~~~~~

The tile's width sets the die width, and its height sets the corridor's floor. Its area is fixed by its own logic at 54%, which leaves only its aspect ratio free. A narrower tile gives a taller corridor for the same top-level utilization, and a wider one a lower corridor. The north edge of the arm must hold the equalizer memory, the correction memory and bank 0 with their gaps and the west halo, 1,898 um, and the floorplan script stops if they do not fit.

The tile keeps the aspect ratio of 1.02 (height over width) that its settings give, and its frozen width of 686.88 um was sized from the area of its scan netlist. The arm west of the notch is then 1,983.84 um wide, which leaves 85.8 um of rows west of the equalizer memory's halo. Sample capture, the column equalizers and the row feeders are not confined to that strip, because the rows below the coefficient memories at the same west end reach down to the corridor. The corridor that the top needs (see "Outline") is more than twice its 80 um minimum and holds the tile wires and the clock trunk. No other aspect ratio is needed.

Clocking
--------

``clk`` enters at the north edge, in the gap between the correction memory and bank 0 (see "Pins"). A balanced trunk runs from there down to the corridor and along it to the four tile clock pins, so every tile gets its clock with the same delay. Each tile has its own tree behind its clock pin. The top level's own tree is balanced to the insertion delay inside the tiles. The top's registers and the tiles' registers then see one clock arrival. The SRAM clock pins may be clocked earlier than the registers that take their read data, to help the read path (see "Memories").

.. list-table::
   :header-rows: 1

   * - Limit
     - Value
   * - insertion delay, from ``clk`` to any register
     - at most 4.6 ns
   * - skew across the whole macro, tile to tile included
     - at most 0.6 ns

The tile's port budgets carry the full 0.6 ns of skew (see "Port budgets of the tile").

Each level builds its tree in its ``clock.tcl``. The top's tree is built by region (the Hakone-CORR flow, section Clock trees). In run record 15 (release 1.3) the insertion delay was at most 2.958 ns and the skew across the macro 0.413 ns at the slow corner.

The tile
--------

The tile's ports are listed below. Its port budgets are derived in "Port budgets of the tile".

.. list-table::
   :header-rows: 1

   * - Port
     - Direction
     - Width
     - Meaning
   * - ``clk``, ``rst_n``
     - in
     - 1, 1
     - core clock, and the core reset already synchronized
   * - ``col_in``
     - in
     - 66
     - column bus from the west: ``[8c+7:8c]`` equalized column ``c``, [64] restart, [65] capture
   * - ``col_out``
     - out
     - 66
     - the tile's column register, to the east
   * - ``row_in``
     - in
     - 17
     - ``[7:0]`` raw row ``2k``, ``[15:8]`` raw row ``2k+1``, [16] swap marker
   * - ``eqc_valid``, ``eqc_sel``, ``eqc_data``
     - in
     - 1, 1, ``10 EQ_TAPS``
     - write ``eqc_data`` into the pending taps of row equalizer ``eqc_sel``
   * - ``dmp_shift``
     - in
     - 1
     - advance the shadow register by one word
   * - ``dmp_data``
     - out
     - 36
     - the shadow register's first word, real part in [35:18]
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 2, 2
     - scan

A dump marker carries both marker bits, a discard only the restart bit. At a capture the shadow register takes the 16 sums in baseline order, row ``2k`` against columns 0 to 7 first, and ``dmp_data`` shows the first of them. Each ``dmp_shift`` moves the next word to ``dmp_data``. A capture takes precedence over a shift in the same cycle.

Port budgets of the tile
------------------------

Each port of the tile carries a budget for the part of the path that lies in the top level, because the tile is timed alone. The budgets are the project's own, and the top level must meet the same figures on its side of each port. Every budget counts from the mean clock arrival at the registers, and a ``-min`` delay is 0 unless the table gives one.

.. list-table::
   :header-rows: 1

   * - Ports
     - Direction
     - ``func``
     - ``shift``
   * - ``col_in``
     - in
     - 3.8 ns, ``-min`` -0.5 ns
     - 14 ns, ``-min`` -0.5 ns
   * - ``col_out``
     - out
     - 3.8 ns
     - 14 ns
   * - ``row_in``, ``eqc_valid``, ``eqc_sel``, ``eqc_data``, ``dmp_shift``
     - in
     - 2.0 ns
     - 14 ns
   * - ``dmp_data``
     - out
     - 2.0 ns
     - 14 ns
   * - ``rst_n``
     - in
     - 3.5 ns
     - 14 ns
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, out
     - 1.786 ns
     - 14 ns

The usable part of the period is 7.142 - 0.21 = 6.932 ns. The skew between any two registers of the macro, tile to tile included, may reach 0.6 ns. Every tile budget carries it, because the tile's own timing cannot see the part that lies between tiles.

**Column bus.** The path runs from the column register at the west edge of one tile, along its north side to the east pins, across a channel of 19.2 um and into the column register of the next tile. Call the launching tile's share ``A`` (clock to output and the run across the tile) and the capturing tile's share ``B`` (pin to register, setup and the hold delay described below). With 0.1 ns for the channel and 0.6 ns of skew, ``A + B`` may be 6.932 - 0.7 = 6.23 ns, and each tile gets half of it, 3.1 ns. The input delay of ``col_in`` is then ``A`` + 0.1 + 0.6 = 3.8 ns, and the output delay of ``col_out`` is 0.1 + 0.6 + ``B`` = 3.8 ns. Each side leaves 6.932 - 3.8 = 3.13 ns inside the tile.

**Column bus hold.** At the fast corner the west neighbour's column register changes its output about 0.14 ns after its clock (``sg13g2_dfrbpq_1`` at 20 fF in the synthesized netlist). Take 0.1 ns to allow for the early derate and a lighter load. Its clock can lead this tile's by 0.6 ns, so the new column value can reach ``col_in`` 0.1 - 0.6 = -0.5 ns from this tile's mean clock arrival. That is the ``-min`` input delay of ``col_in``. It makes the tile's own hold repair put about 0.5 ns of delay, plus the register's hold time and the 0.05 ns uncertainty, between the ``col_in`` pins and the column register. On the synthesized netlist before repair this hold slack is -0.53 ns. At the slow corner the same delay cells take roughly twice as long, which still fits in ``B``. The output delay of ``col_out`` keeps a ``-min`` of 0, because the receiving tile's ``col_in`` path already covers the skew and must not be counted twice.

**Corridor ports.** ``row_in``, ``eqc_*`` and ``dmp_shift`` come from registers that the top level places in the corridor above the tile's north-west pin group, and ``dmp_data`` goes to one. The top level's share is about 0.8 ns of clock to output (0.78 ns for ``sg13g2_dfrbpq_1`` at the slow corner), about 0.6 ns of wire and buffering over at most 300 um, and 0.6 ns of skew, so each budget is 2.0 ns. The 4.9 ns left inside the tile covers the row equalizer's first complex product and the swap marker's tap select, and the fanout of ``dmp_shift`` to the eight shadow clock gates.

**Reset.** ``rst_n`` of a tile is the core reset after ``u_rst_core``. It runs from the synchronizer in the north-west arm along the corridor, up to about 2.5 mm to ``u_tile3``. With 0.8 ns of clock to output, about 2.1 ns of buffered wire and 0.6 ns of skew, the budget is 3.5 ns, and 3.4 ns are left for the tile's own reset tree.

**Scan shift.** Every tile port gets the top level's quarter period (10 ns) plus 4 ns for the route from the top's scan pins to the tile, 14 ns or 35% of the period in all. ``col_in`` keeps its ``-min`` of -0.5 ns, because hold does not depend on the period.
