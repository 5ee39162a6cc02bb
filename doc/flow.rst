Hakone-CORR flow
================

The flow takes each level of Hakone-CORR from RTL to a placed database with Yosys and OpenROAD, called directly from make. It is built once for the tile (``corr_tile``) and once for the top level (``hakone_corr``). The top is placed against the tile's abstract and timing views, so the tile always runs first. Kit files are read where the PDK and the OpenROAD flow install them, and nothing from the kit is copied into the repository.

Each level has its own folder under ``flow/`` with four scripts. The stage scripts in ``flow/lib/`` source them at fixed points.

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
     - the clock tree settings and the tree command
   * - ``eco.tcl``
     - edits on the routed database of a frozen design

Stages
------

Every stage reads what the one before it wrote and saves a database of its own. All outputs land under ``build/<level>/``, logs in ``logs/`` and reports in ``reports/``.

.. list-table::
   :header-rows: 1

   * - Stage
     - What it does
     - Output
   * - synth
     - reads the RTL with ``read_slang``, flattens it, maps flops and logic on the slow corner, ties constants
     - ``synth.v``, ``reports/synth_stat*.txt``
   * - floorplan
     - removes the synthesis buffers, spreads the tie cells, sources ``floorplan.tcl``, swaps in scan flops and stitches the chains, sources ``pdn.tcl`` and checks the grid
     - ``floorplan.odb``
   * - place
     - buffers the ports, places timing-driven, repairs the design, legalizes, repairs setup, legalizes again and reports
     - ``place.odb``, ``reports/place_*``
   * - gpl
     - the CI check: global placement and the checks listed below
     - ``gpl.odb``
   * - views
     - writes the tile's abstract and one timing model per corner, each in a session of its own
     - ``views/corr_tile.lef``, ``views/corr_tile_slow.lib``, ``views/corr_tile_typ.lib``, ``views/corr_tile_fast.lib``
   * - image
     - draws the placed level off screen, with the register groups of ``image_groups`` highlighted
     - ``reports/place.png``

When a supply misses a cell after legalization, the place stage still writes its reports, saves ``place_failed.odb`` in place of ``place.odb`` and then fails.

Clock tree, routing and the final stage are not built yet. ``clock.tcl`` and ``eco.tcl`` are the hooks that those stages will source, and neither has been run.

Running the flow
----------------

You run every target from the repository's root.

.. list-table::
   :header-rows: 1

   * - Target
     - Builds
   * - ``make all``
     - both levels placed, the tile's views and both pictures
   * - ``make synth``, ``make floorplan``, ``make place``
     - one stage of both levels
   * - ``make views``
     - the tile's views
   * - ``make images``
     - both pictures
   * - ``make ci``
     - global placement of the tile with the CI checks (``make ci-hakone_corr`` for the top)
   * - ``make build/<level>/<stage>.odb``
     - one stage of one level
   * - ``make clean-<level>``
     - removes the level's build folder

``THREADS`` (default 4) fixes the thread count of every OpenROAD run, so that a run repeats exactly. ``SDC_corr_tile`` and ``SDC_hakone_corr`` name the functional constraints (default ``constraints/<level>.func.sdc``).

A stage reruns when the content of its inputs changes, never because of a file date. Before each stage make writes ``build/<level>/<stage>.inputs.sha``, the SHA-256 of every input file and of the settings, and it rewrites that file only when the hashes differ. The stage depends on the hash file alone, so a fresh checkout over an old build folder rebuilds nothing. Note that ``setup.tcl`` is an input of every stage, so a change there reruns the level from synthesis.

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
   * - floorplan
     - ``scan_chains``
     - two, on ``scan_in[1:0]`` and ``scan_out[1:0]``
     - none yet
   * - place
     - ``place_density``
     - 0.62
     - 0.60

Synthesis maps logic with ``flow/lib/abc_delay.script``, a delay-oriented mapping without buffering or sizing, which OpenROAD does after placement. On the tile it gave 0.36 ns more slack than ``abc_area.script`` for 5% more area and 16% more cells, measured on the netlists without wires. Flops are named after their registers, so that timing reports and the picture show the unit. Hard blocks stay black boxes, and their instances lose the parameters that the front end leaves on them, because OpenSTA's netlist reader takes no parameters on a cell.

