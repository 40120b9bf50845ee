R12 Deep bench run for history memory 3
=======================================

Mutant 12 of the draw (read enable of history memory 3 stuck low) survived
R10: memory 3 holds history words 768 and up, that is rows 51 to 67, and a
frame reaches them only past line 816. The main bench cannot hold such a run
within its 40 s.

The bench gained a run ``+test=deep +seed=12`` (commit 93e0e1f): three frames
of 848 lines, LOCK_COUNT 1, DENS_T 2. Static noise locks blocks 16 to 39 of
row 51 (16 to 23 in memory 2, 24 to 39 in memory 3). Two noise lines under
blocks 24 to 39 of row 52 lock only from the row above, and block 23 stays
unlocked, so no lock comes from the left. Moving noise at +5 pixels a frame
in row 52 gives vectors for the scroll lookup, picked after frame 1 and
locked to slot 1 in frame 2. The run compares RTL and model pair by pair
and word by word, and its named checks cover the rows keyed, the counts read
back and the locked slot.

It is an ``[[extra_bench]]`` of the sign-off configuration (commit
ca3a3f3), outside the main bench's twelve runs, and ``make -C tb extra`` or
``extra-simulator`` runs it alone. Measured on this machine: 2,550,259 clocks,
49.8 s in Verilator, 43 s in the four-state simulator with its compile.

Mutant
------

On the sign-off command's compiled mutant bench, ``+signoff_mutant=12`` fails
the run in frame 0 (the upper-neighbour read of row 52 misses the locked
words of columns 24 to 39) and again in frame 1 (class-row load); the same
binary with no mutant passes, from a zero start and from the random start.

``signoff run signoff/txp.toml --only bench,mutants,coverage`` at commit
ca3a3f3 (1,198 s):

::

    PASS  bench        15 of 15 items passed, 150 s
    PASS  coverage     3 of 3 items passed, 181 s
    PASS  mutants      2 of 2 items passed, 1196 s
            note: all: 90.0% by the design's own bench alone, which is what binds at a release

    all      93.333 % (at least 85), 28 of 30 caught (4 others proved equivalent, 1 set aside)
    control  85 % (at least 70), 17 of 20 caught

Survivors left: 3, 26, 96, 97 and 98, as R10 describes them. At a release
the extra bench does not count, so mutant 12 survives there again and the
score is 27 of 30 by the main bench, above the bar of 26. Coverage is the
same with or without the run (99.7% of lines, 98.4% of branches).
