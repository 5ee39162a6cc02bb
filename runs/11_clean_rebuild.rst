Clean rebuild with the scan relink and ECO fixes
================================================

Both levels were rebuilt through ``make THREADS=4 signoff`` with the fixes that run record 10 called for: the scan relink that no longer moves a repair buffer's input (commit cf51270), the ECO that keeps weak buffers and delay cells out of its design repair (commit d4501cf) and reset-tree buffers of seven loads (commit e821f3a).

Two clones were built side by side. Clone A was made at commit 2a2755c with an empty build folder. Clone B had been made earlier with an empty build folder, and ``make`` had rebuilt each of its stages whenever the content of that stage's inputs changed. Its clock tree and routed databases are byte for byte equal to those of clone A (``cmp``), so the two clones are the same build. The figures below are clone A's up to the route stage, and the ECO attempts are described in order.

Top level, stages
-----------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup slow (ns)
     - Hold slow / fast (ns)
     - Slew, cap, fanout pins (flow)
     - Cells
     - Other
   * - place
     - +0.567
     -
     -
     - 41,160
     - 49.0% cell utilization
   * - clock tree
     - +0.284
     - +0.027 / +0.014
     - 0
     - 43,702
     - skew 0.455 ns, 469 hold buffers, reset tree rebuilt in 5 levels
   * - global route
     - -0.011
     - +0.124 / +0.050
     - 2
     - 43,769
     - 0 overflow
   * - detailed route
     - +0.397
     - -0.071 / -0.026
     - 61
     - 43,881
     - 0 router violations, 2 antenna rounds, 0 antenna nets
   * - ECO, commit 2a2755c
     - +0.403
     - +0.143 / +0.039
     - 3
     - 43,970
     - sign-off: 2 capacitance pins in ``func``, 3 in ``shift``
   * - ECO, commit 1c10c4e
     - +0.403
     - +0.143 / +0.039
     - 2
     - 43,970
     - 3 drivers sized up; sign-off: 1 capacitance pin
   * - ECO, commit 112e3a5
     - +0.399
     - +0.144 / +0.039
     - 2
     - 43,978
     - 43 drivers sized up, 0 slew or capacitance pins, 2 fanout pins of 9 with a diode

The reset tree no longer carries the fault of run record 10. Its buffers take seven loads each, and no ECO split of a reset net was needed. The equivalence check, the gate-level bench, power and IR drop all pass on this build, so the scan relink fix holds on the routed top.

Capacitance after the ECO
-------------------------

The 61 slew and capacitance pins of the route stage sit on the register-port data nets, which cross about 700 um from the front end at the notch's south edge to the register file in the arm, and on a few reset and scan nets. The ECO's design repair clears almost all of them, but each attempt left a pin or two over the 300 fF limit of a size-1 cell.

.. list-table::
   :header-rows: 1

   * - ECO
     - Change
     - Sign-off capacitance pins
   * - commit 2a2755c
     - repair on the route stage's parasitics, weak buffers and delay cells kept out
     - ``_44853_/Y`` 317.4 fF, ``_44877_/Y`` 311.7 fF, and in ``shift`` ``_47605_/Y`` 323.2 fF
   * - commit 1c10c4e
     - ``test_mode`` free during the repair, and every driver still over its limit sized up
     - ``u_rst_reg_core.async2_reg/Q`` 303.9 fF
   * - commit 112e3a5
     - every driver above 75% of its limit sized up
     - none (SIGNOFF PASS)

Two causes showed. ``repair_design`` buffers along estimated Steiner wires, so on a routed net that is longer than its estimate it finds nothing to insert although the extracted load is over the limit. The three inverters of the first attempt stayed ``sg13g2_inv_1``. The ``_47605_`` net is constant in ``func``, where ``test_mode`` is 0, so the flow, which repairs in ``func``, never saw it, while sign-off checks it in ``shift``. The second attempt fixed both. Its one remaining pin is a net that the ECO did not edit: the detailed router rerouted the net of the reset synchronizer ``u_rst_reg_core`` around the new cells, and its load rose from 250 fF at the route stage to 300 fF in the flow's extraction (303.9 fF in sign-off's). A driver that sits close to its limit before the ECO can therefore be pushed over by routing alone.

