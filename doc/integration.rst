=============================
Jeju-TXP integration notes
=============================

``txp`` is one flat hard block in IHP SG13G2 with 15 SRAM macros. It comes
in two outlines of the same frozen netlist: the base outline, and the
reduced outline of the late change, which gives the motion estimator a strip
along the south edge. Both share one coordinate frame, so every pin but the
south ones and every supply pin has the same coordinates in both.

Outlines
========

.. list-table::
   :header-rows: 1

   * - Figure
     - Base (``make final``)
     - Reduced (``make south``)
   * - Die, lower left
     - (0, 0)
     - (0, 117.18) um
   * - Die
     - 2,642.40 x 1,663.20 um, 1.589:1
     - 2,642.40 x 1,546.02 um, 1.709:1
   * - Notch, northeast corner
     - 924.96 x 665.28 um from x = 1,717.44 um and y = 997.92 um
     - the same
   * - Notch share
     - 35.0% of the width, 40.0% of the height
     - 35.0% of the width, 43.0% of the height
   * - Area of the L
     - 3.779 mm2
     - 3.470 mm2

The cut is 7% of the base height rounded up to whole rows of 3.78 um, which
is 31 rows or 117.18 um. The die's lower left corner then lies at
y = 117.18 um in the block's frame, which the DEF and GDS of the reduced
outline keep. Its abstract has its origin at the die's lower left corner
instead, and its ``FOREIGN`` statement puts the GDS cell's origin at
(0, -117.18) um.

Pins
====

Signal pins are 0.20 x 0.72 um, on Metal3 on the west and east edges and on
Metal2 on the south edge and the notch, four tracks apart.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Place
   * - west
     - ``src_prev_*``
     - centred on the channel above SRAM row 1
   * - west
     - ``src_next_*``
     - centred on the channel above SRAM row 2
   * - west
     - ``pix_clk``, ``pix_rst_n``, ``scan_*``, ``test_mode``
     - centred between SRAM rows 3 and 4
   * - notch, south-facing edge
     - ``interp_*``
     - from 10 um east of the inner corner
   * - east
     - ``out_*``
     - ending 10 um below the notch
   * - south
     - ``vec_in_*``, ``me_clk``, ``me_rst_n``, ``vec_out_*``
     - centred under the crossing gap (x about 1,634 um)

No west or east pin lies in the southern 8% of the base height. In the
reduced outline the south pins keep their x positions and order and move
north with the edge.

Power
=====

The supply nets are ``VDD`` and ``VSS`` at 1.2 V. The block has Metal1
rails, horizontal Metal5 straps and vertical TopMetal1 straps 3.0 um wide,
one of each net every 75.6 um. Only the TopMetal1 segments above the 8%
line of the base height (y = 133.06 um) are supply pins, 35 a net, so they
have the same shapes in both outlines. TopMetal2 is free for the top level.

The static drop is judged with an assumed TopMetal2 grid of the top level:
horizontal straps of each net every 100 um, the lowest ``VDD`` strap at
y = 150 um and ``VSS`` halfway between two ``VDD`` straps, each joined to
every TopMetal1 pin of its net that it crosses. That gives 447 feed points
on ``VDD`` and 441 on ``VSS``. A top-level grid at this pitch or denser
keeps the drop at or below the signed-off figure.

Clocks, resets and test
=======================

- ``pix_clk`` (7.212 ns) and ``me_clk`` (8.0 ns) are asynchronous to each
  other. The block's own trees start at the pins. Sign-off gives a clock
  arrival of 2.41 ns for ``pix_clk`` and 0.76 ns for ``me_clk`` at
  slow_1p08V_125C (run R06). The port budgets count from the mean arrival
  at the port registers, which lie within 300 ps of it.
- ``pix_rst_n`` and ``me_rst_n`` are asserted asynchronously and released
  through a synchronizer in each domain. Each must be held low for at least
  16 ``me_clk`` cycles, with both clocks running.
- In ``shift`` both clock ports take the same 25 MHz tester clock, and
  ``test_mode`` and ``scan_en`` are 1. There are 8 scan chains,
  ``scan_in[7:0]`` to ``scan_out[7:0]``, of 793 or 794 flops. Chain 0 ends
  with the ``me_clk`` flops behind a lockup latch.

Fill and density
================

The block holds filler cells in every free place of its rows but no Activ,
GatPoly or metal fill shapes, and it leaves TopMetal2 free. The kit's
density rules, which bound the density over the whole chip and over every
800 x 800 um window, are not judged on the block. Run on the block's GDS,
measured over its bounding box with the empty notch, they fail on Activ and
on Metal1 to TopMetal2 (run R14: global Activ 24.8%, global Metal2 12.7%,
windows over the notch below 1%). The chip's fill must therefore reach into
the block's area, on every layer from Activ to TopMetal2, keeping the kit's
spacing to the block's shapes, and the chip's density check covers it.

Hand-off views
==============

``make handoff`` writes the views of the routed base layout to
``build/handoff``; with ``VARIANT=south`` and the reduced layout's build
folder, ``make -C flow handoff`` writes those of the reduced outline.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Notes
   * - Layout
     - ``txp.gds``
     - the routed GDS with the SRAMs merged in
   * - Abstract
     - ``txp.lef``
     - pins and obstructions, cut back to the L, with the L as an overlap
       polygon
   * - Netlist
     - ``txp.v``
     - the final netlist, scan stitched
   * - Parasitics
     - ``txp_<corner>.spef``
     - extracted with the kit's nominal rules; capacitance scaled by 1.12
       at slow and 0.88 at fast, as sign-off takes the corners
   * - Timing
     - ``txp_<corner>.lib``
     - one model a corner, each written in a session with only that
       corner's libraries, from the ``func`` constraints
   * - Constraints
     - ``txp_func.sdc``, ``txp_shift.sdc``
     - self-contained copies of the mode constraints

``make handoff`` ends with ``flow/handoff_check.py``, which holds the pins
of the netlist, the abstract and the three timing models to one another, and
reads every clock-to-output and clock-insertion table of the models at an
input slew of 0.1 ns and a load of 0.1 pF: each must be shorter at typical
than at slow, and at fast than at typical. A fast model written with the
slow corner's libraries also loaded would take the slow delays and hide hold
misses at the top; the bad-input case ``tests/cases/handoff_check_bad.sh``
gives the check such a model, and it fails. On the views of the base and of
the reduced outline (R17), the typical tables are 0.61 to 0.67 of the slow
ones and the fast 0.64 to 0.70 of the typical ones.

The timing models ignore exceptions with ``-to`` or ``-through``, so they
can be tighter than the block. In particular ``scan_out`` keeps its
clock-to-output arcs in the ``func`` model, although ``func`` does not time
it.
