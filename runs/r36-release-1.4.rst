R36 Release run of 1.4
======================

A clean clone of commit af6f39c, with an empty build folder, an empty
``HOME`` and the locked limits beside it, ran
``make signoff SIGNOFF_FLAGS=--release`` once (from 18:01, after
``tools/check_tools.sh``; it ended with status 0 at 18:42, after 41
minutes). It applied the ten patches, synthesized
the repaired RTL, laid out both outlines, put the spares into both, and ran
the whole runs of ``txp`` and ``txp_south`` side by side on 7 cores each,
each followed by its own checks. Both final DEFs came out byte for byte
those of the working checkout (base md5 2f3a6354, reduced outline
f0aee05f). Verdicts::

    SIGNOFF PASS txp_south: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS txp: 30 passed; not applicable: frozen, rebuilt, levels, faults

The record check held both runs' main figures to ``runs/signoff.csv`` (R34)
and passed. Every own check of both levels passed: the four-state reset
runs and the scan shift runs through the 8 chains on both netlists with
spares, the spare checks and reports (every logic cell within 277.4 um of
a spare of each master in the base, 251.0 um in the reduced outline), the
clock reports (every port register within 300 ps of the mean at every
corner and mode), the layout measurements, LU.c and LU.c1 on every window
(no marker), the hand-off views and their check (332 pin shapes of each
outline equal to release 1.0's tables), registers behind a clock gate,
test nets, worst paths, the picture by unit and the power by group.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``txp``
     - ``txp_south``
   * - ``pix_clk`` setup at slow, ns
     - +0.132
     - +0.370
   * - ``me_clk`` setup at slow, ns (worst-path reports)
     - +2.403
     - +2.079
   * - Setup in ``shift`` at slow, ns
     - +16.631
     - +18.068
   * - Hold, worst (fast), ns
     - +0.102
     - +0.085
   * - Workload power at typical, mW
     - 40.88
     - 39.92
   * - Static IR drop (VDD)
     - 0.080%
     - 0.603%
   * - Port registers from the mean, ``func`` at slow, ns
     - 0.156
     - 0.203
   * - Placed cells (1,088 spares and ties among them)
     - 32,866
     - 32,256
   * - Utilization over the L, routed
     - 50.2%
     - 54.3%
   * - Registers behind a clock gate
     - 83.4% of 6,475
     - 83.4% of 6,475
   * - Synthesized cells, registers
     - 19,320, 6,474
     - 19,320, 6,474
   * - Mutants caught, all and control
     - 28 of 30, 17 of 20
     - 28 of 30, 17 of 20
   * - Coverage, lines and branches
     - 99.88%, 98.63%
     - 99.88%, 98.63%
   * - Bench, processor time of the 12 runs in sign-off, s
     - 39.1
     - 41.2

Mutant 90, which survived R34, is caught by the ``tall`` run's added case;
the survivors are 11, 23, 95, 100 and 101 (README, Open). The bench's
processor time rose from 28.8 s in R34 to 39.1 s and 41.2 s here, with the
added case and with both runs and their mutation checks side by side.
Release 1.4 is commit af6f39c.
