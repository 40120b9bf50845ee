R09 Static drop fed at the assumed TopMetal2 grid
=================================================

Until now sign-off fed each supply net over the whole of its TopMetal1 pins,
which shows little. The architecture asks for the drop at feed points of an
assumed top-level TopMetal2 grid, all above the 8% line, so that both
outlines are judged with the same feeds.

``flow/power_sources.py`` reads the TopMetal1 straps of the routed base DEF
and writes ``signoff/power_sources.toml`` (``make -C flow power-sources``):
horizontal TopMetal2 straps of each net every 100 um, the lowest ``VDD``
strap at y = 150 um, ``VSS`` halfway between, and a feed point wherever a
strap crosses a TopMetal1 pin of its net. That gives 447 points on ``VDD``
and 441 on ``VSS``, none below the pin floor at 133.06 um.

``signoff run signoff/txp.toml --only ir`` on the base layout of R07, with
the configuration of commit 23377a5:

::

    PASS  ir           2 of 2 items passed, 1061 s
            note: static, with ideal supplies: VDD at the 447 points of power.sources; VSS at the 441 points of power.sources

.. list-table::
   :header-rows: 1

   * - Feeds
     - Worst drop
   * - every supply pin (R06)
     - 0.099%
   * - 447 and 441 points (this run)
     - 0.112% (1.345 mV)

The limit is 5% and the plan's target 3%. The grid pitch is stated in the
integration notes.
