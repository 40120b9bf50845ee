R25 Release attempt for 1.1
===========================

A clean clone of commit 91e90b7, with an empty build folder, an empty
``HOME`` and the locked limits beside it, ran
``make signoff SIGNOFF_FLAGS=--release`` (10:13). Synthesis and both layouts
were rebuilt, and both DEFs came out byte for byte those of the working
checkout whose figures had been recorded at that commit (base md5
f1038009, reduced outline e65cddcd). The run was stopped at 10:38, after the
reduced outline's electrical check had failed, to try a fix; DRC, LVS, IR
drop, gate-level runs, mutants, the macro checks, the record and the own
checks had not ended. Release 1.1 is therefore not signed off.

Every check that ended passed, in both outlines, but one::

    FAIL  electrical   7 of 19 items passed
          fail slew/func/slow_1p08V_125C: 2 pins over; worst
               u_window.u_prev_gather_even.g_256x32.u_macro/B_CLK 0.8803 ns (at most 0.5952),
               u_window.u_prev_gather_even.g_256x32.u_macro/A_CLK 0.5969 ns (at most 0.5952)
          fail capacitance/func/slow_1p08V_125C: 1 pins over; worst
               u_scroll.u_histogram.g_64x64.u_macro/A_DOUT[21] 88.74 fF (at most 64)

The failing outline is the reduced one: the base's slew and capacitance
reports of the same run were all met (worst slew 0.394 ns at
``u_candidate_0_odd`` B_CLK). The checks that ended and passed were lock,
design, size, structure, crossings, antenna, equivalence, placement, grid,
parasitics, routing, slack, corners, bench, coverage, constraints, clocks,
SDC, exceptions and power in both outlines, and the frozen check of the
reduced outline. DRC, LVS, IR drop and mutants were cut off by the stop and
ended as errors, which is no result.

Causes, read from the layout of the same DEF in the working checkout:

- The clock copies of ``u_prev_gather_even``, at the west edge, stand 739
  and 928 um from their pins, beside the leaf of the capture registers'
  clock gate (the base's copies of that macro are 289 and 312 um away), and
  the route to B_CLK detours round the SRAM rows.
- ``u_histogram``'s A_DOUT[21] drives a buffer that a repair inserted and
  the legalizer placed north of the macro, 75 um from the pin on its south
  edge, so the wire goes round the 784 um wide macro.

A fix was tried at b25b74e: the free leaf of the same clock nearest a far
SRAM clock pin stood in for the capture registers' leaf, and any load of an
SRAM output on the far side of its macro moved back to the pin's side before
the routed repair. The reduced outline's flow then ended at -0.29 ns in its
own finish report, on the delay line's data input (``early_next`` into the
stage groups, through a buffer driving 0.64 pF across the die), and the
output move never fired on that layout. The change was taken back (1fd5635),
and both misses stay in ``signoff/pending``.

Figures of the R25 layouts
--------------------------

From sign-off's bench, size, placement, routing, power, slack, constraint,
exception and goal checks of the same DEFs in the working checkout (written
to ``runs/signoff.csv`` at 91e90b7), the clock report, the layout
measurements, the gated-register count and the power grouping:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R22)
     - R25 base
     - R25 reduced
   * - Power, workload at typical
     - 73.48 mW (reduced 73.99)
     - 39.13 mW
     - 39.76 mW
   * - Registers, macros, clock tree, logic and buffers
     - 32.89, 24.44, 13.36, 2.28 mW
     - 11.12, 17.45, 6.92, 2.85 mW
     - 11.00, 17.45, 6.65, 3.94 mW
   * - ``pix_clk`` setup at slow, ``me_clk`` setup
     - +0.321, +2.238 ns
     - +0.511, +2.231 ns
     - +0.089, +2.051 ns
   * - Setup in shift at slow
     - +17.085 ns
     - +17.430 ns
     - +17.594 ns
   * - Hold, worst of every corner and mode
     - +0.088 ns
     - +0.086 ns
     - +0.090 ns
   * - Port registers from the mean clock arrival
     - within 300 ps
     - +0.271 ns at worst
     - +0.135 ns at worst
   * - Synthesized cells, registers
     - 18,999, 6,348
     - 18,406, 6,362
     - same netlist
   * - Placed cells, standard-cell area
     - 29,702, 619,864 um2
     - 30,829, 634,376 um2
     - 31,224, 646,453 um2
   * - Utilization over the L, routed
     - 48.8% (53.3%)
     - 49.2%
     - 54.1%
   * - Registers behind a clock gate
     - 41.0%
     - 83.5% (5,312 of 6,363)
     - same netlist
   * - Throughput, latency, class update
     - 960, 6, 6 clocks
     - 960, 6, 6 clocks
     - 960, 6, 6 clocks

Gated share by unit: window 85.0%, statistics 81.0%, classifier 87.9%,
scroll estimator 99.8%, blend 84.4%, configuration 96.2%, link 82.3%, source
0% (release 1.0: statistics 74.4%, blend 84.4%, all others 0%). Power by
unit and group is in ``build/flow/power_groups`` of a ``make signoff`` run;
the named groups of R23 went from 8.56 to 0.24 mW (delay line), 2.63 to 0.61
(link FIFO words), 1.48 to 0.01 (history capture), 0.75 to 0.01 (scroll
histogram) and 0.71 to 0.01 mW (configuration staging and shadow). IR drop
was measured in R24 (0.073% and 0.087%) and not in R25.

Not run for these layouts: the worst-path report of both outlines, the
gate-level runs, mutants, IR drop, the latch-up windows and the hand-off
views with their pin check. The pin tables of both outlines were checked
against release 1.0's at placement (the floorplan's fixed core), not on the
hand-off views of R25.
