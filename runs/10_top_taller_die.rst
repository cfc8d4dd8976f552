Top on the taller die
=====================

Run: ``make top-floorplan top-place`` at commit f62a515 (die 594 x 204.66 um, band 69.66 um), with the
tile's views from its routed database (run 08). Synthesis ran again, because the tile's Liberty views
had changed.

Run 07 showed that the band of the 594 x 189.54 um die cannot carry its own east-west nets over the SRAM
columns, and a probe with a 69.66 um band routed globally with no overflow. This run places the whole
top on that die with the project's scripts::

    worst slack max 0.3
    tns max 0.0
    check_floorplan: every item passed

.. list-table::
   :header-rows: 1

   * - Die
     - WNS (ps)
     - TNS (ps)
     - Floorplan check
   * - 594 x 189.54 um (run 07)
     - 0.0
     - 0
     - pass
   * - 594 x 204.66 um (this run)
     - +0.3
     - 0
     - pass

The figures are at SS with ideal clocks and placement parasitics. The clock tree, the per-corner repair
that run 09 calls for, global and detailed routing have not been run on this die.
