The top rebuilt from a clean checkout, taken to sign-off by three more ECO rounds
=================================================================================

Runs: in the clone of runs 17 to 19 (a clean checkout, brought forward by ``git pull`` between
runs, every stage made by the flow from committed files), ``make top-skew-round SKEW_FROM=eco5
SKEW_ROUND=eco6 SKEW_GDS=0 NUM_CORES=12`` at f626d7f, then ``make signoff NUM_CORES=12
SIGNOFF_JOBS=12`` at 279c5f7 (rounds eco6 and eco7, both sign-offs, stopped in the own checks) and
at 51df375 (round eco8, both sign-offs, the own checks and the hand-off views). In the work folder:
sign-off's clocks group alone on the second clock skew round of run 19 (skew7), and trial sessions
of the closing and hold steps on the clone's layouts (not written back).

Why the rebuilt top failed
--------------------------

Run 19 rebuilt the top from a clean checkout and took it through the five usual ECO rounds; sign-off
failed it on three items. What was read on that layout (clone eco5):

* Slew, ``wire2556/A`` at 353 ps (limit 320): the net ``net19487`` runs from a BUFx6f in the channel
  west of south tile 6 (x = 297 um) to a BUFx16f in the channel east of it (x = 435 um), routed on
  M2 along the die's bottom edge, 135 um over the tile. Its middle lies over the tile, so the usual
  round's split found no free point within 40 um of it and left the pin.
* IR drop, VSS 2.11% (limit 2%) at ``clkbuf_2_3_0_clk_regs``: a BUFx24 of the clock tree in the
  6 um row segment between the two SRAMs of codeword buffer bank 1 (x = 431.3 to 437.2 um), where a
  single M3 strap (x = 434.38 um) joins the rails to the grid. Sign-off's drop map reads 14.8 mV at
  the buffer and the BUFx24 beside it, 3 um from the strap, and 10.3 mV beside the strap. The
  signed-off layout's worst point (run 18) was a leaf clock buffer at the end of the same kind of
  segment beside bank 0.
* Port skew, 56.1 ps at SS (limit 44.45 ps): ``u_back.u_corrector.evaluator_term[38]`` clocked
  56.1 ps before the mean of the 1,001 registers on port paths.

And the own clock check across the tile ports failed: 1,673 of 3,200 pairs more than 30 ps late at
SS (up to 90.6 ps) and 580 at FF (54.8 ps).

Sign-off's clocks group on the work folder's skew7 (two skew rounds from the signed-off eco5) passes
(16 of 16 items; port skew 36.2 ps at SS, from ``u_back.u_select.capture[14]``, a register that the
skew round delayed and that lies on a port path). So the skew rounds can move registers that
sign-off's port window holds; the closing round below holds them inside it.

The rounds added
----------------

``TOP_ECO_ROUNDS`` now ends ``eco6,10,10,eco5,skew eco7,10,10,eco6,close eco8,10,10,eco7,hold``.
The five usual rounds keep their content stamps (eco5 keeps its GDS, and eco7 too, since a round's
stamp counts the GDS flag). The stamp of eco5 in the clone was removed by an interrupted run (the
first try of the chain, which would have redone eco5 for its changed GDS flag); its outputs were
untouched, and the stamp was written back from the same inputs by the recipe's own formula, which
gives eco4's recorded stamp from eco4's inputs.

