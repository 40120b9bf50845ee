R29 Release run of 1.2
======================

A clean clone of commit 73d30a0, with an empty build folder, an empty
``HOME`` and the locked limits beside it, ran
``make signoff SIGNOFF_FLAGS=--release`` once (from 16:43). It synthesized
the RTL and the patched RTL, laid out both outlines, made the ECO of both,
and ran the four whole sign-off runs side by side on 4 cores each, followed
by each level's own checks. A local CI run shared the machine for part of
it. Every DEF came out byte for byte as in the working checkout: release
1.1's base as in R26 (md5 90adf670), the ECO layouts as in R28 (base
b1e31b5b, reduced outline bba5b863). Verdicts::

    SIGNOFF PASS txp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS txp_south: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS txp_osd: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS txp_south_osd: 31 passed; not applicable: rebuilt, levels, faults

The ECO's stage in this run::

    equivalence: PASS (.../eco/base/1_patched.v equals .../eco/synth/txp.v)
    equivalence: PASS (.../eco/south/1_patched.v equals .../eco/synth/txp.v)
    Against release 1.1: new 649, removed 145, resized 0, net 913, moved 0
    Against release 1.1: new 617, removed 144, resized 0, net 888, moved 0

.. list-table::
   :header-rows: 1

   * - Figure
     - ``txp``
     - ``txp_south``
     - ``txp_osd``
     - ``txp_south_osd``
   * - Power, workload at typical, mW
     - 39.18
     - 39.88
     - 39.86 (with a window)
     - 40.65 (with a window)
   * - ``pix_clk`` setup at slow, ns
     - +0.511
     - +0.073
     - +0.516
     - +0.070
   * - Setup in ``shift`` at slow, ns
     - +17.430
     - +17.537
     - +17.432
     - +17.538
   * - Hold, worst, ns
     - +0.086
     - +0.090
     - +0.087
     - +0.090
   * - Static IR drop
     - 0.073%
     - 0.111%
     - 0.073%
     - 0.113%
   * - Port skew, ns
     - 0.304
     - 0.284
     - 0.310
     - 0.279
   * - Placed cells
     - 30,845
     - 31,257
     - 31,349
     - 31,730
   * - Cells added, removed, moved (frozen check)
     - \-
     - against the base's placed netlist
     - 649, 145, 0
     - 617, 144, 0
   * - Nets rerouted
     - \-
     - \-
     - 1,241
     - 1,187
   * - Mutants, coverage of lines and branches
     - 29/30, 17/20; 99.87%, 98.55%
     - the same
     - 29/30, 17/20; 99.88%, 98.60%
     - the same
   * - Bench time in sign-off, s
     - 52.7
     - 52.4
     - 56.6
     - 60.2

Every own check of the four levels passed, and the run ended with exit 0
after 132 minutes (7,943 s): the four-state reset runs of both RTLs and of
the four final netlists, the scan shift through all 8 chains of each (795
or 796 flops in release 1.1's layouts, 807 or 808 in the ECO's), the clock
reports (every port register within 300 ps of the mean arrival at every
corner and mode, in all four), the layout measurements, LU.c and LU.c1 on
48 windows of each base layout and 40 of each reduced one (0 markers), the
hand-off views with their check (332 pin shapes of each level equal to
release 1.0's tables, the reduced outline's kept pins equal to its base's),
the ECO's frozen tables equal to the committed ones, the gated-register
count (83.5% of 6,363 registers in release 1.1, 83.6% of 6,458 in the
ECO), the test nets, the worst paths, the unit pictures and the power by
group.

Nothing failed. The gate-level runs and mutants took the longest (about
60 and 65 minutes of each sign-off run on 4 cores, with four runs side by
side), then the latch-up windows of the own checks.
