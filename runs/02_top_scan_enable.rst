Top placement: false -22.6 ns from an unbuffered scan enable
============================================================

The first placement of ``hakone_corr`` (``EQ_TAPS`` of 3) reported a worst setup slack of -22.594 ns and a TNS of -88.6 ns.

Cause
-----

The SDC holds ``scan_en`` at 0 by case analysis in ``func``. ``repair_design`` then leaves the ``scan_en`` net unbuffered, with every scan flip-flop's enable and the memory wrappers' enable gates on it. Its slew of about 73 ns went through the memory-enable gates into the SRAM pin registers and produced the false violation.

Fix
---

The flow lifts the case analysis on ``scan_en`` and ``test_mode`` in its own scripts before repair, so the net is buffered to the fanout limit of 8 and shift paths get hold repair too. Sign-off still applies the case analysis by mode.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
   * - case analysis kept in the flow
     - -22.594 ns
     - -88.6 ns
   * - case analysis lifted for repair
     - +0.225 ns
     - 0
