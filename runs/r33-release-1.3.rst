R33 Release run of 1.3
======================

A clean clone of commit b59a429, with an empty build folder, an empty
``HOME`` and the locked limits beside it, ran
``make signoff SIGNOFF_FLAGS=--release`` once (from 14:46, after
``tools/check_tools.sh``). It synthesized the RTL, the patched RTL of
release 1.2 and the hard key's RTL, laid out both outlines, made release
1.2's ECO, the spare stage and the metal-only ECO of both, and ran the six
whole sign-off runs: ``txp`` and ``txp_south`` on 5 cores each beside the
ECO stages, then the four ECO levels on 3 cores each, each followed by its
level's own checks. Layouts of this session's other work shared the
machine.

Verdicts::

    SIGNOFF PASS txp_south: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS txp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS txp_south_metal: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS txp_south_osd: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS txp_osd: 31 passed; not applicable: rebuilt, levels, faults
    SIGNOFF PASS txp_metal: 31 passed; not applicable: rebuilt, levels, faults

The ECO stages in this run::

    equivalence: PASS (.../eco/base/1_patched.v equals .../eco/synth/txp.v)
    equivalence: PASS (.../eco/south/1_patched.v equals .../eco/synth/txp.v)
    Against release 1.1: new 649, removed 145, resized 0, net 913, moved 0
    Against release 1.1: new 617, removed 144, resized 0, net 888, moved 0
    cells added 1088 (spares and ties), fillers removed 3807, fillers added 240
    cells added 1088 (spares and ties), fillers removed 3781, fillers added 202
    Spares used: 18
    equivalence: PASS (.../metal/base/1_patched.v equals .../metal/synth/txp.v)
    Spares used: 18
    equivalence: PASS (.../metal/south/1_patched.v equals .../metal/synth/txp.v)

Release 1.1's layouts came out byte for byte as in R26 and R29 (final DEF
md5 90adf670, reduced outline abfc4e8e) and the ECO layouts as in R28 and
R29 (b1e31b5b, bba5b863). The layouts with spares (d6a0eed2, 44fbc8fd) and
the metal levels (b875cf41, 891390e1) have no md5 on record from R31 and
R32; their figures below equal R32's.

The own checks of the three reduced-outline levels (``south-own-checks``,
``south-osd-own-checks``, ``south-metal-own-checks``) did not end in this
run: a ``pkill -f "make south"`` that this session gave to stop a layout of
other work matched their make processes too and terminated them, the first
during the latch-up windows of ``txp_south`` and the others during those of
the ECO levels, and the run exited with status 2. Their sign-off runs had
already ended with the verdicts above. The three targets were then run
again in the same clone, untouched since, with the same environment and
``LU_JOBS`` (5, 3, 3), from 16:30: each exited 0 (16:47, 16:55, 16:55),
with the four-state reset runs and scan shift runs passing and no LU.c or
LU.c1 marker in any window. The own checks of ``txp``,
``txp_osd`` and ``txp_metal`` ended in the run itself and passed.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``txp``
     - ``txp_south``
     - ``txp_osd``
     - ``txp_south_osd``
     - ``txp_metal``
     - ``txp_south_metal``
   * - ``pix_clk`` setup at slow, ns
     - +0.511
     - +0.073
     - +0.516
     - +0.070
     - +0.516
     - +0.070
   * - ``me_clk`` setup at slow, ns (worst-path reports)
     - +2.231
     - +2.051
     - +2.228
     - +2.049
     - +2.228
     - +2.049
   * - Setup in ``shift`` at slow, ns
     - +17.430
     - +17.538
     - +17.432
     - +17.538
     - +17.432
     - +17.538
   * - Hold, worst (fast), ns
     - +0.086
     - +0.090
     - +0.089
     - +0.090
     - +0.083
     - +0.092
   * - Workload power at typical, mW
     - 39.18
     - 39.88
     - 39.86
     - 40.65
     - 39.88
     - 40.67
   * - Static IR drop
     - 0.073%
     - 0.111%
     - 0.074%
     - 0.115%
     - 0.074%
     - 0.115%
   * - Port skew, ns
     - 0.304
     - 0.284
     - 0.310
     - 0.279
     - 0.310
     - 0.278
   * - Placed cells
     - 30,845
     - 31,257
     - 32,437
     - 32,818
     - 32,437
     - 32,818
   * - Cells added, removed, resized, moved (frozen check)
     - \-
     - against the base's placed netlist
     - 1,703, 145, 0, 0
     - 1,671, 144, 0, 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - \-
     - \-
     - 2,420
     - 2,391
     - 75
     - 75
   * - Mutants caught, all and control
     - 96.7%, 85.0%
     - 96.7%, 85.0%
     - 96.7%, 85.0%
     - 96.7%, 85.0%
     - 96.7%, 85.0%
     - 96.7%, 85.0%
   * - Coverage, lines and branches
     - 99.87%, 98.55%
     - 99.87%, 98.55%
     - 99.88%, 98.60%
     - 99.88%, 98.60%
     - 99.88%, 98.61%
     - 99.88%, 98.61%

The ``me_clk`` figures come from the own checks' worst-path reports
(``worst_paths/func_slow.txt``), since sign-off's report gives one setup
figure over both clocks. Release 1.3 is commit b59a429.
