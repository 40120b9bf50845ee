R19 The bench at both values of SCROLL_CANDIDATES
=================================================

The second review's case S5 asks for a large static menu together with a
smaller ticker at both values of ``SCROLL_CANDIDATES``. Until commit 2a15663
the bench built ``txp`` with its default of two candidates only.

What changed
------------

- The menu case (``+test=menu``) gained a second, smaller ticker: a menu of
  100 blocks (zero vector), a ticker of 60 blocks at -4 and one of 24 blocks
  at +9, all in 24 lines. Its checks: the larger ticker holds slot 1 and the
  zero bin takes no slot; with two candidates the smaller ticker holds slot
  2 and its blocks 95 to 117 lock to it; with one, slot 2 is invalid and
  none of those blocks locks. The bench compares the block's pairs and
  link words with the model throughout, as in every run.
- The bench instantiates ``txp`` with its defaults, since sign-off's design
  check fails a bench that overrides the design's parameters (seen at
  2a15663: ``bench/parameters``). The model's count comes from
  ``+scroll_candidates`` (2 unless given).
- ``make -C tb candidates`` and ``candidates-simulator`` copy the RTL, set
  the default of ``SCROLL_CANDIDATES`` in the copy's ``txp.sv`` to 1 (and
  fail if they cannot), and run the menu case there with
  ``+scroll_candidates=1``. ``make ci`` runs both.

Runs (commit 7ebb7d9)
---------------------

::

    make -C tb candidates            test=menu,seed=4,scroll_candidates=1   2.54 s  BENCH PASS
    make -C tb candidates-simulator  test=menu,seed=4,scroll_candidates=1          BENCH PASS
    make -C tb verilator             11 runs BENCH PASS
    make -C tb simulator             11 runs BENCH PASS
    signoff run signoff/txp.toml --only lock,design,bench,mutants,coverage
      PASS  lock 2 of 2; design 14 of 14; bench 15 of 15 (31.3 s of simulation);
      coverage 3 of 3 (99.728 % lines, 98.441 % branches);
      mutants 2 of 2 (28 of 30 caught, control 17 of 20)

Bad inputs
----------

- ``tests/cases/candidates_bad.sh`` builds a copy of the RTL whose pick lets
  the zero bin in (the plan as first written) and runs the one-candidate
  menu case on it: the run fails, first with ``FAIL outbound word missing:
  expected locked 809efc8a (row 1 column 30 vector -4 byte 8a) of frame 2``.
- The same RTL in the main menu run, with two candidates, fails too: the
  larger ticker's blocks lock to slot 2.
- A model and an RTL that disagree on the count fail in both directions:
  the menu case with the default RTL and ``+scroll_candidates=1`` ends
  ``Aborting``, and the one-candidate RTL with the model's default of 2
  gives 51 failed checks. Before the second ticker was added both of these
  passed, since the one ticker took slot 1 either way.

The other runs with one candidate
---------------------------------

At the next commit the one-candidate targets run every run of the bench but
the ticker run, with the same tb and RTL as above (``make -C tb candidates``
with 4 threads, 57 s with its build; ``candidates-simulator``, 60 s): all ten
pass in both simulators. The ticker run was run once with one candidate in
Verilator and is left out: its block and model agreed throughout, and only
its six named cases, which need two candidates (``the crawl at -3 holds slot
2``, ``both crawls keyed in frame 4``, the tickers at +100 and -127 keyed in
frames 7 to 9, the crawl at -127 gathered at a previous offset of 97),
failed with ``run did not reach its case``.

The simulator's Verilator front end
-----------------------------------

The 11 runs were also built with the simulator's Verilator front end
instead of Verilator itself. They passed, but took 85.5 s against 25.7 s,
above the bench's 40 s budget, so the bench's Verilator runs stay on
Verilator (``tools/README.rst``, section Bench in Verilator). The front end
reported that the bench's ``me_clk`` falling-edge driver stores by ``=``;
the README lists what that may mean for the bench.
