Integration notes
=================

Norbergite-FEC is delivered as the hardened block ``fec_top``, which contains eight copies of the hardened
tile ``fec_tile`` and six ``fakeram_256x64`` macros. The switch top places one block per port, with the
lane's PAM4 DSP to the west and the PCS and link layer to the east.

Views
-----

The hand-off views are GDS, abstract LEF, Liberty at the slow, typical and fast corners, the final
netlist, SPEF and the SDC of each mode, for both levels. ``make tile-views`` writes the tile's LEF and
Liberty, each Liberty view in its own session with one corner loaded and from constraints without a
port driving cell, so the fast view carries the fast clock-to-output. The block's own views are not
built yet (see the README's open items). The SRAM timing comes from the kit's typical-only view with a
10% derate, so every figure that rests on it is an estimate. The slice-placement scripts
(``flow/scripts/fec_tile_slices.tcl`` and ``flow/scripts/fec_top_slices.tcl``) are part of the
hand-off, since an ECO that re-places those registers must keep them on their sites.

Placement and power
-------------------

The block is 594 x 204.66 um. The ingress and egress pins are on M4 and M6 along the west and east edges
within the center band, the pass-through bus pins on M6 over the two tile rows of the same edges, and
the clock, reset, ring and test pins on the north edge in the channel between tiles 1 and 2. Signals route on M1 to M7. The switch's M8 and M9
mesh feeds the block's M8 and M9 grid, and the block's static IR-drop share is 2% of the supply,
with 1% more inside each tile.

Clocks and resets
-----------------

``clk`` (889 ps) and ``ring_clk`` (4 ns) are asynchronous to each other. Both must run while either
reset is asserted, and the resets may be asserted and released asynchronously. The minimum reset lengths
and what each reset does alone are in the interface document, section Resets. After ``rst_n`` rises,
ingress stays closed for about 25 core cycles until the configuration has crossed from the ring, so a
retrain should hold off the DSP's first start until then.

The port budgets of the switch top are those of the specification (section Port budgets), counted from
the mean clock arrival at the block's port registers. The 576-bit pass-through bus has one register
stage and no reset, so the neighbouring port's cells pass through every reset of this block.

Control ring
------------

The block is one node of a daisy-chained ring. The controller addresses it by its position in the ring
(``HOP``), which must be below 256, and every node adds two ``ring_clk`` cycles of latency. The frame
format and the registers are in the interface document.

Test
----

In ``shift`` mode (``scan_en`` = 1, ``test_mode`` = 1, both clocks at 10 ns) the block has 17 chains:
``scan_in[15:0]`` to ``scan_out[15:0]`` on ``clk``, each threading one tile's chain between segments of
top flops, and chain 16 on ``ring_clk``. ``scan_out`` is held low in function mode. ``test_mode`` opens
every clock gate.
