R21 Both outlines rebuilt for the closure findings
==================================================

The closure findings (review table, C1 to C7) changed synthesis, both flows
and the bench, so both outlines were laid out again from a new synthesis in
the working checkout at commit eea8767 and signed off whole, side by side on
7 sign-off cores each (``make -k -j2 base-signoff south-signoff``, 02:05 to
03:17, 72.5 minutes). The own checks ran with the targets of commit
355d42b, which adds the gated-register count, the test-net report, the
worst paths and the unit picture to them.

What changed since R20:

- Synthesis names the bits of unpacked arrays as sign-off's RTL reader does,
  so the retimed list of the sign-off configuration is gone (C2). Synthesized
  cells went from 19,023 to 19,014 (18,999 standard cells), with the
  registers unchanged at 6,348.
- Both flows repair the ``scan_en`` and ``test_mode`` nets with their
  constants lifted, on the global routes and on the extracted wires (C5).
- The reduced outline lays its rows with the base's orientation at every
  height, and the supply pins run from the pin floor to one row below the
  core's top edge, carried down to the floor where the grid ends above it.
  In R20 51 of the reduced outline's 70 supply pin shapes differed from the
  base's. The reduced outline's repairs keep the base's logic, since with
  the new rows its global-route repair rebuilt 55 cells of logic in a trial,
  which its frozen-logic check refuses.
- The flow makes routing, the final views and the GDS in calls of their own,
  because one call kept the routed SDC of the old netlist and stopped at the
  fill step on a reference pin that no longer existed.
- The classifier holds the class-update assertions (C1) and the SRAM
  wrappers lose their unused inverted-launch option; synthesis gives a
  netlist byte for byte equal with and without either change.

Verdicts
--------

Every check of both whole runs passed but ``record``, whose file still held
R14's figures: the new figure ``bench_class_update_clocks`` was missing, and
the reduced outline's wire length had moved by more than 2%. The figures
were then written by sign-off's ``--record`` from the bench, size,
placement, routing, power, slack, constraint, exception and goal checks of
the same layouts (commit f3557d5). Every own check of both outlines passed:
four-state reset runs, scan shift through all 8 chains, clock report,
layout measurements, LU.c and LU.c1 on windows (0 markers), the hand-off
views with the new pin order and shift models and their check, the gated
registers, the test nets, the worst paths and the unit picture.

::

    txp        FAIL  record       17 of 18 items passed
                     fail listed: 1 figures are not in runs/signoff.csv: bench_class_update_clocks
    txp        SIGNOFF FAIL txp: 29 passed; failed: record
    txp_south  FAIL  record       19 of 21 items passed
                     fail wire_length_um: 2.4053e+06, recorded as 2.4659e+06 (within 4.93e+04)
    txp_south  SIGNOFF FAIL txp_south: 30 passed; failed: record
    both       PASS  rtl          7 of 7 items passed
                     6331 of 6348 registers' next states proved equal to the RTL
                     not a full proof: 17 of 22915 compare points rest on 20000 random cycles
    both       PASS  mutants      28 of 30 caught (93.3 %), control 17 of 20 (85 %)

The whole runs ahead of the release (R22) are the proof that the layouts
pass; this run's figures below are those of layouts that R22 rebuilt byte
for byte from a clean checkout (see R22).

.. list-table::
   :header-rows: 1

   * - Figure
     - R20 base
     - R21 base
     - R20 reduced
     - R21 reduced
   * - Setup slack, ns
     - +0.441
     - +0.321
     - +0.463
     - +0.602
   * - Hold slack, ns
     - +0.037
     - +0.088
     - +0.042
     - +0.046
   * - Placed cells
     - 29,919
     - 29,702
     - \-
     - 29,749
   * - Cell area, um2
     - 624,286
     - 619,864
     - 618,279
     - 619,766
   * - Wire length, mm
     - 2,203.5
     - 2,238.2
     - 2,465.9
     - 2,405.3
   * - Power at typical, mW
     - 74.1
     - 73.5
     - 72.8
     - 74.0
   * - Port skew, ns
     - 0.177
     - 0.125
     - \-
     - 0.202
   * - Utilization over the L, routed
     - 48.9%
     - 48.8%
     - 53.2%
     - 53.3%

RTL check points (C2)
---------------------

``points.txt`` of the rtl check lists what the check did not prove. In R20
it held 24 lines (16 undecided registers, all product bits of the two
classifier multipliers and the window's offset products, and 8 bits that
only the RTL has), with the window unit and five other groups left to
random runs by the retimed list. In R21 it holds 25 lines in each outline:
17 undecided product bits of the same multipliers, which rest on 64 random
runs of 20,000 cycles with no difference, and the same 8 unread product
bits of ``stage3_product1`` and ``stage3_product2``. Every one of the 6,348
registers is now paired with the RTL by name. ``points.txt`` of the equiv
check is empty in both runs.

Test nets (C5)
--------------

Worst figures over every net of each tree at slow, on sign-off's slow SPEF,
with the case constants lifted (``make -C flow test-nets``). R20 is the
layout before the change of method, R21 after; the two base layouts also
differ in their netlist, so the change is not the method's alone. In R21
the base's repair on the global routes with the constants lifted found 3
slew violations (62 cells resized, 43 buffers), and the routed repair
resized 5 cells, added 1 buffer and routed 12 nets again.

