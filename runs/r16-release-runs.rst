R16 Release runs of both outlines
=================================

``signoff run signoff/txp.toml --release`` and
``signoff run signoff/txp_south.toml --release`` (6 cores each), side by side
in the clean clone of R15 at commit ea3983c, on its rebuilt layouts, beside
the locked limits. A release run holds the release bars: nothing may be
open, and only the design's own bench counts for mutants. Both ended with a
pass in about 49 minutes:

::

    PASS  drc          3 of 3 items passed, 1898 s
            note: the kit's extra rules were not run: this is a release of over 10,000 cells
            note: density was not checked
    PASS  mutants      2 of 2 items passed, 2183 s
            all      90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 1 set aside)
            control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)
    SIGNOFF PASS txp: 30 passed; not applicable: frozen, rebuilt, levels, faults

    SIGNOFF PASS txp_south: 31 passed; not applicable: rebuilt, levels, faults

At a release the extra bench does not count, so mutant 12 (the read enable
of history memory 3) survives there, beside the five survivors of R12; the
bars are met without it. A release leaves out the kit's extra rules by
itself, as the whole runs of R14 and R15 do by ``decks.extra_rules``.
