A buffer at every tile clock pin, a second ECO round only where the first leaves a miss, and the tile views' input slew limit
===========================================================================================================================

Why the ECO stage took two rounds
---------------------------------

The single-pass flow's ECO stage ran two rounds of the final kind in runs 24, 27 and 28, because
the first round's clock skew step put delays on the clock pins of tiles 0 and 4 that moved the
tiles' registers by half of what the step read (runs/26). The session in
``runs/analysis/clock_pin_probe.tcl`` (``make -f Makefile -f runs/analysis/analysis.mk
clock-pin-probe``) reads the tiles' clock pins as an ECO round's session does; it was run on run 27's
layouts (a clone of e05aab2, whose layouts run 28 rebuilt byte for byte). Late arrival at SS / early
arrival at FF and slew at SS, in ps::

    routed once (single), extracted
      tile 0 clk 276.6/167.9 slew 98.2    tile 2 clk 315.8/177.2 slew 20.2
      tile 4 clk 276.5/167.8 slew 97.8    tile 7 clk 320.8/177.5 slew 42.8
    single, a BUFx6f put ahead of the pins of tiles 0 and 4 as the skew step puts it
      changed nets bare (extraction kept)   tile 0 clk 285.8/158.1 slew 29.1
      every net on the placement estimate   tile 0 clk 431.9/274.9 slew 34.0 (392.1 before)
    first round's layout (single_eco), extracted
      tile 0 clk 310.9/178.1 slew 32.5    tile 2 clk 342.5/189.4 slew 31.9
    second round's layout (single_hold), extracted
      tile 0 clk 332.5/187.7 slew 31.7    tile 2 clk 342.5/189.3 slew 31.9

In the routed tree tiles 0 and 4 hang straight on a leaf net of the top's tree
(``clknet_leaf_3_clk``, 24.8 fF of wire, four loads), where every other tile has a balance buffer
of its own. Their pins see a 98 ps edge at SS; the others 20 to 43 ps.

* The first round's step read 45.4 ps for one BUFx6f at tile 0 (the step measures on the placement
  estimate: 39.8 ps in the probe); the pin moved 34.3 ps in the routed layout, and the tile's
  registers about 18 ps (the round's need of 35.1 ps at SS came back as 17.0 ps in the second
  round's plan). The pin's edge went from 98 to 33 ps, which makes the tile's first clock buffer
  faster; the tile's view gives its internal latency as one figure (the clock-to-output of
  ``res_valid`` stays 300.4 ps after the pin at both edges), so no session that reads the view can
  see that part.
* The second round put its BUFx6f between the first round's buffer and the pin, on short nets at a
  sharp edge: it read 22.3 ps at SS and 10.8 at FF, the pin moved 21.6 and 9.6 ps, and the worst
  pair into tile 0 by 21.4 ps flat (42.0 to 20.6 ps).
* The 268 top registers that capture from the tiles were delayed in the first round by the tiles'
  moves as read, so by about 27 ps too much; the second round found 26 endpoints under 5 ps of
  flat hold and setup at -14.2 ps in its session.

The fix is in the tree stage, where the slow edge comes from: the balance step gives every tile's
clock pin at least one buffer of its own (``FEC_BALANCE_PIN_BUFFER`` = 1,
``flow/scripts/clock_balance.tcl``), of the size that leaves the least violation of its window, so
that a delay which the ECO stage later puts ahead of a pin stands where the second round's stood.
The ECO stage keeps its second round, now run only when flat timing of the first round's routed
layout finds a miss against a limit of the own checks or sign-off (``flow/scripts/eco_need.py``;
below).

The tile views' input slew limit
--------------------------------

Flat timing of run 27's layout found the top driving 809 tile inputs over the kit's 320 ps slew
(runs/28), because the tile's Liberty views carry no limit on their inputs. ``flow/flow.mk`` now sets
``TILE_VIEW_INPUT_MAX_TRANSITION`` = 320 by default, so that the top's repair and sign-off bound the
slew at the tile pins.

The second round only where it is needed
----------------------------------------

