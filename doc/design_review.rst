Hakone-CORR design review
=========================

The Hakone-CORR plan was reviewed before design work, by reading and arithmetic only, for ordinary operation, for limits, errors and mode changes, and for the budgets. Each row gives the failing case as it stood in the plan, its severity, the fix that the plan now carries, and the testbench run or flow run that shows the fix. Testbench runs are named by their plusargs (see the Hakone-CORR verification). A second reading of the plan against the Hakone-CORR requirements added the cases R1 to R6.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - The calibration ran once per integration on the summed difference. With two noise pairs in one integration (``m = 1000`` each, ``T = 1,024,000``, ``c = 900``, ``s = 12``) the coefficient must go to 930 and then 953, but the plan gave 711. With six-dump integrations the on and off counts never matched and no update ran.
     - high
     - The update runs in the fold of each noise-off dump that directly follows a noise-on dump, with ``m`` from that pair. The noise-on words wait in a 64-word hold store. A broken or split pair is not used and counts in ``BROKEN``.
     - ``+test=pairs`` (two and odd numbers of pairs per integration, coefficients read back against the model), ``+test=workload``
   * - 2
     - A boundary without a pulse was folded under the last state, so a noise-on dump could land in state 0. After reset the first pulse only aligned the counter. The first dump could then hold 1,500 products of 98 (147,000), which wraps an 18-bit sum.
     - high
     - Only a boundary with a pulse is a dump. Every other boundary sends a discard and counts in ``MISSED``. Until the first pulse every boundary is a discard, and the first pulse restarts the counter with a discard and no error.
     - ``+test=pulses`` (a missing pulse, a pulse one cycle late, a first pulse at an odd phase, at full-scale input)
   * - 3
     - A register-port reset during a fold left the core half of the handshake holding an accepted write, and the next read was answered by its acknowledge with wrong data. A core reset during an acknowledge could lose it or repeat the access.
     - high
     - The core half is reset by ``reg_rst_n`` synchronized into ``clk``, not by ``rst_n``. It drops a pending access when the request falls and takes a new request only after seeing it low.
     - ``+test=resets`` (each reset alone in mid-traffic, an access in the first cycle after each reset ends)
   * - 4
     - The calibration read-modify-write left the correction memory free for a few cycles, so a register write could be acknowledged and then overwritten. At ``EQ_TAPS`` of 4 a 40-bit word written in two halves could be loaded half old and half new.
     - medium
     - The calibration write happens inside the fold window, which is closed to the register port. A racing register write therefore lands after it and wins. An equalizer word is staged and written once.
     - ``+test=pairs`` (register writes to the coefficient in use around a noise-off fold), ``+test=regmap`` (staging and single commit). ``EQ_TAPS`` of 4 is run only if that size is chosen.
   * - 5
     - The feeder rule counted the column equalizer's latency in ``D0``, but the row equalizer sits after the feeder, so every row arrived two cycles late and every visibility was taken at a lag of two samples.
     - medium
     - ``D0`` leaves the equalizer latency out and is fixed by the cycle table in the plan.
     - ``+test=impulse`` (zero lag in every tile), ``+test=workload`` (broadband noise against the model)
   * - 6
     - A state with no dump in an integration kept older words in the reused bank, and the frame sent them as current.
     - low
     - The header carries the dump count of each state, and the words of a state with none are sent as zero.
     - ``+test=obsonly``
   * - 7
     - An equalizer swap between a noise-on and a noise-off dump put the difference of two responses into ``m`` and steered the coefficient by about that difference.
     - medium
     - Equalizer swaps and correction-set changes take effect only at a swap boundary, and a pair split by a swap is not used.
     - ``+test=swap`` (a swap commanded in mid-integration, the swap instant and the skipped update)
   * - 8
     - In scan shift the reset synchronizers were on the chains, and a shifted 0 reset the domain. The memory enables followed shifting flops, and an asynchronous reset could land inside a memory write.
     - medium
     - The reset synchronizers pass the pin through in test mode, the memory wrappers hold ``A_MEN`` low while ``scan_en`` is 1, and the flops at the memory pins have no reset.
     - the scan shift simulation (``tests/scan/run.sh``), passed on all twelve chains of the top in run record 11, and ``+test=resets`` (coefficient memory contents after a core reset in mid-write)
   * - 9
     - The memory area was given as 0.31 mm2 with halos, which is the bare macro area. With 40 um halos the footprint is 0.58 mm2 and the north-west arm has no margin.
     - medium
     - Every memory has a 20 um halo, 0.39 mm2 in all, and the outline carries it.
     - the floorplan check of utilization and keep-outs at placement
   * - 10
     - A 3.1 mm width did not follow from a 0.7 mm tile row. It left a pocket east of ``u_tile3`` and the top-level logic at 35 to 42% instead of 52%.
     - medium
     - The width is the tile row, and the corridor height and the tile's aspect ratio are chosen so that the top-level logic starts at 52%.
     - the floorplan check of both utilizations at placement
   * - 11
     - The lower visibility bank covered the pin group of ``u_tile2``, and a 40 um strip had to carry 148 to 190 east-tile wires, the clock trunk and no rows.
     - medium
     - A corridor of top-level rows at least 80 um high, clear of halos, runs the full width under the lower bank and on under the notch.
     - global route of the top with no overflow (run records 09 and 10), and the layout picture ``runs/hakone_corr_final.png``
   * - 12
     - In the routed top (run record 09) the column equalizer's second stage held the tap products, their sum, rounding and saturation in one cycle. The sign-off timing report showed about 5.9 ns of logic there, and the stage could not meet the 7.142 ns period at the slow corner. The result registers that drive the column bus were among the 14 endpoints that missed setup (the worst by 0.220 ns), although they were already clocked 0.27 ns late.
     - high
     - The equalizer registers the tap terms after the products and has three stages (``EQ_STAGES`` = 3). ``L_eq`` stays equal on both paths and ``D0`` is unchanged, because the row equalizers use the same module. The column markers and the fold's capture step follow ``EQ_STAGES``, and the fold window grows by one cycle.
     - ``+test=workload`` against the model at both levels, ``+test=impulse`` (zero lag in every tile), and the whole sign-off run of run record 11 (SIGNOFF PASS)

