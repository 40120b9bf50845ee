R14 Whole sign-off runs of both outlines: SIGNOFF PASS
======================================================

What changed
------------

Since R13 the layouts are unchanged (``make final south`` rebuilt nothing;
final DEF md5 601ac597 and 1c11acbb, GDS md5 2a0e5993 and 85f1df46). One
setting changed, in ``signoff/txp_common.toml`` (commit 17d27f8):
``decks.extra_rules = false``. The sign-off command's deck documentation
allows it only for an IHP block of over 10,000 cells, where it leaves the
kit's extra rules out as a release run leaves them out, and the command
prints a note saying so on every run. The block has about 31,000 cells.

Why: R07, R08, R11 and R13 showed that the extra LU deck, run whole and flat
on one core, does not end in a session on this die (R13 gives the cause and
an estimate of 10 to 11 hours). What the setting leaves out, and what
covers it:

The command cuts the kit's extra deck into six parts by rule (R13's folder
holds them): extra1 to extra3 hold LU.a, LU.d and LU.d1, extra4 holds LU.c
and LU.c1, extra5 the metal and via rules, and extra0 the rest, among them
the NW rules.

- extra0 to extra3 and extra5: ended whole with no marker on both outlines
  in R13, on the same GDS files.
- extra4, LU.c and LU.c1: never ended whole. ``flow/lu_windows.py`` runs the
  kit's extra deck on windows of the same GDS files and counts these two
  rules, with no marker on either outline (R13; own check, in
  ``make own-checks`` and ``make south-own-checks``).

Runs
----

``signoff run signoff/txp.toml --record --out build/signoff_r14`` and
``signoff run signoff/txp_south.toml --record --out build/signoff_r14s`` at
commit 17d27f8, side by side with all cores each, started 15:10 and ended
after 41 and 38 minutes. Both ended with SIGNOFF PASS. Excerpt of the base:

::

    PASS  bench        15 of 15 items passed, 95 s
    PASS  equiv        6 of 6 items passed, 103 s
    PASS  slack        42 of 42 items passed, 389 s
    PASS  gatesim      22 of 22 items passed, 1224 s
    PASS  mutants      2 of 2 items passed, 1818 s
    PASS  lvs          14 of 14 items passed, 2187 s
    PASS  drc          3 of 3 items passed, 2464 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
            note: density was not checked
            note: nothing fails under the pending row txp:drc in signoff 1.6d: remove the row if its fault is mended
    SIGNOFF PASS txp: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

and of the reduced outline:

::

    PASS  frozen       4 of 4 items passed, 448 s
    PASS  lvs          14 of 14 items passed, 2121 s
    PASS  drc          3 of 3 items passed, 2286 s
            note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
    PASS  goals        8 of 8 items passed, 0 s
    SIGNOFF PASS txp_south: 30 passed; not applicable: rebuilt, levels, faults, record

The DRC check ran 590 of the kit's rules on each outline (the main deck in
tiles) and found no marker. Figures written to ``runs/signoff.csv`` by
``--record``: setup slack +0.441 ns (base) and +0.463 ns (reduced), hold
slack +0.037 ns and +0.042 ns, power 74.1 mW and 72.8 mW, utilization over
the L of the reduced outline 53.2%. The five mutant survivors of R12 stay
(3, 26, 96, 97, 98), with 90% of all and 85% of control mutants caught by
the main bench alone.

The two DRC rows of ``signoff/pending`` were removed after these runs, as
the command asked; the list is empty.

Density rules, a trial outside sign-off
---------------------------------------

The whole runs leave the kit's density rules out (``decks.density`` is off
by default, and the command notes "density was not checked"). To learn what
they would find, ``signoff run --only drc`` ran once on each outline at
commit 17d27f8 with a configuration outside the repository that adds
``decks.density = true`` to ``signoff/txp.toml`` and
``signoff/txp_south.toml`` (7 cores each, 57 minutes; the density deck alone
took 2,873 s on the base). Both ended OPEN on the same fourteen rules and
nothing else:

.. list-table::
   :header-rows: 1

   * - Rule
     - Bound
     - Base
     - Reduced outline
   * - AFil.g, global Activ
     - at least 35%
     - 24.8%
     - 25.0%
   * - M1.j to M5.j, global Metal1 to Metal5
     - at least 35%
     - 20.8%, 12.7%, 15.0%, 14.1%, 12.9%
     - 21.4%, 13.6%, 16.5%, 15.2%, 14.2%
   * - TM1.c and TM2.c, global TopMetal1 and TopMetal2
     - at least 25%
     - 6.7% and 0%
     - 6.5% and 0%
   * - AFil.g2, M1Fil.h to M5Fil.h, any 800 x 800 um window
     - at least 25%
     - 8 to 24 windows each, lowest 0.1% (Metal4)
     - 5 to 18 windows each, lowest 0.2% (Metal4)

The deck measures over the die's bounding box, 4.39 mm2 on the base, which
includes the empty notch of 0.62 mm2, and the layout has filler cells but no
Activ, GatPoly or metal fill shapes. The windows below 1% are the north-east ones, which the notch covers by
up to 83%.
TopMetal2 is left to the top level by design, so TM2.c cannot pass on the
block. These are rules of the whole chip: the integration notes (section
Fill and density) state that the chip's fill must cover the block. Density is not judged for the block,
and the README lists it as open.

Picture
-------

``runs/r14-layout.png`` is the routed base layout that these runs judged,
drawn by ``make -C flow layout-picture`` (``flow/layout_picture.py``).
