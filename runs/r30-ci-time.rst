R30 CI time
===========

``make ci`` ran its parts one after the other, and every sign-off run in it
took all the cores that it could see. A local CI run on a clean clone of
53ae3b1 took 2,906 s beside other work, and the ECO levels' mutants had
been left out of it after a failure (R28). We timed each part, put the
independent parts side by side in lanes with pinned thread counts, and
put the mutants of ``txp_osd`` back.

Parts as they stood
-------------------

A clean clone of 461f7ff with an empty ``HOME`` ran each part of
``make ci`` alone, one after the other, pinned to 6 cores (``taskset``)
while other work shared the machine. Sign-off runs had no ``-j`` and so
took all 6 cores. Processor time is user and system time of every process
of the part.

.. list-table::
   :header-rows: 1

   * - Part
     - Threads
     - Wall, s
     - Processor, s
   * - ``txp`` lock, design, bench, mutants, coverage
     - all (6)
     - 896
     - 3,689
   * - one-candidate runs, Verilator and simulator
     - build 4, simulator 4
     - 198
     - 286
   * - lockstep with release 1.0
     - build 4
     - 143
     - 206
   * - synthesis
     - 8
     - 4
     - 6
   * - flow through placement, its checks
     - 8
     - 32
     - 64
   * - equivalence of the placed netlist
     - 8
     - 71
     - 145
   * - early run, base
     - all (6)
     - 37
     - 90
   * - reduced outline, placement and early run
     - 7, all (6)
     - 71
     - 153
   * - ECO synthesis
     - 8
     - 4
     - 7
   * - ``txp_osd`` lock, design, bench, coverage
     - all (6)
     - 133
     - 414
   * - ``txp_south_osd`` lock, design, bench
     - all (6)
     - 38
     - 119
   * - lockstep with release 1.1
     - build 4
     - 229
     - 311
   * - early runs of both ECO levels
     - all (6)
     - 51
     - 130
   * - Total
     -
     - 1,906
     - 5,620
   * - ``txp_osd`` mutants (not in CI then)
     - 6
     - 764
     - 3,455

The sign-off of the sources, with mutants above all, takes two thirds of
the processor time, and each design's mutants check alone needs about
3,500 processor seconds. Everything else fits in about 1,500.

Lanes
-----

``make ci`` now runs five lanes side by side, 15 cores in all. A lane runs
its parts one after the other, each pinned to the lane's cores: ``-j`` of
every sign-off run, synthesis, router and equivalence threads, and the
bench's build jobs. Each part writes ``build/ci/PART.log``, a lane goes on
after a failed part, and the target ends with a table of the parts and the
log of every part that failed. ``txp_south`` and ``txp_south_osd`` share
the design and bench of ``txp`` and ``txp_osd``, so they run lock and
design alone.

A clean clone of 09b9cb5 ran the three one-core lanes side by side on
three cores, then each six-core lane alone on six, all pinned, while
other work shared the machine::

    part                       cores   wall s    cpu s  result
    signoff-ci-txp                 6      853     3945  PASS
    signoff-ci-txp_osd             6      830     3808  PASS
    synth                          1        5        5  PASS
    checks                         1       47       47  PASS
    equiv                          1      161      161  PASS
    early                          1      103      102  PASS
    south-early                    1      150      150  PASS
    eco-synth                      1        5        5  PASS
    osd-early                      1       65       65  PASS
    south-osd-early                1       70       69  PASS
    signoff-ci-txp_south_osd       1        2        3  PASS
    eco-lockstep                   1      344      343  PASS
    candidates                     1      281      282  PASS
    lockstep                       1      216      215  PASS

``txp_south``'s lock and design, added to the layout lane afterwards, took
2 s. On one thread, synthesis of the RTL and of the patched RTL and the
placement of both outlines gave netlists and placed DEFs byte for byte
equal to those made on eight (seven for the reduced outline) in the clone
of 461f7ff. In a copy whose ECO design file named a missing RTL file,
``make ci`` with its lanes cut down to four parts failed
``signoff-ci-txp_south_osd``, printed its log at the end and exited 2.

.. list-table::
   :header-rows: 1

   * - Lane
     - Cores
     - Parts
     - Wall, s
   * - sources of ``txp``
     - 6
     - lock, design, bench, mutants, coverage
     - 853
   * - sources of ``txp_osd``
     - 6
     - lock, design, bench, mutants, coverage
     - 830
   * - layout
     - 1
     - synthesis, placement and checks, equivalence, both outlines' early
       runs, lock and design of ``txp_south`` and ``txp_south_osd``
     - 470
   * - ECO
     - 1
     - ECO synthesis, both ECO levels' early runs, lockstep with release 1.1
     - 484
   * - bench
     - 1
     - one-candidate runs in both simulators, lockstep with release 1.0
     - 497

CI ends with its longest lane, about 855 s (14 minutes) on this machine,
against 1,906 s for the same parts one after the other, and it now holds
both designs' mutants. Both sources lanes would need a seventh core to end
sooner, which would leave one core for the other lanes' 1,450 processor
seconds. Within a sources lane the mutants check waits about 5 minutes for
its first mutant: two builds of the bench, then the deep run of the extra
bench and its rerun, 91 s each. The other 9 minutes are the mutant runs on
6 cores.

Mutants of ``txp_osd``
----------------------

The local CI run of R28 failed ``txp_osd``'s mutants check after 199 s::

    ERROR mutants      0 of 1 items passed, 199 s
            error run: run test=deep,seed=12 of txp_tb passed once and then did not; see build/signoff_osd_ci/mutants/bench1/test=deep,seed=12.again.log

