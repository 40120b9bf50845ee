R32 Hard key as a metal-only ECO, and whole runs of the four ECO levels
=======================================================================

``make metal`` made the OSD window's hard key (specification, sections OSD
window hard key and Metal-only ECO) on both outlines' layouts with spares
(R31), and the four ECO levels were then signed off whole on the committed
layouts, each at ``-j 3`` side by side, from commit f457469 (``signoff run
... --record`` in a checkout of that commit, with the build folder of the
working checkout).

.. image:: r32-layout.png

Logic
-----

Synthesis of the patched RTL gave 2 new registers (``u_blend.staged_window``
and ``u_blend.center_window``) and moved none (register check: 0 faults).
The cone copy found 10 changed endpoints (the 2 flags' clock, data and reset
and the data of ``key_pipe[20]`` to ``key_pipe[23]``) and 16 new gates,
reusing 17 nets of the layout proved equal. Mapped onto the spare masters
alone they stayed 16 cells: 5 ``a21oi_1``, 4 ``nor2_1``, 3 ``nand2_1``, 3
``inv_1`` and 1 ``o21ai_1``. The 5 gates they replace stay in place, cut
from their loads, each output keeping its Via1 and a Metal2 landing. The
patched netlist of each outline was proved equal to the new netlist before
routing.

.. list-table::
   :header-rows: 1

   * - Binding
     - Base
     - Reduced outline
   * - Spares used (of 816)
     - 18, from clusters 18 (6), 19 (14), 27 (2)
     - 18, from clusters 18 (7), 19 (13), 27 (2)
   * - Wire to the nets' nearest pins, sum over the 18 cells
     - 4,650 um
     - 5,470 um
   * - ``center_window`` clock leaf (sinks after), reach
     - ``clknet_leaf_114_pix_clk`` (8), 12 um
     - ``clknet_leaf_128_pix_clk`` (7), 70 um
   * - ``staged_window`` clock leaf (sinks after), reach
     - ``clknet_leaf_138_pix_clk`` (2), 135 um
     - ``clknet_leaf_218_pix_clk`` (7), 49 um
   * - Scan links taken
     - ``u_window.gathered_data[36] -> [35]``,
       ``u_blend.g_row[2].g_word[14].classes[5] -> [14]``
     - ``u_source.line_clock[5] -> [3]``, ``u_stats.pair_edge[2] -> [3]``

