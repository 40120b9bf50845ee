R15 make signoff and make south-signoff from a clean checkout
==============================================================

A fresh clone of commit ea3983c, beside the locked limits, with an empty
``HOME`` and a minimal ``PATH``, ran ``make place`` and then
``make signoff`` and ``make south-signoff`` side by side (seven cores for
each sign-off run, ``SIGNOFF_JOBS``). The build folder started empty, so
synthesis, both layouts, both whole sign-off runs and all the own checks
were rebuilt from committed files.

::

    place          rc=0     54 s
    signoff        rc=0   4792 s  (from the start of the script)
    south-signoff  rc=0   4792 s

Both whole runs ended with a pass, lock and record included (``record``
compares the figures with ``runs/signoff.csv`` of R14: 18 of 18 on the base,
21 of 21 on the reduced outline):

::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS txp: 30 passed; not applicable: frozen, rebuilt, levels, faults
    SIGNOFF PASS txp_south: 31 passed; not applicable: rebuilt, levels, faults

The rebuilt final DEF files are byte for byte those of R14 (md5 601ac597 and
1c11acbb); the GDS files differ only in their dates.

Own checks, from the same logs:

::

    four-state reset run, RTL and final netlist    BENCH PASS (both)
    scan shift, final netlist                      8 chains of 793 or 794, 0 bits wrong, BENCH PASS
    clock report, func at slow                     pix_clk port registers -0.119 to +0.081 ns from the mean
    latch-up rules on windows, base                48 of 48 windows in 2347 s, LU.c 0, LU.c1 0
    latch-up rules on windows, reduced outline     40 of 40 windows in 1805 s, LU.c 0, LU.c1 0

and the same on the reduced outline's netlist and layout. Both targets
exited with status 0.
