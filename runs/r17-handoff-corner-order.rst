R17 Hand-off timing models held to the corners' order
=====================================================

A timing model written in a session with several corners loaded takes the
slow corner's clock-to-output and clock insertion into the fast model, which
hides hold misses at the level above. The flow writes each model in a
session with only its own corner's libraries and parasitics (``flow/Makefile``,
section Hand-off views). From commit e53d59e, ``flow/handoff_check.py``
also reads every clock-to-output and clock-insertion table of the three
models at an input slew of 0.1 ns and a load of 0.1 pF, linear between each
table's own grid points, and fails unless each is shorter at typical than at
slow and at fast than at typical.

Runs
----

The hand-off views of both outlines were written again into scratch folders
from the routed layouts of R11 and R08 (``make final south`` rebuilt
nothing), with ``make -C flow handoff`` and ``HANDOFF_DIR`` set apart. The
abstract, the mode constraints and the three models came out byte for byte
as the views of R14. Base in 25 s, reduced outline in 21 s (4 threads):

::

    base:    348 delay tables of txp_typ_1p20V_25C.lib below those of txp_slow_1p08V_125C.lib (ratio 0.61 to 0.65)
             348 delay tables of txp_fast_1p32V_m40C.lib below those of txp_typ_1p20V_25C.lib (ratio 0.64 to 0.69)
             262 ports and 2 supply pins agree in the netlist, the abstract and the timing models (3), whose delays fall from corner to corner
    reduced: 348 delay tables of txp_typ_1p20V_25C.lib below those of txp_slow_1p08V_125C.lib (ratio 0.61 to 0.67)
             348 delay tables of txp_fast_1p32V_m40C.lib below those of txp_typ_1p20V_25C.lib (ratio 0.64 to 0.70)
             262 ports and 2 supply pins agree in the netlist, the abstract and the timing models (3), whose delays fall from corner to corner

The 348 tables are the rise and fall delays of 170 clock-to-output arcs (the
early and late arc of each output bit) and the early and late clock
insertion of both clocks.

Bad input
---------

``tests/cases/handoff_check_bad.sh`` gives the check the slow model's
tables under the fast model's name, voltage and temperature, as a model
written with both corners loaded would carry them. The check fails on
every table, on the views of both outlines:

::

    txp_fast_1p32V_m40C.lib: pin me_clk, max_clock_tree_path arc 1, cell_fall: 0.6626 ns, not below 0.4335 ns of txp_typ_1p20V_25C.lib
    txp_fast_1p32V_m40C.lib: pin out_data[0], rising_edge arc 1 from pix_clk, cell_rise: 3.5275 ns, not below 2.2116 ns of txp_typ_1p20V_25C.lib
    txp_fast_1p32V_m40C.lib: 338 more delay tables not below those of txp_typ_1p20V_25C.lib
    FAIL: the hand-off views disagree as above
    handoff_check failed on the fast model with the slow corner's delays, as it must

Its first case, a model without the pin ``out_data[0]``, still fails as
before.

The hand-off views and this check are now part of ``make own-checks`` and
``make south-own-checks``, so ``make signoff`` and ``make south-signoff``
build and check them. Those two targets were not run whole again after this
change; their new step ran alone as above.
