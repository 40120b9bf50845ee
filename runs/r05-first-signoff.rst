R05 First whole sign-off run
============================

``signoff run signoff/txp.toml`` on a work tree at commit 21c7223 (RTL as of
65e23f1), with the layout of R04 and the synthesized netlist copied into its
build folder. Every mode (func, shift) was timed at every corner. The work
tree has no locked limits beside it, so lock was not applicable there; lock
passed in the project's own checkout.

Four checks failed; each was mended before the next runs (R06, R07):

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
       30 and 16 of 20 in the CI run at 6d7a777
   * - drc
     - 140 markers of ``topmetal1_pin_Offgrid`` (deck back), in pairs at
       y = 133.056 um on every TopMetal1 supply pin
     - the supply pins began at exactly 8% of the die height, off the 5 nm
       grid
     - the pin floor is rounded up to the grid, 133.060 um (6d7a777)

Everything else passed: design, size, structure, bench, equiv, antenna,
grid, placement, parasitics, electrical, coverage, slack (42 items),
corners, constrained, clocks, exceptions, sdc, gatesim (20 items), macros,
routing, power, ir and lvs. The run was cut off at 90 minutes by the time
limit that the run was started under, while two DRC decks of the kit
(extra0, with the NW rules, and extra4, with the LU rules) were still running
after 104 minutes each on one core; the other DRC decks had finished, with
the markers above as their only finding.