``TOP_ECO_ROUNDS_single`` marks the second round ``if_needed``: its two plans are made from flat
timing of the first round's routed layout as before, the hold plan's sessions also write the worst
setup slack and the slew pins over their limit at SS and FF (``flow/scripts/hold_ends.tcl``,
``CHECKS_OUT``), and ``flow/scripts/eco_need.py`` writes ``run`` when a register pair through a tile
port is over 30 ps, a top endpoint's flat hold or the worst setup slack is under 0 ps, or a pin is
over its slew limit, and ``skip`` otherwise. On a skip the round's results, logs and reports are the
first round's, copied, with the decision in ``ECO_NEED`` in its results folder. The window of the
registers on the top's port paths is not part of the decision; sign-off judges it. The round's own
margins (5 ps of hold, 25 ps for the pairs) stay the aims of a round that runs.

``flow/tests/test_eco_need.py`` (run by ``make model-test``, so in CI) checks the decision on small
plans, and that an unreadable or incomplete input stops it. With the hold limit mutated from 0 to
-1 ps, two of its five tests fail.

On run 28's first-round plans (``single_eco.skew_plan``, ``single_eco.hold_plan``, with made-up
setup and slew files), the script writes ``run``: 204 register pairs over 30 ps (tiles 0 and 4 at
42.2 and 42.0 ps at SS) and 6 endpoints under 0 ps of flat hold (down to -5.08 ps).

The ECO rounds now repair setup to 18 ps in their sessions (``TOP_ECO_ROUNDS_single``, 10 ps
before): the last round read +10.7 ps in its session and sign-off +2.8 ps in runs 27 and 28, and
the aim is +10 ps at sign-off.

The scratch build (not a clean run)
-----------------------------------

