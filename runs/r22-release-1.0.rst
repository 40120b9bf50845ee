R22 Release 1.0
===============

A fresh clone of commit 05fbe76, beside the locked limits, with an empty
build folder, an empty ``HOME`` and a minimal ``PATH``, ran
``make signoff SIGNOFF_FLAGS=--release`` once, from 03:24 to 04:38
(73 minutes). The target synthesized the RTL, laid out both
outlines side by side, ran ``signoff run --release`` on ``txp`` and
``txp_south`` side by side on 7 cores each, and then each outline's own
checks. The target ended with exit 0, so every part passed.

A release holds the release bars: nothing may be open, and only the
design's own bench counts for mutants and coverage.

::

    txp        PASS  bench        15 of 15 items passed, 99 s
    txp        PASS  rtl          7 of 7 items passed, 1006 s
    txp        PASS  gatesim      22 of 22 items passed, 1537 s
    txp        PASS  lvs          14 of 14 items passed, 1920 s
    txp        PASS  drc          3 of 3 items passed, 1985 s
                     note: the kit's extra rules were not run: this is a release of over 10,000 cells
                     note: density was not checked
    txp        PASS  mutants      2 of 2 items passed, 1898 s
    txp        PASS  record       19 of 19 items passed
    SIGNOFF PASS txp: 30 passed; not applicable: frozen, rebuilt, levels, faults

    txp_south  PASS  frozen       4 of 4 items passed, 341 s
    txp_south  PASS  mutants      2 of 2 items passed, 1858 s
    txp_south  PASS  record       22 of 22 items passed
    SIGNOFF PASS txp_south: 31 passed; not applicable: rebuilt, levels, faults

    both:  goals bench_class_update_clocks 6 (at most 8), die_area_um2
           4,394,840 and 4,085,203 (at most 4,400,000);
           mutants 28 of 30 (93.3 %), control 17 of 20 (85 %), by the
           design's own bench; lines 99.73 %, branches 98.45 %

The routed DEFs of both outlines are byte for byte those of R21 (md5
b208ddd8 base, 15193771 reduced), and the GDS files differ only in their
dates: KLayout's layout comparison finds them identical. The figures of
R21's record therefore hold for these layouts.

Own checks, both outlines: four-state reset runs on the RTL and on each
final netlist, scan shift through all 8 chains, clock reports, layout
measurements, LU.c and LU.c1 on windows (48 windows of the base in 2,059 s, 40
of the reduced outline in 1,473 s, no marker), the hand-off views with the
pin order and the shift models and their check (the reduced outline's
against the base's), registers behind a clock gate (41.0%), the test nets,
the worst paths and the base's picture by unit.

As in every whole run since R14, the kit's extra DRC rules and its density
rules were not run; see the README's open items.