The leaves of the blend's class registers were full (8 sinks) or had
Metal5 wiring, so each flag took the nearest free-tree leaf of ``pix_clk``
with room; their arrival differs from their leaf's mean by at most 1 ps
(stage's own extraction). Each new flop's reset and ``scan_en`` branch had
room within 8.

Routing and layers
------------------

75 nets changed their pins (19 gained, 18 lost, 2 moved, 18 new and 18
spare stubs left empty); 57 of them were routed in the held-wire session,
with every other net held: 34,665 (reduced 34,939) other nets and both
supply nets came out byte for byte as before. The router and the spliced
layout showed no violation and no antenna fault. The only changed net with
kept-layer wiring, ``u_blend.fetch_in_window`` of the reduced outline
(Metal5 and Via4), only gained a pin and kept that wiring.

.. list-table::
   :header-rows: 1

   * - Shapes added / removed
     - Base wires
     - Base vias
     - Reduced wires
     - Reduced vias
   * - Metal1, Via1
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0
   * - Metal2
     - 147 / 107
     - 87 / 49
     - 161 / 105
     - 83 / 46
   * - Metal3
     - 110 / 37
     - 145 / 56
     - 171 / 40
     - 185 / 56
   * - Metal4
     - 60 / 3
     - 58 / 7
     - 114 / 5
     - 102 / 10
   * - Via4, Metal5, TopVia1, TopMetal1
     - 0 / 0
     - 0 / 0
     - 0 / 0
     - 0 / 0

(Via counts on a metal layer are the via pads there.) The changed nets hold
5,786 um of wire in the base (6,927 um reduced) against 1,608 um (1,794 um)
before; the longest new net is about 340 um on Metal4. ``signoff run --only
frozen`` passed both metal levels before the whole runs (base layers, pins,
pin order, outline and the kept layers Metal1, Via4, Metal5, TopVia1 and
TopMetal1).

The stage took 173 s for the base and 184 s for the reduced outline from an
empty metal folder on a machine running four sign-off runs, and wrote both
final DEFs byte for byte as the earlier run.

Sign-off
--------

All four levels ended ``SIGNOFF PASS`` with 30 checks passed (rebuilt,
levels, faults and record not applicable; the figures were written with
``--record``)::

    SIGNOFF PASS txp_osd: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS txp_south_osd: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS txp_metal: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS txp_south_metal: 30 passed; not applicable: rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``txp_osd`` (R29, no spares)
     - ``txp_osd`` with spares
     - ``txp_metal``
     - ``txp_south_osd`` with spares
     - ``txp_south_metal``
   * - ``pix_clk`` setup, slow, ns
     - +0.516
     - +0.516
     - +0.516
     - +0.070
     - +0.070
   * - Hold, fast, ns
     - +0.087
     - +0.089
     - +0.083
     - +0.090
     - +0.092
   * - ``me_clk`` setup, slow, ns (worst paths)
     - +2.228
     - \-
     - +2.228
     - \-
     - +2.049
   * - Setup in ``shift``, slow, ns
     - +17.432
     - +17.432
     - +17.432
     - +17.538
     - +17.538
   * - Workload power, mW
     - 39.86
     - 39.86
     - 39.88
     - 40.65
     - 40.67
   * - Placed cells
     - 31,349
     - 32,437
     - 32,437
     - 32,818
     - 32,818
   * - Cells added, removed, moved, resized
     - 649, 145, 0, 0
     - 1,703, 145, 0, 0 (against release 1.1)
     - 0, 0, 0, 0 (against the layout with spares)
     - 1,671, 144, 0, 0
     - 0, 0, 0, 0
   * - Nets rerouted
     - 1,241
     - 2,420
     - 75
     - 2,391
     - 75
   * - Static IR drop
     - 0.073%
     - 0.074%
     - 0.074%
     - 0.115%
     - 0.115%
   * - Port skew, ns
     - 0.310
     - 0.310
     - 0.310
     - 0.279
     - 0.278
   * - Mutants caught (all, control)
     - 96.7%, 85.0%
     - 96.7%, 85.0%
     - 96.7%, 85.0%
     - 96.7%, 85.0%
     - 96.7%, 85.0%
   * - Coverage, lines and branches
     - 99.88%, 98.60%
     - 99.88%, 98.60%
     - 99.88%, 98.61%
     - 99.88%, 98.60%
     - 99.88%, 98.61%
   * - Bench time in sign-off, s
     - 56.6
     - 52.9
     - 56.2
     - 54.9
     - 54.3

The worst hold of ``txp_metal`` is the scan hop into the new
``staged_window`` flop (``classes[5]/Q`` to ``spare_18_sdfrbpq_1/SCD``,
+0.083 ns at fast); the stage's own extraction had it at +0.081 ns. The
mutant survivors are 22, 94, 98 and 99, as in release 1.2 (R27).

Own checks
----------

On both metal layouts the scan shift through all 8 chains (807 to 809
flops) and the four-state reset run passed, the monitor holding 1,036
unused spares and naming the 18 in use; the four-state reset run of the
hard key's RTL passed; the registers behind a clock gate are 83.6% of
6,460 with 66 spare flops left out. On all four layouts the clock report
kept every port register within 300 ps of the mean, the layout measurements
passed (49.8% over the L in the base, 54.7% reduced; 32,437 and 32,818
cells), the hand-off views agreed with one another and with release 1.0's
332 pin shapes, and the test-net, worst-path and power-group reports were
written (the power groups equal sign-off's figure). LU.c and LU.c1 found
no marker in any window of the four layouts (``make -C flow lu-windows``,
48 windows of each base layout in 3,360 s and 40 of each reduced one in
2,500 s, 3 jobs each, all four side by side). The hard key's bench
passed its 12 runs in Verilator and in the four-state simulator, and
``make metal-lockstep`` passed every run with 1,170 (``osd``) and 1,218
(workload) ramp pairs left out, none in the other runs; its two bad inputs
and ``tests/cases/metal_bench_bad.sh`` failed as they must (runs in the
bench's own build folder, commit f90f6fc).

What failed or went unchecked
-----------------------------

- On the first pass of the spare stage the route stopped (FLW-1304: spare
  outputs under other nets' Metal2); with the blocking nets released it
  gave 102 violations and three nets on Metal5, since five ``a21oi`` spares
  lay up to 600 um apart. The spare stage was redone with output stubs and
  richer clusters (R31).
- The first route on the second pass removed the Via1 of five nets cut down
  to one pin (four old data nets of ``key_pipe`` and one tie net), a change
  of Metal1 in sign-off's frozen check. A pin's Via1 now stays, with a
  Metal2 landing of minimum area. A lone Via1 gave five minimum-area
  violations and the first landings two; a landing now takes 0.72 um of the
  net's old Metal2 or, where only a patch was there, 0.72 um along Metal2.
- The four-state reset run of the metal layouts first failed on the spares
  in use; the spare monitor now passes a spare whose inputs have all left
  the tie nets and whose output is read, and still fails one in between.
- Not run: any run at the release bars.
