Hakone-CORR verification
========================

The top-level testbench ``hakone_tb`` drives ``hakone_corr`` only through its ports and compares everything that the ports show with a reference model. The model is the package ``hakone_model_pkg`` in ``tb/hakone_model.sv``. It was written from the Hakone-CORR plan and the Hakone-CORR interface, not from the RTL, and it is bit-exact to their arithmetic and dump timing. Each tile is tested where it stands, through the top level. The same bench therefore serves ``corr_tile`` with ``dut.u_tile0`` as its instance.

Reference model
---------------

The model takes one sample instant at a time: the 128-bit sample, ``tim_dump`` and ``tim_state`` of one ``clk`` cycle, in the order in which the macro registers them. It also takes every register write at the instant at which the bench issues it. From these it computes the following:

- the 16 equalizers, with the active and pending taps, rounding ties away from zero and clipping to plus or minus 7, and the swap instant
- the 64 cross-products and the short sums, restarted at every marker
- the dump timer, with the first pulse, pulses on and off the boundary, missed pulses, the discards while the taps are not valid, and the activation boundary after a core reset
- correction of every dump, the 32-bit saturating accumulation with the first dump of a state written in place, and the skipped integrations
- the hold store, the pair rule, ``BROKEN`` and the calibration update
- the integration count, the swap of taps and correction set at its last dump, and the frame with its two header words and zeroed absent states
- every register of the map, with the reset values

The model does not time the fold and cannot predict ``FOLD_MAX``. The bench holds that register to 128 to 160 cycles instead.

How the bench checks
--------------------

Every frame word is compared with the model's frame, ``ro_last`` must be 1 exactly on word 257, and a word that waits for ``ro_ready`` must not change or be withdrawn. ``ro_valid`` must be 0 while ``rst_n`` is 0, and it is checked right after ``rst_n`` falls. Register reads are compared with the model, bit by bit, except where a bit depends on a crossing's latency.

Samples and pulses are driven on the falling edge of ``clk`` and the register port on the falling edge of ``reg_clk``. The register clock runs at 50 ns with its first edge at 17.3 ns, so its phase drifts against the 7.142 ns core clock through a run. Because the synchronizers add an uncertain delay, every register access starts at least 200 cycles after the last boundary and at least 180 cycles before the next. The accesses below are placed deliberately near a boundary or a reset, and for each the bench accepts exactly the outcomes that the specification allows:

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
   * - ``CORR_DATA`` write to word 37 waiting behind a calibration fold when a core reset comes (``resets``)
     - the write is acknowledged after the reset and word 37 holds it. Word 0 holds its old or its calibrated value, and ``COEF_ADDR`` reads 0.
   * - ``EQ_DATA_HI`` write with a core reset 0 to 30 cycles after ``reg_req`` rises, one trial per cycle (``resets``)
     - the word lands whole at the ``COEF_ADDR`` that it was issued with, or, if the core took the request only after the reset, at word 0 with a low half of 0. At least one trial must land at its own address.
   * - ``CAL_T`` write raised during a core reset and dropped by a register-port reset (``resets``)
     - ``reg_ack`` stays 0, and ``CAL_T`` holds either the old or the new value
   * - ``INT_LEN`` write with a core reset 0 to 24 cycles after ``reg_req`` rises and a register-port reset inside the core reset (``resets``)
     - ``reg_ack`` stays 0, and ``INT_LEN`` reads 4 or the written value

A run prints one ``PHASE`` line per step and ends with ``BENCH PASS`` or ``BENCH FAIL``. A watchdog ends a run at 3 ms of simulated time, or at 9 ms in ``frames``.

Runs
----

Each run resets both domains, writes the coefficient memories through the register port and loads a temperature set before its first pulse. The column Covers names the rows of the Hakone-CORR design review and the rules of the Hakone-CORR plan and interface that each run shows.

