====
Runs
====

One line per run that decided something. Timing is at slow_1p08V_125C
unless a column says otherwise; WNS and TNS are pix_clk setup in ns, hold is
the worst hold slack in ns, area is standard-cell area in um2.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area
   * - R01 first synthesis
     - 9f7ff3a
     - synthesis
     - -
     - -
     - -
     - -
     - -
     - 427,979
   * - R02 trial placement
     - 3f6aa7e
     - detailed placement
     - +0.13
     - 0
     - -0.66 (ideal clocks)
     - -
     - -
     - 582,655
