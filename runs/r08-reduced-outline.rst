R08 Reduced outline
===================

``make south`` places, clocks and routes the base's scan-stitched netlist
after placement (``build/flow/placed.v``) again in the base outline less 31
rows (117.18 um) along the south edge. The die keeps the base's frame, so
its lower left corner lies at y = 117.18 um. The base's macro and pin
scripts measure from the base's south edge, so they give the same SRAM
places and pins, and only the 70 south pins move, with the edge. The base
layout is unchanged by the variant: a rebuild of the base with the new
scripts gave a byte-identical final DEF.

.. image:: r08-south-layout.png
   :width: 640
   :alt: Routed reduced layout of txp, Metal2 to TopMetal1

Closing
-------

The reduced layout took five rounds, each judged by
``signoff run signoff/txp_south.toml --only slack,electrical`` or more.

.. list-table::
   :header-rows: 1

   * - Round
     - Change
     - Setup (ns)
     - Electrical
   * - 1, f2c96ff
     - the base's flow on the reduced outline
     - -0.010 (2 endpoints)
     - 10 slew pins, worst 2.80 ns
   * - 2
     - the base's buffers stripped at the floorplan
     - -0.23 in the flow's report
     - not run
   * - 3, eacf3d5
     - slew repaired in ``shift`` after global routing, setup repaired
       with 50 ps in hand
     - passed (42 items)
     - 6 slew pins, worst 3.115 ns
   * - 4
     - round 3 with estimates from the extraction rules
     - +0.343
     - 6 slew pins, worst 3.03 ns
   * - 5, a922579
     - test inputs free in that repair, and a repair on the extracted
       routed wires
     - +0.463
     - passed (19 items)

- Round 1: the setup miss was one window address path. The slew misses
  were all on scan-enable nets.
- Round 2 was dropped: with the base's 4,429 placement buffers removed,
  hold repair put five delay cells on the input path of
  ``src_prev_data[28]``, which then missed setup by 0.23 ns.
- Rounds 3 and 4 left one scan-enable net at 3.1 ns. Its driver, a
  ``sg13g2_buf_1`` that the base's placement had added, stands in the
  channel below SRAM row 2 and its loads in the channel above, so the net
  runs 2.7 mm round the row through the crossing gap (0.47 pF). Both modes
  hold ``scan_en`` constant, so no repair of the flow had looked at it. With
  the constant lifted, timing in a session of its own gave the sign-off
  figure (3.11 ns).
- In round 5 the repair after global routing lifts the constants on
  ``scan_en`` and ``test_mode``, and a repair after detailed routing works
  on the extracted wires and routes only the nets it touched (19). Its first
  version saw no wire capacitance at all, because extraction reaches timing
  only through a SPEF that is read back. Read back, it buffered two detours
  of 0.37 and 0.32 pF.

The base's flow has the same blind spot for the test inputs. The base
passed the electrical check in R07, so its layout is left as it is.

Figures
-------

``make south`` from an empty ``build/south`` gave the same final DEF as the
last round. Sign-off of that layout at commit a922579
(``--only slack,electrical,routing``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup slack, worst of both modes and all corners
     - +0.463 ns
   * - Hold slack, worst
     - +0.042 ns
   * - Router's checker
     - no violation (6 items)
   * - Wire length
     - 2,465,900 um

Layout measurements (``make -C flow measure VARIANT=south``):

.. list-table::
   :header-rows: 1

   * - Figure
     - Target
     - Measured
   * - Die
     - 7% of the height cut, in whole rows
     - 2,642.40 x 1,546.02 um, cut 117.18 um (31 rows)
   * - Aspect ratio
     - about 1.73:1
     - 1.709:1
   * - Notch
     - 43% of the height
     - 924.96 x 665.28 um, 43.0% of the height, 35.0% of the width
   * - Utilization over the L
     - about 55%
     - 53.2% (base 48.9%)

Whole run
---------

``signoff run signoff/txp_south.toml --record`` on that layout at commit
a922579, in the project's own checkout. Every check but DRC passed, lock and
frozen included:

::

    PASS  lock         1 of 1 items passed, 0 s
    PASS  slack        42 of 42 items passed, 187 s
    PASS  frozen       4 of 4 items passed, 310 s
            note: pins: frozen.except allows 70 changes
    PASS  mutants      2 of 2 items passed, 1074 s
    PASS  ir           2 of 2 items passed, 1225 s
    PASS  rtl          7 of 7 items passed, 1246 s
    PASS  lvs          14 of 14 items passed, 1583 s

design, size, structure, bench, equiv, crossings, coverage, placement,
antenna, electrical, parasitics, grid, corners, exceptions, clocks,
constrained, sdc, power, macros, gatesim and routing passed as well. The
seven decks front, back, wells, extra1, extra2, extra3 and extra5 ended with
no marker, and so did the kit's NW deck (extra0), after 9,083 s (2 hours
31 minutes):

::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 9083.13 seconds

The LU deck (extra4) had not ended after 3 hours 49 minutes when this
record was written, so DRC stands in ``signoff/pending`` and the reduced
outline is not signed off.

The goals of ``txp_south`` (``--only placement,size,goals,slack``):
utilization over the L 53.2% (50 to 60), aspect ratio 1.709 (1.68 to
1.78), notch 43.0% of the height (42% to 44%).
