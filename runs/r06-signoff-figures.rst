R06 Sign-off figures of the final layout
========================================

``signoff run signoff/txp.toml --record --only design,size,bench,coverage,
placement,grid,routing,antenna,power,ir,slack,clocks,electrical,corners,
parasitics,goals`` on a work tree at commit 6d7a777, with the layout rebuilt
after the supply-pin fix of R05 (``make synth`` and ``make -C flow final``).
All 16 checks passed in 6 minutes 49 seconds, and the run wrote
``runs/signoff.csv`` (the sign-off command's own record of the main figures,
which later runs are held to).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, func, slow / typical / fast
     - +0.441 / +1.895 / +2.432 ns
   * - Setup slack, shift, slow
     - +16.76 ns
   * - Hold slack, func, slow / fast
     - +0.236 / +0.037 ns
   * - Hold slack, shift, fast
     - +0.037 ns
   * - Clock latency, skew, port skew
     - 2.41 ns, 0.295 ns, 0.177 ns
   * - Clock slew at typical
     - 66 ps
   * - Power (workload run, typical)
     - 74.1 mW (macros 24.4, clock 14.5, leakage 0.01)
   * - Static IR drop
     - 0.099% (1.19 mV), fed over the 35 TopMetal1 pin shapes of each rail
   * - Placed cells, synthesized cells, registers
     - 29,919, 19,008, 6,348
   * - Router violations
     - 0
   * - Wire length
     - 2.20 m, on Metal2 to Metal5 only
   * - Coverage
     - 99.7% of lines, 98.4% of branches
   * - Bench figures
     - 960 line clocks, 6 latency clocks

The static drop is small because the rails are fed over all their supply pins,
as if the top level's TopMetal2 grid met every TopMetal1 strap. Feed points at
an assumed TopMetal2 pitch, which the integration notes should state, are not
modelled yet. Lock, mutants, gatesim, equiv, rtl, structure, crossings,
macros, sdc, constrained, exceptions, drc and lvs were not part of this run;
they are judged in the whole run R07.

The project's own checks passed on the same layout with ``make own-checks``
(30 seconds): the four-state reset run on the RTL and on the routed netlist,
the scan shift run through all 8 chains of the routed netlist (793 or 794
flops each, no bit wrong), the clock report (every port register within
300 ps of the mean arrival at every corner and mode) and the layout
measurements (48.9% over the L, 29,919 placed cells).
