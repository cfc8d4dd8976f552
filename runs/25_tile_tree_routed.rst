The tile's tree with BUFx16f and no dummy loads, routed and signed off
======================================================================

Run: a scratch clone of commit 4179189 with one change to ``flow/fec_tile/config.mk``, ``CTS_ARGS =
-sink_clustering_enable -repair_clock_nets -buf_list BUFx16f_ASAP7_75t_L -dont_use_dummy_load`` (the
variant that runs/22 chose at the tree stage), then ``make layout-tile NUM_CORES=3`` and ``make
signoff-tile SIGNOFF_JOBS=3``, beside run 24. The committed tile was not changed, so both of the
top's flows still read the tile of run 13 (rebuilt byte for byte in run 24).

Result
------

Every check of sign-off passes except record, which holds the figures to ``runs/signoff.csv``::

    FAIL  record       16 of 17 items passed, 0 s
            fail power_mw: 12.192, recorded as 13.045 (within 0.261)
    SIGNOFF FAIL fec_tile (not signed off): 26 passed; failed: record; ...

Power falls by 6.5%, which is the change that was wanted, so a tile built this way needs a
recording run (``--record``) before its sign-off can pass.

.. list-table:: Sign-off figures, tile of run 24 against the variant
   :header-rows: 1

   * - Figure
     - Run 24 (stock list, dummy loads)
     - BUFx16f, no dummy loads
   * - Mean clock arrival SS / FF (ps)
     - 197.6 / 124.4
     - 181.7 / 111.8
   * - Tree skew (ps)
     - 36.1
     - 34.4
   * - Port skew (ps)
     - 21.6
     - 20.1
   * - Clock slew at TT (ps)
     - 29.0
     - 27.6
   * - Hold buffers at the tree stage
     - 1,594
     - 1,438
   * - Setup at SS (ps)
     - +18.6 (output ``res_count[3]``)
     - +8.3 (input ``coef_sel[3]``, output ``res_count[3]`` +8.4)
   * - Hold at FF (ps)
     - +5.2
     - +5.9
   * - Power, clock power (mW)
     - 13.05, 2.88
     - 12.19, 2.04
   * - Placed cells, cell area (um2)
     - 34,984, 4,932
     - 34,567, 4,861
   * - IR drop
     - 0.38%
     - 0.31%

What it means
-------------

Of the 17.8 ps that the tree stage promised at SS, 15.9 ps survive routing in the mean arrival, and
12.6 ps at FF. Setup at SS loses 10.3 ps on the port paths, since the worst paths of both runs are
port paths and the port budgets count from the mean arrival; the paths inside the tile were not
compared. The top would gain about 16 ps of latency at SS (and its 5% OCV share with it) but lose the
tile's setup margin from +18.6 to +8.3 ps. The change is not applied in this state: the tile's port
paths would have to get the 10 ps back first, and both levels would then be routed and signed off
again (about five hours). Not checked: which port registers moved against the mean, and the top
with this tile.