.. list-table::
   :header-rows: 1

   * - Run
     - Drives
     - Checks
     - Covers
   * - ``+test=workload``
     - random samples, correlated noise in noise-on intervals, calibration on, 16 dumps in 4 integrations of states 0, 1, 2, 3, ``ro_ready`` always 1. Temperature set 3 first, then an ``EQ_LOAD`` of set 4 in the second integration
     - every frame word, counters, ``FOLD_MAX``, the swap to set 4 when the second integration ends. It prints ``FIGURE products_per_cycle`` and ``FIGURE fold_cycles``
     - throughput and fold window, design review findings 5 and R4
   * - ``+test=impulse``
     - unit taps and zero samples, with one impulse on row ``2k`` and column ``2k+1`` of each tile ``k``, then complex impulses, then a row one instant after its column
     - only baselines ``18k+1`` are non-zero in the first two dumps (49 and ``14-22j``) and the lagged pair gives 0
     - design review finding 5
   * - ``+test=pairs``
     - unit taps, noise-on intervals with 40 instants of ``5+0j`` so that ``m`` is 1000, ``c = 900`` on baseline 0, ``T`` = 1,024,000, ``s`` = 12. Integrations of 4, 3, 5 and 1 dumps with 2, 1, 2 and 0 pairs, a pair across an integration boundary and a lone noise-on dump
     - coefficient 0 reads 930 and then 953, coefficients read back against the model, ``BROKEN``. A ``CORR_DATA`` write before a noise-off fold is used by it, and one inside the fold window wins
     - design review findings 1, 4 and R4
   * - ``+test=pulses``
     - unit taps and every element at ``-8-8j``, INT_LEN 2. First pulse 777 cycles after set-up, a missing pulse, a pulse one cycle late, a pulse held for two cycles, a ``STATUS`` clear
     - full-scale dumps of exactly 1,024 products, ``MISSED``, ``STATUS`` [0] and the header fields
     - design review finding 2
   * - ``+test=resets``
     - A core reset 60 cycles into a calibration fold while a ``CORR_DATA`` write to word 37 waits for it. An ``EQ_DATA_HI`` write to word 0x9B, after a staged ``EQ_DATA_LO``, issued in a fold and followed by a core reset, then the same write under a core reset swept over its first 30 cycles. A core reset at word 100 of a frame. A register-port reset during a read that waits for a fold, during a write with ``reg_req`` held across it, and while ``reg_ack`` is high. An ``INT_LEN`` write raised during a core reset, and a ``CAL_T`` write raised during a core reset and dropped by a register-port reset. A core reset swept over the first 24 cycles of an ``INT_LEN`` write, one trial per cycle, with a register-port reset during each core reset. Then ``test_mode`` at 1 with ``scan_en`` at 0: both resets, two frames, a 15 ns ``reg_rst_n`` pulse between two ``reg_clk`` edges while ``reg_ack`` is high, and a core reset followed by one more frame. Traffic runs throughout.
     - A memory write taken before a core reset lands whole at its own address and is acknowledged, and word 0 is untouched. The cut fold updated a prefix of the baselines, equalizer words survive, ``reg_ack`` is 0 during a register-port reset, and a request raised before it is never answered. A request raised during a core reset is acknowledged only after the reset ends and then takes effect. An access in the first ``reg_clk`` cycle after each reset returns the right data. In test mode the macro works with each reset pin acting directly, and a held request stays unanswered after a reset pulse that no ``reg_clk`` edge sees.
     - design review findings 3 and 8, R1, R2 and R3, the plan's core reset rule and its section Modes, the interface's rule for memory accesses that wait through a core reset
   * - ``+test=obsonly``
     - INT_LEN 2 with states 1, 2, then 0, 3 twice, then 3, 3
     - absent states are sent as 0 although the reused bank holds older noise states
     - design review finding 6
   * - ``+test=swap``
     - temperature sets 1 and 2, correction sets 0 and 1. A load and a set change in mid-integration, a refused load, a noise-on dump as the last dump before the swap, a load 10 cycles before an integration ends, a core reset with the taps loaded after it
     - bit-exact frames on both sides of each swap, ``EQ_LOAD``, ``CORR_SET``, ``STATUS`` [1], ``BROKEN`` and the unchanged coefficient after the split pair
     - design review findings 7, R1 and R5
   * - ``+test=backpressure``
     - INT_LEN 2 with a pair in every integration, ``ro_ready`` low for about 7,000 cycles, then high, then random
     - two skipped integrations, ``SKIPPED`` and its header field, whole frames, coefficients updated in the skipped integrations
     - the plan's skip rule, design review finding R6
   * - ``+test=saturation``
     - random full-scale samples through taps of 0.5 and of plus or minus 2, correction words of 0.5, 2047 and -2048, and three pairs. The first has ``m = 1`` on four baselines with ``s`` = 4, the next two have ``T`` at its largest and smallest with ``s`` = 0
     - equalizer and correction ties and clipping through the frames, calibration ties of plus and minus 0.5 and 1.5, calibration saturation at 2047 and -2048 in both parts
     - the plan's arithmetic
   * - ``+test=regmap``
     - every address, patterns of ones, unlisted addresses, staged equalizer words, a pulse off the boundary and three loads
     - reset values, field masks, read-only registers, write-1-to-clear, unlisted addresses read 0 and alias nothing, ``EQ_DATA_LO`` changes no word alone, the refused load
     - the Hakone-CORR interface, section Registers
   * - ``+test=calibration_writes``
     - unit taps, 1024 in every correction word, ``INT_LEN`` 1, columns at ``1+0j`` in every cycle and rows at ``1+0j`` for 1,001 cycles of each noise-on interval. A ``CAL_CTRL`` write of 0 raised 12 and 3 cycles before a noise-off pulse and 45, 100 and 160 cycles after it, with ``m = 1001``, ``T`` = 1,024,000 and ``s`` = 12. Then pairs with ``m = 1``, in which a ``CAL_CTRL`` write from 0x0001 (the coefficient becomes ``T``) to 0x0300 (no update) is raised at every offset from 10 cycles before the noise-off pulse to the pulse, and two ``CAL_T`` writes raised 40 and 90 cycles into the fold
     - all 64 coefficients read back as 1024 after each write of the first part. In the second part baseline 0 and the visibilities of all 64 baselines in the next noise-on frame show either the old settings or the new ones, the same for every baseline, and the sweep must see both
     - the plan's rule that the fold takes ``CAL_CTRL`` and ``CAL_T`` once, as it starts
   * - ``+test=first_swap``
     - a core reset, ``INT_LEN`` 1 and a complete load of set 1 before the first pulse, then an ``EQ_LOAD`` read with the first pulse 0 to 16 cycles after ``reg_req`` rises, one trial per cycle
     - every read gives the value before the swap (0x201) or after it (0x411), and both are seen
     - design review finding R1, the plan's rule for the first swap after a core reset
   * - ``+test=frames``
     - unit taps, zero samples with an impulse on row 0 and columns 0 and 1 every 64 dumps, ``INT_LEN`` 1, 1,025 dumps of states 0 and 3
     - 1,025 frames word by word, so frame numbers up to 1,024 in header word 0, and ``FRAMES`` every 256 frames
     - the frame count above bit 9

