R02 Trial placement at the real clock
=====================================

Run at commit 3f6aa7e on a fresh work tree with
``make checks equiv early THREADS=4``: synthesis, the flow through detailed
placement (8 threads), the placement and floorplan checks, equivalence of the
placed netlist with the RTL, and the early sign-off of the placed DEF. The
whole sequence took 2 minutes 1 second.

Timing after placement at slow_1p08V_125C, ideal clocks, 5% OCV, 200 ps setup
uncertainty, scan flops and clock gates in (the flow's own report):

.. list-table::
   :header-rows: 1

   * - Group
     - Setup WNS (ns)
     - Setup TNS (ns)
     - Hold WNS (ns)
     - Hold TNS (ns)
   * - pix_clk
     - +0.13
     - 0
     - -0.66
     - -157.3
   * - me_clk
     - +2.00
     - 0
     - +0.36
     - 0
   * - path_delay (crossings)
     - +0.14
     - 0
     -
     -
   * - asynchronous
     - -1.91
     - -340.5
     - +0.79
     - 0

pix_clk meets the trial bound of -0.36 ns (5% of the period) with 0.13 ns
to spare, without flight registers, so none were added. Every pix_clk hold
miss is at an SRAM input, as expected from the macros' 0.85 to 1.11 ns hold.
The asynchronous group is the raw ``pix_rst_n`` pin fanning out through the
reset synchronizer's test bypass to every flop, timed against the 5.0 ns
bound with no buffer tree yet; the reset tree is built at the clock-tree
stage.

.. list-table:: Floorplan and size
   :header-rows: 1

   * - Figure
     - Value
   * - Synthesized cells
     - 19,023
   * - Placed instances (15 macros included)
     - 27,127
   * - Tie cells added at the floorplan
     - 3,644 (flops without a reset and scan inputs)
   * - Utilization over the L
     - 46.1% at the floorplan, 47.8% placed
   * - Crossing gap
     - 100.2 um wide, 416 tracks on Metal2 and Metal4
   * - Nets crossing rows 1, 2, 3
     - 126, 193, 176 (30%, 46%, 42% of the gap's tracks)
   * - Scan chains
     - 793 or 794 flops each, one lockup latch

Equivalence of the placed netlist with the RTL passed (scan_en held at 0,
15 macros compared at their pins). The early sign-off passed exceptions,
constrained and sdc in both modes; the lock item was not applicable in the
work tree, which has no locked limits beside it.

Not checked in this run: global route overflow, the clock trees and anything
after placement (see the runs that follow).

The placement picture ``runs/r02-placement.png`` was drawn by
``make picture`` and scaled to 1,000 pixels with ImageMagick's
``convert -resize 1000x -colors 64``.