Row 12 came from the sign-off report of a routed top after RTL freeze, not from a reading of the plan. An independent reading of the change, case by case and cycle by cycle, found no functional fault. It found that ``EQ_STAGES`` was not tied to the equalizer's own stages (now an elaboration check in ``hk_equalizer``), that the comment on the fold's capture step left out the slices' marker register, and that the fold window table in the Hakone-CORR plan added tile 3's capture to the whole train. All three are corrected. The tile now starts at 55.8% in its frozen outline (run record 10), within the floorplan check's band of 54% plus or minus 2 points.

Second reading
--------------

.. list-table::
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A core reset clears the taps but keeps the correction memory. Pending taps became active only when an integration ended, so the first integration after a reset ran on zero taps. Each of its noise pairs gave ``m = 0`` and moved every coefficient by ``T * 2^-s`` (512 for ``T = 2^24`` and ``s = 15``), to saturation after two pairs.
     - high
     - After a core reset the taps are not valid. The first complete set is swapped in at the next boundary of any kind. That boundary and all before it are discards, and nothing made with cleared taps is folded or used.
     - ``+test=swap`` (the first integration after a core reset), ``+test=resets``
   * - R2
     - The flops at the memory pins had no reset, but the logic feeding them was reset asynchronously. A core reset just before an edge could clear the address before the write enable and write a wrong word of the correction memory, or leave the pin flops metastable with the memory enabled.
     - high
     - The core takes the assertion of ``rst_n`` synchronously, two edges later. The logic feeding the memory pins then enters reset just after an edge, and the pin flops capture an idle cycle. Only the readout's valid flag clears at once.
     - the recovery check of the synchronized reset in static timing, ``+test=resets`` (a core reset during a calibration fold and during a register write to the correction memory)
   * - R3
     - A register-port reset during a write cleared the held address and data and the core half asynchronously while the destination register stayed out of reset, so the register could take a value that nobody wrote.
     - medium
     - The front end holds address and data without reset, and the core half, its request synchronizer included, is reset synchronously by ``reg_rst_n`` synchronized into ``clk``. Each access is therefore done whole or not at all.
     - ``+test=resets`` (a register-port reset during an access), ``tests/reset_edges/run.sh`` (the enables behind the request change only at a ``clk`` edge)
   * - R4
     - The plan passed noise-on and noise-off dumps at unit gain, but the Hakone-CORR requirements correct every dump before accumulation. A dump of 1,000 on a baseline with ``c = 512`` was accumulated as 1,000 instead of 500.
     - high
     - Every state is corrected. The hold store and ``m`` take the raw words ahead of the correction stage.
     - ``+test=workload``, ``+test=pairs``
   * - R5
     - A load requested shortly before an integration ended could leave some equalizers on the new set and others on the old one, because the swap moved pending into active whatever the loader's state. A load-done flag alone misses a second load started after the first completed.
     - medium
     - A set counts as complete only when all 16 equalizers hold it. The swap is sent only for a complete set, and a new load is refused until that set has been swapped in.
     - ``+test=swap`` (a load a few cycles before an integration ends)
   * - R6
     - The plan skipped a whole integration when the readout stalled, and made the hold store capture and the calibration part of the fold, so a stalled link also stopped the calibration. The Hakone-CORR requirements call for an update after every pair.
     - medium
     - A skipped integration suppresses only its visibility writes and its frame. Dump reads, the hold store and the calibration go on.
     - ``+test=backpressure``