The first ten runs simulate about 300,000 ``clk`` cycles and take about 4 s of Verilator time together at RTL, and ``calibration_writes`` and ``first_swap`` add about 107,000 and 12,000 cycles. About half of each of them is the set-up through the register port, which takes up to 352 register accesses of about 75 ``clk`` cycles each. ``frames`` simulates 1,055,000 cycles on its own and takes 9 to 12 s, because 1,025 frames need 1,025 dump periods. It is therefore listed as an extra bench in ``signoff/hakone_corr.toml``, which counts for coverage and mutants, and not among the main runs, which the netlist simulations repeat. While every element reads only zero samples, the model skips the equalizer and product arithmetic, whose results are then 0.

Four-state check
----------------

You can run ``tests/xprop/run.sh`` from any folder. It simulates the RTL in Icarus Verilog with the kit's memory models (``FUNCTIONAL``) and a model of ``sg13g2_slgcp_1``. It holds every input at 0, applies both resets and fails if any output is X or Z during the 64 ``clk`` cycles after the synchronizers have released. ``+skip_core_reset`` or ``+skip_reg_reset`` leaves one reset unknown, which must make the check fail, and ``tests/cases/run.sh`` runs both (see "Bad-input cases"). The script simulates a copy of the RTL without its concurrent assertions, because Icarus does not parse them. ``make signoff`` runs this check too.

Register-port reset placement
-----------------------------

