====
Runs
====

One line per run that decided something. Timing is at slow_1p08V_125C
unless a column says otherwise; WNS and TNS are pix_clk setup in ns, hold is
the worst hold slack in ns, area is standard-cell area in um2.
``runs/signoff.csv`` is written by the sign-off command's ``--record`` and
holds the figures of the last recorded whole run of each outline.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - R01 first synthesis
     - 9f7ff3a
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 427,979
   * - R02 trial placement
     - 3f6aa7e
     - detailed placement
     - +0.13
     - 0
     - -0.66 (ideal clocks)
     - -
     - -
     - 582,655
   * - R03 hold approach
     - 391dfb7
     - decision
     - -
     - -
     - -
     - -
     - -
     - -
   * - R04 first routed layout
     - fe87659
     - GDS
     - +0.70
     - 0
     - +0.055 (fast)
     - 0
     - 0
     - 615,784
   * - R05 first whole sign-off
     - 21c7223
     - sign-off; slack passed, DRC cut off
     - passed
     - 0
     - passed
     - 0
     - 140 off-grid pin edges
     - -
   * - R06 sign-off figures
     - 6d7a777
     - sign-off, 16 checks
     - +0.441
     - 0
     - +0.037 (fast)
     - 0
     - 0 (router)
     - 624,286
   * - R07 whole sign-off
     - 6d7a777
     - whole run; all ended checks passed, DRC not ended
     - passed
     - 0
     - passed
     - 0
     - NW and LU decks not ended
     - 624,286
   * - R08 reduced outline
     - a922579
     - GDS; slack, electrical and routing passed
     - +0.463
     - 0
     - +0.042
     - 0
     - 0 (router)
     - 618,279
   * - R09 feed points
     - 23377a5
     - sign-off of the static drop, base layout
     - -
     - -
     - -
     - -
     - -
     - -
   * - R10 mutant tests
     - 84b9014
     - sign-off of bench, mutants and coverage
     - -
     - -
     - -
     - -
     - -
     - -
   * - R11 whole sign-off
     - 59c1dbe
     - whole run; all checks but DRC passed, DRC not ended
     - passed
     - 0
     - passed
     - 0
     - NW and LU decks not ended
     - 624,286
   * - R12 deep bench run
     - ca3a3f3
     - sign-off of bench, mutants and coverage
     - -
     - -
     - -
     - -
     - -
     - -
   * - R13 whole sign-off, LU deck on windows
     - 57309e7, f9207db
     - whole runs of both outlines; all checks but DRC passed, LU deck not ended
     - passed
     - 0
     - passed
     - 0
     - eight decks 0; LU.c, LU.c1 on windows 0
     - 624,286
   * - R14 whole sign-off, SIGNOFF PASS
     - 17d27f8
     - whole runs of both outlines, SIGNOFF PASS, the kit's extra rules left out
     - +0.441 (reduced +0.463)
     - 0
     - +0.037 (reduced +0.042)
     - 0
     - 0 (590 rules)
     - 624,286 (reduced 618,279)
   * - R15 make signoff from a clean checkout
     - ea3983c
     - rebuild of both outlines, whole runs SIGNOFF PASS, own checks passed
     - +0.441 (reduced +0.463)
     - 0
     - +0.037 (reduced +0.042)
     - 0
     - 0 (590 rules)
     - 624,286 (reduced 618,279)
   * - R16 release runs
     - ea3983c
     - release runs of both outlines, SIGNOFF PASS
     - +0.441 (reduced +0.463)
     - 0
     - +0.037 (reduced +0.042)
     - 0
     - 0 (590 rules)
     - 624,286 (reduced 618,279)
   * - R17 hand-off views, corner order
     - e53d59e
     - hand-off views of both outlines written again, byte for byte as
       before; timing models' delays fall from slow to typical to fast
     - -
     - -
     - -
     - -
     - -
     - -
   * - R18 make signoff from a clean checkout, with hand-off views
     - f3a3518
     - rebuild of both outlines, whole runs SIGNOFF PASS, own checks and
       hand-off check passed
     - +0.441 (reduced +0.463)
     - 0
     - +0.037 (reduced +0.042)
     - 0
     - 0 (590 rules)
     - 624,286 (reduced 618,279)
   * - R19 the bench with one scroll candidate
     - 7ebb7d9
     - bench, mutants and coverage; the menu case, and then all runs but
       the ticker run, also on a copy of the RTL with SCROLL_CANDIDATES =
       1, in both simulators
     - -
     - -
     - -
     - -
     - -
     - -
   * - R20 whole sign-off with the bench of R19
     - a54e865
     - make signoff and make south-signoff on the routed layouts of R15,
       SIGNOFF PASS, own checks passed
     - +0.441 (reduced +0.463)
     - 0
     - +0.037 (reduced +0.042)
     - 0
     - 0 (590 rules)
     - 624,286 (reduced 618,279)
   * - R21 both outlines rebuilt for the closure findings
     - eea8767
     - synthesis with the RTL's register names, both layouts rebuilt, whole
       sign-off: every check passed but the record of figures, which was
       then renewed; own checks passed
     - +0.321 (reduced +0.602)
     - 0
     - +0.088 (reduced +0.046)
     - 0
     - 0 (590 rules)
     - 619,864 (reduced 619,766)
   * - R22 release 1.0
     - 05fbe76
     - make signoff SIGNOFF_FLAGS=--release from a clean clone,
       SIGNOFF PASS txp and txp_south at the release bars, own checks
       passed, DEFs byte for byte those of R21
     - +0.321 (reduced +0.602)
     - 0
     - +0.088 (reduced +0.046)
     - 0
     - 0 (590 rules)
     - 619,864 (reduced 619,766)
   * - R23 power baseline
     - 93ef205
     - sign-off's power of R22 grouped by kind, unit and register group
       (``flow/power_groups.py``), no layout run
     - -
     - -
     - -
     - -
     - -
     - -
   * - R24 power work integrated
     - b7272d6
     - both outlines rebuilt with the power work and signed off whole:
       every check passed but the record of figures; the reduced outline's
       clock report failed on a gated scan-chain start, fixed after
     - +0.190 (reduced +0.190)
     - 0
     - +0.092 (reduced +0.093)
     - 0
     - 0 (590 rules)
     - 643,134 (reduced 639,413)
   * - R25 release attempt 1.1
     - 91e90b7
     - make signoff SIGNOFF_FLAGS=--release from a clean clone, stopped
       after the reduced outline failed the electrical check on two SRAM
       pins; every other check that ended passed; not signed off
     - +0.511 (reduced +0.089)
     - 0
     - +0.086 (reduced +0.090)
     - 0
     - 0 (590 rules)
     - 634,376 (reduced 646,453)
   * - R26 release 1.1
     - 125e170
     - SRAM pins repaired on the routed database; make signoff
       SIGNOFF_FLAGS=--release from a clean clone, SIGNOFF PASS txp and
       txp_south at the release bars, own checks passed
     - +0.511 (reduced +0.073)
     - 0
     - +0.086 (reduced +0.090)
     - 0
     - 0 (590 rules)
     - 634,581 (reduced 646,868)
   * - R27 mutant survivors of release 1.2
     - ee2cf36
     - sign-off's mutants check of txp_osd with the patched bench: 29 of 30
       and 17 of 20, survivors 22, 94, 98, 99 worked through, none reachable
       within the specification
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R28 ECO of the OSD window
     - ae0657b
     - ECO layouts of both outlines and whole runs of txp_osd and
       txp_south_osd: every check passed but record (no row yet); rows
       then recorded
     - +0.516 (reduced +0.070)
     - 0
     - +0.087 (reduced +0.090)
     - 0
     - 0
     - 644,054 (reduced 656,180)
   * - R29 release 1.2
     - 73d30a0
     - make signoff SIGNOFF_FLAGS=--release from a clean clone: SIGNOFF
       PASS txp, txp_south, txp_osd and txp_south_osd at the release bars,
       own checks of all four passed
     - +0.511 (reduced +0.073); ECO +0.516 (reduced +0.070)
     - 0
     - +0.086 (reduced +0.090); ECO +0.087 (reduced +0.090)
     - 0
     - 0
     - 634,581 (reduced 646,868); ECO 644,054 (reduced 656,180)
   * - R30 CI time
     - 09b9cb5
     - make ci in five pinned lanes on 15 cores: longest lane 853 s
       (sign-off of txp's sources with mutants), against 1,906 s with the
       parts one after the other; txp_osd's mutants back in CI; with
       txp_metal, a clean clone passed in 1,261 s
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R31 spare cells
     - 979f549
     - 34 clusters of 24 spares, 272 ties and 782 output stubs in both ECO
       layouts, no cell moved; frozen, slack, electrical, placement,
       routing, antenna and DRC of txp_osd passed on them
     - +0.516 (reduced +0.070)
     - 0
     - +0.089 (reduced +0.090)
     - 0
     - 0
     - 657,256 (reduced 669,381)
   * - R32 metal-only ECO and ECO levels
     - f457469
     - hard key on 18 spares per outline, routed on Metal2 to Metal4 with
       Metal1, Via1 and Via4 up unchanged; SIGNOFF PASS txp_osd,
       txp_south_osd, txp_metal and txp_south_metal (whole runs, not at the
       release bars)
     - +0.516 (reduced +0.070)
     - 0
     - +0.083 (reduced +0.092)
     - 0
     - 0
     - 657,256 (reduced 669,381)
   * - R33 release run of 1.3
     - b59a429
     - SIGNOFF PASS at the release bars for all six levels; the own checks
       of the three reduced-outline levels were cut off from outside and
       passed when run again in the same clone
     - +0.511 (reduced +0.073)
     - 0
     - +0.083 (reduced +0.090)
     - 0
     - 0
     - 657,256 (reduced 669,381), metal levels
   * - R34 layouts of the repaired RTL
     - b3a8d46
     - SIGNOFF PASS txp and txp_south (whole runs, recorded); the reduced
       outline's hand-off check failed on 20 channel straps made pins, and
       mutant 90 survived
     - +0.132 (reduced +0.349)
     - 0
     - +0.102 (reduced +0.085)
     - 0
     - 0
     - 669,006 (reduced 656,022)
   * - R35 release attempt of 1.4
     - d9b9253
     - layouts as in the working checkout; the reduced outline failed IR
       (3.65% in the west passage, channel straps no longer joined);
       stopped
     - +0.132 (reduced +0.308)
     - 0
     - +0.102 (reduced +0.084)
     - 0
     - 0
     - 669,006
   * - R36 release run of 1.4
     - af6f39c
     - SIGNOFF PASS txp and txp_south at the release bars, every own check
       passed, layouts byte for byte those of the working checkout
     - +0.132 (reduced +0.370)
     - 0
     - +0.102 (reduced +0.085)
     - 0
     - 0
     - 669,006 (reduced 655,673)
   * - R37 CI on a clean clone
     - e35a775
     - every part of ``make ci`` passed in 302 s, empty ``HOME``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R38 reset pins' delay on release 1.4's layouts
     - 836a402
     - ``t_R`` at most 2.828 ns (base) and 3.069 ns (reduced outline) at
       slow on R36's layouts and SPEF; one ``me_clk`` edge after a fall can
       take a word
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - R39 CI on a clean clone
     - b05c648
     - every part of ``make ci`` passed in 293 s, empty ``HOME``
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
