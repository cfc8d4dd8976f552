The three own checks that failed on run 24, traced on its layout
================================================================

Run: sessions on the build of run 24 (a clone of 6cad1a2 with an empty build folder, runs/24),
each reading its routed databases and extractions, with the scripts of commit e05aab2. Run
24's layouts were left as they were; the round tried at the end wrote a layout of its own.
The three own checks that failed there were flat hold at SS, the own clock check at the tile
ports, and the read-back of the block's timing views.

Flat hold at SS (-4.2 ps)
-------------------------

The hold round's plan (``flow/scripts/hold_ends.tcl``) listed the top endpoints whose flat hold
slack was under 5 ps at FF only. Run at SS on the same layouts, it lists::

    single_eco (the first round's layout, which the second round started from):
    hold_ends: 6 top endpoints under 5 ps of hold slack at slow (0 inside the tiles, ...)
      u_back.u_select.sample_weight[21]$_DFF_P_/D   -5.08
      u_back.u_select.sample_weight[15]$_DFF_P_/D   -4.75
      u_back.u_select.sample_weight[20]$_DFF_P_/D   -1.08
      ... 3 more from +3.56 to +4.33
    single_hold (run 24's final layout):
    hold_ends: 4 top endpoints under 5 ps of hold slack at slow
      u_back.u_select.sample_weight[21]$_DFF_P_/D   -4.21
      u_back.u_select.sample_weight[20]$_DFF_P_/D   -0.21

None of them was in the FF plan, so no round gave them a delay. Fix (e05aab2): the plan is made
at both corners, in a session each, and ``flow/scripts/hold_plan_merge.py`` keeps each
endpoint's worse slack. The round's own session takes the smaller hold slack of its two corners,
so the delay it adds is judged where it is short.

The own clock check (198 pairs over 30 ps at SS, 42.1 ps)
----------------------------------------------------------

Run 24's first ECO round put a delay on the clock pins of tiles 0 and 4 and reported, in the
round's session::

    skew: g_tile[0].u_tile clock pin needs 35.1 ps at SS and 5.7 at FF, moved 45.4 and 11.7
    skew: g_tile[4].u_tile clock pin needs 35.3 ps at SS and 5.9 at FF, moved 53.3 and 21.3
    skew: predicted at SS: 0 of 3199 top registers' worst pairs over 30 ps, worst 24.5 ps

Flat timing at SS (late arrivals, derates on) on the routed layouts before and after:

.. list-table:: Tile 0 before and after the first ECO round, flat at SS
   :header-rows: 1

   * - Pin
     - single (routed once)
     - single_eco
     - Change
   * - clkbuf_leaf_3_clk/Y, the top's leaf buffer that drove tiles 0 and 4
     - 246.7 ps
     - 246.0 ps
     - -0.7
   * - the tile's first clock buffer's input (at the tile's clock pin)
     - 281.5 ps, slew 111.1
     - 314.2 ps, slew 40.5
     - +32.7
   * - the tile's first clock buffer's output
     - 334.9 ps
     - 354.5 ps
     - +19.6
   * - a register in the tile (disp_syn_q[274])
     - 469.9 ps
     - 489.2 ps
     - +19.3

So the delay moved tile 0's registers by 19.3 ps, not 45.4. Two causes, each measured:

- The round's session estimates every net from the placement. The top's clock wires are routed
  on M4 to M7, and the platform's blanket clock wire resistance is nearly three times theirs.
  Loaded from the same routed database of run 24, the session gave for tile 0's clock pin:
  extracted parasitics 276.6 ps late, slew 98.2 ps; estimated 392.1 ps, slew 216.6 ps; estimated
  with the clock wire of M5 (as the tree stage uses) 327.6 ps, slew 216.6 ps. The long net from
  the leaf buffer to the two tiles looks far slower estimated than routed. A BUFx6f put at the
  pin then stands behind the slow estimated edge, and the session reads 45.2 ps (45.4 in the
  round), where the routed layout gives 32.7 ps at the pin.
- The tile's first clock buffer got a sharper input edge (111 to 40 ps) and became 13.1 ps
  faster. The tile's timing view gives its insertion delay as one figure, so no session that
  reads the view can see this.

The session's moves were also used to size the delays on the 268 top registers that capture
from the tiles, so those came out early (pairs out of tile 4 down to -19.4 ps at SS).

Fix (e05aab2): the ECO stage's second round is of the same kind as the first and is planned
again from flat timing of the first round's routed layout (``TOP_ECO_ROUNDS_single``). A delay
that the second round puts on a tile's clock pin stands between the first round's buffer and the
pin, on short nets at a sharp edge, where the estimate and the view do not mislead. The first
round's own step was left as it was. Tried in the session and not taken: placing the first
buffer at the driver's end of the net (44.2 ps read, the same fault) and estimating the clock
wires as M5 (45.2 ps read).

The views' read-back (scan_en setup 25.3 ps optimistic at SS)
-------------------------------------------------------------

The block's Liberty view was written in a flow session that times the tiles through their own
views. The read-back's worst path from scan_en, flat, runs through the top's scan_en tree into
tile 4 (121 ps edge at the tile's buffer) and its scan_en tree to an SE pin, arriving at
1745.3 ps against a required 1269.5 ps (-475.8 ps). The tile's view gives scan_en one setup
figure (529.7 ps at SS), taken at a sharp input edge, and the block's view came out at -450.5 ps.

Fix (e05aab2): the block's Liberty views are written from flat timing of the routed block
(``flow/scripts/views_flat.tcl``: the loading of the own flat timing, the flow's constraints,
no driving cell), one corner a session; the flow session writes only the abstract, which came
out byte for byte as before. On run 24's layout each view took 3 to 4 minutes and 3.5 GB. The
read-back against them::

    slow corner, Liberty slack less flat slack in ps
    ports                                      check  bits   worst    mean
    in_valid in_start in_data                  setup   302    +0.0    +0.0
    bus_out                                    setup   576    -2.9    -2.4
    bus_out                                    hold    576   +31.4   +26.2   (listed only)
    out_valid out_start out_data ...           setup   108   -14.3   -11.9
    ring_out_valid ring_out_data               setup     9   -14.8   -13.7
    scan_en test_mode                          setup     2    +0.0    +0.0
    scan_out                                   setup    17   -15.1   -13.4
    scan_out                                   hold     17   +35.1   +24.6   (listed only)

Every input now agrees to 0.0 ps. The outputs' setup reads up to 15.1 ps pessimistic, inside
the 25 ps limit, and their hold, which the read-back lists and does not hold to the limit
(one clock-to-output table per output), reads up to 38.7 ps optimistic at SS and 22.2 ps at FF,
where the old views gave 30.7 and 18.8 ps. The flat views carry no supply pins, which the
abstract has.

The second round tried on run 24's first round
----------------------------------------------

``make top-final-round TOP_FLOW=single NUM_CORES=8 FINAL_ROUND=single_hold2 FINAL_FROM=single_eco
FINAL_GDS=0`` on the same build at e05aab2: the second round as the flow now runs it, from run 24's
first-round layout (which was made with the FF-only hold plan). It ran beside the start of run 27,
in 3,686 s. The round's own lines::

    single_hold2 before: setup -14.2 ps, tns -27.0 ps, hold 2.5 ps
    close: place20682 drives wire14814/A across a tile (153.8 um, ...); BUFx3_ASAP7_75t_L to BUFx24_ASAP7_75t_L
    skew: g_tile[0].u_tile clock pin needs 17.0 ps at SS and 5.3 at FF, moved 22.3 and 10.8
    skew: g_tile[4].u_tile clock pin needs 17.2 ps at SS and 5.4 at FF, moved 22.3 and 10.8
    skew: 272 top registers capture from the tiles, 0 of them delayed
    skew: predicted at SS: 0 of 3199 top registers' worst pairs over 30 ps, worst 24.2 ps
    hold: 26 endpoints under 5 ps of flat hold slack at SS or FF
    hold: 26 endpoints given delays, 0 short of their need
    single_hold2 after repair: setup 10.7 ps, tns 0.0 ps, hold 5.1 ps

The own checks on its routed layout (``make clock-check``, ``make flat-timing`` with
``FLAT_TOP`` set to it, and the read-back sessions against ``make top-views`` of it)::

    clock, SS: PASS port_skew 3200 register pairs through 3232 tile ports, 0 launched more than
      30 ps late, up to 22.5 ps (into tile 6); tiles 0 and 4: into 20.6 and 20.8 ps, out of 11.7 and 1.9 ps
    clock, FF: PASS port_skew ..., 0 launched more than 30 ps late, up to 25.7 ps
    flat func: setup SS +2.8 ps, FF +113.4 ps; hold SS +8.9 ps, FF +3.8 ps
      (u_back.u_select.capture[139], not in the plan: +5 ps or more on the first round's layout)
    flat shift: setup SS +337.6 ps, FF +533.8 ps; hold SS +8.9 ps, FF +3.8 ps
    read-back: PASS port_timing 1619 port bits at slow and fast, 0 timed on one side only,
      0 more than 25 ps apart (output hold listed only)

The second round moved tiles 0 and 4 by 21.3 ps at SS into their pairs (41.9 to 20.6 ps, 42.1 to
20.8 ps), where the session read 22.3 ps, so its step now predicts what the layout gives. The three
own checks that failed on run 24 pass on this layout. Sign-off was not run on it, as it would have
run beside run 27's detailed routing; run 27 is the rebuild from an empty build folder with these
scripts. Flat hold at FF stays at +3.8 ps, short of the +5 ps aim, and setup at SS at +2.8 ps.
