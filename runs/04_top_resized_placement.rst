Top placement on the resized die
================================

Run: ``make do-1_synth do-floorplan do-place`` on the top (ORFS, ``NUM_CORES=7``) with the die at
594 x 189.54 um and the views of the resized tile (140.4 x 66.96 um) from its placed database. The
synthesized netlist of run 01 was kept, since the tile is a black box there, and only the tile's
abstract was read in again.

The first try missed by 208 ps, on every ``bus_in`` path::

    Startpoint: bus_in[526] (input port clocked by clk)
    Endpoint: u_bus_stage/bus_out[526]$_DFF_P_
         445.0  445.0 v input external delay
          ...    942.1 v place20983/Y (BUFx6f_ASAP7_75t_SL)
                1027.8   data arrival time
                 820.1   data required time
                -207.7   slack (VIOLATED)

A bit of the bus runs from its west pin to its east pin with the stage in between, so the wire length
is the same wherever the placer puts the stage, and only the timing weights hold it at mid-width. They
did not: 347 of the 576 stage registers ended in the channel between tiles 2 and 3 at x = 444 um,
which left 445 um of wire on the input side and 150 um on the output side. The placer also diverged
near its end (overflow from 0.11 to 0.29) and reverted to an overflow of 0.18.

The fix places the stage by script with the other slices (``fec_top_slices.tcl``). Bit i stands in the
channel between the two middle tiles of the north row (x = 296.4 um), in the row of its two pins, so
that each bit runs straight across at its own height and the stage halves its wire. Where the walk
slices fill that row, the bit takes the nearest free row (eight bits moved by one row).

.. list-table::
   :header-rows: 1

   * - Run
     - WNS (ps)
     - TNS (ps)
     - Overflow
     - Cells
     - SLVT
   * - stage left to the placer
     - -207.7
     - -12,596
     - 0.18
     - 63,090
     - 25.8%
   * - stage placed by script
     - +0.7
     - 0
     - 0.099
     - 62,941
     - 25.3%

Timing is at SS with ideal clocks and placement parasitics. The closest path is now
``u_bus_stage/bus_out[177]`` to its port at +0.7 ps, followed by ``scan_out[15]``, which repair mended
from -37 ps. The cell count excludes 9,139 taps and end caps. The floorplan check passed every item
(channels 8.06 to 8.11 um, SRAMs in R0 and MY, 30.0% of the core outside the macros).

The SRAMs' ``MY`` is DEF ``FN``, so the orientation needed no change. Not judged here: the clock tree,
routing and extracted timing.
