R11 Whole sign-off run of the base layout
=========================================

``signoff run signoff/txp.toml`` on a work tree at commit 59c1dbe, with the
base layout of R07, the testbench of R10 and the feed points of R09. The
commit's scripts rebuild the same final DEF byte for byte, and a GDS whose
records differ from R07's only in the dates of the library and its cells. The work tree has no
locked limits beside it, so lock was not applicable there. Every check but
DRC passed:

::

    PASS  bench        15 of 15 items passed, 48 s
    PASS  equiv        6 of 6 items passed, 272 s
    PASS  slack        42 of 42 items passed, 291 s
    PASS  routing      6 of 6 items passed, 784 s
    PASS  gatesim      22 of 22 items passed, 787 s
    PASS  mutants      2 of 2 items passed, 961 s
    PASS  rtl          7 of 7 items passed, 1076 s
    PASS  ir           2 of 2 items passed, 1131 s
    PASS  lvs          14 of 14 items passed, 1536 s

design, size, structure, crossings, coverage, antenna, placement,
parasitics, grid, electrical, corners, exceptions, constrained, clocks, sdc,
power and macros passed as well.

DRC
---

A DRC run of the same layout (``--only drc``, configuration of commit
4f4049b) was started two hours before R11. In both, the seven decks front,
back, wells, extra1, extra2, extra3 and extra5 ended with no marker. In the
DRC run the kit's NW deck (extra0) ended after 12,961 s (3 hours 36
minutes) with no marker:

::

    Number of DRC errors for maximum rule set: 0
    KLayout DRC run for maximum ruleSet completed in 12961.41 seconds

In R11 the NW deck ended with no marker too, after 10,975 s. The LU deck
(extra4), which also runs on one core, had not ended after 5 hours 13
minutes in the DRC run and 3 hours 16 minutes in R11 when this record was
written, so DRC stands in ``signoff/pending`` and the base is not signed
off.
