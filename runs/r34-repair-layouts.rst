R34 Layouts of the repaired RTL (release 1.4)
=============================================

Both outlines laid out again from the repaired RTL (``eco/repair/``
applied after the patches of releases 1.2 and 1.3), with the spares put
into both layouts as in R31, and signed off whole with ``--record``, each
at ``-j 4`` side by side, from commit b3a8d46 in the working checkout
(``make base-signoff south-signoff SIGNOFF_FLAGS=--record``).

.. image:: r34-layout.png

.. image:: r34-layout-south.png

First layouts
-------------

The first layouts of the repaired RTL, with the flow of release 1.3, met
setup in the flow and missed it at sign-off: the base by 0.485 ns on ten
endpoints, all ``u_stats.slot_next[*]`` (the delay line's read into the
slot registers), with the flow's routed repair stopping at -0.02 ns; the
reduced outline with 42 to 136 router violations at the west pins and
-1.31 ns from the prev-gather SRAMs into ``u_window.prev_even_pixel``.
Two causes were found and mended on the way:

- A far SRAM clock copy got its pin-side buffer only after routing, so the
  global-route repair had padded the gather read enables by 6 ns against a
  late clock; and one SRAM clock pin fell back to the unbuffered root
  because the walk from its launching registers stopped at an inverter
  pair of the placement repair. Far copies now get their buffer in the
  tree's hook in the base, and the walk passes inverters (commit 3a4cc2c).
- With that, the base's flow gave +0.41 ns and sign-off -0.064 ns on four
  endpoints, the same read. Stage by stage against sign-off's report of
  ``u_stats.delay_group[2]`` to ``u_stats.slot_next[15]``, one net (a
  ``buf_4`` across the next-gather SRAM row to a ``nor3_1``) read 0.54 pF
  in both, but 1,367 ohm in the flow against 3,114 ohm in sign-off, and
  the ``nor3_1`` behind it took 1.15 ns in the flow against 1.73 ns. The
  platform's wire values store each via's resistance as 0.002 to 0.02 in
  the cut layer's field, which the extraction reads as ohms; sign-off
  gives each cut layer the technology LEF's resistance (Via3 20 ohm) and
  times the slow corner with 1.12 times the capacitance. With sign-off's
  cut resistances and the corner scales the flow read the same stages as
  sign-off (0.620 ns against 0.618 ns, 1.726 ns against 1.727 ns) and
  -0.135 ns against -0.064 ns for the path, on the same four endpoints.
  ``flow/extraction.tcl`` now extracts so for the routed repair, the
  spare stage, the clock report and the hand-off views, and the routed
  repair keeps 0.05 ns of setup in hand instead of 0.5 ns: it resized 3
  cells, and sign-off then read +0.132 ns (flow +0.13 ns).

Reduced outline
---------------

At the stock adjustments the reduced outline's global route failed
(GRT-0232, up to 202% near (57.6, 650) um). With more of Metal2, Metal3 and
Metal5 given to the global router it passed, but the detailed router took
27 minutes to end with 5 shorts on Metal5 at x 10 to 16 um beside the
prev-gather SRAM row, and in a second run ended after 10 rounds with 92
(37 of them "more nets than tracks" at (4.5, 674.8) to (15.5, 692.3) um).
The global routes through the west end of row 3 (x under 10 um, y 660 to
780 um) held 44 nets besides the west pins' own escapes: 26 repair buffer
nets, 5 clock nets, 3 ``u_window.next_even_pixel`` and 1
``u_window.prev_even_pixel`` among them, all between the window's channel
and the logic north of row 3. The SRAMs close Metal1 to Metal4, so no
vertical layer crosses a row over them, and the west end had only the
10 um of the core margin. Rows 2 and 3 now start 40 um further east in the
reduced outline (``TXP_WEST_PASSAGE``; commit d3bc883): the main detailed
route then ended with no violation, and the whole route stage took 35 s.
The base's layout is byte for byte as before (final DEF md5 2f3a6354).

Sign-off
--------

Both whole runs passed::

    SIGNOFF PASS txp_south: 30 passed; not applicable: rebuilt, levels, faults, record
    SIGNOFF PASS txp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - ``txp``
     - ``txp_south``
   * - ``pix_clk`` setup at slow, ns
     - +0.132
     - +0.349
   * - Setup in ``shift`` at slow, ns
     - +16.631
     - +18.089
   * - Hold, worst (fast), ns
     - +0.102
     - +0.085
   * - Workload power at typical, mW
     - 40.88
     - 39.90
   * - Static IR drop (VDD)
     - 0.080%
     - 0.692%
   * - Port registers from the mean, ``func`` at slow, ns
     - 0.156
     - 0.177
   * - Placed cells (1,088 spares and ties among them)
     - 32,866
     - 32,294
   * - Synthesized cells, registers
     - 19,320, 6,474
     - 19,320, 6,474
   * - Mutants caught, all and control
     - 28 of 30, 16 of 20
     - 28 of 30, 16 of 20
   * - Coverage, lines and branches
     - 99.88%, 98.63%
     - 99.88%, 98.63%
   * - Bench, processor time of the 12 runs in sign-off, s
     - 28.8
     - 30.2

Every run of the bench passed on the synthesized and the final netlist of
both outlines (sign-off's ``gatesim``). The reduced outline's worst VDD
drop, 8.3 mV at ``clkbuf_leaf_66_pix_clk`` (19.66, 725.27) um, lies in the
new west passage, whose rows the grid feeds from two short channel straps;
it is within the 3% limit.

Two things failed and were mended before the release run:

- The reduced outline's hand-off check failed: its pin table had 20 VDD
  shapes on TopMetal1 more than release 1.0's (at x 13.04 and 33.56 um),
  and every later supply shape of the top face moved up in the order.
  They were the short straps that the grid lays in the new west passage
  between the core's edge and rows 2 and 3, which the supply-pin step had
  made pins like the full straps. Such channel straps, which end below the
  notch, now stay wiring (``flow/supply_pins.tcl``); the base has none, and
  its layout is unchanged.
- Sign-off's mutation check left two new survivors. Mutant 90 (the gate of
  the classifier's decided byte held open by ``!rst_n`` stuck at 1)
  changes an output: with the gate open, the last block of a history word
  is decided again after the next word's upper classes have replaced the
  current ones, and can spread to a lock from the wrong neighbour. The
  ``tall`` run gained a case that reaches it (block 24 of row 1 then sends
  a locked-vector word ``8098004a``), which fails on the mutant and passes
  on the design in Verilator and in the four-state simulator. Mutant 11
  (``u_me_pix_reset.stage_1`` stuck at 1) changes no output: it releases
  ``me_pix_reset_n`` one ``me_clk`` edge early, where the close
  synchronizer still holds the reset's sample, so ``vec_in_ready`` loads
  0 as it does in reset; monitors of ``reset_alone`` and ``reset_min`` in
  the four-state simulator saw every output identical (105,233 and 148,692
  changes) and the release exactly 8 ns earlier at all 9 releases. It is
  listed as a survivor.

Two earlier runs of the reduced outline ended on faults of the flow's own
scripts (an extraction that refused the main route's shorts, and a
procedure called with an option it did not yet take), mended in d3bc883.
