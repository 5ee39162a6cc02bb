Hakone-CORR floorplan
=====================

The top level ``hakone_corr`` is an L-shaped hard macro. The chip's readout-and-housekeeping block fills the north-east notch, 30% of the width by 40% of the height, and the notch holds no cell, wire or grid of this block. The four tiles sit in one row along the south edge, ``u_tile0`` in the west to ``u_tile3`` in the east, all in orientation R0. A corridor of top-level rows runs over the full width on top of the tile row and on under the notch. The north-west arm above the corridor holds the rest of the top-level logic and the four SRAMs.

The scripts are ``flow/hakone_corr/floorplan.tcl`` and ``flow/hakone_corr/pdn.tcl``. They find every object by query: the tiles by master and name, the SRAMs by master and instance pattern, the tile's size from its LEF, and the ports by pattern. Every size below follows from those queries and from the measured cell area, so you get a new outline whenever the tile or the netlist changes.

The die is drawn as the L itself. ``initialize_floorplan`` in the installed OpenROAD takes a polygon for ``-die_area`` and ``-core_area``: it cuts the rows to the polygon, ``write_def`` writes a six-corner ``DIEAREA`` and ``pdngen`` keeps the grid inside it. The notch is therefore outside the die, and no blockage is needed there.

Outline
-------

The outline is built from the south edge up. You can follow each step with the figures in "Measured figures".

.. list-table::
   :header-rows: 1

   * - Size
     - Rule
   * - die width ``W``
     - west channel + 4 tile widths + 3 tile channels, so the tile row fills the width and leaves no pocket east of ``u_tile3``
   * - west channel
     - 28.8 um (60 Metal2 tracks), room for the 66 column-bus wires on Metal2 and Metal4 down to ``u_tile0``'s west pins
   * - tile channel
     - 19.2 um (40 site widths), under the 20 um limit of the specification
   * - corridor bottom ``y0``
     - tile height plus one row (3.78 um) of clearance, rounded up to a whole row
   * - corridor height ``h``
     - solved for the starting utilization of the top-level logic (below), at least 80 um, rounded up to a whole row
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

The script sets ``free`` to the cell area divided by ``core_utilization`` (0.52) and solves for ``h``. The cell area is that of the netlist after buffer removal, with every flip-flop counted at the area of its scan twin (``sg13g2_dfrbp_1`` as ``sg13g2_sdfrbp_1``), because scan replacement runs after the floorplan script and the starting utilization is that of the scan netlist. If ``h`` comes out below 80 um, the script warns and keeps 80 um. The top-level logic then starts below 52%, and the tile must become narrower and taller (see "Tile size").

Tile row
--------

The tiles are placed at ``y = 0`` from the west channel eastward with ``place_macro -exact``, so every tile lies on the same row of the site grid. All four are R0, so ``col_in`` stays on the west edge and ``col_out`` on the east edge, and the column bus crosses each channel straight on Metal3. The top level has no rows in the tile band at all: the script removes every row below the corridor, so the channels and the west channel stay plain routing channels.

Corridor
--------

The corridor carries the wires of ``u_tile2`` and ``u_tile3`` west to the fold engine, their pipeline registers and the clock trunk to the four tile clock pins. No SRAM halo reaches into it, because the lower visibility bank starts one halo above its top edge. It runs on under the notch, where ``u_tile3`` has its pin group. The pin group of ``u_tile2`` lies under the lower bank, which blocks Metal1 to Metal4, so its wires too leave through the corridor.

North-west arm and memories
---------------------------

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

The SRAM pins are all on the bottom edge, so the two banks face each other across a channel of rows, which is meant for the fold, correction, hold store and readout logic next to the readout pins. The two coefficient memories face south into the middle of the arm, towards the loader and the register file. Sample capture, the column equalizers and the row feeders belong at the west end of the arm above ``u_tile0``, next to the ``smp_data`` pins. No fences are drawn: the pins and the memory pins pull each group to its place.

Every SRAM has a 20 um halo on each side that faces rows. The side against the north edge or the notch has none, since no row lies there. Neighbouring memories stand 40 um apart, so their halos meet and no sliver of rows is left between them. The halos are drawn as hard placement blockages rather than instance halos, because with instance halos ``pdngen`` left one of two memories side by side without its Metal5 straps (PDN-0232).

The script stops with an error if the coefficient memories do not fit west of bank 0, or if fewer than 10 rows are left between the banks.

Pins
----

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
----------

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

The Metal1 rails drop to TopMetal1 through the kit's via stack. The tiles' grid ends in Metal5 straps, which are their supply pins, so the tile macro grid only adds the Metal5 to TopMetal1 vias. ``VDDARRAY!`` joins ``VDD``. ``pdngen`` also pins the Metal1 rails where they reach the die edge, and the script keeps only the TopMetal2 pins, so that the abstract shows the supply on TopMetal2 alone. The pitch of TopMetal1 and TopMetal2 is half the kit's, because the tiles' current also passes through them. The static drop is judged at sign-off, with 1.5% per rail for this level.

Tile size
---------

