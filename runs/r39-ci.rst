R39 CI on a clean clone of the reset-delay commits
==================================================

``.ci/run`` on a clean clone of commit b05c648 (release 1.4 with the
reset-delay report, R38 and the documents of issue 32), with an empty
``HOME`` and an empty build folder, passed every part in 293 s, with
nothing else running::

    part                       cores   wall s    cpu s  result
    signoff-ci-txp                13      293     2362  PASS
    synth                          1        4        4  PASS
    checks                         1       39       37  PASS
    equiv                          1       52       61  PASS
    early                          1       59       58  PASS
    south-early                    1       87       87  PASS
    signoff-ci-txp_south           1        1        3  PASS
    candidates                     1      193      206  PASS

    CI PASS

CI runs no own check, so the new report ``make -C flow reset-delay`` is
not part of it; R38 ran it. Later commits change only ``runs/``.
