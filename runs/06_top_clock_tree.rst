Top clock tree
==============

Run: ``make do-cts`` on the placed top of run 04, with the tile's views written from its clock-tree
database (the tile of run 05) by ``flow/scripts/views.tcl``, one corner a session. The flow's copy of
the tile views still came from the tile's placed database, whose clock pin shows the unbuffered clock
net (317 fF, 0 to 756 ps of "clock tree path"), so the top's tree could not be built against it.

The tree builder reads the tiles' Liberty clock-tree path and balances to it. A trial on the placed
views (run 04's database, run in a scratch folder) put 379 delay buffers in front of the register
tree to match the 756 ps. With the tree views (220 to 328 ps at SS) it built a macro tree of three
levels to the eight tiles and the seven clock gates, and padded the register tree instead::

    [INFO CTS-0011]  Clock net "clk" for macros has 15 sinks.
    [INFO CTS-0011]  Clock net "clk_regs" for registers has 5493 sinks.
    [INFO CTS-0036]  inserted 47 delay buffers

Left to the tree builder, the six SRAMs would have joined that macro tree as well, which clocks them
about 300 ps ahead of the registers around them. ``fec_top_cts_pre.tcl`` disconnects their clock pins
before the tree is built, and ``fec_top_cts.tcl`` connects each one to the nearest leaf net of the
free register tree (4.5 to 10.0 um from its buffer) before timing repair. The clock wires are
estimated on M5 during the build, since they are routed on M4 to M7.

The SDC needed one change for the flow's own mode. After the tree, ``scan_en`` and ``test_mode`` were
held by the core-period crossing bound at every ring_clk register, counted from the core tree's mean
arrival, which gave -475 ps at 353 scan-enable pins in a trial. Both ports are held by case analysis in
the two sign-off modes, so in the flow they are now bounded by one ring period.

Clock arrival (``flow/scripts/clock_report.tcl``, placement parasitics; tiles from this session's
pin arrival plus the view's clock-tree path):

.. list-table::
   :header-rows: 1

   * - Sinks
     - SS (ps)
     - FF (ps)
   * - clk registers behind the seven gates (1,755)
     - 593 to 647
     - 379 to 409
   * - clk and ring_clk registers on free branches (5,837)
     - up to 674
     - up to 442
   * - SRAM clock pins
     - 618 to 665
     -
   * - tile clock pins, plus 290 to 328 ps inside the tile
     - 294 to 327
     - 173 to 220

The tiles' own registers therefore land at 585 to 655 ps at SS, among the top's registers. After
repair the tree stage ended at +0.02 ps setup and +10.0 ps hold (the hold margin), with 6,445 hold
buffers for 2,172 endpoints that started at -91.6 ps and -43.5 ns in total, mostly scan inputs
between branches and ingress registers. That count is large, and it is the next thing to cut
(by balancing the gated branches and the scan order by clock arrival). Cells rose from 62,941 to
70,362, with SLVT at 22.9%.

The tile's views from its routed database arrived after this tree was built, with a clock-tree path
of 162 to 235 ps at SS, 80 to 90 ps less than the tree views. The tree of run 07 was built against
them (36 delay buffers instead of 47). There the tile pins see 300 to 331 ps at SS, so the tiles'
registers land at 509 to 566 ps, against 527 to 565 ps behind the clock gates and at most 596 ps on
the free branches (FF: 346 to 379 ps gated, at most 395 ps free). The six SRAM pins get 558 to 575 ps.
Repair then needed 4,643 hold buffers (1,784 endpoints, worst -75 ps, mostly ingress registers).

The project's clock report puts ring_clk registers (172 to 231 ps) in the same "free" row, so its
overall spread of 424 ps is not a skew. An ad hoc count of the clk registers alone, from the same
database, read 584 to 669 ps between the 5th and 95th percentile at SS, higher at the top end than the
project's report; that difference was not resolved. Not judged here: extracted timing.
