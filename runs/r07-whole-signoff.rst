R07 Whole sign-off run of the final layout
==========================================

``signoff run signoff/txp.toml --record`` on a work tree at commit 6d7a777,
with the layout rebuilt after the supply-pin fix of R05. The work tree has no
locked limits beside it, so lock was not applicable there; ``signoff run
--only lock`` and ``signoff lock`` passed in the project's own checkout.

Every check that had ended when this record was written passed: design,
size, structure, bench (15 items), equiv, crossings (9), placement, coverage,
antenna, grid, electrical, parasitics, slack (42 items, func and shift at
slow, typical and fast), corners, constrained, clocks, exceptions, sdc,
routing, power, macros, gatesim (22 items), ir, mutants (27 of 30 and 16 of
20), rtl (7 items) and lvs (14 items). Lines from the report::

    PASS  crossings    9 of 9 items passed, 120 s
    PASS  slack        42 of 42 items passed, 281 s
    PASS  gatesim      22 of 22 items passed, 675 s
    PASS  mutants      2 of 2 items passed, 934 s
    PASS  rtl          7 of 7 items passed, 1045 s
    PASS  lvs          14 of 14 items passed, 1539 s

DRC had not ended: the kit's NW deck (extra0) and LU deck (extra4) run on
one core each. The same two decks of R05, left running on its layout, took about 150 minutes for the NW deck, which found no marker,
while the LU deck was still running after 150 minutes. A comparison of the
two DEF files finds only the supply pin shapes changed, and neither deck reads
the TopMetal1 pin datatype. The other seven decks of this run (front, back, wells, extra1, extra2, extra3,
extra5) finished without a marker, so the off-grid pin edges of R05 are
gone. DRC therefore stands
in ``signoff/pending``, and the design is not signed off.
