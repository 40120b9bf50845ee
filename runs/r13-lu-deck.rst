R13 Whole sign-off runs of both outlines, and the LU deck on windows
====================================================================

Whole runs
----------

``signoff run signoff/txp.toml --record`` and ``signoff run
signoff/txp_south.toml --record`` at commit 57309e7, on the layouts of R11
and R08 (``make final south`` rebuilt nothing; final DEF md5 601ac597 and
1c11acbb), side by side, started 09:35. Every check but DRC passed on both,
lock included (2 of 2 and 1 of 1 items), frozen on the reduced outline
(4 of 4). Excerpt:

::

    txp        PASS  slack        42 of 42 items passed, 486 s
    txp        PASS  lvs          14 of 14 items passed, 1441 s
    txp        PASS  gatesim      22 of 22 items passed, 1887 s
    txp        PASS  mutants      2 of 2 items passed, 3032 s
    txp_south  PASS  frozen       4 of 4 items passed, 340 s
    txp_south  PASS  slack        42 of 42 items passed, 453 s
    txp_south  PASS  lvs          14 of 14 items passed, 1460 s
    txp_south  PASS  mutants      2 of 2 items passed, 3200 s

Of the nine DRC decks, eight ended with no marker on both outlines; the NW
deck (extra0) after 11,361 s on the base and 9,556 s on the reduced outline.
The LU deck (extra4), which runs on one core, had not ended after 4 hours
22 minutes (base) and 4 hours 16 minutes (reduced outline) when this was
written. Neither run reached its end, so neither wrote ``runs/signoff.csv``.

Why the LU deck does not end
----------------------------

The deck that sign-off writes for extra4 was run by hand, as sign-off runs
it (flat, one thread), on windows cut from the checked GDS of an earlier
whole run of the same base layout:

.. list-table::
   :header-rows: 1

   * - Window (um)
     - Shared tie strips
     - Time
   * - 300 x 300
     - 40
     - 45 s
   * - 150 wide x 1,200 high
     - about 160, each 150 um long
     - 97 s
   * - 600 x 600
     - 80
     - 383 s
   * - 1,200 wide x 150 high
     - 20
     - 370 s
   * - 2,642 wide x 37.8 high (full rows)
     - 5
     - 1,277 s

Time follows the row length, not the area. With each statement timed on the
1,200 um window, 230 of the 300 s went to one step, the active regions
that touch an abutted substrate tie (``NAct`` interacting with
``Abut_PWell_Tie``). Each tie strip, shared by two rows, is one polygon
across the whole row, so every transistor of both rows is tested against a
polygon whose size grows with the row. The cost per strip grows as about the
3.3rd power of the row length (18.5 s at 1.2 mm, 255 s at 2.64 mm). The base
has about 132 strips at full width and 88 at the notch's 1,717 um, which
extrapolates to about 11 hours; the reduced outline, with 117 full strips,
to about 10 hours. No session lasts that long, so ``signoff/pending`` lists
DRC of both outlines with reasons starting 'tool:'.

Windows
-------

``flow/lu_windows.py`` (commit f9207db) stands in for the two rules until
the command ends on this die. It cuts the routed GDS into windows of 300 um
with a 30 um margin, keeps the kit's macros as black boxes as sign-off
does, runs the kit's extra deck unchanged from the kit on each window (flat,
one thread) and counts LU.c and LU.c1 markers whose centre lies in the
window's core. The rules reach 6 um, well inside the margin; a cut strip can
only lose contacts, which gives false markers at a window's edge, outside
its core. Both ran with 6 and 8 jobs of one thread each. The bad-input case (``tests/cases/lu_windows_bad.sh``) fails with
one marker of each rule and passes once the ties have contacts.

::

    base:    final.gds: top txp, die 2642.40 x 1663.20 um, 15 macros as black boxes, 48 windows of 300 um with 30 um margin
             Windows run: 48 of 48 in 2149 s
             PASS: LU.c 0 markers, LU.c1 0 markers
    south:   final.gds: top txp, die 2642.40 x 1546.02 um, 15 macros as black boxes, 40 windows of 300 um with 30 um margin
             Windows run: 40 of 40 in 1361 s
             PASS: LU.c 0 markers, LU.c1 0 markers

These are the project's own runs of the kit's rules, not the sign-off
command's check; the DRC items stay open.