Every stage fails when a name in the constraints matches nothing, which it finds from the timer's warnings while the constraints are read. The flow then lifts the case analysis on the scan enable, because ``repair_design`` left the net unbuffered while it was held. At the top level that net reached 73 ns of slew, and through the SRAM enable gates it gave the memories 29 ns of setup time. Sign-off still holds ``scan_en`` by case analysis in each mode. Signal routing starts at Metal2, because Metal1 carries the cells' pins and rails. All tracks lie on the cells' grid, 0.48 um apart across and 0.42 um apart up, on Metal1 to Metal5.

Scan flops are swapped in at the floorplan, before the grid, because ``scan_replace`` crashes on this kit once the grid is built. ``flow/lib/scan.tcl`` then links them into the chains that ``scan_chains`` names in ``setup.tcl``, as pairs of scan input and scan output ports. The flops are taken in name order and split into equal stretches, so that the registers of one unit follow one another and the placer can keep the chain short. Every ``SCE`` pin goes to ``scan_enable_port``, and each scan output is moved from its tie cell to the last flop of its chain. The tile has two chains of 921 flops. The top's own flops are not on chains yet, so their ``SCD`` and ``SCE`` pins are still open.

Tile floorplan
--------------

The core is sized from the synthesized cell area after the synthesis buffers are removed, with every flip-flop counted at the area of its scan twin, at 54% utilization and a height 1.02 times the width. The width is rounded up to whole sites (0.48 um) and the height to whole rows (3.78 um). With ``EQ_TAPS`` of 2 that is 256,772 um2 of cells, a core of 683.04 by 699.30 um and a die of 692.64 by 706.86 um, with 4.80 um on each side and 3.78 um at the north and south edges.

Bit ``i`` of ``col_in`` (west edge) and of ``col_out`` (east edge) sits at the same height on Metal3, 1.68 um apart, from 20 um below the north-east and north-west corners downward. A tile placed east of another therefore meets it with straight wires. Every other pin is on Metal2 along the north edge, 1.92 um apart, from 10.08 um east of the north-west corner. In order they are ``clk``, ``rst_n``, ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``, ``row_in``, ``eqc_valid``, ``eqc_sel``, ``eqc_data``, ``dmp_shift`` and ``dmp_data``. The group ends 171.4 um from the corner. The die's width and height are multiples of the track pitches, so every pin stays on a track of the top level.

The grid has Metal1 rails, Metal4 straps 1.6 um wide and Metal5 straps 2.2 um wide, both at a pitch of 50.4 um. The Metal5 straps are the tile's supply pins, which the top level joins from TopMetal1.

The placer arranges the slices on its own, and no region is drawn. Regions found by instance name were tried: the column register at the west end of a north band that also held the equalizers and the row copies, and each slice's registers with their fan-in cones in one of eight strips from west to east, released after global placement. The placement then followed the architecture's tile floorplan, but the worst setup slack after placement fell from +0.089 ns to +0.060 ns, and to -0.897 ns with the equalizers in a region of their own. The worst path was the same in every run, from the swap marker ``row_in[16]`` through the coefficient select into the equalizers' tap-term registers.

CI check
--------

``make ci`` runs the gpl stage of the tile and fails on any of these:

* a name in the constraints that matches nothing;
* an unconstrained endpoint (``check_setup -unconstrained_endpoints``);
* a macro that is not fixed, lies outside the core, is off the manufacturing grid or overlaps another;
* a grid shape that is not connected (``check_power_grid -floorplanning``), or a supply pin of any cell without a net.

Cells are not yet on rows after global placement, so the supply pins are checked by connection here. The place stage runs the full ``check_power_grid`` after legalization.

The first three checks run before placement, so that a broken input fails within a minute. Until its chains are stitched, the top fails with an unconstrained endpoint at each open ``SCD`` and ``SCE`` pin.

Every OpenROAD run writes its whole output to ``build/<level>/logs/<stage>.log``, and make prints the last lines of the log when a run fails.
