Top global routing: the SRAM columns
====================================

Run: ``make do-5_1_grt`` on the clock tree of run 06 (ORFS, ``NUM_CORES=7``), twice, then a new
floorplan.

Global routing did not converge. It reported overflow after its first pass and went into its extra
iterations, and the congestion report after five of them held 10,117 overflowed gcells, nearly all
horizontal and all in the band between the tile rows, over the two SRAM columns::

    violation type: Horizontal congestion
        srcs: net:net18458 net:net18456 ... net:u_back/u_cw_buffer/_1013_
        comment: capacity:6 usage:7 overflow:1
        bbox = (422.3700, 82.0800) - (422.9400, 82.6500) on Layer -

The SRAMs block M1 to M4 over 42 of the band's 54.5 um, so M6 is the only east-west layer above them,
with six tracks a gcell after the platform's 25% reserve. The nets in those gcells are mostly the
dispatch bus from the walk registers to all eight tiles (``disp_syn``, 7,748 entries in the reliability
column), the codeword buffer and the corrector. The pass-through bus took another 166 of the M6 tracks
there, because its pins were spread over the whole die height, band included.

The first step kept the placement and cut the reserve on M6 and M7, which carry no cell pins, to 10%
(``fec_top_grt.tcl``). That halved the overflow after five iterations, but it stopped falling:

.. list-table::
   :header-rows: 1

   * - Setting
     - After 5 iterations
     - After 10 iterations
   * - 25% reserve on every layer
     - 10,117 gcells, 19,837 tracks
     - stopped
   * - 10% on M6 and M7
     - 7,180 gcells, 9,424 tracks
     - 7,823 gcells, 10,244 tracks

Each extra iteration took over a minute, so both runs were stopped. The second step moves the
pass-through bus out of the band: its pins now stand over the two tile rows only (bits 0 to 287 over
the south row, 288 to 575 over the north row, 0.23 um apart on M6), which frees the M6 tracks over the
SRAMs for the band's own nets. The architecture already routes the bus over the tile rows. Its stage
registers follow their pins into the channel between the two middle tiles, two to a row. This needs
a new floorplan, placement and clock tree, which were run with the tile's views from its routed
database.

Results of the new floorplan (placement WNS 0.0 ps, overflow 0.0997, 62,576 cells, SLVT 25.5%; clock
tree with the routed tile views, 36 delay buffers and 4,643 hold buffers, 68,130 cells, SLVT 23.6%):

.. list-table::
   :header-rows: 1

   * - Database
     - After 5 iterations
   * - placed, no tree (a probe in a scratch folder)
     - 4,891 gcells, 6,167 tracks
   * - clock tree
     - 5,493 gcells, 7,321 tracks (7,869 and 12,653 after 10, stopped)

The overflow fell by a fifth, and it is still in the reliability column (x = 200 to 250 um, 3,249 of
the 5,493 gcells). Counting the nets whose pins span x = 234 um gives 1,893, of which 1,311 have every
pin within the band: 300 are buffers of the dispatch bus and 198 the dispatch nets themselves, since
the walk registers stand east of the column and four tiles lie west of it. The band offers about 590
east-west tracks over the SRAMs (M6 alone) and about 600 in the strips above and below them, so it
can't hold these nets, and global routing would have to lift about a tenth of them onto M6 over the
tile rows, which it does not do within its iterations. The same count at x = 398 um gives 1,115.

A probe with the other global router (``GLOBAL_ROUTE_ARGS="-use_cugr -verbose"``, scratch folder, same
clock-tree database) ended its maze stage with 20,001 nets over capacity and a total wire overflow of
38,937, so the shortage is in the floorplan and not in the router's settings.

The floorplan has to give the band more east-west room. A probe in a scratch folder placed the same
netlist on a die 15.12 um (56 rows) taller, 594 x 204.66 um (core up to 204.12 um, 2.90:1, band
69.66 um), with every script unchanged, and global routed the placed database:

.. list-table::
   :header-rows: 1

   * - Die
     - Placement WNS
     - After 5 iterations
     - After 10 iterations
   * - 594 x 189.54 um
     - 0.0 ps
     - 4,891 gcells, 6,167 tracks
     - not reached
   * - 594 x 204.66 um
     - +0.2 ps
     - 245 gcells, 245 tracks
     - 0 (M2 44%, M4 39%, M6 34% used)

The 15 um of band add about 700 east-west tracks at each SRAM column, more than the shortage. The probe
had no clock tree and was stopped after the routing, before its repair, so the tree, the hold buffers
and timing at global route are still to be run on the taller die. Detailed routing was not started.
