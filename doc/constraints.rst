Hakone-CORR constraints
=======================

Hakone-CORR is timed in two modes at both levels. In ``func`` the core clock ``clk`` runs at 140 MHz and the register-port clock ``reg_clk`` at 20 MHz, with no fixed phase between them. In ``shift`` the tester drives both clocks at 25 MHz and every scan chain shifts. The tile ``corr_tile`` is constrained alone, with port budgets that follow from where its ports connect in the top level ``hakone_corr``.

Each mode has one file that you read with ``read_sdc``. It creates the clocks and sets the case analysis, then sources the part that both modes share from its own folder, and then sets the port budgets of the mode.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - ``constraints/hakone_corr.func.sdc``
     - top level, functional mode
   * - ``constraints/hakone_corr.shift.sdc``
     - top level, scan shift
   * - ``constraints/hakone_corr.common.sdc``
     - top level, uncertainty, drive, load, derates and every exception
   * - ``constraints/corr_tile.func.sdc``
     - tile, functional mode
   * - ``constraints/corr_tile.shift.sdc``
     - tile, scan shift
   * - ``constraints/corr_tile.common.sdc``
     - tile, uncertainty, drive, load and derates

Clocks and modes
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Clock
     - Period
     - ``scan_en``
     - ``test_mode``
   * - ``func``
     - ``clk``
     - 7.142 ns
     - 0
     - 0
   * - ``func``
     - ``reg_clk`` (top level only)
     - 50 ns
     - 0
     - 0
   * - ``shift``
     - ``clk`` and ``reg_clk``
     - 40 ns
     - 1
     - 1

Every clock has an uncertainty of 0.21 ns for setup and 0.05 ns for hold. In ``shift`` the reset synchronizers pass the reset pins through, so ``test_mode`` is held at 1 there. Note that the tile does not read ``test_mode``. Its case analysis only matches the top level's.

Every input, clocks included, is driven by ``sg13g2_buf_4``. Outputs see 20 fF, and ``reg_ack`` and ``reg_rdata`` 50 fF. Cell and net delays are derated by 5% early and late, and the fanout limit is 8.

Port budgets
------------

Every budget counts from the mean clock arrival at the registers. The SDC takes the clock words from ``at_mean_arrival``, which gives ``-clock clk`` before the clock tree and adds a ``-reference_pin`` once ``::clock_tree_built`` is 1. Every ``-min`` delay is 0 unless a row says otherwise.

Top level
~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - ``func``
     - ``shift``
   * - ``smp_data``
     - ``clk``
     - 2.9 ns in
     - 10 ns
   * - ``tim_dump``, ``tim_state``
     - ``clk``
     - 3.9 ns in
     - 10 ns
   * - ``ro_ready``
     - ``clk``
     - 3.2 ns in
     - 10 ns
   * - ``ro_data``, ``ro_valid``, ``ro_last``
     - ``clk``
     - 3.2 ns out
     - 10 ns
   * - ``reg_req``, ``reg_wr``, ``reg_addr``, ``reg_wdata``
     - ``reg_clk``
     - 25 ns in
     - 10 ns
   * - ``reg_ack``, ``reg_rdata``
     - ``reg_clk``
     - 25 ns out
     - 10 ns
   * - ``scan_en``, ``test_mode``, ``scan_in[10:0]``, ``scan_out[10:0]``
     - ``clk``
     - 1.786 ns
     - 10 ns
   * - ``scan_in[11]``, ``scan_out[11]``
     - ``reg_clk``
     - 12.5 ns
     - 10 ns
   * - ``rst_n``, ``reg_rst_n``
     - none
     - see "Exceptions"
     - see "Exceptions"

The scan ports take a quarter of the period of the clock that runs their chain. Chain 11 is on ``reg_clk`` and all others on ``clk``.

Tile
~~~~

The tile's budgets are the project's own. They stand as ``[[timing.port]]`` entries in ``signoff/corr_tile.toml``, and the top level must meet the same figures on its side of each port.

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

The usable part of the period is 7.142 - 0.21 = 6.932 ns. The skew between any two registers of the macro, tile to tile included, may reach 0.6 ns, and the tile's own timing cannot see the part that lies between tiles, so every tile budget carries it.

**Column bus.** The path runs from the column register at the west edge of one tile, along its north side to the east pins, across a channel of 19.2 um and into the column register of the next tile. Call the launching tile's share ``A`` (clock to output and the run across the tile) and the capturing tile's share ``B`` (pin to register, setup and the hold delay described below). With 0.1 ns for the channel and 0.6 ns of skew, ``A + B`` may be 6.932 - 0.7 = 6.23 ns, and each tile gets half of it, 3.1 ns. The input delay of ``col_in`` is then ``A`` + 0.1 + 0.6 = 3.8 ns, and the output delay of ``col_out`` is 0.1 + 0.6 + ``B`` = 3.8 ns. Each side leaves 6.932 - 3.8 = 3.13 ns inside the tile.

**Column bus hold.** At the fast corner the west neighbour's column register changes its output about 0.14 ns after its clock (``sg13g2_dfrbpq_1`` at 20 fF in the synthesized netlist). Take 0.1 ns to allow for the early derate and a lighter load. Its clock can lead this tile's by 0.6 ns, so the new column value can reach ``col_in`` 0.1 - 0.6 = -0.5 ns from this tile's mean clock arrival. That is the ``-min`` input delay of ``col_in``. It makes the tile's own hold repair put about 0.5 ns of delay, plus the register's hold time and the 0.05 ns uncertainty, between the ``col_in`` pins and the column register. On the synthesized netlist before repair this hold slack is -0.53 ns. At the slow corner the same delay cells take roughly twice as long, which still fits in ``B``. The output delay of ``col_out`` keeps a ``-min`` of 0, because the receiving tile's ``col_in`` path already covers the skew and must not be counted twice.