Run: a scratch copy of the working tree with these changes (the flow files of commit e5e7e1f, but
for the skip path's fix to ``flow/flow.mk`` described below, which came after the rounds) (the pin buffers, the views' limit,
the ECO stage's decision and margins) and a build folder that held the tile of runs 27 and 28 (its
``6_final.odb`` the same byte for byte) and the top's synthesis, floorplan and placement from the
trial of runs/28 (made with the views' limit, on three threads). From there ``make top-cts``,
``top-route top-finish`` and ``top-eco`` on 11 threads (12:55 to 16:35 UTC), then the top's
sign-off on 10 threads and the top's flat timing and clock check, beside the analysis sessions above
on one thread each. The thread counts differ from ``make signoff``'s, so its layouts
are not those that a clean run will make; it judges the changes, and no figure of the README comes
from it.

Tree stage: the balance step gave every tile one buffer (tile 7 two)::

    clock balance: g_tile\[0\].u_tile clock pin 303.5/224.3 ps, window 311.8 to 323.8 / 186.6 to 194.4 ps, now 309.5/201.4 ps, 1 buffers
    clock balance: g_tile\[4\].u_tile clock pin 283.0/200.6 ps, window 311.8 to 323.8 / 186.6 to 194.4 ps, now 320.2/198.9 ps, 1 buffers
    clock balance: g_tile\[7\].u_tile clock pin 277.2/204.2 ps, window 311.8 to 323.8 / 186.6 to 194.4 ps, now 311.6/196.4 ps, 2 buffers
    clock balance: port registers after: 373 of 987 outside 30/20 ps of 491.2/305.1 ps (worst 1.57 windows)

Setup after the tree's first repair -5.9 ps, after the four corner repairs -8.3 ps at SS
(``bus_out[209]``); 4,634 + 35 hold buffers (run 27: 5,187 + 32); global route without overflow,
1,333.6 mm of wire and 70,901 nets (run 27: 1,305.0 mm, 70,093), setup +0.7 ps after its repair and
176 hold buffers (run 27: +0.0 ps, 151). Detailed route 55 min on 11 threads, 0 violations.

Flat timing of the routed layout (the ECO stage's plans): the worst pairs into the tiles at SS/FF
were 3.2/-4.7, 17.5/15.8, 18.2/16.0, 2.5/-5.8, 27.7/30.3, 31.3/24.8, 32.3/30.1 and 28.1/20.5 ps for
tiles 0 to 7 (run 27: 42.0/30.3 on tiles 0 and 4); setup -12.0 ps at SS, 51 slew pins over their
limit at SS (up to 576.5 ps on ``u_bus_stage.bus_out[205]``, a net that the first round mends in
every run), and one hold miss inside a tile at FF: ``g_tile[0].u_tile/disp_load_q`` at -2.0 ps.
That miss stopped the hold plan, which until then stopped on any miss inside a tile; the plan now
counts such misses for the decision and leaves them to the round's own hold repair, which sees the
tile's input pins through the view (``flow/scripts/hold_ends.tcl``).

The first round (``single_eco``, 48 min with its plans)::

    single_eco before: setup -6.8 ps, tns -24.6 ps, hold 3.3 ps
    skew: g_tile[4].u_tile clock pin needs 2.7 ps at SS and 5.3 at FF, moved 29.2 and 14.5
    skew: g_tile[5].u_tile clock pin needs 6.3 ps at SS and 0.0 at FF, moved 25.7 and 12.6
    skew: g_tile[6].u_tile clock pin needs 7.3 ps at SS and 5.1 at FF, moved 16.9 and 8.5
    skew: g_tile[7].u_tile clock pin needs 3.1 ps at SS and 0.0 at FF, moved 21.1 and 10.5
    skew: 272 top registers capture from the tiles, 233 of them delayed
    hold: 33 endpoints given delays, 0 short of their need
    single_eco after repair: setup 13.8 ps, tns 0.0 ps, hold 5.1 ps

and the decision on its routed layout (``single_hold.need``)::

    run
    eco_need: 20 register pairs through the tile ports over 30 ps
      out u_back.u_select.sample_weight[63]$_DFF_P_/CLK (g_tile[7].u_tile) at FF 39.4 ps
      ...
    eco_need: 0 top endpoints under 0 ps of flat hold slack
    eco_need: 1 flat setup and slew
      setup at SS -3.36 ps

The pairs into the tiles came out at -1.8 to 15.2 ps at SS (no tile over 30 ps), so the delays on
the tiles' pins held where the pin buffer was strong; the misses are pairs out of tile 7. Read on
both layouts with ``clock-pin-probe`` (pin arrival SS/FF, ps):

.. list-table::
   :header-rows: 1

   * - Tile
     - Pin buffer (tree stage)
     - Routed once
     - First round
     - Read by the round
   * - 0 (no delay)
     - BUFx6f
     - 330.1/195.7, slew 35.4
     - 336.4/200.2
     - 0
   * - 2 (no delay)
     - BUFx12f
     - 319.5/177.7, slew 20.1
     - 323.9/180.6
     - 0
   * - 4
     - BUFx2
     - 296.9/161.8, slew 79.2
     - 328.5/176.7, slew 31.5
     - 29.2/14.5
   * - 7
     - BUFx2, then BUFx6f
     - 307.0/173.3, slew 31.0
     - 346.0/194.5, slew 31.6
     - 21.1/10.5

* Tile 4: the balance step's forced stage was a BUFx2 (the size with the least violation), whose
  79 ps edge at the pin is the case that the pin buffer was meant to remove. The pin moved as read
  (+31.6 against 29.2 ps); the worst pair into the tile moved about 20 ps.
* Tile 7: the delay itself moved as read (its own stage and the lighter load of the BUFx6f ahead of
  it: +21.7 ps against 21.1), but the clock net that feeds the tile's chain (``net27176``, 141 um from
  a BUFx16f repeater at x = 389 um to the chain's BUFx2 at x = 530 um, with the register tree's
  ``delaybuf_0_clk`` as its other load) came back from the round's detailed route with 34.0 fF of
  wire against 28.3 fF. The round keeps the wires of clock nets beside its changes, and neither of
  the net's cells moved, so the router's repair passes must have rerouted it (not traced further).
  It arrived 11.7 ps later with a 136 ps edge (108 before), which made the chain's BUFx2 5.2 ps
  slower: +39.0 ps in all. The capture registers had been delayed for the move as read, so the
  pairs out of tile 7 are late by the difference.
* Tiles without a delay moved 4 to 6 ps later in the same round.

So one round is not yet enough: the stage ran its second round (below). What the next change
needs, from these figures: the stage that drives a tile's pin of a strong size (BUFx6f or more),
the sizes ahead of it chosen for the window; and either the tree's wires held in the round's
detailed route or the round's skew margin (5 ps) set from the 4 to 17 ps that the round's routing
moved the tiles' pins by.

The second round and the result
-------------------------------

The second round (``single_hold``, 39 min)::

    single_hold before: setup 0.5 ps, tns 0.0 ps, hold 5.2 ps
    close: 1 pins over the slew limit on nets across a tile given a buffer or a stronger driver
    skew: 272 top registers capture from the tiles, 55 of them delayed
    hold: 3 endpoints given delays, 0 short of their need
    single_hold after repair: setup 18.0 ps, tns 0.0 ps, hold 5.2 ps

The decision made on its layout as the stage would make it for a further round is ``skip`` (no pair
over 30 ps, no flat hold or setup miss, no slew pin over its limit), and ``make top-final-round
FINAL_ROUND=skiptest FINAL_FROM=single_hold FINAL_IF_NEEDED=1`` took the skip: the copy's database
is ``single_hold``'s byte for byte, and a second call found it unchanged. Its first call had run a
round after the copy, since the skip's ``exit 0`` ended only its own recipe line; it was stopped,
and the recipe is one shell command now (``flow/flow.mk``).

On the second round's layout:

.. list-table::
   :header-rows: 1

   * - Figure
     - Scratch build
     - Run 27 (``make signoff``, e05aab2)
   * - Flat func setup SS / FF
     - +12.1 / +101.2 ps
     - +2.8 / +113.4 ps
   * - Flat func hold SS / FF
     - +4.3 / +1.2 ps
     - +8.9 / +3.8 ps
   * - Flat shift setup SS, hold SS / FF
     - +348.1, +4.3 / +1.2 ps
     - +337.6, +8.9 / +3.8 ps
   * - Flat slew pins over their limit, both levels (SS, FF)
     - 0, 0 (least slack 17.4 ps at SS)
     - 809 tile pins over 320 ps (runs/28)
   * - Own clock check, worst pair SS / FF
     - 23.2 / 23.9 ps
     - 22.5 / 25.7 ps
   * - Sign-off setup SS / TT / FF
     - +12.1 / +67.8 / +101.2 ps
     - +2.8 / +82.8 / +113.4 ps
   * - Sign-off hold SS / TT / FF
     - +15.5 / +9.0 / +4.8 ps
     - +13.7 / +9.3 / +5.0 ps
   * - Latency SS / TT / FF, tree skew, port skew
     - 464.4 / 357.2 / 296.6 ps, 116.9 ps, 31.2 ps
     - 469.0 / 361.5 / 300.7 ps, 122.2 ps, 30.9 ps
   * - IR drop, placed cells
     - 1.529%, 70,799
     - 1.742%, 70,093
   * - Hold buffers: tree stage, global route
     - 4,634 + 35, 176
     - 5,187 + 32, 151

Sign-off on the scratch build: 27 items passed, and two failed for reasons of the scratch build,
not of the layout: ``levels`` ("fec_tile: no run of its own has judged this GDS": the tile's
sign-off folder was copied from run 28's build, whose tile GDS differs in the merge's dates from
the scratch build's copy of the same tile), and with it ``record`` (``power_mw`` 96.6 against 199.2
recorded: the tiles' power, 8 x 13.05 mW, comes from the tile's own run, which ``levels`` did not
accept). So this is not a sign-off pass; a clean ``make signoff`` at this commit is the test.

Still short in the scratch build: flat hold at FF (+1.2 ps against the +5 ps aim; it was +3.8 ps),
on ``u_back.u_select.capture[117]`` (+1.21 ps) and ``capture[118]`` (+1.29 ps), top registers that
capture from the tiles, the class of run 27's ``capture[139]``. They were not under 5 ps on the first
round's layout, so the second round's plan did not list them, and the second round then delayed 55
capture registers' clocks; its own hold repair reads the tiles through their views, where hold at
the top registers that capture from a tile read 5 to 12 ps better than flat timing on runs/20's
layout (``flow/scripts/hold_ends.tcl``; the views' clock tree paths span 98.0 to 133.4 ps at FF and
150.1 to 199.3 ps at SS). Not measured for these two endpoints. The stage still took two rounds, so the wall time that a clean run would take is about run 28's
(the rounds took 48 and 39 minutes here on 11 threads, against 58 and 60 in run 28 on 12).
