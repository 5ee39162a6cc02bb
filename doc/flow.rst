Hakone-CORR flow
================

The flow takes each level of Hakone-CORR from RTL to a routed GDS with Yosys, OpenROAD and KLayout, called directly from make. It is built once for the tile (``corr_tile``) and once for the top level (``hakone_corr``). The tile always runs first, because the top is placed and routed against the routed tile's abstract and timing views and its GDS takes in the tile's. Kit files are read where the PDK and the OpenROAD flow install them, and nothing from the kit is copied into the repository.

Each level has its own folder under ``flow/`` with five scripts. The stage scripts in ``flow/lib/`` source them at fixed points.

.. list-table::
   :header-rows: 1

   * - File
     - Holds
   * - ``setup.tcl``
     - the level's settings, read by every stage
   * - ``floorplan.tcl``
     - die and core, rows, tracks, macro and pin placement, blockages
   * - ``pdn.tcl``
     - the power grid
   * - ``clock.tcl``
     - the clock tree
   * - ``eco.tcl``
     - scripted edits on the routed database

Stages
------

Every stage reads what the one before it wrote and saves a database of its own. All outputs land under ``build/<level>/``, logs in ``logs/`` and reports in ``reports/``. Each stage that times the design writes ``reports/<stage>_summary.txt`` with the worst setup and hold slack at each corner, the total negative slack, the cell count and area, and the clock insertion and skew at each corner once the tree is built.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
     - Output
   * - synth
     - reads the RTL with ``read_slang``, flattens it, maps flops and logic on the slow corner, ties constants
     - ``synth.v``, ``reports/synth_stat*.txt``
   * - floorplan
     - removes the synthesis buffers, spreads the tie cells, sources ``floorplan.tcl``, swaps in scan flops and links the chains in name order, sources ``pdn.tcl`` and checks the grid
     - ``floorplan.odb``
   * - place
     - buffers the ports, places timing-driven, relinks the chains by location, shares the tie cells, builds the scan enable tree, places the spare groups, repairs the design, legalizes, repairs setup, legalizes again, removes the tie cells left without a load and reports
     - ``place.odb``
   * - gpl
     - the CI check: global placement with the same edits up to the spare groups, and the checks listed below
     - ``gpl.odb``
   * - cts
     - sources ``clock.tcl``, reads the constraints again against the built tree, repairs setup and hold with both corners loaded, legalizes
     - ``cts.odb``
   * - grt
     - in a hardened level puts a diode beside each input pin, in a level with macros a diode beside each macro input (SRAM inputs on tied nets and tile pins without a row within reach left out) and beside each cell input that a tile output drives, routes globally, repairs the design and then setup and hold on global-route parasitics, and gives a diode to each such pin that the repairs added
     - ``grt.odb``
   * - route
     - routes in detail, repairs antennas with diodes, fills the rows, writes the database and then extracts parasitics
     - ``route.odb``, ``route_slow.spef``, ``_typ.spef``, ``_fast.spef``
   * - eco
     - sources ``eco.tcl`` on the routed database with the route stage's parasitics
     - ``eco.odb``
   * - final
     - writes the database, DEF and netlist, then extracts parasitics and reports
     - ``final.odb``, ``final.def``, ``final.v``, ``final_slow.spef``, ``_typ.spef``, ``_fast.spef``
   * - gds
     - streams the DEF with KLayout and merges the layouts of the cells, the SRAMs and the tiles
     - ``final.gds``
   * - views
     - writes the level's abstract and one timing model per corner, each in an OpenROAD run of its own
     - ``views/<level>.lef``, ``views/<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
   * - image
     - draws the placed level with its register groups highlighted, and the routed level with its wires
     - ``reports/place.png``, ``reports/final.png``

When a supply misses a cell after legalization, the place stage still writes its reports, saves ``place_failed.odb`` in place of ``place.odb`` and then fails. A global route with overflow saves ``grt_failed.odb``, and a detailed route that leaves a net open saves ``route_failed.odb``. You can open these databases to see the fault.

Running the flow
----------------

