R31 Spare cells in the base layers of both ECO layouts
======================================================

Release 1.3 keeps spare cells in the base layers of both ECO layouts of
release 1.2, so that a later fix can be made in metal alone
(specification, section Spare cells). ``make spares`` runs the stage on
each outline's ECO layout (``build/eco/OUTLINE/final.odb``) and writes
``build/spares/OUTLINE/final.{odb,def,v,gds}``. Each outline takes under a
minute. The stage was run twice; the second pass is the one in the
repository and in R32.

.. image:: r31-spares.png

Stage
-----

The grid has 8 columns and 5 rows over the base outline's die (pitch
330.30 by 332.64 um), and 34 of its 40 points lie outside the notch. The
reduced outline keeps the base's frame and gets the same points. Each
cluster's 24 spares start at its point and are legalized into the nearest
free sites, largest first, with every cell of release 1.2 locked, so only
filler cells give way. The 53 inputs of a cluster are split in order along
the rows into 8 groups of at most 7, each with its own ``sg13g2_tielo``
and tie net. Every spare output gets a net of its own
(``spare_NN_role_i_out``) holding a Via1 on the pin and a Metal2 landing of
at least 0.144 um2 that keeps 0.21 um (0.24 um from wide metal) from other
nets' Metal2. The tie nets and the temporary nets that place the stubs'
Via1 are routed in one incremental session on Metal2 to Metal4, the gaps
are filled again, and no repair, resizing or diode insertion runs.

.. list-table::
   :header-rows: 1

   * - Against release 1.2
     - Base
     - Reduced outline
   * - Spares (2.6% of 31,349 placed cells)
     - 816
     - 816
   * - Tie cells
     - 272
     - 272
   * - Output stubs
     - 782
     - 782
   * - Cells moved, removed, resized
     - 0, 0, 0
     - 0, 0, 0
   * - Fillers removed, added in the gaps
     - 3,781, 202
     - 3,807, 240
   * - Nets of release 1.2 with other wiring (DEF)
     - 137, 10 of them clock nets
     - 158, 4 of them clock nets
   * - Largest move of a spare from its point
     - 87.7 um
     - 155.7 um

Spares by master, the same in both outlines: 68 ``sg13g2_sdfrbpq_1``; 136
each of ``nand2_1``, ``nor2_1`` and ``inv_1``; 68 each of ``a21oi_1``,
``o21ai_1`` and ``mux2_1``; 34 each of ``xor2_1``, ``buf_4``,
``dlygate4sd3_1`` and ``antennanp``. The three upper rows of points fall on
free rows; most points of the two lower rows lie over SRAM rows 1 and 2, and
their clusters went into the south band and above row 2 (base) or above row
1 and east along its row (reduced outline).

Reach, from ``make spares-report`` (largest distance from the centre of a
logic cell to the centre of the nearest spare of a master, straight and
along rows and columns)::

    base     277.1 um (387.4 um)  dlygate4sd3_1, in the statistics channel between SRAM rows 1 and 2
    reduced  258.6 um (361.3 um)  xor2_1

Tie nets hold no Metal1 wire and nothing on Via4 or above::

    base     tie net wiring by layer: Metal2 2679, Metal3 831, Metal4 24, Via1 2074, Via2 1098, Via3 44
    reduced  tie net wiring by layer: Metal2 2815, Metal3 862, Metal4 37, Via1 2074, Via2 1161, Via3 61

Checks
------

The router's checks gate the stage: no violation and no antenna fault in
either outline, and the wiring check counts only the stubs' own dead ends
(1,564 base, 1,567 reduced, as many as the stage predicts). A stub
lengthened by hand gave one violation. The spare report checks every stub
(one pin, one Via1 inside the cell, the landing's area, no other net's
Metal2 on it). The stage's own extraction gives the same worst slacks as
release 1.2 (base setup +0.401 ns, hold +0.101 ns; reduced +0.322 ns,
+0.093 ns); no endpoint of the base moved by more than 5 ps, and three of
the reduced outline lost 12 to 15 ps and keep over +0.66 ns.

The project's checks that count flops find spares by their prefix. On the
netlists of release 1.1 (``build/flow``, ``build/south``) and release 1.2
(``build/eco/base``, ``build/eco/south``) the chain reports, the gated
register reports and the four-state reset logs (less their run time) came
out the same under ``diff`` as before the change. On the netlists with
spares the scripts as they stood failed, as review finding M2 foresaw::

    PROBLEM 68 scan flops are on no chain, first spare_00_sdfrbpq_0
    FAIL spare_00_sdfrbpq_0/CLK: the clock comes from spare_00_tie_2 (sg13g2_tielo), which is no buffer, inverter or clock gate

and the new ones pass with the spares reported apart. The scan shift
through all 8 chains and the four-state reset run pass on both netlists
with spares (68 spare flops held, the monitor holding 1,054 cells and 2,822
pins). ``tests/cases/spare_checks_bad.sh`` fails all three checks on an
untied, a clocked and a read spare, and ``tests/cases/spares_report_bad.sh``
fails the report on each of its five bad inputs.

``signoff run signoff/txp_osd.toml --only
frozen,slack,electrical,placement,routing,antenna,drc`` passed on the base
layout with spares (drc 1,848 s; cells added 1,703 against release 1.1,
goal 1,888; setup +0.516 ns, hold +0.089 ns). The whole runs of both ECO
levels on these layouts are R32.

First pass
----------

The first pass had clusters of 15 spares (one ``a21oi_1``, ``o21ai_1`` and
``mux2_1`` each) and 5 ties, 680 cells, with no output stubs. It passed
sign-off's frozen, slack, electrical and drc checks on both levels. Two
faults showed only when the metal-only ECO was tried on it (R32): a spare
output had no Via1, so its use drew a new Via1, which sign-off's frozen
check counts as a change of the kept layer Metal1, and the output often lay
under other nets' Metal2, which the held-wire router could not reach
(FLW-1304); and the hard key's five ``a21oi_1`` were bound over five
clusters up to about 600 um apart, which left the held-wire route with 102
violations and three nets on Metal5. The second pass gave each output its
stub and each cluster two or four of the masters the key needed.

What failed or went unchecked
-----------------------------

- The first routing run stopped with ODB-0370: spares and ties had been set
  dont_touch, which stops the global router taking up a new net. The stage
  no longer sets it.
- A frozen table that named one filler which gave way failed the frozen
  check ("names that match no change"), since the check counts no filler;
  the frozen tables stay as release 1.2 wrote them.
- Not run here: the whole sign-offs (R32) and the latch-up windows of the
  reduced outline with spares.
