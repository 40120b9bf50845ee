R10 Tests for the surviving mutants
===================================

R07 left seven mutants alive: three of the draw over all modules (3, 12,
26) and four in control logic (92, 96, 97, 98). Each was worked through
against the RTL and the specification, and run on the sign-off command's
compiled mutant bench.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Outcome
   * - 92
     - ``u_link.me_cleared`` inverted
     - caught by every run: the link reopened two ``me_clk`` cycles late,
       inside the 64-cycle bound. The interface note now states the exact
       reopening edge, and the bench checks it after every reset.
   * - 3, 26
     - ``u_scroll.pick_access`` and ``u_blend.stage_3_sof`` lose their
       reset
     - survive. Each feeds only a register with the same reset, and its
       own input is 0 during reset, which the synchronizer holds over at
       least two clock edges. Only a reset pulse that covers no clock edge
       with ``test_mode`` high could show it.
   * - 97
     - ``capture_valid`` stuck at 1 in the classifier's row load
     - survives. The blend takes the row-load class only through clock
       gates enabled by ``load_valid``, so it shows only while the gates'
       test enable (``scan_en``) is high.
   * - 96, 98
     - the ``me_clk`` side of the close-and-clear logic
     - survive. They differ only when the ``me_clk`` side is closed with its
       request gone before it has cleared, or while it sees the other side
       open. Both raw resets reach both domains within about 5 ``me_clk``
       cycles, so a reset of the minimum length (16 cycles) never gets
       there.
   * - 12
     - read enable of history memory 3 stuck low
     - survives. Memory 3 holds rows 51 and up, so only a frame of at
       least 817 lines reaches it, about 13 s of simulation, which the
       40 s budget of all runs cannot take.

These verdicts come from reading the RTL and from runs without a formal
proof: the sign-off command's own proof ended undecided for all six.

``signoff run signoff/txp.toml --only bench,mutants,coverage`` on a copy of
commit 84b9014 passed all three checks (bench 15 items in 42 s). Item lines
from its report:

::

    lines    99.728 % (at least 90), 1469 of 1473 covered
    all      90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 1 set aside)
    control  85 % (at least 70), 17 of 20 caught (1 others proved equivalent)

R12 later adds the deep run of the extra bench, which catches mutant 12.
