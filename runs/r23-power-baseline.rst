R23 Power of release 1.0 by group
=================================

The power goal of release 1.1 (at most 60.0 mW of workload power at typical
in both outlines) starts from release 1.0. We read sign-off's power folders
of the release run R22 (commit 05fbe76, both outlines) with the new grouping
report (``make -C flow power-groups``, ``flow/power_groups.py``). It adds up
sign-off's per-instance table by kind, by unit and by register group, checks
the sum against sign-off's power figure, and takes from the workload's
activity the share of clock edges that reach each register and the enable of
each clock gate. On a folder without its table, with an unparsed line or
with a table that does not add up to the figure it fails
(``tests/cases/power_groups_bad.sh``, run on R22's base folder, all three
cases failed).

Release 1.0 by kind
-------------------

.. list-table::
   :header-rows: 1

   * - Kind
     - Cells
     - Base, mW
     - Reduced, mW
   * - Registers
     - 6,349
     - 32.89
     - 32.93
   * - Macros
     - 15
     - 24.44
     - 24.44
   * - Clock tree buffers
     - 1,336 (reduced 1,315)
     - 13.36
     - 13.70
   * - Logic and buffers
     - 16,602 (reduced 16,807)
     - 2.28
     - 2.36
   * - Hold delay cells
     - 1,290 (reduced 1,105)
     - 0.38
     - 0.42
   * - Clock gates
     - 62
     - 0.14
     - 0.14
   * - Total (sign-off figure)
     -
     - 73.48
     - 73.99

A register that is clocked on every edge costs about 5.9 uW whether its
value moves or not, nearly all of it the internal power of its clock pin.
The 960 registers behind the blend's 60 class-row gates cost 0.1 mW
together. The macros are dominated by writes, which happen on every active
clock: a gather bank write costs 33.4 pJ and a read 26.0 pJ in the kit's
typical model, every bank's write port is enabled on 84.7% of the workload's
clocks, the gather read ports on 9.0% (keyed pixels only) and the candidate
read ports on 28.1%. Most of the macros' 24.44 mW is therefore writes, and
the candidate banks are written in every active clock although a slot is
valid on only about a third of them.

Release 1.0 by unit, base outline
---------------------------------

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers
     - mW
     - Clocked on every edge
     - mW
     - Macros, mW
   * - ``u_stats``
     - 1,882
     - 11.81
     - 482
     - 2.99
     - 2.18
   * - ``u_classify``
     - 1,065
     - 6.13
     - 1,065
     - 6.13
     - 0.39
   * - ``u_link``
     - 661
     - 3.50
     - 661
     - 3.50
     -
   * - ``u_blend``
     - 1,424
     - 3.35
     - 222
     - 1.53
     -
   * - ``u_window``
     - 497
     - 3.24
     - 497
     - 3.24
     - 21.75
   * - ``u_scroll``
     - 444
     - 2.52
     - 444
     - 2.52
     - 0.11
   * - ``u_config``
     - 238
     - 1.41
     - 238
     - 1.41
     -
   * - ``u_source``
     - 133
     - 0.92
     - 133
     - 0.92
     -

The statistics' delay line is behind a gate that is open on 90.7% of the
workload's clocks, and the blend pipeline's gate on 84.9%.

Register groups named by the power job
--------------------------------------

.. list-table::
   :header-rows: 1

   * - Group
     - Registers
     - Base, mW
     - Reduced, mW
   * - Statistics delay line (``u_stats.delay_line``)
     - 1,360
     - 8.56
     - 8.60
   * - Link FIFO words (``u_link.in_storage``, ``out_storage``)
     - 512
     - 2.63
     - 2.64
   * - Classifier history capture
     - 256
     - 1.48
     - 1.48
   * - Scroll histogram capture and data
     - 128
     - 0.75
     - 0.75
   * - Configuration staging and shadow
     - 120
     - 0.71
     - 0.71

Of the 385 register groups, 375 are clocked on every edge. The full tables
are in ``build/flow/power_groups`` and ``build/south/power_groups`` of a
``make signoff`` run.