A reset of the register port alone must leave an access done whole or not at all (the Hakone-CORR interface, section Register port). A simulation without delays cannot show a write done in part, so ``tests/reset_edges/run.sh`` checks the cause instead. It simulates the RTL in Verilator with the kit's memory models and reaches inside the core half. Every change of ``u_reg_core.req_seen``, ``rf_write``, ``take``, ``issue`` and ``u_reg_file.config_write`` must fall on a rising edge of ``clk``, because these signals enable registers that ``reg_rst_n`` does not reset.

The bench pulls ``reg_rst_n`` low alone at 20 points within the cycle in which a write is enabled, from 0.05 ns after its opening edge to 50 ps before its closing one. It does so for a ``CAL_T`` write that flips every bit, a ``CORR_DATA`` write and an ``EQ_LOAD`` write of set 4 over a loaded set 3. After each reset it reads the register back at the ports, which must show the old value or the new one. The script takes an RTL folder as its argument (``rtl/`` by default), prints one line per placement and ends with ``RESET EDGES PASS``. The simulation takes under a second, and CI and ``make signoff`` run it.

Scan shift simulation
---------------------

``tests/scan/run.sh`` flushes the scan chains, because ``signoff`` does not trace them. Run it from the repository's root:

.. code-block:: sh

   tests/scan/run.sh corr_tile [NETLIST]
   tests/scan/run.sh hakone_corr [NETLIST] [TILE_NETLIST]

The netlists default to ``build/LEVEL/final.v`` and the tile's ``build/corr_tile/final.v``, which is linked into the four tile instances of the top. The script first traces every chain from ``scan_in[i]`` to ``scan_out[i]`` through buffers and delay cells and takes that length as the expected one. The trace also fails a chain that ends on a synchronizer's first stage (``stage1``, ``async1``, ``sync1``), a scan flip-flop whose enable does not come from ``scan_en``, and any scan flip-flop that is on no chain. Then it simulates the netlist in Verilator with cell models from the kit's typical Liberty and its own models of the two clock-gate cells, which ``read_liberty`` leaves out. ``scan_en`` and ``test_mode`` are 1, both resets are inactive and both clocks run at 25 MHz. Each chain's length is measured with a single marker, and a 256-bit pattern (0011 repeated, a chain number byte and a walking marker) must come out exactly one chain length later. The script prints one line per chain and exits with 1 on any failure, and also when the netlist is missing, the trace fails, the build fails or a chain has no result.

The case ``scan_data_cut`` in ``tests/cases/run.sh`` runs it on a copy of the tile's final netlist with one flip-flop's scan data input tied low, which must fail. The simulation has no delays. It does not judge hold or the clock tree, and it does not check that ``A_MEN`` is low while shifting.

Flat timing and clock targets
-----------------------------

``signoff`` times the top level against the tile's Liberty view and does not judge timing across the hierarchy. Two short scripts of the project's own therefore read both levels flat. ``tests/flat_timing/run.sh`` links the top's final netlist with the tile's netlist in all four instances, reads the top's parasitics and the tile's once per instance, and times ``func`` and ``shift`` at the slow and fast corners, one corner per ``sta`` run. It reports setup and hold on the column paths from each tile's column register to its east neighbour's (66 startpoints and 66 endpoints each), on the paths between the top and each tile in both directions, and the worst paths anywhere. The table it writes, ``flat_timing.txt``, is the flat timing result between neighbouring tiles. ``tests/clock/run.sh`` measures, on the same flat netlist, the insertion delay from ``clk`` to every register (at most 4.6 ns at the slow corner) and the skew across the whole macro with the tiles' registers included (at most 0.6 ns at every corner), with the worst pair between neighbouring tiles. Both exit with 1 on a miss, an empty group, or a netlist, parasitics file or corner that they cannot read. By default they read the netlists and parasitics that a whole ``signoff`` run writes under ``build/signoff``.

Both read the files that sign-off writes, ``layout/final.v`` and ``parasitics/<kit corner>.spef`` (for example ``slow_1p08V_125C.spef``). ``tests/cases/run.sh`` shows each of them failing on a bad input (see "Bad-input cases").

Antennas across the hierarchy
-----------------------------

