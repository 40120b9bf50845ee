R04 Clock trees, repair, routing and GDS
========================================

Four layout runs took the flow from placement to GDS, each judged with
``signoff run signoff/txp.toml --only slack,electrical,clocks``. The flow
builds a reset tree for each reset root, one clock tree per clock with leaf
clusters of 8, hangs every SRAM clock pin beside the leaf buffer of one of its
capture registers, reads the func and shift constraints as two modes after
the tree, and repairs setup and hold of both modes at slow and fast.

.. list-table::
   :header-rows: 1

   * - Run
     - What sign-off found
     - Cause
     - Fix
   * - 1
     - hold at fast -0.016 ns on two history ``A_ADDR`` pins; 326 fF
       against 300; no buffer on scan_in 1, 2, 5, 6
     - the repair's hold margin was the same for SRAM pins as for flops;
       scan inputs had no port buffer
     - 0.1 ns more hold margin on SRAM inputs; scan input buffers
   * - 2
     - setup -0.26 ns; slew 2.83 ns on one net
     - hold delay cells placed on a statistics path by a margin applied
       everywhere; the router sent a net through a 5 um slit between two
       SRAMs and round the row
     - margin only at the SRAMs; routing below Metal5 blocked over the
       seven slits
   * - 3
     - 319 fF on a repair buffer; no buffer on scan_out[4]
     - last repair ran before global route; repair removed a port buffer
     - capacitance repaired again on the global routes; scan port buffers
       kept
   * - 4
     - nothing
     -
     -

The figures below are from the layout rebuilt at commit fe87659 (RTL as of
65e23f1) with ``make synth`` and ``make -C flow final``, and from the whole
sign-off run on it (R05).

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - pix_clk setup WNS, slow, func
     - +0.70 ns
   * - me_clk setup WNS, slow, func
     - +2.03 ns
   * - Asynchronous (5.0 ns bound) WNS
     - +1.73 ns
   * - Hold WNS, func and shift
     - +0.287 ns slow, +0.055 ns fast
   * - Global route overflow
     - 0
   * - Router DRC markers
     - 0 (24 antenna diodes)
   * - Hold buffers
     - 1,701
   * - Placed cells (fill and decap aside)
     - 29,919 against the planned 31,000
   * - Standard-cell area
     - 624,286 um2
   * - Utilization over the L
     - 48.9%
   * - pix_clk insertion, slow
     - 1.64 ns mean, 0.37 ns spread
   * - Port registers from the mean arrival
     - -78 to +106 ps slow, -65 to +68 ps fast
   * - Run time, netlist to GDS
     - about 3 minutes on 8 threads

The run time breaks down as floorplan 4 s, placement 30 s, clock tree 40 s,
global route 34 s, detailed route 12 s and GDS merge 21 s. The placed cell
count and the utilization are from ``make -C flow measure`` and the clock
figures from ``make -C flow clock-report`` (nominal RC).

The layout picture ``runs/r04-layout.png`` was drawn by
``make -C flow layout-picture`` (Metal2 to TopMetal1 of the final GDS) and
scaled to 800 pixels with ImageMagick's ``convert -resize 800x -colors 64``.
