R24 Power work integrated, both outlines signed off whole
=========================================================

The power work of release 1.1 (clock gates in every unit, the delay line as
a ring of gated stages, candidate bank writes only while a slot can be read)
came together on main at commit f782639 and was laid out and signed off
twice, and the second time both outlines passed every check but the record
of figures.

First run, base outline only
----------------------------

At f782639 (``make final`` and ``signoff run signoff/txp.toml -j 8``) the
base drew 40.68 mW, but three checks failed:

- ``mutants`` and ``rtl``: the link's FIFO words were unpacked arrays written
  on eight clocks, which the RTL reader turned into a memory cell that the
  mutant prover and the RTL check cannot model (22 of 30 mutants caught).
  The words became packed arrays (8e175a4).
- ``equiv``: the four history memories' clock pins differed from the
  netlist. The classifier clocks each history memory through the gate of its
  capture registers, and the SRAM clock repair, changed the same day to keep
  SRAMs off gated subtrees, had moved them to the free tree. The repair now
  keeps every SRAM on the clock its netlist gives it, and makes the copy an
  inverter where the leaves it stands for invert (830f17b).

Second run, both outlines
-------------------------

At b7272d6 ``make signoff`` built both outlines side by side and ran both
whole sign-offs on 7 cores each. Before it, at f248277, the reduced outline
missed setup by 0.61 ns on two enables of delay-line stage gates: the tree's
repair had padded them with 4.6 ns of hold cells on placement estimates, and
one net detoured round an SRAM row (470 fF on a ``buf_2``)::

    FAIL  slack  setup/func/slow_1p08V_125C: -0.61286 ns, u_stats.delay_group[2]
                 to u_stats.g_stage[6].u_gate.u_cell/GATE; 2 of 13635 endpoints miss

The routed repair now repairs setup and hold in both modes on the extracted
wires before its ECO route (b7272d6). A trial of the reduced outline then
gave +0.190 ns setup and +0.093 ns hold at sign-off's slack check, and the
second run passed slack in both outlines. Every check of both runs passed
but ``record``, whose file still held release 1.0's figures (power, cells,
area, setup slack)::

    txp        SIGNOFF FAIL txp: 29 passed; failed: record
    txp_south  SIGNOFF FAIL txp_south: 30 passed; failed: record

Of the own checks, the reduced outline's clock report failed::

    FAIL shift slow: port register u_stats.g_stage[4].luma[2]$_DFF_PP0_ (scan_in[3])
         is +0.599 ns from the mean of pix_clk

A chain had started on a delay-line stage, whose clock passes a gate. Scan
stitching now starts and ends every chain on a flop of the free tree
(``flow/scan_stitch.tcl``), and both outlines were laid out again for the
release run (R25). The run was stopped in the latch-up windows of the own
checks.

Figures of the second run
-------------------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (R22)
     - R24 base
     - R24 reduced
   * - Power, workload at typical
     - 73.48 mW (reduced 73.99)
     - 39.10 mW
     - 39.33 mW
   * - Registers, clock tree, macros, logic
     - 32.89, 13.36, 24.44, 2.28 mW
     - 11.10, 6.95, 17.45, 2.81 mW
     - 11.11, 6.64, 17.45, 3.38 mW
   * - Setup, hold (worst of every corner and mode)
     - +0.321, +0.088 ns
     - +0.190, +0.092 ns
     - +0.190, +0.093 ns
   * - Synthesized cells, registers
     - 18,999, 6,348
     - 18,406, 6,362
     - same netlist
   * - Placed cells
     - 29,702 (reduced 29,749)
     - 30,856
     - 30,606
   * - Mutants caught, main and control
     - 93.3%, 85%
     - 96.7%, 85%
     - 96.7%, 85%
   * - Bench in Verilator, 11 runs
     - 30.2 s
     - 46.0 s
     - 51.8 s (beside the base run)

Groups named by the power job, base outline: the delay line's 1,360
registers fell from 8.56 to 0.24 mW, the link FIFO words from 2.63 to 0.61,
the classifier's history capture from 1.48 to 0.01, the scroll histogram
from 0.75 to 0.01, and the configuration's staging and shadow from 0.71 to
0.01 mW. The candidate banks' writes fell from 84.7% to 28.4% of clocks, and
the macros from 24.44 to 17.45 mW.

Not met: the bench takes 46 s in Verilator against the project's 40 s
budget, because the 195 kit clock-gate models run in every simulated clock.
Sign-off's bench check passed and noted it.
