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
one of each net every 75.6 um. The TopMetal1 straps are supply pins, 35 a
net, from the 8% line of the base height (y = 133.06 um) to one row below
the core's top edge, so that they have the same shapes in both outlines.
Below that line the straps are plain special wiring. Rows have the base's
orientation at every height in both outlines, so each rail carries the same
supply in both. TopMetal2 is free for the top level.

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
- ``t_R``, the delay from a reset pin's fall to the fall of
  ``vec_in_ready``, and from ``me_rst_n``'s fall to that of
  ``vec_out_valid`` (specification, section Resets), is at most 2.83 ns in
  ``txp`` and 3.07 ns in ``txp_south`` at slow_1p08V_125C, with the port
  driver, 20 fF load and late derating of the functional constraints (run
  R38). ``pix_rst_n`` to
  ``vec_in_ready`` is the longest path in both outlines; ``me_rst_n`` to
  ``vec_in_ready`` takes 2.07 and 2.32 ns, and to ``vec_out_valid`` 2.04
  and 2.29 ns. So only the first ``me_clk`` edge after a reset pin falls can
  still take a word. These paths run through the registers' asynchronous
  clears, which the hand-off timing models leave out; ``make -C flow
  reset-delay`` times them on a layout.
- In ``shift`` both clock ports take the same 25 MHz tester clock, and
  ``test_mode`` and ``scan_en`` are 1. In capture, ``pix_clk`` and
  ``me_clk`` are pulsed in separate cycles, and ATPG defines them as two
  clocks. There are 8 scan chains, ``scan_in[7:0]`` to ``scan_out[7:0]``.
  In release 1.4 each chain holds 809 or 810 flops, in ``txp`` and
  ``txp_south`` alike. Chain 0 ends with the ``me_clk`` flops behind a
  lockup latch.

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

Release 1.2
===========

Release 1.2 adds the OSD window (specification, section OSD window) as a
functional ECO on the routed layouts of release 1.1. For integration it
changes only the register map, where addresses 5 and 6 become
``OSD_START`` and ``OSD_END``. A packet that names them was dropped by
release 1.1 and is committed now. Ports, pins, pin order, outline and supply
pins stay as in release 1.0 and 1.1, and every cell of release 1.1 keeps its
place. The views of release 1.2 come from the ECO levels ``txp_osd`` (base)
and ``txp_south_osd`` (reduced outline) and replace those of release 1.1
one for one. The own checks of the ECO levels (``make osd-own-checks`` and
``make south-osd-own-checks``) write them to ``build/handoff_osd`` and
``build/handoff_south_osd``, with the same files and notes as below. The
reduced outline's ECO views are held to the base ECO's, and the pin order
of both to release 1.0's tables.

Release 1.3
===========

Release 1.3 keys every pixel of an OSD window block hard (specification,
section OSD window hard key). For integration it changes only
``out_data`` on the two outer pixels of a window edge that meets an
unprotected block, which release 1.2 blended by a quarter and three
quarters. The register map, ports, pins, pin order, outline and supply pins
stay as in release 1.2. The layouts carry 816 spare cells and 272 tie cells
in their base layers, and the fix is drawn in Via1 to Metal4 alone, so a
chip that has taken release 1.2's layouts with spares needs new masks for
those six layers only. The views come from the metal levels ``txp_metal``
(base) and ``txp_south_metal`` (reduced outline); their own checks (``make
metal-own-checks`` and ``make south-metal-own-checks``) write them to
``build/handoff_metal`` and ``build/handoff_south_metal``, with the same
files and notes as below, the reduced outline's held to the base's and the
pin order of both to release 1.0's tables.

Release 1.4
===========

Release 1.4 repairs four faults of release 1.3 (specification, section
Repairs (release 1.4)), and both outlines are laid out again from the
repaired RTL, with spare cells in their base layers as in release 1.3.
Every mask layer is new: no layout of release 1.1 to 1.3 and no ECO of
release 1.2 or 1.3 applies to these layouts. Ports, pins, pin order,
outline and supply pins stay as in release 1.0, and the register map as in
release 1.3. For integration:

- ``vec_in_ready`` falls within ``t_R`` of either reset pin, and a word
  taken at an ``me_clk`` edge less than ``t_R`` + 3.6 ns after a reset pin
  falls is lost (interface note).
- A word crosses each link FIFO two clocks of its writing side later, so
  traffic offered on every clock no longer passes at one word a clock:
  ``vec_in_ready`` falls, and locked vectors meet a full FIFO, where
  release 1.3 kept up.
- ``me_rst_n`` no longer clears ``vec_out_data``, which is valid only while
  ``vec_out_valid`` is high.

The views come from ``txp`` and ``txp_south`` as under Hand-off views; the
own checks of both levels write them to ``build/handoff`` and
``build/handoff_south``.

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
   * - Pin order
     - ``txp.pins.csv``, ``txp.pins.tcl``
     - every signal and supply pin shape with its edge and place along it,
       as a table and as a script for OpenROAD
   * - Netlist
     - ``txp.v``
     - the final netlist, scan stitched
   * - Parasitics
     - ``txp_<corner>.spef``
     - one extraction with the kit's nominal rules; capacitance scaled by
       1.12 at slow and 0.88 at fast
   * - Timing, ``func``
     - ``txp_<corner>.lib``
     - slow, typical and fast, from ``txp_func.sdc``
   * - Timing, ``shift``
     - ``txp_shift_<corner>.lib``
     - slow and fast, from ``txp_shift.sdc``
   * - Constraints
     - ``txp_func.sdc``, ``txp_shift.sdc``
     - self-contained copies of the mode constraints