The files that sign-off writes in its ``mutants`` folder show how the
check runs a bench with no mutant on. Each run goes once, then again from
an all-ones start and, if that fails, again as before. Both reruns go
through a script of their own (``bench1/test=deep,seed=12.sh``) that sets a
processor-time limit of 10 s plus 5 times the first run's processor time
(``ulimit -S -t 443`` after a first run of 86.6 s), and each has a wall
limit of 20 minutes times ``patience`` (2). The bench's output reaches its
log only when the run ends, so a run that is stopped by a signal leaves an
empty log. The check gives this error only when both reruns fail, and the
log that it names holds the last one.

Neither limit can have stopped them. The rerun repeats the first run
exactly, so it needs its processor time again, a fifth of its limit, and
the whole check ended within 199 s, far inside the wall limit. In the runs
that we read, the deep run took 46.8 to 93.0 s of processor time, so load
at most doubled it. The kernel logged no process killed for memory since
the machine started, which covers that run. The failure did not come back
in three runs of the check here: at ``-j 6`` on 6 cores, at ``-j 15`` on 6
cores (2.5 jobs a core), and in the six-core lane above. The failed run's
folder did not survive, so we could not look further. What is left is a
stop from outside the check, which sign-off reports for a rerun as a
failed run (for a mutant run it says "stopped from outside").

So the project can only keep CI's own load within its cores. Every sign-off
run now has a fixed ``-j``, and the lanes together take no more than
``CI_CORES`` (15): ``make ci`` stops at once if they would take more. With
that, the mutants of ``txp`` and ``txp_osd`` are back in CI, each at
``-j 6`` from the start, and ``patience`` stays at 2.

Bench time
----------

Sign-off's bench check sums the processor time of the design's 11 runs.
We ran that check alone (``signoff run signoff/txp.toml --only
design,bench -j 1``) on one core for each version below. Copies with a
changed clock-gate wrapper were made outside the repository, and every
version passed all 11 runs.

.. list-table::
   :header-rows: 1

   * - RTL
     - Clock gates
     - Runs, processor s
   * - release 1.0 (05fbe76)
     - 62, the kit's cell
     - 23.0
   * - release 1.0 with the statistics delay line as a ring of 68 gated
       stages (d19fe52)
     - 136, the kit's cell
     - 35.0
   * - 461f7ff
     - 195, the kit's cell
     - 47.0
   * - 461f7ff, wrapper as a behavioural latch (copy)
     - 195, no kit cell
     - 37.9
   * - 461f7ff, enable sampled on the falling clock edge (copy)
     - 195, no kit cell
     - 35.7

The simulated times of the runs are the same in every version. The bench
has not changed since release 1.0, so the time comes from the RTL's clock
gates, each a clock of its own in Verilator. From release 1.0 to 461f7ff
the runs went from 23.0 to 47.0 s, and the statistics ring alone added
12.0 s of that. Sign-off's model of ``sg13g2_slgcp_1``, which the wrapper
instantiates, costs 9.1 s of the 47.0 against a plain latch. The gates lie
in locked files (``rtl/``) and the model is the kit's cell as sign-off
loads it, so this release cannot change either.

The figure also rises with load, since processor time grows when runs share
cores: 44.5 to 47.0 s here with at most one run a core, 52 s at ``-j 15`` on
6 cores, up to 65 s in earlier local CI runs at ``-j 15`` beside other work,
and 52.4 to 60.2 s in the release run of R29. That part lies outside the
locked files, and the pinned lanes now keep it down.

What holds CI near 20 minutes
-----------------------------

CI is within 20 minutes with two designs, and its time is the mutants
check of one design on 6 cores. Each further design with its own bench
adds one such check of about 3,900 processor seconds. With a third, the
three sources lanes get 4 cores each (3 times 4, plus three one-core
lanes). By the figures above each then takes about 5 minutes before its
first mutant and about 13 minutes of mutant runs, some 18 minutes in all,
with little room left on a shared machine. The bench time above sets both
parts, and within the locked files CI can only shorten them by giving the
mutants more cores.

Timed run with three designs
----------------------------

With ``txp_metal`` added (three sources lanes of 4 cores, the metal levels'
synthesis and early runs in the layout lane and the lockstep with release
1.2 in the bench lane), ``.ci/run`` ran once on a clean clone of commit
9b87d2a with an empty ``HOME``, on a machine running nothing else of size.
Every part passed, in 1,261 s (21 minutes)::

    part                       cores   wall s    cpu s  result
    signoff-ci-txp                 4     1139     4063  PASS
    signoff-ci-txp_osd             4     1260     4201  PASS
    signoff-ci-txp_metal           4     1214     4290  PASS
    eco-lockstep                   1      368      361  PASS
    metal-lockstep                 1      393      393  PASS
    candidates                     1      317      330  PASS
    CI PASS
    CI wall 1261.14 s

The three mutants checks hold CI about a minute above the requirements'
20 minutes; the one-core lanes end within 14 minutes.

What failed or went unchecked
-----------------------------

- With two designs the whole ``make ci`` was not run at once on 15 cores,
  since the machine was shared; the total above is the longest of the
  lanes, each measured pinned to its own cores. With three it was (above).
- The cause of the mutants failure of R28 rests on the reasoning above,
  since its logs were gone.
- The bench's cost was measured by run times alone. Verilator was not
  profiled, so which step of its evaluation the gates load is not known.
