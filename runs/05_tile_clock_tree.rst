Tile placement in the resized outline and its clock tree
========================================================

Run: ``make tile-place``, ``make tile-views TILE_VIEW_SOURCE=3_place``, ``make tile-cts`` and
``make tile-clock-report``, with the tile at 140.4 x 66.96 um (core 139.32 x 64.8 um). Synthesis is
the one of run 01, since the RTL has not changed since.

Placement
---------

The tile now places at 52% of its core, inside the 50.4 to 59% that the floorplan check allows
before the tree and the repairs::

    Design area 4906 um^2 54% utilization.          (floorplan, with taps)
    PASS utilization            52.0% placed (target 58%, 50.4 to 59.0% at this stage)
    worst slack max 8.7                              (SS, ideal clocks, after repair)
    tns max 0.0

The closest paths are the output ports (``coef_data``, ``res_weight``), and every item of
``make check-floorplan`` passes. The views for the top were written from this database at once.

Clock tree
----------

The first tree (stock flags, in the old outline) had 3,338 hold buffers and a setup skew of 213 ps.
That skew figure counts the clock pins of the 13 gates, which sit about 120 ps into the tree,
and the platform's 51 ohm/um for clock wires. We measured the registers alone with
``flow/scripts/clock_report.tcl``, which groups every register by the gate in front of it and
estimates the wires on M4 and M5, where the tree is routed (about 20 ohm/um). The trees were
compared on the new placement without repair:

.. list-table::
   :header-rows: 1

   * - Tree
     - SS insertion (ps)
     - SS skew (ps)
     - FF insertion (ps)
     - FF skew (ps)
   * - stock flags, 51 ohm/um (first run, old outline)
     - 250 to 300
     - 50
     - 151 to 182
     - 31
   * - clock wires on M4 and M5, ``-balance_levels``
     - 266 to 299
     - 33
     - 160 to 192
     - 32
   * - the same with the gate tree trimmed
     - 222 to 254
     - 32
     - 132 to 162
     - 30

``-balance_levels`` changed nothing here (two trees built with and without it were identical), and
neither did tighter sink clusters or macro clustering of the gates (the builder crashed with a
cluster of 16). The gated and free branches were already balanced to within a few ps of each
other. The size of the insertion delay is what mattered. The builder put the 13 gates on a tree of
their own with two spreading levels below its root, then four delay buffers in front of the free
registers to match::

    clk -> clkbuf_0_clk -> clkbuf_1_0__f_clk -> clkbuf_leaf_3_clk -> u_kes/delaybuf_4_clk -> ICG
    clk -> delaybuf_7 -> delaybuf_8 -> delaybuf_9 -> delaybuf_10 -> clkbuf_regs_0_clk -> ...

Every tile input has a reference register at the mean arrival and gets no reconvergence credit
against it, so the 5% derate on 280 ps of tree cost 28 ps of its setup and hold window at SS and
17 ps at FF. With a minimum input delay of 0 the window was about 7 ps too short::

    disp_syn_q[1]$_DFF_P_/D   hold  -9.1 (FF)     rel_tag_q[14]$_DFF_P_/D   setup +3.7 (SS)

Two changes closed it. The POST_CTS hook (``flow/scripts/fec_tile_cts_post.tcl``) removes the
gate tree's spreading levels and as many delay buffers from the head of the free branch, which
takes 45 ps off the insertion delay at SS with the skew unchanged. The tile constraints now count
20 ps of the outside path toward hold, since every tile input leaves a flop at the top, whose clock
to output is about 25 ps at FF. The sign-off configuration takes the same 0.020 ns minimum.

The hold margin of the flow went from 15 to 10 ps. A scan hop (QN straight into SI) has about 16 ps
of hold slack at FF on a balanced tree, so 15 ps buffered nearly every hop. Sign-off already counts
the 8 ps uncertainty and the derate.

.. list-table::
   :header-rows: 1

   * - Run
     - Cells
     - SLVT
     - Hold buffers
     - Area (um2)
     - Worst hold after repair (ps)
   * - first run, old outline
     - 36,440
     - 27.0%
     - 3,338
     - 5,035
     - -35.7
   * - balanced, untrimmed
     - 34,990
     - 28.1%
     - 1,828
     - 4,937
     - -13.8 (inputs, repair stopped)
   * - trimmed, 20 ps input hold
     - 34,771
     - 28.3%
     - 1,617
     - 4,918
     - +10.0

Not judged here: the tree after routing, which run 08 measures.
