Hakone-CORR verification
========================

The top-level testbench ``hakone_tb`` drives ``hakone_corr`` only through its ports and compares everything that the ports show with a reference model. The model is the package ``hakone_model_pkg`` in ``tb/hakone_model.sv``. It was written from the Hakone-CORR plan and the Hakone-CORR interface, not from the RTL, and it is bit-exact to their arithmetic and dump timing. Each tile is tested where it stands, through the top level, so the same bench serves ``corr_tile`` with ``dut.u_tile0`` as its instance.

Reference model
---------------

The model takes one sample instant at a time: the 128-bit sample, ``tim_dump`` and ``tim_state`` of one ``clk`` cycle, in the order in which the macro registers them. It also takes every register write at the instant at which the bench issues it. From these it computes the following:

- the 16 equalizers, with the active and pending taps, rounding ties away from zero and clipping to plus or minus 7, and the swap instant;
- the 64 cross-products and the short sums, restarted at every marker;
- the dump timer, with the first pulse, pulses on and off the boundary, missed pulses, the discards while the taps are not valid, and the activation boundary after a core reset;
- correction of every dump, the 32-bit saturating accumulation with the first dump of a state written in place, and the skipped integrations;
- the hold store, the pair rule, ``BROKEN`` and the calibration update;
- the integration count, the swap of taps and correction set at its last dump, and the frame with its two header words and zeroed absent states;
- every register of the map, with the reset values.

The model does not time the fold, so it cannot predict ``FOLD_MAX``. The bench holds that register to 128 to 160 cycles instead.

How the bench checks
--------------------

Every frame word is compared with the model's frame, ``ro_last`` must be 1 exactly on word 257, and a word that waits for ``ro_ready`` must not change or be withdrawn. ``ro_valid`` must be 0 while ``rst_n`` is 0, and it is checked right after ``rst_n`` falls. Register reads are compared with the model, bit by bit, except where a bit depends on a crossing's latency.

Samples and pulses are driven on the falling edge of ``clk`` and the register port on the falling edge of ``reg_clk``. The register clock runs at 50 ns with its first edge at 17.3 ns, so its phase drifts against the 7.142 ns core clock through a run. Because the synchronizers add an uncertain delay, every register access starts at least 200 cycles after the last boundary and at least 180 cycles before the next. Three accesses in the runs below are placed deliberately near a boundary, and for each the bench accepts exactly the outcomes that the specification allows:

.. list-table::
   :header-rows: 1

   * - Access
     - Accepted outcome
   * - ``CORR_DATA`` write 5 cycles after a noise-off pulse (``pairs``)
     - the write lands after the calibration write and its value is read back
   * - ``EQ_LOAD`` write 10 cycles before the last dump of an integration (``swap``)
     - the set is swapped in at that boundary or at the next swap boundary, never a mix. ``EQ_LOAD`` is read back, and the model that matches it is kept.
   * - ``CAL_T`` write cut by a register-port reset (``resets``)
     - ``CAL_T`` holds either the old or the new value

A run prints one ``PHASE`` line per step and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run at 3 ms of simulated time.

Runs
----