You run every target from the repository's root.

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``make all``
     - both levels placed, the tile's views and the pictures of the placed levels. This routes the tile, because the tile's views come from its routed database.
   * - ``make synth``, ``floorplan``, ``place``, ``cts``, ``grt``, ``route``, ``final``, ``gds``
     - one stage of both levels
   * - ``make views``
     - the tile's views
   * - ``make images``, ``make images-routed``
     - the pictures of both levels, placed or routed
   * - ``make handoff``
     - the hand-off views of both levels (see "Hand-off")
   * - ``make signoff``
     - everything above, then ``signoff run`` on the tile and then on the top, and the project's own checks (see "Sign-off")
   * - ``make ci``
     - global placement of the tile with the CI checks (``make ci-hakone_corr`` for the top)
   * - ``make build/<level>/<stage>.odb``
     - one stage of one level
   * - ``make clean-<level>``
     - removes the level's build folder

``THREADS`` (default 4) fixes the thread count of every OpenROAD run, so that a run repeats exactly. You should run detailed routing of the top alone with ``THREADS=8``, for example ``make THREADS=8 build/hakone_corr/route.odb``. ``SDC_corr_tile`` and ``SDC_hakone_corr`` name the functional constraints (default ``constraints/<level>.func.sdc``).

A stage reruns when the content of its inputs changes, never because of a file date. Before each stage make writes ``build/<level>/<stage>.inputs.sha``, the SHA-256 of every input file and of the settings, and it rewrites that file only when the hashes differ. The stage depends on the hash file alone, so a fresh checkout over an old build folder rebuilds nothing. Note that a change to ``setup.tcl`` reruns the level from synthesis, because that file is an input of every stage, and that a new tile view reruns the top from its floorplan.

The RTL file list comes from ``designs/corr_tile.json`` for the tile and ``design.json`` for the top. Without those files every file in ``rtl/`` is read.

Settings by stage
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setting
     - Tile
     - Top
   * - synth
     - ``abc_script``
     - ``delay``
     - ``delay``
   * - floorplan
     - ``core_utilization``
     - 0.54
     - 0.52
   * - floorplan
     - ``aspect_ratio`` (height over width)
     - 1.02
     -
   * - floorplan
     - signal layers
     - Metal2 to Metal4
     - Metal2 to Metal5
   * - floorplan
     - ``supply_top_layer``
     - Metal5
     - TopMetal2
   * - floorplan, place
     - ``scan_chains``
     - two on ``clk``, ``scan_in[1:0]`` to ``scan_out[1:0]``
     - three on ``clk``, ``scan_in[10:8]`` to ``scan_out[10:8]``, and one on ``reg_clk``, ``scan_in[11]`` to ``scan_out[11]``
   * - place
     - ``place_density``
     - 0.62
     - 0.60
   * - place
     - ``tie_span`` (half-perimeter of a shared tie net)
     - 50 um
     - 50 um
   * - place
     - ``spare_pitch``
     - 140 um
     - 180 um
   * - cts
     - ``sram_clock_lead``
     -
     - 0.3 ns
   * - cts, grt
     - ``setup_margin``, ``hold_margin``
     - 0, 0.05 ns
     - 0, 0.05 ns
   * - grt
     - ``route_adjustments``
     - Metal2 0.65, Metal3 and Metal4 0.15
     - Metal2 0.65, Metal3 0.5, Metal4 and Metal5 0.15

Synthesis maps logic with ``flow/lib/abc_delay.script``, a delay-oriented mapping without buffering or sizing, which OpenROAD does after placement. On the tile it gave 0.36 ns more slack than ``abc_area.script`` for 5% more area and 16% more cells, measured on the netlists without wires. Flops are named after their registers, so that timing reports and the picture show the unit. Hard blocks stay black boxes, and their instances lose the parameters that the front end leaves on them, because OpenSTA's netlist reader takes no parameters on a cell.

Every stage fails when a name in the constraints matches nothing, which it finds from the timer's warnings while the constraints are read. The flow then lifts the case analysis on the scan enable, because ``repair_design`` left the net unbuffered while it was held. At the top level that net reached 73 ns of slew, and through the SRAM enable gates it gave the memories 29 ns of setup time. No path from ``scan_en`` is timed in sign-off, because sign-off holds it by case analysis in each mode. The stages from placement on cut those paths with a false path of their own, because with the scan enable free the top's flops on ``reg_clk`` see it as a ``clk`` input with a 10 ps window, and repair would work on that path in vain. The CI check counts unconstrained endpoints before that cut.

