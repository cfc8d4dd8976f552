Top clock tree on the taller die
================================

Run: ``make top-cts`` on the placement of run 10, at commit 3df4320, with the tile's routed views and
the two-corner repair of the flow's tree hook.

The tree and its repair left two setup misses on the pass-through bus outputs, and the hold repair
needed 5,542 buffers, more than the 4,643 of run 07 on the shorter die::

    final |  38 |  86 |  3 |  0 |  2 |  -0.0% |  -14.854 |  -15.5 |  -15.5 |  2 | bus_out[556]
    [INFO RSZ-0032] Inserted 5542 hold buffers.

.. list-table::
   :header-rows: 1

   * - Die
     - Setup WNS (ps)
     - Setup TNS (ps)
     - Hold WNS (ps)
     - Hold buffers
   * - 594 x 189.54 um (run 07)
     - +0.1
     - 0
     - +10.0
     - 4,643
   * - 594 x 204.66 um (this run)
     - -14.9
     - -15.5
     - +10.0
     - 5,542

These are the flow's figures with both corners loaded and placement parasitics. Run 09 showed that
the same repair hides misses that appear when each corner is timed alone, so this database was not
judged one corner at a time, and the next run should repair once per corner before routing. A likely
cause of the two misses, not checked on the paths, is the longer wire from the stage registers in the
middle channel to the bus pins over the taller tile rows.