Each timing model is written in a session with only its own corner's
libraries and parasitics, since a model written with several corners loaded
takes the slow corner's clock-to-output into the fast one.

Pin order
---------

The pin order is read from the routed database. It has one row for each pin
shape, 332 in either outline: 262 signal pins and 35 ``TopMetal1`` shapes
each of ``VDD`` and ``VSS``. Coordinates are in the block's frame, which is
the frame of the DEF and GDS. The reduced outline's abstract has its origin
at the die's lower left corner, so its pins lie 117.18 um lower there.

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - ``pin``
     - port name, bus bits written out (``out_data[5]``)
   * - ``direction``, ``use``
     - ``input``, ``output`` or ``inout``, and ``signal``, ``power`` or
       ``ground``
   * - ``edge``
     - ``west``, ``south``, ``east``, ``notch_south`` (the notch's south
       side) or ``face`` for the supply pins
   * - ``index``
     - place along the edge from 1, counted south to north on ``west`` and
       ``east`` and west to east elsewhere
   * - ``layer``
     - ``Metal2``, ``Metal3`` or ``TopMetal1``
   * - ``x``, ``y``, ``width``, ``height``
     - centre and size in um

Both outlines have 106 pins on ``west``, 43 on ``notch_south``, 43 on
``east`` and 70 on ``south``. ``txp.pins.tcl`` places each signal pin with
``place_pin`` and makes each supply pin shape in the database, since
``place_pin`` gives a net one shape only. The session that writes it takes
every pin off the loaded design, runs the script, and fails unless every
shape comes back exactly.

Timing models
-------------

The ``func`` models are written from ``txp_func.sdc`` without the port
drivers. What they leave out:

- The false path to ``scan_out``. The models keep its clock-to-output arcs,
  although ``func`` does not time it. The false paths from ``scan_in`` and
  the hold false paths from the resets are honoured, so those pins have no
  such arcs.
- The 5.0 ns bound on the reset ports, which has no place in a model. The
  top applies it from ``txp_func.sdc``.

The ``shift`` models are written the same way from ``txp_shift.sdc``, at the
slow and fast corners. They hold for a top level that drives both clock
ports from the one 40 ns tester clock and keeps ``scan_en`` and
``test_mode`` at 1.

- ``scan_en`` and ``test_mode`` have no arcs, since the mode holds them
  constant.
- ``scan_in`` has setup and hold arcs to ``pix_clk``. ``scan_out[0]`` is
  launched by ``me_clk``, because chain 0 ends with the ``me_clk`` flops,
  and the other seven by ``pix_clk``.
- The resets bypass their synchronizers and have setup and hold arcs to
  both clocks.
- The functional inputs keep their setup and hold arcs, because the kit's
  scan flop times its data pin whatever the scan enable. In shift they carry
  nothing, and the top can leave them untimed.

At one corner the clock-to-output and clock insertion tables of the two
modes agree within 0.3 ps, since both come from the same layout and
parasitics.

All models and the SPEF come from the flow's own extraction of the routed
layout with the kit's rules. Slow and fast are that nominal extraction with
every capacitance scaled by 1.12 and 0.88, as sign-off takes those corners.
The extraction itself is not sign-off's. On the base layout it gives
325.3 pF in total against sign-off's 315.6 pF, and the median net over
2 fF has 5% more capacitance, so the models' delays err on the long side.

Checks
------

``make handoff`` ends with ``flow/handoff_check.py``. It holds the pins of
the netlist, the abstract, the pin order and the five timing models to one
another. The pin order must match the abstract shape for shape, its edges
and indices must follow from the abstract's outline, and its script must
make exactly the pins of its table. Every clock-to-output and
clock-insertion table of the models is read at an input slew of 0.1 ns and a
load of 0.1 pF, and must be shorter at typical than at slow and at fast than
at typical, in each mode.

For the reduced outline the check also reads the base's abstract and pin
order from ``build/handoff``, which the target makes first where they are
missing or older than the base's layout, so the base's routed layout must
exist. It takes the cut from the two abstracts (117.18 um), and requires
that every pin off the south edge, supply pins included, is exactly where
it is in the base, and that the south pins come in the base's order with the
base's x positions, moved north by the cut.

A top level already places release 1.0, so the pin order of each outline
must also equal release 1.0's, shape for shape, supply pins included. The
tables of release 1.0 are in ``flow/release-1.0``, written by
``flow/pin_order.tcl`` from the routed databases of R22
(``make -C flow release-pins``), and the floorplan keeps release 1.0's core
whatever the netlist's area.

The bad-input cases ``tests/cases/handoff_check_bad.sh``,
``tests/cases/shift_models_bad.sh`` and ``tests/cases/pin_order_bad.sh``
give the check a model without a pin, a fast model with the slow corner's
delays in each mode, and pin orders with two pins swapped or one pin moved,
against their own abstract, against the base and against release 1.0's
tables. The check fails on each.

On the layouts of R20 the reduced outline's supply pins differed from the
base's in 51 of 70 shapes, because its rows, cut by an odd count, had the
other orientation at each height, and its straps ended elsewhere. With the
rows and pins of R21 the check passes on both outlines.