**Corridor ports.** ``row_in``, ``eqc_*`` and ``dmp_shift`` come from registers that the top level places in the corridor above the tile's north-west pin group, and ``dmp_data`` goes to one. The top level's share is about 0.8 ns of clock to output (0.78 ns for ``sg13g2_dfrbpq_1`` at the slow corner), about 0.6 ns of wire and buffering over at most 300 um, and 0.6 ns of skew, so each budget is 2.0 ns. The 4.9 ns left inside the tile covers the row equalizer's first complex product and the swap marker's tap select, and the fanout of ``dmp_shift`` to the eight shadow clock gates.

**Reset.** ``rst_n`` of a tile is the core reset after ``u_rst_core``. It runs from the synchronizer in the north-west arm along the corridor, up to about 2.5 mm to ``u_tile3``. With 0.8 ns of clock to output, about 2.1 ns of buffered wire and 0.6 ns of skew, the budget is 3.5 ns, and 3.4 ns are left for the tile's own reset tree.

**Scan shift.** Every tile port gets the top level's quarter period (10 ns) plus 4 ns for the route from the top's scan pins to the tile, so 14 ns or 35% of the period. ``col_in`` keeps its ``-min`` of -0.5 ns, because hold does not depend on the period.

Exceptions
----------

The only crossings between ``clk`` and ``reg_clk`` are the register-port handshake and the reset synchronizers. Each is bounded with ``set_max_delay -ignore_clock_latency`` of 7.142 ns, one core period, and its hold check is cut with ``set_false_path -hold``. The same exceptions apply in both modes, because the paths exist in both. The tile has no exception.

.. list-table::
   :header-rows: 1

   * - From
     - To
     - Reason
   * - ``rst_n``
     - every register that it clears
     - asserted asynchronously, released through ``u_rst_core``
   * - ``reg_rst_n``
     - every register that it clears, in both domains
     - asserted asynchronously, released through ``u_rst_reg`` and ``u_rst_reg_core``
   * - ``front_request``
     - ``clk``
     - enters ``u_reg_core.u_req_sync``, a two-flop synchronizer
   * - ``front_write``, ``front_address``, ``front_wdata``
     - ``clk``
     - held by the handshake and taken only after the synchronized request
   * - ``core_ack``
     - ``reg_clk``
     - enters ``u_reg_front.u_ack_sync``, a two-flop synchronizer
   * - ``core_rdata``
     - ``reg_clk``
     - held with the acknowledge and taken after the synchronized acknowledge

The write flag, address and data are loaded on the ``reg_clk`` edge that raises the request and are held until the acknowledge returns. The core takes them at least two ``clk`` edges after it first samples the request, so a bound of one core period keeps every bit settled when it is taken. The request and the acknowledge are bounded alike, so that an access keeps the latency that the Hakone-CORR interface gives. Read data are written on the ``clk`` edge that raises the acknowledge, and the front end takes them at least two ``reg_clk`` edges after it first samples the acknowledge, which leaves more than 90 ns. None of these exceptions is a multicycle path inside one clock, so none needs a proof of its own. The handshake that they rely on is exercised by the testbench.

The same crossings stand as ``[[crossing]]`` entries in ``signoff/hakone_corr.toml``: two synchronizers, two qualified groups, and the resets with scheme ``reset`` in ``func``. In ``shift`` the reset pins bypass their synchronizers and have an entry of scheme ``other``.

Register names
--------------

The exceptions and the ``[[crossing]]`` entries name the launching registers by the output nets that they drive in ``hakone_corr`` (``front_request``, ``core_ack`` and so on). Synthesis must keep these names. The flow's synthesis script runs ``rename -wire -suffix _reg`` on the flip-flops before ``dfflibmap``, so a register is called after its output net, for example ``front_wdata[3]_reg``, and the pattern ``front_wdata*`` matches it. A netlist with anonymous register names makes the SDC fail to read, as it should.

Using the constraints in the flow
---------------------------------

Read the mode's file once before the clock tree, with ideal clocks. Between clock tree synthesis and timing repair, set ``::clock_tree_built`` to 1 and read the same file again. The clocks are then propagated, and the port budgets move to the mean clock arrival of the built tree. Timing repair in the ``func`` file alone leaves scan paths unrepaired for hold, because ``scan_en`` is held at 0. To repair them as well, you can follow ``read_sdc`` with ``unset_case_analysis [get_ports {scan_en test_mode}]`` in the flow's own session.

The tile's flow must repair hold at the fast corner on ``col_in``. Expect about 0.5 ns of delay cells on each of the 66 bits.

Checks
------

``signoff run --early`` reads these files in every mode and corner and judges the budgets, the exceptions and that every endpoint is constrained. Both levels pass it on synthesized netlists. It cannot tell whether an exception matches a path while the scan chains are unstitched, and at the top level it needs a Liberty view of the tile to judge paths through the tile. Slack, clock skew at the port registers and the crossings' structure are judged only in a whole run on the routed layout, which has not been done yet.
