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

Baseline ``b = 8r + c`` takes the product of equalized row ``r`` and the conjugate of equalized column ``c``. With ``r = a + jb`` and ``c = x + jy`` the product is ``(ax + by) + j(bx - ay)``, at most 98 in each part. Each part is added into an 18-bit short accumulator. 1,024 products of at most 98 sum to at most 100,352, so the accumulators never wrap. A restart marker loads the product of the marked instant in place of the sum.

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

The product ``c * m`` and the difference are complex, with ``T`` real, so the imaginary part of the bracket is ``-(c * m)``. ``T`` is ``CAL_T``, ``s`` is ``CAL_CTRL`` [12:8], and ``sat12`` saturates each part to -2048 to 2047. The update is made only while ``CAL_CTRL`` [0] is 1. With two pairs of ``m = 1000``, ``c = 900``, ``T = 1,024,000`` and ``s = 12`` the coefficient moves to 930 and then to 953.

Pipeline and cycle table
------------------------

Call the rising edge of ``clk`` that registers the sample of instant ``n`` (and ``tim_dump`` of the same cycle) edge ``n``. ``D0`` is 1: the feeders' first register is the marker stage, where the dump timer's decision for instant ``n`` joins the samples, and the column samples pass the same stage.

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
   * - ``n+2``, ``n+3``
     - column equalizer, 2 stages, drives ``col_in`` of tile 0
     -
   * - ``n+2+k``, ``n+3+k``
     -
     - row equalizer in tile ``k``, 2 stages
   * - ``n+4+k``
     - column register of tile ``k``
     - row copies in tile ``k``
   * - ``n+5+k``
     - product register of tile ``k``
     - product register of tile ``k``
   * - ``n+6+k``
     - short accumulators and shadow register of tile ``k``
     - same

The column and row equalizers have the same latency ``L_eq`` of 2, so it cancels. A register that the top level puts on the wires to a tile is one of the ``D0 + k`` feeder registers. No register is ever added to the column bus, because the alignment needs exactly one cycle per tile.

Dump timing
-----------

The dump timer works at the marker stage on the registered ``tim_dump``. Its 1,024-cycle counter marks a boundary on every instant at which it is 0, and every boundary restarts the short accumulators, so no sum holds more than 1,024 products. At each instant the timer decides as follows.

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

A noise-on dump at boundary ``B1`` and a noise-off dump at ``B2`` form a used pair when ``B2`` is the next boundary after ``B1`` and ``B1`` is not a swap boundary at which the taps or the correction set changed. Every noise-on dump that does not start a used pair counts once in ``BROKEN``, at the next boundary. A second noise-on dump replaces the first in the hold store.

Fold
----

The fold engine reads the 64 dump words in baseline order, tile 0 first, and reads a tile's words only after that tile has captured them. Every memory is single-port, so each baseline costs a read and a write in the visibility bank, and the fold takes 128 port cycles. The correction memory is read for every baseline and, in the fold of a noise-off dump that completes a used pair, written with the updated coefficient in the same 128 port cycles. The fold of a noise-on dump shifts the 64 raw words into the hold store, a 64-word shift register of 36 bits.

The fold window counts ``clk`` cycles from the edge that registers ``tim_dump`` to the edge at which the memory takes the last write of that dump. It must end within 160 cycles. The core keeps the longest window since reset in ``FOLD_MAX``.

.. list-table::
   :header-rows: 1

   * - Part of the window
     - Cycles
   * - marker to the shadow register of tile 3
     - 9
   * - dump path with corridor registers
     - 3 to 4
   * - correction
     - 6
   * - add and saturate
     - 2
   * - 128 port cycles
     - 128
   * - total, planned
     - about 150

Integrations and frames
-----------------------

An integration lasts ``INT_LEN`` dumps. Discards do not count. The dump at which the count reaches ``INT_LEN`` ends the integration, and its boundary is a swap boundary. The fold of that dump still belongs to the ending integration and uses its correction set. At the swap boundary the correction set in use becomes ``CORR_SET`` [1:0], and a loaded equalizer set that is complete is swapped in. The next dump starts the next integration in the other bank.

An integration starts at its first dump. If the bank that it needs still holds a frame that has not been read out completely, the whole integration is skipped and counted in ``SKIPPED``. It writes no visibility word and sends no frame, and the next integration tries the same bank again. Its dumps still fill the hold store and update the calibration, and its last dump still makes a swap boundary.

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

``rst_n`` clears the datapath, the tiles and the registers, but not the SRAM contents. ``ro_valid`` falls as soon as ``rst_n`` is 0. The rest of the core takes the assertion synchronously, two ``clk`` edges later, through a two-flop synchronizer. This lets a memory cycle that is under way complete, and the flops at the memory pins then see the cleared, idle inputs, so a reset never lands inside a memory write. ``clk`` must therefore run while ``rst_n`` is low, for at least 4 cycles. The release is synchronized too. A register request that arrives during a core reset is held and acknowledged after the reset.

Register-port reset
~~~~~~~~~~~~~~~~~~~

``reg_rst_n`` clears the front end asynchronously. The core half of the handshake is reset synchronously by ``reg_rst_n`` synchronized into ``clk``, so that an access it is doing is either completed or dropped whole. The rest of the core keeps running. After the reset the core half takes a new request only once it has seen the request low.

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

The tile
--------

The tile's ports are listed below. Its port budgets are derived in "Floorplan".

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