The tile's width sets the die width, and its height sets the corridor's floor. Its area is fixed by its own logic at 54%, so only its aspect ratio is free. The north edge of the arm must hold the equalizer memory, the correction memory and bank 0 with their gaps and the west halo, 1,898 um, plus at least 100 um of logic at the west end, so the arm west of the notch must be at least 2,000 um wide and the tile about 693 um. Beyond that, a narrower tile gives a taller corridor for the same top-level utilization, and a wider one a lower corridor.

The tile keeps the aspect ratio of 1.02 (height over width) that its settings give and is sized from the area of its scan netlist. With ``EQ_TAPS`` of 2 that gives a die of 692.64 by 706.86 um, and the arm comes to 2,000.16 um because the notch width is rounded down to a site. At that size the top needs a corridor of 189 um, which leaves ample room for the tile wires and the clock trunk, so no other aspect ratio is needed.

Checking the floorplan
----------------------

``tests/floorplan/check_floorplan.tcl`` holds a floorplanned or placed database of either level and the flow's settings to the targets of the specification. Run it from the repository's root:

.. code-block:: sh

   FP_BLOCK=hakone_corr FP_ODB=build/hakone_corr/floorplan.odb \
     openroad -exit -no_init tests/floorplan/check_floorplan.tcl

``FP_BLOCK`` is ``corr_tile`` or ``hakone_corr``. ``FP_ODB`` defaults to ``build/FP_BLOCK/floorplan.odb`` and ``FP_SETUP`` to ``flow/FP_BLOCK/setup.tcl``, from which the check reads ``core_utilization``, ``signal_top_layer`` and ``supply_top_layer``. It prints one line per item with the measured value and PASS or FAIL, and exits with 1 on any FAIL. An item that cannot be read (a missing file, setting, pin or database) fails.

.. list-table::
   :header-rows: 1

   * - Item
     - Level
     - Rule
   * - utilization
     - both
     - standard-cell area over the free row area (rows less hard blockages and macros) within 2 points of 54% (tile) or 52% (top), and the setting equal to the target
   * - notch outline, notch keep-out
     - top
     - notch 30% by 40% of the die within 1 point, and no instance, row, grid shape, wire or pin inside it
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
     - every flip-flop is a scan flip-flop
   * - scan chain ends
     - both
     - chains are counted from the scan outputs back through buffers; none may end on a synchronizer's first stage (``stage1``, ``async1``, ``sync1``). Unstitched chains count 0 and pass

The utilization tolerance of 2 points covers the steps in which the outline moves and the cells that placement adds. One corridor row changes the top's free area by about 1.2%, or 0.6 points, and rounding the die height to a row adds up to 0.3 points more. Placement adds 1.3 points on the top and 2.6 points on the tile (see "Measured figures").

Measured figures
----------------

The figures below come from the flow with ``EQ_TAPS`` of 2. The top level is floorplanned and placed against the tile's own abstract and timing views.

.. list-table::
   :header-rows: 1

   * - Figure
     - Plan
     - Measured
   * - top-level standard cells
     - about 0.5 mm2
     - 0.560 mm2, 0.696 mm2 with scan flip-flops and tie cells
   * - tile standard cells
     - about 0.27 mm2
     - 0.231 mm2, 0.257 mm2 with scan flip-flops
   * - tile die
     - about 700 x 714 um
     - 692.64 x 706.86 um at 54%
   * - SRAM macros, with halos
     - 0.31 mm2, 0.39 mm2
     - 0.307 mm2, 0.391 mm2
   * - die
     - about 2.9 x 1.36 mm
     - 2.857 x 1.505 mm, 3.78 mm2 inside the L
   * - notch
     - 30% x 40%
     - 856.80 x 604.80 um (30.0% x 40.2%)
   * - corridor
     - about 100 um
     - 189.00 um, from 710.64 um up
   * - channel between the banks
     -
     - 307.2 um of rows
   * - top-level free rows
     - about 1.0 mm2
     - 1.354 mm2
   * - top-level starting utilization
     - 52%
     - 51.4%

The corridor is taller than planned because the top-level logic came out at 1.4 times the planned area.

After placement at the slow corner, with ideal clocks, 5% OCV and 0.21 ns of setup uncertainty, both levels meet setup. Hold is not repaired yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Top
   * - worst setup slack
     - +0.089 ns
     - +0.116 ns
   * - total negative setup slack
     - 0
     - 0
   * - worst hold slack
     - -0.413 ns
     - -0.747 ns
   * - standard cells
     - 18,117
     - 40,780
   * - standard-cell area
     - 0.269 mm2
     - 0.714 mm2
   * - utilization, floorplanned and placed
     - 53.8%, 56.4%
     - 51.4%, 52.7%

The tile's worst path runs from the swap marker ``row_in[16]`` (2.0 ns input budget) through its buffer tree and the coefficient select into the equalizers' tap-term registers. The top's runs in the fold engine, from ``u_fold.raw_word`` into the correction multiplier. The worst hold paths end at the equalizer memory's write-data pins.

Placement adds 2.6 points of utilization on the tile: the port buffers and, for the most part, the buffer trees that the fanout limit of 8 needs on ``scan_en`` and ``rst_n`` (647 buffers). The placed tile therefore reads 56.4% and fails the check's utilization item, while its floorplan passes.
