R38 Reset pins' delay to the link's ports on release 1.4's layouts
==================================================================

``make -C flow reset-delay`` at commit 836a402, once for each outline, on
the layouts that release 1.4's run R36 signed off (``build/spares/base``
and ``build/spares/south``, final DEF md5 080bfaeb and 8c37f497, the same
as the DEFs in R36's sign-off folders) with the SPEF of the slow corner
that sign-off extracted in R36. The session loads the slow libraries alone,
reads the functional constraints (port driver sg13g2_buf_2, 20 fF on every
port, late derating 1.05), has the timer follow the registers' clear arcs,
and takes the delay from the arrival at the pin to the arrival at the port,
both falling. Each session took about 2 s::

    make -C flow reset-delay BUILD=$PWD/build/spares/base \
      REPORT_SPEF_DIR=<R36's build>/signoff/parasitics
    make -C flow reset-delay BUILD=$PWD/build/spares/south VARIANT=south \
      REPORT_SPEF_DIR=<R36's build>/signoff_south/parasitics

Figures at slow_1p08V_125C, ns (``reset_delay.txt`` of each run):

.. list-table::
   :header-rows: 1

   * - Path
     - ``txp``
     - ``txp_south``
   * - ``pix_rst_n`` to ``vec_in_ready``
     - 2.828
     - 3.069
   * - ``me_rst_n`` to ``vec_in_ready``
     - 2.073
     - 2.317
   * - ``me_rst_n`` to ``vec_out_valid``
     - 2.043
     - 2.293
   * - ``me_clk`` edges after a fall that can take a word
     - 1
     - 1

With the 3.6 ns output budget and the 8.0 ns ``me_clk`` period, an edge
takes no word from ``t_R`` + 3.6 ns after the fall, 6.43 ns in ``txp`` and
6.67 ns in ``txp_south``; the second edge after a fall comes 8.0 ns or
more after it. The longest path in the base, from its report (Time counts
the port driver's 0.06 ns, which the figure leaves out)::

    Fanout  Cap   Slew  Delay  Time   Description
       1   25.06  0.08  0.06   0.06 v pix_rst_n (in)
       ...  nine buffers of the reset tree  ...
       5   74.78  0.07  0.18   1.49 v rebuffer5034/X (sg13g2_buf_8)
       2   14.00  0.08  0.29   1.78 v u_me_pix_reset.stage_2$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
       1    3.70  0.06  0.20   1.99 v _25944_/X (sg13g2_mux2_1)
       1    5.71  0.05  0.14   2.12 v _25945_/X (sg13g2_and2_1)
       3  103.39  0.29  0.46   2.58 v u_link.vec_in_ready$_DFF_PN0_/Q (sg13g2_sdfrbpq_2)
       1   21.79  0.13  0.30   2.88 v output4991/X (sg13g2_buf_1)
                  0.13  0.00   2.88 v vec_in_ready (out)

In the reduced outline the synchronizer's output of the same path drives
187.7 fF at a slew of 0.50 ns (0.64 ns against 0.29), which gives most of
its 0.24 ns over the base.

Bad inputs (both fail, as they must):

- Release 1.3's base layout (R33's ``txp_metal`` sign-off layout and SPEF),
  where ``pix_rst_n`` did not yet clear ``vec_in_ready``: "no path" for
  ``pix_rst_n`` to ``vec_in_ready``, FLW-0991, exit 2. Its ``me_rst_n``
  paths read 3.505 and 3.866 ns.
- The base with ``RESET_DELAY_EDGES=0``: "1 me_clk edge(s) ... (at most
  0)", FLW-0991.

Not sign-off's figure: the same session with the kit's extraction rules in
place of sign-off's SPEF read 2.761, 2.000 and 1.959 ns in the base.

Noticed: with the clear arcs followed, the constraints' 5.0 ns bound on
paths from the reset pins (set for the synchronizers' clears) also falls on
these port paths, less the port's 3.6 ns output delay, and the timer reports
them as missed by 1.48, 0.73 and 0.70 ns in the base and 1.73, 0.97 and
0.95 ns in the reduced outline. Sign-off does not follow clear arcs and
reports no such path; the constraints are unchanged, and the README lists
the point under Open.
