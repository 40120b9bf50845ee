R20 Whole sign-off of both outlines with the bench of R19
=========================================================

The bench changed in R19 (a second ticker in the menu case, the model's
candidate count from a plusarg), and sign-off runs the bench on the RTL and
on the synthesized and routed netlists. ``make signoff`` and
``make south-signoff`` ran side by side in the working checkout at commit
a54e865 (7 sign-off cores each), started 23:14 and ended 00:33 and 00:20.
The layout was not rebuilt: ``make final`` and ``make south`` found every
product in date, and the routed DEFs are byte for byte those of R15 and R18
(md5 601ac597 base, 1c11acbb reduced).

- ``SIGNOFF PASS txp``: 30 passed; not applicable: frozen, rebuilt,
  levels, faults.
- ``SIGNOFF PASS txp_south``: 31 passed; not applicable: rebuilt, levels,
  faults.
- Both targets ended with exit 0: all own checks passed (four-state reset
  run on the RTL and the final netlist, scan shift run through all 8
  chains, clock report, layout measurements, latch-up rules on windows,
  hand-off views and their check).

::

    txp        PASS  bench        15 of 15 items passed, 267 s
    txp        PASS  slack        42 of 42 items passed, 432 s
    txp        PASS  gatesim      22 of 22 items passed, 1619 s
    txp        PASS  lvs          14 of 14 items passed, 1830 s
    txp        PASS  drc          3 of 3 items passed, 2085 s
    txp        PASS  mutants      2 of 2 items passed, 2227 s
    txp_south  PASS  bench        15 of 15 items passed, 508 s
    txp_south  PASS  slack        42 of 42 items passed, 881 s
    txp_south  PASS  gatesim      22 of 22 items passed, 1554 s
    txp_south  PASS  lvs          14 of 14 items passed, 1641 s
    txp_south  PASS  drc          3 of 3 items passed, 1693 s
    txp_south  PASS  mutants      2 of 2 items passed, 2123 s
    both:    mutants 93.333 % (28 of 30), control 85 % (17 of 20);
             lines 99.728 %, branches 98.441 %;
             simulation of the bench's 11 runs 25.9 s (base), 27.6 s (reduced)
    base:    LU.c and LU.c1 on 48 windows in 2416 s: 0 markers each
    reduced: LU.c and LU.c1 on 40 windows in 1732 s: 0 markers each

The gate-level runs of sign-off (``gatesim``) now include the menu case with
its second ticker, on the synthesized netlist and on the routed netlist of
each outline, from four start states each; all passed.

As in R14, R15 and R18, the DRC of these runs leaves the kit's extra rules
out (``decks.extra_rules = false``) and does not run the density rules; see
the README's open items.
