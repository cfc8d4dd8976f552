make signoff from a clean checkout, and a clock skew round at the tile ports
============================================================================

Runs: ``make signoff FLOW_HOME=/opt/orfs/flow NUM_CORES=12 SIGNOFF_JOBS=12`` continued in the fresh
clone of runs 17 and 18, brought to d865116; in the work folder, the top's scan shift fault
demonstration on the fifth ECO round's netlist, and the clock skew round (``make top-skew-round``,
commits 6eceb37 and 48be788) from the fifth round's layout, at 6 threads, and a second one from
that round's layout, at 10 threads.

make signoff in the fresh clone
-------------------------------

The clone was made from a clean checkout in run 17 and brought forward by ``git merge --ff-only``
between runs (runs 17 and 18); every stage in it was made by the flow from committed files. Its
tile (the same database as the work folder's, byte for byte) was routed in run 17, its top was
resynthesized from the RTL of 037072f, placed, given its tree and globally routed in run 18, and
its first detailed route was stopped there. Brought to d865116, this run continued from that
point in one ``make signoff`` at 12 threads and 12 sign-off jobs:

* ``tile-finish``, ``tile-views``, ``top-synth`` and the top's floorplan, placement and tree: up to
  date (the tile's GDS merge ran again, a few seconds; the top's corner repair ran its four
  sessions and kept the tree's date, as its result was unchanged).
* The top's detailed route from the stopped run's global route: 18,688 markers after the first
  pass, 0 at the end (39.5 minutes, peak 25.2 GB).
* The ECO stage, five rounds with the present script, each from the one before:

  .. list-table::
     :header-rows: 1

     * - Round
       - Round's view before (setup, hold, ps)
       - Split pins
       - After repair (setup, hold, ps)
       - Nets routed again
     * - eco
       - -37.4, -12.6
       - 58
       - +5.1, -35.7
       - 1,475
     * - eco2
       - +2.6, +11.1
       - 4
       - +5.1, -31.6
       - 275
     * - eco3
       - +5.3, +10.9
       - 2
       - +10.2, +10.9
       - 353
     * - eco4
       - +7.7, +10.7
       - 0
       - +11.5, +10.7
       - 437
     * - eco5
       - +1.5, +10.9
       - 0
       - +11.7, +10.9
       - 2

  Each round routed to 0 markers, in 33 to 37 minutes a round with its final report (the round's
  files are dated 00:21, 00:57, 01:29, 02:02 and 02:34). The round's own hold figure reads new nets without parasitics
  (noted in run 18); the flow's final report of ``eco5`` on its extraction reads setup +8.7 ps and
  hold +5.9 ps.
* Views of ``eco5``, one corner a session.
* ``signoff run signoff/fec_tile.toml -j 12``: ``SIGNOFF PASS fec_tile: 26 passed; not applicable:
  lock, frozen, macros, antenna, rebuilt, levels, goals, faults``. The lock is not applicable in the
  clone, which has no copy of the locked limits beside it; in the work folder it passes.
* ``signoff run signoff/fec_top.toml -j 12`` on the rebuilt ``eco5``, about 37 minutes (its last check, drc, at 2,208 s)::

      SIGNOFF FAIL fec_top (not signed off): 26 passed; failed: ir, clocks, electrical;
      not applicable: lock, frozen, antenna, rebuilt, faults

  - electrical: one pin over the slew limit in both modes, ``wire2556/A`` at 353.0 ps at SS,
    343.1 ps at TT and 339.2 ps at FF (limit 320 ps).
  - ir: VSS drop 2.11% (14.8 mV) at ``clkbuf_2_3_0_clk_regs`` (432.2, 102.6) um, against 2%; VDD
    passes.
  - clocks: port skew 56.1 ps at SS (``u_back.u_corrector.evaluator_term[38]`` clocked at 408 ps
    against the mean 464 ps) and 45.2 ps at TT, against 44.45 ps (5% of the period); 3 and 1 of
    1,001 port registers. Clock latency 464.1 ps, clock skew 121.5 ps (53.6 ps in run 18), clock
    slew 57.5 ps.
  - slack passes: func setup +11.4 ps SS, +79.5 TT, +104.6 FF; func hold +13.3 ps SS, +11.9 TT,
    +5.9 FF; shift setup +362.7 ps SS, hold +5.9 ps FF. 69,417 placed cells (52,916 logic cells at
    synthesis), power 198.9 mW with the tiles; drc, lvs, routing, equiv, rtl, gatesim, bench,
    coverage and mutants pass.

  ``make signoff`` stopped there (4 h 37 min from its start), before the own checks and the hand-off
  views; those were then run in the clone with ``make own-checks`` and ``make handoff`` (below).
* ``make own-checks`` in the clone after the stop, on the rebuilt layouts:

  - Layout and scan check: every item passes at both levels (tile 58.5% routed, SLVT 27.8%; top SLVT
    8.3% of 69,417 cells, channels 8.12 um, 1,466 slice registers at 0.000 um, 7,572 of 7,572 scan
    flops on a chain, 16 tile chains threaded); its fault demonstrations (pin sides, orientation,
    SLVT share, slice sites) each fail their faulty copy.
  - Four-state simulation and its fault demonstration pass.
  - Flat timing across the levels, every mode and corner, passes: func SS setup +9.7 ps, hold
    +11.2 ps; func FF setup +104.5 ps, hold +1.3 ps; shift SS setup +362.7 ps, hold +11.5 ps; shift
    FF setup +606.5 ps, hold +1.3 ps.
  - Clock check: arrival and slew pass (194.0 ps largest); insertion over all registers 411.4 to
    562.7 ps at SS (151.2 ps), 272.0 to 374.9 ps at FF (102.8 ps); ``port_skew`` fails, 1,673 of
    3,200 pairs more than 30 ps late at SS (up to 90.6 ps) and 580 at FF (up to 54.8 ps).
  - The clock check's failure stopped ``make own-checks`` there, before the fault demonstrations of
    flat timing and the clock check and before the scan shift. The scan shift was then run by hand
    there: every chain passes on the rebuilt netlists (tile 2 chains; top 17 chains, 3,974 cycles),
    and its tile fault demonstration fails the broken chain. The fault demonstrations of flat timing and the clock check were not run in the
    clone (they were run on the work folder's ``eco5`` in run 18).
  - ``make handoff`` in the clone: the views of both levels built.

The rebuilt top differs from the signed-off one from synthesis on (the RTL of 037072f against
ea90bc9, the same function), and its tree came out with more than twice the skew. The five rounds
of the present ECO script, tuned on the work folder's chain, did not carry this layout to a pass: the
slew pin and the port skew would need another round, and the VSS drop a change at the tree's buffer
or the grid. None of this was tried in this run.

Scan shift fault demonstration at the top
-----------------------------------------

``make scan-shift-fault LEVEL=fec_top`` on the fifth round's netlist of the work folder (run 18's
signed-off layout), 7.4 minutes: every chain passes on the good netlists, and with chain 1 of the
tile broken in the faulty tile netlist the eight core chains that thread a tile's chain 1 fail (first
mismatch at cycle 1,954 to 1,956 of 3,974), as they must.

Clock skew round at the tile ports (``skew6``, from ``eco5``, work folder)
--------------------------------------------------------------------------

The own clock check's pairs through the tile ports on ``eco5`` (run 18) show where the skew comes
from: the same tile register in the eight copies is clocked up to 65.3 ps apart at SS and 54.2 ps
at FF, tile 0 latest and tile 7 earliest, because the top's tree delivers the tiles' clock pins that
far apart; the top's launching registers feed all eight tiles at once, so no one top register can
suit them all. Of 657 top registers with a pair, 656 only launch into the tiles or only capture
from them.

``make top-skew-round SKEW_FROM=eco5 SKEW_ROUND=skew6`` (6 threads): ``port_pairs.tcl`` reads the
3,200 pairs at each corner, flat with the tiles' netlists and parasitics; ``port_skew_plan.py``
keeps each copy's worst pair into it and each top register's worst pair; the round's session (both
corners loaded) puts buffers ahead of each tile's clock pin until no pair into it is more than 25 ps
late at either corner, then ahead of each top register that captures from a tile by what that move
added to its pairs, all measured on placement estimates, then reads the extraction again and runs
the usual round with hold repair at the fast corner (5 ps margin).

