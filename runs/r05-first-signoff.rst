R05 First whole sign-off run
============================

``signoff run signoff/txp.toml`` on a work tree at commit 21c7223 (RTL as of
65e23f1), with the layout of R04 and the synthesized netlist copied into its
build folder. Every mode (func, shift) was timed at every corner. The work
tree has no locked limits beside it, so lock was not applicable there; lock
passed in the project's own checkout.

Three checks failed; each was mended before the next run (R06):

.. list-table::
   :header-rows: 1

   * - Check
     - Report
     - Cause
     - Fix
   * - crossings
     - ``u_me_reset.stage_2 (me_clk) to scan_out[0] (pix_clk)``, no entry
     - the chain that holds the me_clk flops ends on this flop, and func
       times the scan outputs against pix_clk
     - a ``[[crossing]]`` entry of scheme other for func, with its reason
       (a9df48a)
   * - rtl
     - 78 of 6,258 registers and 40 of 3,794 macro inputs differ, all in
       the windows, and 114 RTL registers without a partner
     - synthesis numbers the elements of the windows' unpacked register
       arrays in the other order from the RTL reader, and names some
       statistics and classifier registers otherwise; the flow's own
       equivalence check proves the same netlist equal to the RTL
     - ``[[retimed]]`` for the windows and those registers; rtl then passed
       with 16 of 23,078 points on random runs (7ef1526)
   * - mutants
     - 23 of 30 caught in the draw over all modules (at least 26)
     - the work tree predated the bench's new tests
     - the ``tall`` run and the extended ticker and backpressure runs; 27 of
       30 and 16 of 20 in the run of the CI (R06)

Everything else passed: design, size, structure, bench, equiv, antenna,
grid, placement, parasitics, electrical, coverage, slack (42 items),
corners, constrained, clocks, exceptions, sdc, gatesim (20 items), macros,
routing, power, ir and lvs. DRC was still running when the next run started.