Each run resets both domains, writes the coefficient memories through the register port and loads a temperature set before its first pulse.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``+test=workload``
     - random samples, correlated noise in noise-on intervals, calibration on, 16 dumps in 4 integrations of states 0, 1, 2, 3, ``ro_ready`` always 1
     - every frame word, counters, ``FOLD_MAX``. It prints ``FIGURE products_per_cycle`` and ``FIGURE fold_cycles``
     - throughput and fold window, design review finding 5
   * - ``+test=impulse``
     - unit taps and zero samples, with one impulse on row ``2k`` and column ``2k+1`` of each tile ``k``, then complex impulses, then a row one instant after its column
     - only baselines ``18k+1`` are non-zero in the first two dumps (49 and ``14-22j``) and the lagged pair gives 0
     - design review finding 5
   * - ``+test=pairs``
     - unit taps, noise-on intervals with 40 instants of ``5+0j`` so that ``m`` is 1000, ``c = 900`` on baseline 0, ``T`` = 1,024,000, ``s`` = 12. Integrations of 4, 3, 5 and 1 dumps with 2, 1, 2 and 0 pairs, a pair across an integration boundary and a lone noise-on dump
     - coefficient 0 reads 930 and then 953, coefficients read back against the model, ``BROKEN``. A ``CORR_DATA`` write before a noise-off fold is used by it, and one inside the fold window wins
     - design review findings 1 and 4
   * - ``+test=pulses``
     - unit taps and every element at ``-8-8j``, INT_LEN 2. First pulse 777 cycles after set-up, a missing pulse, a pulse one cycle late, a pulse held for two cycles, a ``STATUS`` clear
     - full-scale dumps of exactly 1,024 products, ``MISSED``, ``STATUS`` [0] and the header fields
     - design review finding 2
   * - ``+test=resets``
     - a core reset 60 cycles into a calibration fold while a ``CORR_DATA`` write waits for it, a core reset at word 100 of a frame, a register-port reset during a read that waits for a fold, and one during a write with ``reg_req`` held across it. Traffic runs throughout
     - the waiting write lands whole, the cut fold updated a prefix of the baselines, equalizer words survive, ``reg_ack`` is 0 during a register-port reset, a request raised before it is never answered, and an access in the first ``reg_clk`` cycle after each reset returns the right data
     - design review findings 3 and 8, the plan's core reset rule
   * - ``+test=obsonly``
     - INT_LEN 2 with states 1, 2, then 0, 3 twice, then 3, 3
     - absent states are sent as 0 although the reused bank holds older noise states
     - design review finding 6
   * - ``+test=swap``
     - temperature sets 1 and 2, correction sets 0 and 1. A load and a set change in mid-integration, a refused load, a noise-on dump as the last dump before the swap, a load 10 cycles before an integration ends, a core reset with the taps loaded after it
     - bit-exact frames on both sides of each swap, ``EQ_LOAD``, ``CORR_SET``, ``STATUS`` [1], ``BROKEN`` and the unchanged coefficient after the split pair
     - design review finding 7
   * - ``+test=backpressure``
     - INT_LEN 2 with a pair in every integration, ``ro_ready`` low for about 7,000 cycles, then high, then random
     - two skipped integrations, ``SKIPPED`` and its header field, whole frames, coefficients updated in the skipped integrations
     - the plan's skip rule
   * - ``+test=saturation``
     - random full-scale samples through taps of 0.5 and of plus or minus 2, correction words of 0.5, 2047 and -2048, and three pairs. The first has ``m = 1`` on four baselines with ``s`` = 4, the next two have ``T`` at its largest and smallest with ``s`` = 0
     - equalizer and correction ties and clipping through the frames, calibration ties of plus and minus 0.5 and 1.5, calibration saturation at 2047 and -2048 in both parts
     - the plan's arithmetic
   * - ``+test=regmap``
     - every address, patterns of ones, unlisted addresses, staged equalizer words, a pulse off the boundary and three loads
     - reset values, field masks, read-only registers, write-1-to-clear, unlisted addresses read 0 and alias nothing, ``EQ_DATA_LO`` changes no word alone, the refused load
     - the Hakone-CORR interface, section Registers

The ten runs simulate about 266,000 ``clk`` cycles and take 3 to 4 s of Verilator time together at RTL. About half of each run is the set-up through the register port, which takes up to 352 register accesses of about 75 ``clk`` cycles each.

Four-state check
----------------

``tests/xprop/run.sh`` simulates the RTL in Icarus Verilog with the kit's memory models (``FUNCTIONAL``) and a model of ``sg13g2_slgcp_1``. It holds every input at 0, applies both resets and fails if any output is X or Z during the 64 ``clk`` cycles after the synchronizers have released. ``+skip_core_reset`` or ``+skip_reg_reset`` leaves one reset unknown, which must make the check fail. Icarus does not parse concurrent assertions, so the script simulates a copy of the RTL without them.

What is not checked
-------------------

The 32-bit saturation of the visibility words cannot be reached. A corrected dump is at most 401,408 in each part and an integration holds at most 255 dumps, which is 102,359,040, below 2^31. The saturation of ``MISSED``, ``BROKEN`` and ``SKIPPED`` at 65,535 needs more dumps than a short run holds. A ``STATUS`` clear in the cycle in which the core sets the same bit is not timed by the bench. Scan shift and ``test_mode`` are covered by the scan simulation, not here. The runs use the package's ``EQ_TAPS`` only.
