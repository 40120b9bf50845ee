R01 First synthesis and the choice of SCROLL_CANDIDATES
=======================================================

Run at commit 9f7ff3a with ``make synth`` (slow Liberty, technology LEF,
func constraints, 4 threads), once with the RTL default
``SCROLL_CANDIDATES = 2`` and once with ``SYNTH_PARAMETERS=SCROLL_CANDIDATES=1``.
The counts are synthesis's own report (``build/synth/count.txt``).

.. list-table::
   :header-rows: 1

   * - Figure
     - SCROLL_CANDIDATES = 2
     - SCROLL_CANDIDATES = 1
   * - Cells
     - 19,014
     - 17,352
   * - Cells without buffers and ties
     - 18,064
     - 16,514
   * - Flip-flops
     - 6,348
     - 6,065
   * - Standard-cell area (um2)
     - 427,979
     - 401,122
   * - Macros
     - 15
     - 13

Both values stay well under the planned 31,000 placed cells, and 2 comes
nearer, so we keep ``SCROLL_CANDIDATES = 2``. Nothing was added to reach a
size.

At 1 the second candidate bank pair has no job in the RTL, and synthesis
drops its two macros. The plan asks that no macro be dropped at 1, so that
value is not usable as the RTL stands. This is listed as open; it does not
affect the design as built, which uses 2.

The planned 31,000 placed cells assumed about 0.55 mm2 of standard cells at
the first synthesis. We have 0.43 mm2, so the outline is sized from the real
areas (run R03).