Sign-off's antenna check of the top judges each net that ends on a tile pin through the tile's abstract, which carries ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` on every signal pin (see the Hakone-CORR flow, section Views and hand-off). It sees neither the wires and gates inside the tiles and SRAMs nor the layer on which a tile's driver joins its output pin: the abstract puts the driver's diffusion at the pin. The kit's antenna deck reads the GDS with the macros' insides, but it asks whether a diode or driver is on a net only once the net is formed through every metal, so a gate whose driver joins it only through a higher metal passes there.

``tests/antenna/run.sh`` therefore runs the kit's antenna deck under a stricter reading on a level's final GDS, tiles and SRAMs included:

.. code-block:: sh

   tests/antenna/run.sh --level hakone_corr [--gds FILE] [--odb FILE] [--out DIR] [--threads N]

It reads the deck where the kit keeps it and writes a changed copy under its output folder (``build/antenna/LEVEL`` by default) at run time. In the copy each layer's ratio counts only while no diffusion of more than 0.16 um2, a diode's or a driver's, is joined to the gate through that layer and the ones below it, and the deck's diode flag for the whole net is cleared. Every gate is thus held to the ratios without a diode, cumulative from Metal1 (200 for metal, 20 for vias), on each layer as the net stands when that layer is made. The script fails on any marker of any of the deck's rules and names the cell under each marker from the level's final database, with the cumulative ratio. It also fails when the kit's deck no longer holds the lines that it changes, when KLayout stops or runs for more than two hours, and when the report is missing or holds a marker that it cannot read. ``make signoff`` runs it on both levels.

The case ``antenna_driver_above`` of ``tests/cases/run.sh`` shows it failing on a bad input that the kit's own deck passes (see "Bad-input cases"). In ``make signoff`` of run record 15 it passed on both levels (``runs/excerpts/floorplan_scan_15.txt``), with the flow's diodes at the macro edges (see the Hakone-CORR flow, section Routing); ``runs/excerpts/antenna_15.txt`` holds its markers on a layout without them.

Cell accounting
---------------

``tests/cells/run.sh [--block LEVEL] [INPUT ...]`` counts every instance of the synthesized netlist and of each stage database of a level by class: synthesis logic, flip-flops and their scan area, clock gates and their copies per region, tie cells, port buffers, the repair buffers of placement, of slew, capacitance and fanout repair, of setup and of hold, the clock tree, the reset tree, the scan enable tree, spare cells, antenna diodes, fill and macros. Classes go by instance name and master. An instance that fits no class is listed as ``UNCLASSIFIED`` and fails the run, as does a database that cannot be read. It prints a table per input and a table of classes by stage in ``build/cells/LEVEL/cells.txt``. It measures and judges no target.

Hand-off constraints
--------------------

``tests/handoff/check_sdc.tcl`` runs after ``flow/lib/sdc.tcl`` has written a mode's constraints for hand-off, in plain ``sta`` from an empty temporary folder, with ``source`` refused. It reads the hand-off netlist and the Liberty views and fails if the file holds anything but plain SDC commands, names a file path, raises a warning when read, or leaves an output without an output delay, a register without a clock or an input without an input delay or a ``set_max_delay`` bound. The spare flops (``spare_*``), whose clock pins are tied low, are the only registers allowed without a clock, and the line counts them. It judges ports only. The make rule of each hand-off SDC runs it and fails with it.

Floorplan check
---------------

``tests/floorplan/check_floorplan.tcl`` holds a floorplanned, placed or final database of either level and the flow's settings to the floorplan targets of the Hakone-CORR plan. Run it from the repository's root:

.. code-block:: sh

   FP_BLOCK=hakone_corr FP_ODB=build/hakone_corr/floorplan.odb \
     openroad -exit -no_init tests/floorplan/check_floorplan.tcl

``FP_BLOCK`` is ``corr_tile`` or ``hakone_corr``. ``FP_ODB`` defaults to ``build/FP_BLOCK/floorplan.odb`` and ``FP_SETUP`` to ``flow/FP_BLOCK/setup.tcl``, from which the check reads ``core_utilization``, ``signal_top_layer``, ``supply_top_layer`` and ``scan_chains``. It prints one line per item with the measured value and PASS or FAIL, and exits with 1 on any FAIL. An item that cannot be read (a missing file, setting, pin or database) fails.

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Rule
   * - utilization
     - both
     - standard-cell area over the free row area (rows less hard blockages and macros) within 2 points of 54% (tile) or 52% (top), and the setting equal to the target
   * - die size
     - both
     - the die exactly the frozen outline: 686.88 x 699.30 um and a rectangle (tile), a bounding box of 2833.92 x 1486.38 um (top)
   * - notch outline, notch keep-out
     - top
     - the die an L whose notch is exactly the frozen 850.08 x 597.24 um in the north-east, 30% by 40% of the die within 1 point, and no instance, row, grid shape, wire or pin inside it
   * - corridor
     - top
     - the rows between the tile row and the notch exactly the frozen 49 rows (185.22 um), without gaps and over the full width
   * - tile row, tile orientation, tile channels
     - top
     - ``u_tile0`` to ``u_tile3`` west to east on the south edge, one orientation, channels and the strip east of ``u_tile3`` at most 20 um
   * - halo
     - top
     - no placed cell and no unblocked row within 20 um of each SRAM
   * - bank pin edges
     - top
     - the upper bank's pins face south and the lower bank's face north
   * - pin sides
     - both
     - tile: ``col_in[i]`` on the west edge and ``col_out[i]`` on the east edge with the same layer and exactly the same offsets, within 200 um of the north edge, every other signal pin on the north edge within 200 um of the north-west corner. Top: ``smp_data`` on the west edge, ``ro_*`` on the notch's west edge, ``clk`` on the north edge
   * - supply pins
     - both
     - tile: ``VDD`` and ``VSS`` on Metal5 only. Top: on TopMetal2 only, and the tile abstract's supply pins on Metal5
   * - signal layers
     - both
     - setting and database top signal layer Metal4 (tile) or Metal5 (top), and no signal pin or wire above it
   * - scan flip-flops
     - both
     - every flip-flop but the spares is a scan flip-flop
   * - spare cells
     - both
     - Only with ``FP_START_ODB``, since spares come after global placement (a floorplan database reads N/A). Every group holds the same cells, each ``FIRM`` or fixed, every input on a tie cell and off any clock net, no output driving a net, no scan flop among them, and the spares 1 to 2% of the level's cells.
   * - scan chain ends
     - both
     - Every ``scan_out`` port traces back through buffers to a scan flip-flop or a tile. As many chains of this level end on a scan flip-flop as ``scan_chains`` names (2 for the tile, 4 at the top), and none ends on a synchronizer's first stage (``stage1``, ``async1``, ``sync1``). A level without chains fails.

The utilization tolerance of 2 points covers the steps in which the outline moves and the cells that placement adds. One corridor row changes the top's free area by about 1.2%, or 0.6 points, and rounding the die height to a row adds up to 0.3 points more. Placement adds 1.3 points on the top and 2.6 points on the tile (flow run of ``EQ_TAPS`` 2), mostly port buffers and the buffer trees that the fanout limit of 8 needs on ``scan_en`` and ``rst_n``. The placed tile then reads 56.4%, while its floorplan passes.

The utilization item is a starting figure. On a placed or final database you should therefore name the floorplan database of the same level in ``FP_START_ODB``. The item then reads the cell area and the free rows from that database, and every other item reads ``FP_ODB``, for example:

.. code-block:: sh

   FP_BLOCK=corr_tile FP_ODB=build/corr_tile/place.odb \
     FP_START_ODB=build/corr_tile/floorplan.odb \
     openroad -exit -no_init tests/floorplan/check_floorplan.tcl

``make signoff`` runs the check in this way on each level's final database.

Bad-input cases
---------------

``tests/cases/run.sh`` shows that each of the project's own checks fails on a bad input. You run it from the repository's root without arguments. It writes every bad input under ``build/cases`` from the floorplan databases, the tile's placed database, the final netlists and the sign-off netlists and parasitics, and it leaves the originals as they are. Every check also runs once on the original input, and a case counts only if its item passes there and fails on the bad input. On the outputs of run record 15 all 26 cases failed as intended, on each of the 30 items that they must fail (``runs/excerpts/cases_15.txt``). The table lists each case once, with its items.

.. list-table::
   :header-rows: 1

   * - Case
     - Check
     - Bad input
     - Item that must fail
   * - ``top_tile_east``
     - floorplan, top
     - ``u_tile1`` moved 30 um east
     - tile channels
   * - ``top_cell_in_notch``
     - floorplan, top
     - a standard cell placed in the notch
     - notch keep-out
   * - ``top_notch_grown``
     - floorplan, top
     - the notch's inner corner moved west and south by a tenth of the die
     - notch outline
   * - ``top_die_rectangle``
     - floorplan, top
     - the die drawn as its bounding box
     - notch outline
   * - ``top_die_taller``
     - floorplan, top
     - the north edge moved 10 um north
     - die size, notch outline
   * - ``top_corridor_row_removed``
     - floorplan, top
     - the corridor's top row removed
     - corridor
   * - ``top_scan_out_cut``
     - floorplan, top
     - ``scan_out[8]`` disconnected from its chain
     - scan chain ends
   * - ``tile_col_out_moved``
     - floorplan, tile
     - ``col_out[0]`` moved 2 um along the east edge
     - pins col_in west, col_out east
   * - ``tile_die_taller``
     - floorplan, tile
     - the north edge moved 10 um north
     - die size
   * - ``tile_spare_flop_clocked``
     - floorplan, tile, placed
     - the clock pin of the first spare flop moved to ``clk``
     - spare cells
   * - ``tile_spare_group_short``
     - floorplan, tile, placed
     - ``spare_0_nand2_1`` removed
     - spare cells
   * - ``tile_utilization_setting``
     - floorplan, tile
     - a copy of the settings with ``core_utilization`` at 0.60
     - utilization
   * - ``sdc_source``
     - hand-off SDC, tile
     - a ``source`` of the sign-off tool's ``sdc.tcl`` appended
     - commands, paths, read in sta
   * - ``sdc_port_free``
     - hand-off SDC, tile
     - no output delay on ``dmp_data[3]``
     - constrained
   * - ``sdc_clock_free``
     - hand-off SDC, tile
     - no ``create_clock``, so every flop but the spares is unclocked
     - constrained
   * - ``sdc_input_free``
     - hand-off SDC, tile
     - no input delays on ``row_in[0]``
     - constrained
   * - ``clock_late_tiles``
     - clock script
     - four ``sg13g2_dlygate4sd3_1`` between the tile's ``clk`` port and its first clock buffers, in all four tiles
     - insertion delay, skew
   * - ``flat_late_tiles``
     - flat timing
     - the same netlist
     - paths between the top and the tiles
   * - ``flat_late_tile2``
     - flat timing
     - the same delay cells on the ``clk`` pin of ``u_tile2`` alone
     - column paths next to ``u_tile2``
   * - ``cells_renamed_gates``
     - cell accounting
     - a netlist copy with three gates renamed
     - unclassified instance
   * - ``cells_cut_database``
     - cell accounting
     - a database cut in half
     - unreadable database
   * - ``scan_data_cut``
     - scan shift simulation
     - a copy of the tile's final netlist with one flip-flop's scan data input tied low
     - chain shift
   * - ``xprop_core_reset``
     - four-state check
     - ``+skip_core_reset``
     - outputs known after reset
   * - ``xprop_reg_reset``
     - four-state check
     - ``+skip_reg_reset``
     - outputs known after reset
   * - ``reset_edges_async_request``
     - register-port reset placement
     - a copy of the RTL in which ``u_reg_core.u_req_sync`` is cleared by the reset of ``u_rst_reg_core`` that is asserted at once
     - enables change at clk edges
   * - ``antenna_driver_above``
     - antenna check under the strict reading
     - two of the kit's inverters, the load's input on a Metal3 strip of 65 um2 (a ratio of about 270) and the driver joined to it only through Metal4, written by ``tests/antenna/sample.py``; the original joins the driver on Metal2
     - no marker of any antenna rule

Because the four tiles share one netlist, the delay cells of ``clock_late_tiles`` move both ends of every column path alike. ``flat_late_tile2`` therefore puts them on one tile only. The timing scripts run in ``func`` at the slow and fast corners, two ``sta`` runs at a time, and a full run takes about 10 minutes. The script prints one line per case with ``fails as expected``, ``MISSED``, ``not shown`` (the item fails on the original too) or ``not built``, and it exits with 1 unless every case fails as expected.

Coverage and mutants
--------------------

The twelve main runs reach every line and branch of the RTL except those in the table below.

.. list-table::
   :header-rows: 1

   * - Not reached
     - Why
   * - 32-bit saturation in ``hk_fold_accumulate``, both parts and both limits
     - No input reaches it (see below).
   * - ``WAIT_LOW`` of the register core with the request still seen
     - No input reaches it. The front end is reset by the same pin at once, so its request is low before the core half leaves reset, and it cannot raise a new one until at least two ``reg_clk`` edges later.
   * - ``DECODE`` and ``MEMORY`` of the register core with the request no longer seen
     - While an access is open, only a register-port reset lowers the seen request. The request and the resampled reset each pass two flip-flops from the same pin, so in a simulation without delays the reset is low from the edge at which the seen request falls, and the reset arm is taken instead. In silicon either can come first, and both orders end in ``WAIT_LOW``. With ``test_mode`` at 1, a ``reg_rst_n`` pulse that no ``clk`` edge sees would reach these arms, and no run applies one.
   * - the ``default`` arm of the register core's state machine
     - Only the three unused state codes reach it, and no input produces them.
   * - the carry into ``FRAMES`` [31:16]
     - Reachable after 65,535 frames, about 67 million cycles.

With the ``frames`` extra bench, the only mutants of the drawn sets that survive are the three below, and no input can show them at the ports of ``hakone_corr``. Without ``frames``, bit 10 of the frame count stuck at 0 survives too.

With the load condition of the fold's correction-set register inverted (``u_fold.set_q`` in ``hk_fold.sv``), the register holds its old set in the first cycle of a fold and then takes the set of the dump, which stays fixed until the next dump. To be seen, a correction memory access would have to use that register in the first cycle of a fold, or a dump would have to start while a fold runs. The first correction read is issued three cycles after the start, and dumps are at least 1,024 cycles apart while a fold ends within 160. The only difference is on the memory's address pins in a cycle in which the memory is not enabled. ``swap`` still runs the nearest case, two consecutive dumps with different correction sets, and checks both frames bit by bit.

With the load condition of the correction memory's read-data register stuck at 1 (``read_done`` in ``hk_sram_corr.sv``), the register takes the macro's output at every edge instead of only at the edge after a read. The macro changes its output only at an edge at which it reads, and that is the edge that sets ``read_done``, because the wrapper never asks for a write-through and a write or an idle cycle leaves the output as it was. From the first read after power-up on, the register therefore holds the same word in both forms in every cycle, through core resets too, since neither the register nor the macro's output is reset. Before that read the register holds its power-up value instead of the macro's. Nothing uses it then, because a ``CORR_DATA`` read takes its data after its own memory read and the fold uses the coefficient of each baseline only after that baseline's read has returned.

With the reset of a tile slice's product register removed (``prod_re_q`` in ``hk_tile_slice.sv``), the register keeps its value into a reset. The clock runs for at least 4 cycles during a core reset, and the row and column registers that feed it are cleared, so it loads 0 before the reset ends. A reset pulse shorter than a clock cycle, possible only with ``test_mode`` at 1, could leave an old product in the short sums, but the first pulse after a reset restarts them and nothing is folded before it. The tile's own ports would show the old product after such a pulse and a capture marker, but the tile is tested only where it stands.

The register-port front end's acknowledge synchronizer (``u_reg_front.u_ack_sync``) needs its reset only in test mode. In functional mode the front end stays in reset for at least two ``reg_clk`` edges, which clear the synchronizer anyway, so ``resets`` checks it with a ``reg_rst_n`` pulse that no ``reg_clk`` edge sees.

What is not checked
-------------------

The 32-bit saturation of the visibility words cannot be reached. A corrected dump is at most 401,408 in each part and an integration holds at most 255 dumps, which is 102,359,040, below 2^31. The saturation of ``MISSED``, ``BROKEN`` and ``SKIPPED`` at 65,535, and the carry into the upper half of ``FRAMES``, need more dumps than a short run holds. A ``STATUS`` clear in the cycle in which the core sets the same bit is not timed by the bench. Scan shift is covered by the scan simulation, not here, and ``test_mode`` is set to 1 only with ``scan_en`` at 0. A core reset shorter than 4 ``clk`` cycles is outside the plan and is not run. An ``EQ_DATA_HI`` write cannot be made to wait behind a coefficient load from the port, because the handshake of the ``EQ_LOAD`` write takes longer than the load. The runs use the package's ``EQ_TAPS`` only.
