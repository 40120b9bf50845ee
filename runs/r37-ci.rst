R37 CI on a clean clone of release 1.4's README commit
=======================================================

``.ci/run`` on a clean clone of commit e35a775 (release 1.4 plus the README
and run records that name it), with an empty ``HOME`` and an empty build
folder, passed every part in 302 s on the machine of R36, with nothing else
running::

    part                       cores   wall s    cpu s  result
    signoff-ci-txp                13      302     2302  PASS
    synth                          1        3        3  PASS
    checks                         1       38       35  PASS
    equiv                          1       61       69  PASS
    early                          1       62       63  PASS
    south-early                    1       91       91  PASS
    signoff-ci-txp_south           1        1        2  PASS
    candidates                     1      190      209  PASS

    CI PASS

The three lanes take 15 cores: sign-off of ``txp``'s sources, bench,
mutants and coverage on 13, the synthesis, placement checks, equivalence,
early runs and ``txp_south``'s lock and design on one, and the
one-candidate runs in both simulators on one. The lane of 13 cores sets
the time. Later commits change only the README and ``runs/``.
