R26 Release run of 1.1
======================

The two electrical misses of the reduced outline in R25 were repaired on
the routed database (commit 125e170). Before its repairs, the routed stage
moves any load of an SRAM output that was legalized on the far side of its
macro back to the pin's side, and gives every SRAM clock copy that stands
more than 600 um from its pin a second ``buf_8`` at the pin. The clock tree
is untouched. In the reduced outline this moved one repair buffer
(``rebuffer4532``, on the histogram's A_DOUT[21]) and buffered 9 SRAM clock
pins, the two of ``u_prev_gather_even`` among them; in the base it buffered
4. In the working checkout sign-off's parasitics, slack and electrical
checks then passed in both outlines::

    txp_south  PASS  electrical   19 of 19 items (the R25 pending rows aside)
    txp_south  PASS  slack        42 of 42 items passed
    txp        PASS  electrical   19 of 19 items passed

Release run
-----------

A clean clone of commit 125e170, with an empty build folder, an empty
``HOME`` and the locked limits beside it, ran
``make signoff SIGNOFF_FLAGS=--release`` once (11:06 to 12:36, 89
minutes, beside a CI run for its first 31 minutes). Both DEFs came out byte for
byte those of the working checkout (base md5 90adf670, reduced outline
abfc4e8e). Verdicts::

    SIGNOFF PASS txp_south: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS txp: 30 passed; not applicable: frozen, rebuilt, levels, faults

Every own check of both outlines passed: four-state reset runs of the RTL
and both final netlists, scan shift through all 8 chains of both, the clock
reports (port registers at most +0.271 ns from the mean in the base and
+0.144 ns in the reduced outline, every corner and mode), the layout
measurements, LU.c and LU.c1 on 48 windows of each outline (0 markers), the
hand-off views with their check (332 pin shapes of each outline equal to
release 1.0's tables in ``flow/release-1.0``), the gated-register count, the
test nets, the worst paths, the unit picture and the power grouping.

Worst paths, from ``make -C flow worst-paths`` with sign-off's SPEF::

    base, func slow, pix_clk setup
     +0.511  src_prev_data[29] -> u_source.stream_prev_data[29] (input port budget)
     +0.568  u_stats.candidate_pair[1] -> u_window.candidate_read_odd[1] (15 levels)
     +0.637  u_classify.u_history_2 A_DOUT[38] -> u_classify.history_capture[102]
    base, func slow, me_clk setup
     +2.231  vec_out_ready -> u_link.vec_out_data[26] (input port budget)
    base, func fast, hold
     +0.086  u_classify.stage1_sad1[2] -> u_classify.stage3_product2[17]/SCD (scan path)
    reduced, func slow, pix_clk setup
     +0.074  u_stats.delay_index[3] -> u_stats.slot_next[31] (ring read, 15 levels)
     +0.128  u_window.gather_even_address[14] -> u_prev_gather_even B_ADDR[6]
    reduced, func slow, me_clk setup
     +2.051  vec_out_ready -> u_link.vec_out_data[19]
    reduced, func fast, hold
     +0.090  u_window.request_offset[2] -> u_window.prev_write_address[4]/SCD (scan path)

The reduced outline's worst setup path is the delay line's read through the
one-hot index into the slot registers, with its launch 0.4 ns later than its
capture; the next change there would duplicate the index per group of
stages. Worst hold paths are scan paths between gated groups. Clock latency
of pix_clk at slow spans 1.74 to 2.39 ns at register clock pins in the base
(5,998 registers), against 0.05 ns for me_clk.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R22)
     - R26 base
     - R26 reduced
   * - Power, workload at typical
     - 73.48 mW (reduced 73.99)
     - 39.18 mW
     - 39.88 mW
   * - Registers, macros, clock tree, logic and buffers
     - 32.89, 24.44, 13.36, 2.28 mW
     - 11.12, 17.45, 6.92, 2.90 mW
     - 11.00, 17.45, 6.66, 4.05 mW
   * - ``pix_clk`` setup at slow, ``me_clk`` setup
     - +0.321, +2.238 ns
     - +0.511, +2.231 ns
     - +0.073, +2.051 ns
   * - Setup in shift at slow
     - +17.085 ns
     - +17.430 ns
     - +17.537 ns
   * - Hold, worst of every corner and mode
     - +0.088 ns
     - +0.086 ns
     - +0.090 ns
   * - Port registers from the mean clock arrival (clock report)
     - within 300 ps
     - +0.271 ns at worst
     - +0.144 ns at worst
   * - Static IR drop
     - 0.077% (0.166%)
     - 0.073%
     - 0.111%
   * - Synthesized cells, registers
     - 18,999, 6,348
     - 18,406, 6,362
     - same netlist
   * - Placed cells
     - 29,702 (29,749)
     - 30,845
     - 31,257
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
   * - Mutants caught, main and control
     - 28 of 30, 17 of 20
     - 29 of 30, 17 of 20
     - 29 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.73%, 98.45%
     - 99.87%, 98.55%
     - 99.87%, 98.55%
   * - Bench in Verilator, 11 runs
     - 30.2 s
     - 68.7 s
     - 70.9 s

The bench's time is over the project's 40 s budget (not met, see the
README's Open); part of this run shared the machine with a CI run.

Power by unit, base outline, from ``make -C flow power-groups`` on the
release run's sign-off folder: statistics registers 2.99 mW (release 1.0
11.81), classifier 0.93 (6.13), link 1.41 (3.50), window 1.43 (3.24), scroll
estimator 0.03 (2.52), configuration 0.06 (1.41), blend 3.35 (3.35), source
0.90 (0.92); the window's macros 15.13 mW (21.75). Gated share by unit:
window 85.0%, statistics 81.0%, classifier 87.9%, scroll estimator 99.8%,
blend 84.4%, configuration 96.2%, link 82.3%, source 0%.

Mutant survivors: 22 (``u_blend.stage_3_sof`` never reset) in the main
draw; 94 (``!me_closed`` stuck at 0 in the link's inbound write enable, new
with the FIFO word gates), 98 and 99 (the link's close logic, as in release
1.0) in control logic. None is caught by another test here.