Signal routing starts at Metal2, because Metal1 carries the cells' pins and rails. All tracks lie on the cells' grid, 0.48 um apart across and 0.42 um apart up, on Metal1 to Metal5.

Scan chains
-----------

Scan flops are swapped in at the floorplan, before the grid, because ``scan_replace`` crashes on this kit once the grid is built. ``flow/lib/scan.tcl`` links them into the chains that ``scan_chains`` names in ``setup.tcl``, each a scan input port, a scan output port and the clock whose flops it holds. The flops of each clock are found from the constraints (``all_registers -clock``), and a flop that no chain's clock reaches stops the stage. Every ``SCE`` pin goes to ``scan_enable_port``, and each scan output is moved from its tie cell to the last flop of its chain.

The floorplan links the chains in name order, so that every scan pin is driven and timed from the start. Right after global placement the place and gpl stages link them again by location. The flops of one clock are sorted west to east and split into that clock's chains in equal numbers, and each chain then runs in a serpentine over horizontal bands, starting from the band nearest its scan input. For ``n`` flops over an area ``A`` the band height is ``sqrt(3 A / n)``, which makes the serpentine shortest. Port buffers that placement has already added stay in front of the chain. When the relink moves a scan output to the new last flop, it walks back from the port only through buffers whose output feeds nothing else. Timing-driven placement can put a repair buffer on the old last flop's output that also feeds the logic, and in run record 10 moving that buffer's input changed the function of 62 registers.

A chain never ends on the first stage of a synchronizer (a flop or output net named ``stage1``, ``async1`` or ``sync1``), because its scan output would then be a second destination of an asynchronous signal. The last flop of another kind is then moved to the end of the chain. The tiles' chains 0 to 7 pass through the top unchanged. Every ``scan:`` line of the place log names a chain, its clock, its length and its last flop.

.. list-table::
   :header-rows: 1

   * - Level
     - Chains
     - Flops in each
   * - tile
     - 0 and 1 on ``clk``
     - 881
   * - top
     - 8, 9 and 10 on ``clk``, 11 on ``reg_clk``
     - about 2,160 on ``clk``, 83 on ``reg_clk``

Tie cells, scan enable and spare cells
--------------------------------------

