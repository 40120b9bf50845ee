R27 Mutant survivors of release 1.2
===================================

The mutants check of ``txp_osd`` runs the patched bench on the patched RTL.
At ee2cf36 (``make eco-src``, then ``signoff run signoff/txp_osd.toml --only
mutants -j 4``) it draws the mutants of release 1.1 and leaves the same four
alive:

::

    PASS  mutants      2 of 2 items passed, 1037 s
            note: all: 96.7% by the design's own bench alone, which is what binds at a release
            note: control: 85.0% by the design's own bench alone, which is what binds at a release

Release 1.1 could not change its bench, but the ECO's bench patch can. We
worked each survivor through the RTL and the specification to find an input
on which it changes an output. None has one with ``test_mode`` at 0, both
clocks at their specified periods and every reset at least 16 ``me_clk``
cycles long (specification, section Resets), so the bench is unchanged and
its run time with it. The outputs that these mutants could move are checked
already. ``out_sof`` and ``out_sol`` are held against ``out_valid`` at every
``pix_clk`` edge, resets included. ``vec_in_ready`` and ``vec_out_valid`` are
held low during each reset, once the close has had its 4 ``me_clk`` edges,
and from the third ``pix_clk`` edge after the release up to the reopening
edge of the interface note (section Link reopening).

.. list-table::
   :header-rows: 1

   * - Mutant
     - Change
     - Why no specified input shows it
   * - 22
     - ``u_blend.stage_3_sof`` loses its reset, so it keeps loading
       ``stage_2_sof`` during a reset
     - Its only load is ``stage_4_sof``, which keeps the reset, and
       ``stage_2_sof`` is 0 throughout a reset. The reset synchronizer holds
       ``pix_reset_n`` low up to the second ``pix_clk`` edge after
       ``pix_rst_n`` rises, so every reset, however short, has edges at which
       the mutant takes 0. Only with ``test_mode`` at 1 could a pulse that
       spans no edge leave a 1, which would reach ``out_sof`` with
       ``out_valid`` low.
   * - 94
     - the inbound FIFO write ignores ``me_closed``
     - It differs only for the word accepted at the last edge with
       ``vec_in_ready`` high, in the cycle after ``me_closed`` rose on a
       ``pix_rst_n`` (``me_rst_n`` clears ``port_valid`` at once). The
       mutant writes that word, which the original drops as the interface
       note allows (Where requests meet). The pix side reads only while it
       is open, and it sees ``me_closed`` one ``me_clk`` edge before the new
       write pointer, through synchronizers of equal depth. The ``me_clk``
       side cannot reopen before a clearing cycle, which sets the pointer
       back to 0, and the configuration loads ``in_data`` only with
       ``in_valid``. No output changes, even with resets shorter than the
       minimum.
   * - 98
     - ``me_open`` ignores ``me_closed``
     - ``me_open`` reaches the ports only through ``me_stays_open``, which
       also needs ``me_closed_next`` low. The mutant differs only in the last
       closed cycle, and only if the ``me_clk`` side already sees the pix
       side open. After the later release the ``me_clk`` side opens at its
       third edge. The pix side opens at its third edge, at least 14.4 ns
       after the release and so after the first ``me_clk`` edge, and the
       ``me_clk`` side sees that two of its edges later, not before its own
       third. ``vec_in_ready`` would rise one edge early only with a
       ``me_clk`` period above 14.4 ns.
   * - 99
     - the ``me_clk`` side reopens without waiting until it has cleared
     - It differs only when that side's close request ends before
       ``me_cleared`` rises. From the fall of either reset pin, ``pix_closed``
       rises within 3 ``pix_clk`` edges, the ``me_clk`` side sees it two of
       its edges later and sets ``me_cleared`` at the next, about 46 ns at
       most. The request lasts as long as the reset, so a reset of 128 ns
       clears with over 80 ns to spare. A new reset during a reopening
       closes both sides again and lasts as long.

R10 reached the same result for mutant 22 under its release 1.0 number (26)
and for two mutants of the same close logic (96 and 98). Mutant 94 came with
the word clock gates of release 1.1.

The verdicts rest on the RTL as read and on the runs above. The sign-off
command's own proof ended undecided on all four, and no other proof was
run.
