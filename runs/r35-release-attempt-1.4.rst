R35 Release attempt of 1.4
==========================

A clean clone of commit d9b9253, with an empty build folder, an empty
``HOME`` and the locked limits beside it, ran
``make signoff SIGNOFF_FLAGS=--release`` from 17:37. Both final DEFs came
out byte for byte those of the working checkout (base md5 2f3a6354,
reduced outline 06d85061).

The reduced outline failed its IR check at the release bars::

    FAIL  ir           1 of 2 items passed, 832 s
            fail drop/VDD: 3.6528 % (at most 3), 43.8 mV at hold13145 (14.422, 529.535)

The whole run of R34 had read 0.692% on the layout before commit e94faee.
That commit kept the grid's short channel straps of the reduced outline's
west passage out of the supply pins, and with them it skipped the step that
carries each strap down to the pin floor, which is what joins each column of
the passage's short straps into one. The passage's rows then hung on
isolated 16 um straps. The run was stopped by hand at 17:55, with 47 checks
of the two levels passed and none other failed.

Commit af6f39c carries the straps down before leaving them out of the pins.
The reduced outline's special wiring is then byte for byte that of R34 (and
the base's layout is unchanged), and a run of ``signoff run
signoff/txp_south.toml --only slack,electrical,ir`` on it read
a VDD drop of 0.603% (7.24 mV at (23.54, 529.54) um), setup +0.370 ns and
hold +0.085 ns, with every electrical item passed. The release run of af6f39c is R36.