The third attempt sizes up every driver above 75% of its limit after the repair, to the smallest size that carries the load at that fraction. The kit's slow Liberty gives each output 0.3 pF of limit per unit of drive (``sg13g2_nor2_2`` is the one exception, at 0.3 pF), so the script sets the fraction as a design limit for one size at a time and takes only the violators of that size. On the database of the second attempt this chose 38 drivers, among them ``sg13g2_buf_2`` repair buffers at 540 to 580 fF against 600.

Sign-off
--------

``make signoff`` in clone B ran every step after the ECO (final database, GDS, views, hand-off, pictures), then ``signoff`` with ``--record`` on both levels and the project's own checks. Both levels gave SIGNOFF PASS (``excerpts/signoff_corr_tile_4.txt``, ``excerpts/signoff_hakone_corr_5.txt``). The tile's figures equal those of run record 10, because its databases did not change.

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 156 s
   PASS  slack        39 of 39 items passed, 160 s
   PASS  lvs          13 of 13 items passed, 976 s
   PASS  drc          3 of 3 items passed, 4180 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS hakone_corr: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

.. list-table::
   :header-rows: 1

   * - Top level, sign-off
     - slow
     - typical
     - fast
   * - setup, ``func`` (ns)
     - +0.399
     - +1.874
     - +2.471
   * - hold, ``func`` (ns)
     - +0.144
     - +0.082
     - +0.040
   * - setup, ``shift`` (ns)
     - +1.855
     - +4.049
     - +5.285
   * - hold, ``shift`` (ns)
     - +0.183
     - +0.095
     - +0.040
   * - mean clock arrival at the ``clk`` registers (ns)
     - 2.806
     - 1.778
     - 1.213
   * - mean clock arrival at the ``reg_clk`` registers (ns)
     - 0.461
     - 0.290
     - 0.195

Clock slew at typical was 60.6 ps and port skew 0.224 ns. DRC found 0 violations (without density), LVS matched 13 of 13 cells, and the antenna check passed with the tile's pins judged through its abstract. Static IR drop was 0.149% (1.79 mV), and power in the sustained workload 137.9 mW, of which 98.1 mW are the macros, each tile counted at the 24.5 mW of its own run. The die is 4,212,282 um2 against the goal of 4,212,300 um2, with 43,978 cells in the final database (30,911 at synthesis).

Own checks
----------

The project's checks in ``make signoff`` all passed on this build.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Excerpt
   * - floorplan check, both levels on their final databases
     - all items pass; starting utilization 55.8% (tile) and 52.5% (top), channels 19.20 um, 66 column pin pairs, 4 top chains and 8 through the tiles
     - ``excerpts/floorplan_check_11.txt``
   * - scan shift simulation
     - 2 chains of 881 in the tile, 12 chains at the top (2,156, 2,157, 2,157 and 83 top-level flip-flops)
     - 
   * - four-state check after reset
     - no output X or Z
     - 
   * - flat timing, both modes
     - func: setup +0.399 ns (slow), hold +0.040 ns (fast); shift: setup +1.546 ns, hold +0.040 ns; column paths setup +2.153 ns, hold +0.886 ns
     - ``excerpts/flat_timing_4.txt``
   * - clock targets
     - skew 0.453, 0.292 and 0.202 ns (slow, typical, fast), insertion 3.050 ns
     - ``excerpts/clock_4.txt``

The reset into ``u_tile3``, which missed in run record 10, now has +1.489 ns of setup at the slow corner in ``func``. The shift setup of +1.546 ns in flat timing is below sign-off's +1.855 ns, because the flat run times the tiles' own netlists, where sign-off reads their Liberty views.

``signoff run --release`` at commit 981cc56 gave SIGNOFF PASS for the tile (``excerpts/release_corr_tile.txt``). ``signoff run --release`` from the same commit gave SIGNOFF PASS for the top, 30 checks passed with the record compared (``excerpts/release_hakone_corr.txt``). At a release of over 10,000 cells it leaves out the kit's extra DRC rules, which the ``--record`` run had passed.

``tests/cases/run.sh`` on the outputs of this build showed all 25 bad-input cases failing as intended (``excerpts/cases_11.txt``).


Not checked
-----------

No single ``make signoff`` ran from an empty build folder at commit 112e3a5. Clone A was stopped at the ECO stage, which then changed twice, and clone B's whole-run figures stand for both. The ECO attempt of commit 1c10c4e was not run to the end of sign-off (IR drop, LVS and DRC were not reached). Density rules, SRAM interiors, glitch power, crosstalk and current density were not checked, as the Hakone-CORR integration lists.