.. list-table::
   :header-rows: 1

   * - Tree
     - R20 base
     - R21 base
     - R20 reduced
     - R21 reduced
   * - ``scan_en``, nets
     - 1,107
     - 1,136
     - 1,155
     - 1,245
   * - worst slew, ns (limit 2.507)
     - 1.344
     - 1.522
     - 1.786
     - 1.688
   * - worst capacitance slack, fF
     - +125.4 (174.6 of 300)
     - +81.8 (218.2 of 300)
     - +76.4 (223.6 of 300)
     - +46.7 (253.3 of 300)
   * - largest fanout (limit 8)
     - 8
     - 8
     - 8
     - 8
   * - ``test_mode``, worst slew, ns
     - 0.149
     - 0.107
     - 0.143
     - 0.136
   * - worst capacitance slack, fF
     - +292.5
     - +294.5
     - +290.0
     - +280.4
   * - largest fanout
     - 3
     - 3
     - 4
     - 4

Every net is within its limits in both runs. The repair acts only on nets
over the limit less its 20% margin, and none of the test nets reached it,
so the figures follow the placement rather than the repair.

Registers behind a clock gate (C4)
----------------------------------

``make -C flow gated-registers`` on the final netlist; both outlines give
the same table.

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - Behind a gate
     - Share
     - Gates
   * - ``u_stats``
     - 1,882
     - 1,400
     - 74.4%
     - 1
   * - ``u_blend``
     - 1,424
     - 1,202
     - 84.4%
     - 61
   * - ``u_classify``, ``u_window``, ``u_scroll``, ``u_config``,
       ``u_link``, ``u_source``, reset synchronizers, top level
     - 3,043
     - 0
     - 0%
     - 0
   * - All
     - 6,349
     - 2,602
     - 41.0%
     - 62

The count includes the lockup latch of scan chain 0.

Worst paths of the base layout (C6)
-----------------------------------

From ``make -C flow worst-paths`` on sign-off's SPEF of each corner. Cell
delay includes the launching register's clock to output, skew is the
capture less the launch clock latency, and paths from a port have none.

::

    setup, pix_clk, func, slow
     slack depth  cell   wire   skew   startpoint -> endpoint
    +0.323  12   5.954  0.140 -0.379  u_classify.capture_written -> u_classify.row_load_class[11]
    +0.329  12   5.974  0.140 -0.357  u_classify.capture_written -> u_classify.next_upper[11]
    +0.340  12   5.941  0.140 -0.375  u_classify.capture_written -> u_classify.row_load_class[10]
    +0.347  12   5.970  0.106 -0.374  u_classify.capture_written -> u_classify.row_load_class[15]
    +0.349  12   5.971  0.106 -0.372  u_classify.capture_written -> u_classify.row_load_class[14]

    setup, me_clk, func, slow
    +2.238  12   1.381  0.045    -    vec_out_ready -> u_link.vec_out_data[23]
    +2.260  12   1.415  0.046    -    vec_out_ready -> u_link.vec_out_data[7]
    +2.261  12   1.396  0.046    -    vec_out_ready -> u_link.vec_out_data[11]
    +2.271  12   1.387  0.046    -    vec_out_ready -> u_link.vec_out_data[1]
    +2.280  12   1.381  0.046    -    vec_out_ready -> u_link.vec_out_data[9]

    hold, fast, func and shift (the same five paths in both modes)
    +0.088   1   0.074  0.015    -    src_prev_data[28] -> u_source.stream_prev_data[28]
    +0.089   1   0.072  0.017    -    src_prev_data[29] -> u_source.stream_prev_data[29]
    +0.090   0   0.151  0.001 +0.149  u_source.stream_next_data[33] -> u_stats.delay_line[946] (SCD)
    +0.097   2   0.106  0.005    -    src_prev_data[26] -> u_source.stream_prev_data[26]
    +0.098   0   0.140  0.000 +0.126  u_blend.input_data[3] -> u_blend.gathered[30] (SCD)

.. list-table:: Clock latency at register clock pins, ns (shift gives the same figures)
   :header-rows: 1

   * - Corner
     - ``pix_clk`` (5,984 registers), earliest / latest, skew
     - ``me_clk`` (365 registers), earliest / latest, skew
   * - slow
     - 2.109 / 2.565, 0.234
     - 0.793 / 0.933, 0.057
   * - typical
     - 1.324 / 1.669, 0.206
     - 0.504 / 0.600, 0.042
   * - fast
     - 0.878 / 1.144, 0.173
     - 0.336 / 0.409, 0.038

What limits each group:

- The ``pix_clk`` setup paths are the classifier's read-word select: the
  capture flag selects the captured history word (64 bits), the word's
  class bytes are thresholded against ``LOCK_COUNT`` and ``DENS_T``, and the
  result loads the class row and the upper-row classes. Twelve levels of
  logic take 5.95 ns, and the capture clock arrives 0.36 to 0.38 ns early.
  Next we would try to register the selected word ahead of the class
  thresholds, once the load schedule is shown to take one more clock, or
  give the capture registers a later clock branch.
- The ``me_clk`` setup paths start at ``vec_out_ready`` with its 3.6 ns
  input budget and pass the outbound FIFO's read logic. They keep 2.2 ns.
- The hold paths are the port registers of the source streams, whose input
  budget is 0 ns minimum, and two scan-data hops between neighbouring
  flops. The flow repairs hold with 0.1 ns in hand against sign-off's
  extraction; the margin left is 88 ps. Next we would raise the hold margin
  on the port registers only.

Placement picture by unit
-------------------------

.. image:: r21-units.png
   :width: 800
   :alt: Placement of the R21 base layout with each unit's cells in a colour of its own

The classifier's logic lies between its four history macros in the north
and the blend, the statistics under and between the window and candidate
rows, the link at the crossing gap above the south pins, and the scroll
estimator beside its histogram macro under the notch. The colours of cells
other than registers, SRAMs and clock gates follow their neighbours'
unit, so cells on a boundary are a best guess.

Not checked in this run
-----------------------

- The kit's extra DRC rules and the density rules (see the README).
- The worst paths of the reduced outline were written
  (``build/south/worst_paths``) but are not recorded here.