Every flop of this kit has a reset pin, so a register without reset holds ``RESET_B`` on a tie-high cell (5,134 of the top's tied pins in run record 10). The floorplan gives each tied pin a tie cell of its own with ``repair_tie_fanout``, so that global placement puts each cell beside its load. Right after global placement ``flow/lib/ties.tcl`` lets nearby pins of one kind share a cell. A group grows from its west-most free pin, nearest pins first, up to the fanout limit of 8, while the bounding box of its pins stays within ``tie_span`` (50 um of half-perimeter). That is about the span of a clock leaf net of 8 flops (median half-perimeter 50 um in the tile and 67 um at the top in run record 11), so a shared tie takes no more wire per pin than the clock tree's leaves, which route clean on the same flops. A tie net carries no timing, and the kit's tie cells have no capacitance limit, so the fanout limit and the wire are the only bounds. The kept cell moves to the middle of its group. The cells left without a load are removed at the end of the place stage, after repair, because the resizer keeps its own list of drivers and crashed on one that had gone.

``scan_en`` is held constant in every mode, so only slew, capacitance and fanout bind it. During global placement the net is kept from the placer's repair (``set_dont_touch``), and ``flow/lib/scan_enable.tcl`` then builds a tree from the flops' places. The loads are split into the fewest groups of 7 by halving along the longer side, one under the fanout limit because antenna repair can add a diode to a net, and each group gets a buffer at its centre. The levels above are built the same way. Each buffer is the smallest ``sg13g2_buf`` whose capacitance limit is four times its estimated load, taken as 0.2 fF/um over 1.5 times the group's half-perimeter and 5 fF a pin. The tree hangs on the port buffer.

``flow/lib/spares.tcl`` places groups of spare cells for changes after tape-out, in which only the metal layers change. Each group holds, west to east in one row:

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
   * - ``sg13g2_inv_2``
     - inverter
   * - ``sg13g2_nand2_1``, ``sg13g2_nor2_1``
     - NAND2, NOR2
   * - ``sg13g2_a21o_1``
     - AND-OR, (A1 and A2) or B
   * - ``sg13g2_xor2_1``
     - XOR2
   * - ``sg13g2_mux2_1``
     - MUX2
   * - ``sg13g2_buf_2``, ``sg13g2_buf_8``
     - buffers of two strengths
   * - ``sg13g2_dfrbp_1``
     - flop with reset
   * - three ``sg13g2_tielo``
     - hold the 18 inputs low, at most 8 each

Every output is open. The groups stand on a grid of ``spare_pitch`` over the core, starting half a pitch in from its south-west corner. Each takes the row piece nearest its grid point, within a quarter pitch, that holds the whole group (46.08 um). Row pieces end at the placement blockages, which are the SRAM halos and the notch, and the top has no rows under the SRAMs or in the tile band, so no group lands on an SRAM, in a halo, in the notch or in a channel between tiles. A grid point without such a piece gets no group. The cells are placed after global placement, so that repair, the clock tree, routing and the ECO place around them. They are ``FIRM``, and every cell but the flop is ``dont_touch``, so that no repair resizes or removes them. The flop is left free, because a ``dont_touch`` flop stops the tree builder (ODB-0370). Its clock pin is on a tie net, so it is on no clock tree, and being a plain flop it is on no scan chain.

.. list-table::
   :header-rows: 1

   * - Level
     - Pitch
     - Groups
     - Cells
   * - tile (each of the four copies)
     - 140 um
     - 25
     - 300
   * - top
     - 180 um
     - 45
     - 540

Spare cells are named ``spare_<group>_<cell>``, for example ``spare_12_nand2_1``, and their tie nets ``spare_<group>_low_<n>``. Groups are numbered west to east along each grid row, rows from the south. The place stage writes ``reports/spares.txt`` with each group's number, the lower-left corner of its first cell in um and its row orientation. To find the group nearest a point, take the entry with the smallest Manhattan distance, or in OpenROAD compare the locations of the instances that match ``spare_*_buf_2``. A metal-only change takes the cell's pins off its tie net (clear the net's ``dont_touch`` first) and wires them to the logic to be changed. The floorplan check fails on a group that is not whole, a spare that is not fixed, an input that is not tied, an output that drives a net, a spare scan flop or a spare on a clock net, or a share of spares outside 1 to 2% of the level's cells.

Clock trees
-----------

Both levels build their trees with the kit's fanout limit of 8 on clock nets too. Leaf clusters take 8 sinks at most, with a ``sg13g2_buf_16`` at the root. The top's builder takes ``sg13g2_buf_4``, ``_8`` and ``_16``. The tile's takes ``sg13g2_buf_2``, ``_4`` and ``_8`` and picks each against 0.3 of its capacitance limit (``-sink_buffer_max_cap_derate``), because at the default of 0.01 every leaf got a ``sg13g2_buf_16`` (25,400 um2 of the tile in release 1.0, run record 12). The builder's dummy loads are turned off, because it finds no layout for its dummy inverter on this kit (CTS-0118). After the tree the stage sets ``::clock_tree_built`` and reads the functional constraints again, so the clocks are propagated and the port budgets count from the mean register arrival. Setup is then repaired at the slow corner and hold at the fast corner with both corners loaded, with a hold margin of 0.05 ns.

The tile's tree is the builder's own. On ``col_in`` the -0.5 ns minimum input delay makes the hold repair put about 0.5 ns of delay cells in front of the column register (two ``sg13g2_dlygate4sd3_1`` on each bit, with at least 0.05 ns of hold slack left at the fast corner).

At the top the tree is built by region from the floorplan (``flow/hakone_corr/clock.tcl``), because the builder's own tree lays its H over the bounding box of the L. Its branch points then fall in the notch and on the SRAMs, and legalization moves those buffers far from their loads (run records 07 to 09). The script works as follows, and every object is found by query.

1. It takes the tiles' and SRAMs' clock pins off the clock net, for trunks of their own.
2. It finds the notch corner, the corridor (the rows that reach under the notch), the banks' west edge and the tiles, and splits the top into seven regions: the arm west of the banks in two halves, the channel between the banks, and one corridor segment above each tile, split in the channels.
3. It sorts every register and clock gate on ``clk`` by region. A clock gate whose registers lie in more than one region is cloned once for each further region, with the same enable and test enable, and each copy is placed at the centre of its own registers. The region with most of the registers keeps the original.
4. It places a ``sg13g2_buf_16`` root on the first free row below the ``clk`` pin and a junction in the middle of the corridor below it. From the root (arm regions) or the junction (corridor segments) a buffered run goes to a hub at the centre of each region's registers and gates. The hub drives a tap for the registers and a feed for the clock gates. Every trunk buffer is placed on a row piece clear of the SRAM halos and the notch.
5. It builds the tile trunk from the junction as an H along the corridor's first row: one buffer midway between the outer tile pins, one midway between each pair and one beside each pin, so all four pins see the same wire and stages. Each SRAM clock runs from the hub of its region.
6. It runs the builder (``clock_tree_synthesis -clk_nets``) on the taps, the gate feeds, the gated nets and ``reg_clk`` only, with leaves of 8 sinks at most, so the trunk stays as placed and each tree stays inside its region. Tree buffers over the fanout limit of 8 are split, and every tree buffer is then moved to the centre of its loads, the leaves first, before legalization. Legalization then moves no clock cell more than about 23 um.
7. It balances the groups (each region's register tree, each gated tree, each tile pin and each SRAM pin) to one target at the slow corner with pad chains timed in place: a ``sg13g2_buf_4`` first, ``sg13g2_dlygate4sd3_1`` cells for the bulk, buffers for the steps and a ``sg13g2_buf_8`` last. A tile pin counts with the tile's own mean insertion after it, read from the clock tree arcs of the tile's slow view, and an SRAM pin leads the registers by ``sram_clock_lead`` (0.3 ns), which helps the read path (5.1 to 5.4 ns of clock-to-output).

Two more edits follow the tree:

* The 66 ``col_bus`` registers are clocked about 0.2 ns late, behind pads on their leaves. The column equalizers' sum and rounding lie in front of them, and their outputs reach ``u_tile0``'s column pins over a short wire against the tile's 3.8 ns input budget.
* Each reset net with more than 64 loads is rebuilt as a balanced tree of ``sg13g2_buf_8``, grouped by place, with a ``sg13g2_buf_16`` at the root. Each buffer takes seven loads, one under the fanout limit of 8, so that an antenna diode added by routing keeps the net within the limit. Without the tree, placement buffers the core reset as a chain of ``sg13g2_buf_1`` (eight deep and 5.3 ns long in run record 08). In scan shift, where ``test_mode`` passes ``rst_n`` around its synchronizer, that path is bounded by one core period.

The ``clock:`` lines of the cts log give the regions, the clones, the pads and the arrivals reached. ``tests/clock/regions.tcl`` reports the arrivals by region, the tile and SRAM pins, the clock slew at the typical corner and the clock buffers of a cts or grt database, and with ``CLOCK_WRITE`` it writes the netlist and per-corner SPEF that ``tests/clock/run.sh`` measures.

Routing
-------

Global routing holds back part of each layer's tracks (``route_adjustments``) for the detailed router, with most of it on Metal2, where the cells' pins crowd the tracks. A run with overflow stops the stage. The stage repairs the design and then setup and hold on global-route parasitics, rerouting what moved each time. Note that setup reads a few tenths of a nanosecond worse at global route than after extraction.

A long top-level wire that ends on a tile input charges the gates behind the pin inside the tile. The top cannot protect the column pins itself, because the channels between the tiles hold no rows for its diodes, and a diode for most column-bus bits would land in the corridor, 25 to 160 um north of its pins. The tile therefore protects its own inputs: before global routing the tile's grt stage (``protect_inputs`` in ``flow/corr_tile/setup.tcl``) places a ``sg13g2_antennanp`` on the nearest row beside each input pin, 112 in all. The tile's abstract carries the gate and diffusion areas of every pin (see "Views and hand-off"), so the top's ``check_antennas`` and sign-off see each net into or out of a tile, and the top's router repairs those nets by the abstract's figures.

Those figures are not the whole truth for the kit's antenna rules read strictly, where a driver or diode protects a gate only on the layers from the one that joins them upward. The abstract puts a tile driver's diffusion at the output pin, although inside the tile the driver may reach the pin only through a higher metal. The tile's own diode may also join its input pin only through a higher metal: the legalizer put the diode of ``row_in[3]`` 25 um from its pin, beside the port buffer ``input101``, and the tile's router joined it through Metal4. An SRAM's pins carry no figure for the wire inside the SRAM. The top's grt stage therefore adds diodes of its own, by ``protect_macro_nets`` in ``flow/lib/diodes.tcl``, before the first global route so that the repairs see their load:

- beside each cell input that a tile output drives, at the cell's place, 152 in run record 15, 2.7 to 15.3 um from the pin after legalization;
- beside each SRAM input whose net no tie cell drives, on the nearest row clear of the hard blockage of the SRAM's halo, 248 in run record 15, 23.9 to 54.9 um from the pin after legalization (median 26.0 um);
- beside each tile input pin that has a free row within 30 um, on that row: the pins on the tile's north edge and the column pins nearest the corridor, 200 in run record 15, 4.3 to 58.1 um from the pin after legalization (median 4.3 um).

The 688 SRAM inputs on tied nets get none: a tie cell's diffusion is on each such net, at most 65 um from the pin, and 2 to 8 SRAM gates share the net's metal (107 nets in run record 15). The other 248 tile input pins, the column pins in the channels, have no row within reach and keep only the tile's own diode. Each diode names the pin that it serves in its property ``protects``, and the stage reports the largest distance from a diode to its pin after legalization (``macro_diode_reach_um``, 58.1 um in run record 15). Legalization can move a diode beyond the 30 um at which it was put in; the strict antenna check on the GDS, and not that distance, judges whether it protects its pin. After the repairs, and in the eco stage after the edits, the same procedure gives a diode to each such pin that has none, such as a hold buffer on a tile output's net. ``tests/antenna/run.sh`` judges the result on the top's GDS with the tiles and SRAMs inside (the Hakone-CORR verification, section Antennas across the hierarchy).

The detailed router runs up to 64 iterations. ``check_antennas`` then runs, and while it finds a net, up to three rounds of ``repair_antennas`` with ``sg13g2_antennanp`` and a new detailed route follow. The rows are filled with ``sg13g2_fill_8`` down to ``sg13g2_fill_1``. Decap cells are left out, because they break the kit's M1.b rule. The router's markers are counted from ``reports/route_drc.rpt``.

The database and the DEF are always written before ``extract_parasitics``, because extraction drops the router's patches.

Parasitics by corner
--------------------

The kit has one set of extraction rules (``rcx_patterns.rules``). Sign-off times the slow corner on that capacitance times 1.12 and the fast corner on times 0.88. The flow scales it the same way wherever it times the design. ``set_corner_rc`` in ``flow/lib/load.tcl`` reads the platform's layer and wire RC (``setRC.tcl``) and sets it once per loaded corner with ``set_layer_rc -corner`` and ``set_wire_rc -corner``, the capacitance scaled by the corner's factor, so placement and global-route estimates and every repair aim at sign-off's figures. After detailed routing ``extract_by_corner`` extracts once and writes three SPEF files: the nominal one for the typical corner, then ``adjust_rc`` scales coupling and ground capacitance to 1.12 for the slow file and to 0.88 for the fast one. The ECO, final and views stages read the file of each corner. Resistance is not scaled, because sign-off does not scale it. Note that clock-wire estimates before routing stay nominal, because the clock stage sets the clock wire RC from one layer (``set_wire_rc -clock -layer``) without a corner.

ECO
---

``eco.tcl`` of each level holds the scripted edits that mend the last violations on the routed database, as a procedure ``eco_edits``. A level without that procedure passes ``route.odb`` on unchanged, which is the tile's case. Otherwise the eco stage works as follows:

1. It reads the route stage's parasitics. Extracting again at this point dropped the router's patches and left non-orthogonal wires at the macro pins, on which the detailed router stopped (DRT-1010).
2. It notes every instance's master and location and every net's pins, removes the fill, routes globally and starts the incremental global route.
3. It calls ``eco_edits``, then gives a diode to each macro input or cell input on a tile output's net that the edits left without one (see "Routing").
4. It locks every cell that kept its master and place, legalizes the rest and unlocks them again.
5. It removes the wires of each net whose pins changed or whose cells moved or changed, finishes the incremental global route, routes in detail, repairs antennas as the route stage does, and fills the rows.
6. It writes ``eco.odb``, then extracts it by corner as the route stage does, so that its report shows what sign-off will read.

The top's ``eco_edits`` first splits every clock leaf whose register pins see more than 0.15 ns of slew at the slow corner on the route stage's parasitics. The tree builder clusters flops by distance alone, so a leaf can hold flops on both sides of an SRAM, and its route then goes round the macro (two ``reg_clk`` leaves across the lower bank reached 246 ps at typical against sign-off's 150 ps in run record 12). The sinks are cut at the widest gap along the longer side of their box, and the group farther from the buffer gets a copy of it (``<buffer>_split_<n>``) on the same input net. The ECO then repairs slew and capacitance with a 20% margin, then setup with gate sizing and pin swaps only, then hold with the usual margin. ``sg13g2_buf_1``, ``_2`` and the three delay cells are kept out of its design repair, because the ECO times the nets that it creates without wires until they are routed. In run record 10 it split a reset-tree net with a ``sg13g2_buf_1``, which drove 0.41 pF once routed (1.9 ns through that buffer) and took the reset into ``u_tile3`` from +0.142 ns at the route stage to -0.216 ns. The repair runs with ``test_mode`` free, because nets that ``test_mode`` holds constant in ``func`` are checked in ``shift`` by sign-off. After the repair, every driver above 75% of its capacitance limit is sized up, because ``repair_design`` buffers along estimated wires and the detailed router can lengthen nets that the ECO did not edit (run record 11). Setup is repaired with a margin of 0.05 ns on the route stage's scaled parasitics. Setup repair leaves out rebuffering, because the resizer found no global route for some nets of a routed database (RSZ-0074).

GDS
---

``flow/lib/gds.tcl`` streams ``final.def`` with KLayout. It reads the DEF with the platform's layer map ``sg13g2.map``, which puts pins on datatype 2 and their labels on datatype 25, where the kit's decks look for them. Every LEF is named by its full path, because a technology file would look for LEFs beside the DEF and the GDS would silently lose its vias. The abstract cells are then emptied and filled from the kit's cell GDS, the SRAMs' GDS and, at the top, the tile's ``final.gds``. A cell of the same name in a later file replaces the earlier one, because the tile's GDS holds the kit's cells again. The stream fails on any cell left without a layout, except the SRAMs' empty bit-cell placeholders.

Views and hand-off
------------------

The views stage writes each level's abstract and one Liberty model per corner from ``final.odb`` and the final SPEF of that corner. The abstract's obstructions are the level's own shapes bloated by one pitch (``write_abstract_lef -bloat_factor 1``). For the L-shaped top the writer keeps the bounding box and fills the notch with obstructions on every layer. The stage therefore cuts the notch out of each obstruction and adds the outline as a polygon on the ``OVERLAP`` layer. The level above then sees the notch free. An abstract that blocks every layer holding a shape left the global cells at the tiles' column pins without capacity, because each of them lies mostly inside a tile, and the top's global route then overflowed by 1,395 in the channels between the tiles. With the bloated shapes, and no diodes on the column bus (see "Routing"), the top routes globally without overflow. Each corner is written by an OpenROAD run that loads that corner alone, because with several corners loaded every model takes the slow clock-to-output. The constraints are read with ``set_driving_cell`` ignored, because ``write_timing_model`` would count the clock port's driver into every arc. The models carry the clock tree arcs from which the top balances its trunk.

The abstract writer leaves out antenna figures. The stage therefore adds them to every signal pin of the abstract from the database: ``ANTENNAGATEAREA`` is the sum of the gate areas of the cell inputs on the pin's net, and ``ANTENNADIFFAREA`` the sum of the diffusion areas of its drivers and diodes, both taken from the kit's cell LEF. A tile input thus shows the gates behind it and the diode beside it, and a tile output its driver, as if the driver were joined at the pin. A cell pin on such a net with no figure in the cell LEF stops the stage.

``make handoff`` collects what chip integration takes for each level in ``build/<level>/handoff/``.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``<level>.gds``
     - the layout, with every cell and macro merged
   * - ``<level>.lef``
     - the abstract
   * - ``<level>_slow.lib``, ``_typ.lib``, ``_fast.lib``
     - the timing models
   * - ``<level>.v``
     - the routed netlist without fill and diodes
   * - ``<level>_slow.spef``, ``_typ.spef``, ``_fast.spef``
     - the extracted parasitics, with the capacitance scaled by 1.12 at slow and 0.88 at fast
   * - ``<level>.func.sdc``, ``<level>.shift.sdc``
     - each mode's constraints read against the routed tree with every corner and its parasitics loaded and written out flat, with each port budget's value, clock and reference pin (a register clock pin of the delivered netlist at the mean arrival), and no ``source`` or path. A check in plain ``sta`` from an empty folder must pass before the file counts as built
   * - ``<level>.manifest``
     - a generated list of every file above with its size, SHA-256 checksum, the commit (marked ``-dirty`` when the checkout has changes) and the make run that wrote it

Sign-off
--------

``make signoff`` builds both levels to GDS and their hand-off, then runs ``signoff run signoff/corr_tile.toml --record --out build/signoff/corr_tile`` and ``signoff run signoff/hakone_corr.toml --record --out build/signoff/hakone_corr``. The top's run finds the tile's report under ``build/signoff``. Sign-off reads ``build/<level>/synth.v``, ``final.odb`` and ``final.gds``.

The target then runs the project's own checks (see the Hakone-CORR verification):

* the floorplan check on each level's final database, with the floorplan database for the utilization item
* the scan shift simulation of each level
* the four-state check (``tests/xprop/run.sh``)
* the flat timing script and the clock script on the sign-off outputs

Every step runs even after one has failed, and the target fails at the end if any step failed. The figures of every run are in the table of the Hakone-CORR runs and in its run records.

CI check
--------

``make ci`` runs the gpl stage of the tile and fails on any of these:

* a name in the constraints that matches nothing
* an unconstrained endpoint (``check_setup -unconstrained_endpoints``)
* a macro that is not fixed, lies outside the core, is off the manufacturing grid or overlaps another
* a grid shape that is not connected (``check_power_grid -floorplanning``), or a supply pin of any cell without a net

The supply pins are checked by connection here, because cells are not yet on rows after global placement. The place stage runs the full ``check_power_grid`` after legalization. The first three checks run before placement, so that a broken input fails within a minute.

Every OpenROAD run writes its whole output to ``build/<level>/logs/<stage>.log``, and make prints the last lines of the log when a run fails.

Tile floorplan
--------------

The tile's die is 686.88 x 699.30 um. Its core of 1,411 sites (0.48 um) by 183 rows (3.78 um) leaves 4.80 um on each side and 3.78 um at the north and south edges. The outline was derived from the synthesized cell area, with every flip-flop counted at the area of its scan twin, at 54% utilization and a height 1.02 times the width, and it is now frozen with the RTL. The floorplan reports the utilization that the current cell area gives in that core, and a later RTL change for timing does not move the die.

Bit ``i`` of ``col_in`` (west edge) and of ``col_out`` (east edge) sits at the same height on Metal3, 1.68 um apart, from 20 um below the north-east and north-west corners downward. A tile placed east of another therefore meets it with straight wires. Every other pin is on Metal2 along the north edge, 1.92 um apart, from 10.08 um east of the north-west corner. In order they are ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``row_in``, ``eqc_valid``, ``eqc_sel``, ``eqc_data``, ``dmp_shift`` and ``dmp_data``. The group ends 171.4 um from the corner. The die's width and height are multiples of the track pitches, so every pin stays on a track of the top level.

The grid has Metal1 rails, Metal4 straps 1.6 um wide and Metal5 straps 2.2 um wide, both at a pitch of 50.4 um. The Metal5 straps are the tile's supply pins, which the top level joins from TopMetal1.

The placer arranges the slices on its own, and no region is drawn, because regions for the slices and the equalizers cost setup slack after placement (run record 04).
