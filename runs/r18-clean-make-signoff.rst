R18 make signoff and make south-signoff with the hand-off views
===============================================================

A fresh clone of commit f3a3518, with an empty build folder, ran
``make place`` and then ``make signoff`` and ``make south-signoff`` side by
side (7 sign-off cores each), started 20:12. This is the first run of the
two targets with the hand-off views and their check (R17) among the own
checks.

- ``make south-signoff`` ended with exit 0 after 4,265 s, ``make signoff``
  with exit 0 after 4,945 s (both counted from the start of ``make place``).
- Both whole runs ended with ``SIGNOFF PASS txp`` (29 passed) and
  ``SIGNOFF PASS txp_south`` (30 passed). The clone had no locked limits
  beside it, so its lock check was not applicable; ``--only lock`` run
  in the working checkout at the same commit passed on both configurations
  (2 of 2 and 1 of 1 items).
- The routed DEFs are byte for byte those of R15 (md5 601ac597 base,
  1c11acbb reduced), and so are the abstract, the mode constraints and the
  three timing models of both outlines against the views of R17.
- All own checks passed, the hand-off check included.

::

    txp        PASS  slack        42 of 42 items passed, 581 s
    txp        PASS  lvs          14 of 14 items passed, 1586 s
    txp        PASS  drc          3 of 3 items passed, 1912 s
    txp        PASS  mutants      2 of 2 items passed, 2201 s
    txp_south  PASS  slack        42 of 42 items passed, 370 s
    txp_south  PASS  lvs          14 of 14 items passed, 1470 s
    txp_south  PASS  drc          3 of 3 items passed, 1736 s
    txp_south  PASS  mutants      2 of 2 items passed, 2119 s
    base:    LU.c and LU.c1 on 48 windows in 2469 s: 0 markers each
             Hand-off views built in 23 s
             348 delay tables of txp_fast_1p32V_m40C.lib below those of txp_typ_1p20V_25C.lib (ratio 0.64 to 0.69)
             262 ports and 2 supply pins agree in the netlist, the abstract and the timing models (3), whose delays fall from corner to corner
    reduced: LU.c and LU.c1 on 40 windows in 1786 s: 0 markers each
             Hand-off views built in 24 s
             348 delay tables of txp_fast_1p32V_m40C.lib below those of txp_typ_1p20V_25C.lib (ratio 0.64 to 0.70)
             262 ports and 2 supply pins agree in the netlist, the abstract and the timing models (3), whose delays fall from corner to corner

As in R14 and R15, the DRC of these runs leaves the kit's extra rules out
(``decks.extra_rules = false``) and does not run the density rules; see the
README's open items.