* eco6, the clock skew round of run 19 (``make top-skew-round``) from eco5: the tiles' clock pins
  delayed by 29 to 89 ps at SS (8 to 37 ps at FF), 250 of the 272 top registers that capture from the
  tiles delayed; predicted 0 pairs over 30 ps. Routed to 0 markers; 36 minutes with the plan.
  Own pairs after it (from the next plan's flat sessions): 372 over 30 ps at SS (42.8 ps), 22 at
  FF (34.1 ps).
* eco7, the closing round (``make top-close-round``, ``flow/scripts/fec_top_close.tcl``) from eco6:

  - The slew pin on a net across a tile: no free point in the middle third of the line from driver
    to pin, so the driver ``place19488`` went from BUFx6f to BUFx24 (same threshold voltage). The
    session then read 328.7 ps on the old wire; rerouted, the net went up to M6 and M7.
  - 81 BUFx12, BUFx16 and BUFx24 clock buffers stand in row segments under 12 um; 19 were moved to
    the free slot of their segment (their row or four rows either side) nearest the segment's VDD and
    VSS straps, 0.6 to 6.8 um nearer them, among them ``clkbuf_2_3_0_clk_regs``.
  - Clock skew step, held to the port window: tiles 0, 1, 4 and 7 delayed by 21 to 23 ps at SS,
    one top register; no delay needed holding. 1,015 registers on port paths in the session (the
    flow's constraints, with scan_en and test_mode left out; sign-off counts 1,001 in the function
    mode): 6 over the window at SS before, worst ``evaluator_term[38]`` 63.4 ps early; it and
    ``evaluator_term[113]`` got one BUFx2 each (49.7 ps at SS); predicted 4 over at SS (5 late ones,
    which a delay cannot bring in, up to 48.8 ps) and none at FF.
  - Slack in the session after repair: setup +10.6 ps, hold +6.5 ps. Routed to 0 markers
    (23 minutes); 40 minutes for the round.

Sign-off of eco7 (clone, 279c5f7)
---------------------------------

``SIGNOFF PASS fec_top: 29 passed`` (the tile again: ``SIGNOFF PASS fec_tile: 26 passed``; lock not
applicable in the clone, which has no locked limits beside it). Figures:

* Slack: func setup SS +2.4 ps, TT +80.6, FF +105.2; hold SS +11.0, TT +11.8, FF +3.6 ps; shift setup
  SS +362.6 ps. TNS 0.
* Electrical: 0 pins over; worst slew ``place22264/Y`` 317.6 ps at SS (limit 320).
* IR drop: VDD 1.74%, VSS 1.61% (both worst at tile 2's pins); was 2.11% on VSS.
* Clocks: port skew 44.26 ps at SS (``locator_term[7]`` late; limit 44.45), 25.8 at TT, 23.2 at FF;
  latency 465.8 ps, tree skew 129.6 ps, clock slew 57.5 ps.
* 70,007 placed cells, 52,916 logic cells at synthesis; power 199.2 mW; DRC 0, router markers 0.

Own checks on eco7 (clone, by hand ahead of the make, then in it):

* Clock check: port_skew passes at both corners for the first time: 0 of 3,200 pairs more than 30 ps
  late, worst 22.6 ps at SS and 27.0 ps at FF. Insertion over all registers 434.6 to 574.2 ps at SS
  (skew 139.5 ps), 275.8 to 375.7 ps at FF; clock pin slew at most 113.7 ps.
* Flat timing: func setup SS +2.4 ps, FF +105.2; hold SS +10.8; hold FF **-6.0 ps**, 9 endpoints,
  TNS -38.1 ps (``u_back.u_select.capture[51]`` to ``[59]``, which capture from the tiles; the
  round's session, with the tiles as views, read +6.5 ps); shift the same at FF.

So eco7 is signed off, but the project's flat timing fails it.

eco8, the hold round (clone, 51df375)
-------------------------------------

``make top-hold-round`` (``flow/scripts/hold_ends.tcl``, ``flow/scripts/fec_top_hold.tcl``) lists the
top endpoints whose flat hold slack at FF is under 5 ps (23 on eco7: 15 ``capture`` registers from
-6.0 to +4.0 ps, 8 write-data pins of bank 1's low SRAM from +4.0 to +5.0 ps; 0 inside the tiles
under 0) and puts BUFx2 buffers ahead of each until its hold in the round's session has grown by what
it lacks flat. A trial session on eco7 put one buffer on each (11.2 to 12.1 ps of hold each at FF,
setup down 24 to 27 ps from over 530 ps); none was short of its need.

The round (from ``make signoff`` at 51df375, which found the seven earlier rounds' stamps unchanged
and made the hold plan in one flat session): 23 endpoints given one buffer each, none short (the
session's own hold at ``capture[55]`` from -30.9 to -19.4 ps on placement estimates, setup from 662 to
637 ps); after the repair the session read setup +11.4 ps, hold +5.2 ps; 383 nets routed again, 0
markers (detailed route 26.5 minutes, peak 27.4 GB).

Sign-off of eco8 (clone, 51df375)
---------------------------------

``make signoff`` went on to the views and both sign-offs: ``SIGNOFF PASS fec_tile: 26 passed`` and
``SIGNOFF PASS fec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults`` (lock is
not applicable in the clone, which has no locked limits beside it). Figures:

.. list-table::
   :header-rows: 1

   * - Item
     - SS
     - TT
     - FF
   * - func setup slack (ps)
     - +10.2
     - +79.9
     - +104.6
   * - func hold slack (ps)
     - +11.7
     - +13.8
     - +4.8
   * - shift setup slack (ps)
     - +362.6
     - +518.3
     - +606.5
   * - port skew, clk (ps; limit 44.45)
     - 43.9 (``locator_term[7]`` late)
     - 25.7
     - 23.6

* TNS 0 in every mode and corner; shift hold as func.
* Electrical: 0 pins over; worst slew ``place22264/Y`` 317.6 ps at SS (limit 320).
* IR drop: VDD 1.74%, VSS 1.61% (worst at tile 2's pins; limit 2%).
* Clock: latency 466.2 ps at SS, tree skew 129.6 ps, clock slew 57.5 ps (limit 60 at TT).
* 70,030 placed cells (52,916 logic cells at synthesis), cell area 10,090.5 um2, power 199.2 mW with
  the eight tiles, DRC 0, router markers 0; drc, lvs, routing, equiv, rtl, gatesim, bench, coverage
  and mutants pass.

Own checks on eco8
------------------

Flat timing and the clock check were run by hand in the clone as soon as the round was written
(``make -j4 flat-timing clock-check FLAT_TOP=.../eco8``), then again by ``make own-checks``:

* Flat timing, every mode and corner passes: func setup SS +10.2 ps, FF +104.6 ps; hold SS +11.7 ps,
  FF +4.7 ps; shift setup SS +362.6 ps, FF +606.5 ps; hold SS +12.2 ps, FF +4.7 ps. TNS 0.
* Clock check passes: port_skew 0 of 3,200 pairs more than 30 ps late, worst 23.3 ps at SS and 27.0 ps
  at FF; insertion over all registers 434.7 to 574.2 ps at SS (skew 139.5 ps), 275.8 to 375.8 ps at FF
  (skew 100.0 ps).

``make own-checks`` in the same ``make signoff`` (from 07:20 to 09:18 UTC for the hold plan, the round,
the views, both sign-offs, the own checks and the hand-off views, exit 0):

* Layout and scan check on eco8 passes: SLVT 8.3% (5,782 of 70,030 standard cells), tile channels
  8.12 um at most, 1,466 slice registers at 0.000 um, 17 chains with 7,572 of 7,572 scan flops, the
  16 tile chains threaded; the tile's check passes too. Each fault demonstration (a slice register
  moved 2 um, and the SLVT share) fails its faulty copy at both levels.
* Four-state simulation and its fault: pass, and fails the RTL without the ``out_count`` reset.
* Flat timing and the clock check as above; their fault demonstrations fail their faulty inputs
  (a tile copy without its SPEF: 34,752 drivers without parasitics and hold -38.1 ps; the tile's
  clock cut to 700 ps: setup -170.4 ps; a tile SPEF with a clock net cut: 9 registers without a
  propagated clock).
* Scan shift passes every chain of both levels (the top's 17 chains, 3,974 cycles, Verilator); the
  tile's fault demonstration fails the broken chain 1 at cycle 1,502.
* ``make handoff`` wrote the GDS, abstract, three Liberty views, netlist, parasitics and constraints
  of both levels under ``build/handoff``.

A second whole sign-off of eco8 in the clone with ``--record`` (``signoff run signoff/fec_top.toml -j 8
--record``, 50 minutes beside the own checks) passed again (28 passed; record not applicable, as it
writes) and wrote the top's figures to ``runs/signoff.csv``, which is committed as written.

The lock check, which the clone cannot run, passes in the work folder on these configurations
(``signoff run ... --only lock`` on both levels, 2 of 2 items each).

CI, what was not run, and what was noticed
------------------------------------------

* An uninterrupted ``make signoff`` from an empty build folder at 51df375 was not made; the clone
  reached it in steps from a clean checkout (runs 17 to 20), each stage redone by the flow when its
  inputs' content changed, with eco5's stamp written back by hand once (above).
* CI (``.ci/run`` in a fresh clone of d64c290, empty HOME) passed in 1,314 s, beside the tail of the
  recording sign-off run; over the 20-minute aim.
* The top's tree has 129.6 ps of skew in sign-off (53.6 ps in run 18's work folder layout); sign-off's
  port skew passes at SS with 0.5 ps to spare, and the worst slew pin with 2.4 ps.
* The closing round's port window is read in a session with the flow's constraints: 1,015 registers
  and a mean 34 to 35 ps above sign-off's at SS (its absolute arrivals differ; the offsets from the
  mean were close, 63.4 ps against sign-off's 56.1 ps for ``evaluator_term[38]`` on eco5).
* A BUFx2 ahead of a register's clock pin moved it by about 50 ps at SS, so the early port registers
  were delayed by more than they needed; they stayed inside the window.
* The flow's own two-corner final report of each round still reads about -2,000 ps of setup, where
  sign-off and flat timing read small positive slacks (not traced).