* A first try measured the moves with the extraction loaded: a net whose pins change loses its
  parasitics, and one ``BUFx4f`` ahead of a tile's clock pin read as 87 ps at SS and 10 ps at FF. It
  was stopped before routing. The second try measures on placement estimates throughout, with a
  ``BUFx6f`` at the pin and ``BUFx2`` ahead of it: tile pins moved by 0 (tile 0), 29.1, 29.5, 58.1,
  48.4, 31.0, 57.0 and 107.9 ps at SS (0 to 41.7 ps at FF); 272 registers delayed; predicted
  worst pair 25.0 ps at SS and 24.2 ps at FF.
* After repair (57 hold buffers): setup +9.0 ps, hold +5.6 ps in the round's view; 2,131 nets routed
  again; detailed route 1,675, 210, 136, 6 and 0 markers, peak 24.1 GB.

Own checks on ``skew6``:

* Clock check: ``port_skew`` fails with 79 of 3,200 pairs more than 30 ps late at SS (up to 45.0 ps,
  into tile 4) and 24 at FF (up to 37.5 ps, into tile 4), from 1,107 (90.3 ps) and 420 (56.7 ps)
  on ``eco5``. By the worst pair into each copy at SS, the routed moves came within 4 ps of the
  session's estimates for tiles 1, 2, 5, 6 and 7, but tile 3 moved 42 ps for an estimated 58 and
  tile 4 11.5 ps for an estimated 48.4, where the late pairs now are. Why these two chains lost
  their delay after routing (the buffers' placement after legalization, or the estimate of the
  wire to the tile's pin) was not traced. Insertion over all registers 448.0 to 555.6 ps at
  SS (107.6 ps), 286.7 to 355.8 ps at FF; slew passes (220.0 ps largest).
* Flat timing, func: SS setup +2.7 ps, hold +11.4 ps; FF setup +96.9 ps, hold -0.9 ps on one
  endpoint (``u_back.u_select.sample_weight[6]$_DFF_P_/SI``, a delayed register's scan input).
  Shift mode not run.
* Sign-off was not run on ``skew6``; the flow's own final report reads -2,030.6 ps setup in its
  two-corner session, the same kind of figure as the -1,178.9 ps noted in run 16, not traced.

Second clock skew round (``skew7``, from ``skew6``, work folder)
-----------------------------------------------------------------

``make top-skew-round SKEW_FROM=skew6 SKEW_ROUND=skew7`` (10 threads), from the routed figures of
``skew6``: tile 3's clock pin moved 22.6 ps at SS (need 4.2) and tile 4's 49.2 ps (need 20.0), in
the session's estimate; 56 top registers delayed; predicted worst pair 34.0 ps at SS (one register,
``u_back.u_select.capture[86]``, that both captures from a tile and launches into one: the delay
for the first direction costs the second) and 27.1 ps at FF. After repair (23 hold buffers) setup
+9.3 ps, hold +5.4 ps in the round's view; 915 nets routed again; detailed route 856 markers after
the first pass, 0 at the end.

Own checks on ``skew7``:

* Clock check: ``port_skew`` passes at FF (0 of 3,200 pairs more than 30 ps late, worst 27.8 ps) and
  fails at SS on one pair, 34.7 ps, from ``u_back.u_select.capture[86]`` into tile 5, as the session
  predicted. Insertion over all registers 447.9 to 555.4 ps at SS (107.5 ps), 286.6 to 355.7 ps at
  FF (69.1 ps); slew passes (220.0 ps largest).
* Flat timing, func: SS setup +7.4 ps, hold +11.4 ps; FF setup +98.5 ps, hold +0.8 ps. Shift mode not
  run.
* Sign-off was not run on ``skew7``, nor the layout and scan check or the scan shift.

The two skew rounds are not in ``TOP_ECO_ROUNDS``: the layout that stands signed off is still
``eco5`` of the work folder. The one pair left needs the top register that works both ways to be
split by direction, or a tile 5 clock pin delay that its other pairs allow; neither was tried.

Pictures: ``runs/fec_top_rebuilt.png`` is the rebuilt top's ``eco5`` from the clean checkout, drawn by
``flow/scripts/fec_top_image.tcl``; ``runs/fec_top_routed.png`` stays the signed-off layout of run 18.
