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

Every clock has an uncertainty of 0.21 ns for setup and 0.05 ns for hold. ``test_mode`` is held at 1 in ``shift``, because the reset synchronizers must pass the reset pins through there. Note that the tile does not read ``test_mode``. Its case analysis only matches the top level's.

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

The tile's budgets are the project's own. They are derived and tabled in the Hakone-CORR plan, section Port budgets of the tile, and stand as ``[[timing.port]]`` entries in ``signoff/corr_tile.toml``. The top level must meet the same figures on its side of each port.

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

The write flag, address and data are loaded on the ``reg_clk`` edge that raises the request and are held until the acknowledge returns. A bound of one core period keeps every bit settled when it is taken, because the core takes them at least two ``clk`` edges after it first samples the request. The request and the acknowledge are bounded alike, so that an access keeps the latency that the Hakone-CORR interface gives. Read data are written on the ``clk`` edge that raises the acknowledge, and the front end takes them at least two ``reg_clk`` edges after it first samples the acknowledge, which leaves more than 90 ns. None of these exceptions needs a proof of its own, because none is a multicycle path inside one clock. The handshake that they rely on is exercised by the testbench.

The same crossings stand as ``[[crossing]]`` entries in ``signoff/hakone_corr.toml``: two synchronizers, two qualified groups, and the resets with scheme ``reset`` in ``func``. In ``shift`` the reset pins bypass their synchronizers and have an entry of scheme ``other``.

Register names
--------------

The exceptions and the ``[[crossing]]`` entries name the launching registers by the output nets that they drive in ``hakone_corr`` (``front_request``, ``core_ack`` and so on). Synthesis must keep these names. The flow's synthesis script runs ``rename -wire -suffix _reg`` on the flip-flops before ``dfflibmap``, so a register is called after its output net, for example ``front_wdata[3]_reg``, and the pattern ``front_wdata*`` matches it. A netlist with anonymous register names makes the SDC fail to read, as it should.

Using the constraints in the flow
---------------------------------

Read the mode's file once before the clock tree, with ideal clocks. Between clock tree synthesis and timing repair, set ``::clock_tree_built`` to 1 and read the same file again. The clocks are then propagated, and the port budgets move to the mean clock arrival of the built tree. Timing repair in the ``func`` file alone leaves scan paths unrepaired for hold, because ``scan_en`` is held at 0. To repair them as well, you can follow ``read_sdc`` with ``unset_case_analysis [get_ports {scan_en test_mode}]`` in the flow's own scripts.

The tile's flow must repair hold at the fast corner on ``col_in``. Expect about 0.5 ns of delay cells on each of the 66 bits.

Checks
------

``signoff run --early`` reads these files in every mode and corner and judges the budgets, the exceptions and that every endpoint is constrained. Both levels pass it on synthesized netlists. It cannot tell whether an exception matches a path while the scan chains are unstitched, and at the top level it needs a Liberty view of the tile to judge paths through the tile. Slack, clock skew at the port registers and the crossings' structure are judged only in a whole run on the routed layout (run record 15 for both levels).
