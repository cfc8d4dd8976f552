Second ECO round of the top, a fresh-clone build, and the port skew by tile
==========================================================================

Runs: the ECO stage's second round (variant ``eco2``) on the first round's layout of run 16, its
final report and GDS, the whole ``signoff run signoff/fec_top.toml`` on it and the own checks; a
``make signoff`` in a fresh clone; the per-tile port skew of the clock check. Commits 85daed0 to the
landing commit.

Second ECO round
----------------

A net that an ECO round creates has no parasitics in that round, so the first round judged the port
buffers' input nets as bare pins and six pins came out over the 320 ps slew limit (run 16). The second
round reads the first round's layout and its extraction, where those nets are seen whole, and runs
``repair_design`` and setup repair again (``flow/scripts/fec_top_eco.tcl``, ``make top-eco``).

Tries, each on the same first-round layout (8 threads):

.. list-table::
   :header-rows: 1

   * - Try
     - Slew margin
     - Repair
     - Nets routed again
     - Result
   * - 1
     - 10%
     - 89 buffers on 103 nets
     - 183
     - detailed route stopped in its third pass: ``DRT-1231`` (no access point) on
       ``u_back.u_corrector.position[8].u_forney.stage3_base[3]$_DFF_P_/D``, a register that the
       round did not touch
   * - 2
     - 10%
     - the same
     - 1,090 (nets on cells within 1.5 um across and one row of a changed cell added)
     - the same stop at the same pin; none of its neighbours was new or moved
   * - 3
     - 5%
     - 43 buffers on 48 nets, 3 cells to a faster flavour
     - 634
     - the same stop; routing the session again after the error left 181 markers (clock and
       supply spacing) that 60 passes did not remove, so that retry was dropped
   * - 4
     - 5%
     - the same
     - 635 (the stopping pin's net added from the start)
     - routed to 0 markers, but the session then stopped on a script line that an edit of the
       running script had shifted (OpenROAD reads the script as it goes); not written
   * - 5
     - 5%
     - the same
     - 635
     - routed: 2,472, 237, 161 and 0 markers, 36 minutes; the final report then moved 6 repeaters
       to SLVT for setup and one for slew (flow report: setup +2.1 ps, hold +6.0 ps)

In the round's own session the worst hold at SS read -23.5 ps after the repair, on
``bus_in[357]`` into ``u_bus_stage.bus_out[357]``, where the repair put a ``BUFx2`` before the D pin:
the new net between them has no parasitics in that session. The session reads -8.2 ps on the
first-round layout, where sign-off read +7.2 ps, because the flow's constraints count the bus port
delays from a different reference than sign-off's.

The stage now reruns a round whose route stops on a pin without an access point, with that pin's
net among the removed wires (at most three tries, the pins in a file per round), and is redone only
when the content of its inputs changes (``inputs.sha256`` beside the result).

Sign-off of the second round's layout
-------------------------------------

The whole ``signoff run signoff/fec_top.toml -j 7 --record`` on variant ``eco2``, 45 minutes::

    SIGNOFF FAIL fec_top (not signed off): 27 passed; failed: levels, record; open: electrical;
    not applicable: frozen, antenna, rebuilt, faults
    fail slew/func/SS: 1 pins over; worst wire2641/A 0.3372 ns (at most 0.32)
    fail slew/func/TT: 1 pins over; worst wire2641/A 0.3236 ns (at most 0.32)
    fail fec_tile: build/signoff/fec_tile/report.json says PASS, but changed since: rtl/fec_cw_buffer.sv
    fail pending/*: nothing fails under the pending row fec_top:record: remove the row

.. list-table::
   :header-rows: 1

   * - Sign-off slack (ps)
     - SS
     - TT
     - FF
   * - func setup
     - +1.8
     - +70.9
     - +99.6
   * - func hold
     - +3.9
     - +12.4
     - +5.1
   * - shift setup
     - +360.3
     - +519.5
     - +613.1
   * - shift hold
     - +3.9
     - +12.4
     - +5.1

DRC, LVS, routing, IR drop (1.78%), power (199.4 mW with the eight tiles), equiv and rtl (against the
RTL of 037072f), gatesim, bench, coverage and mutants pass; port skew 28.9 ps. ``levels`` failed only
because the tile's report was older than 037072f, which changed a file of the tile's bench; the tile's whole sign-off was run again after it (SIGNOFF PASS
fec_tile, 27 passed, the figures of run 13), and ``--only levels`` on the top then passed.
``record`` wrote the top's 16 figures to ``runs/signoff.csv`` and failed on the stale pending row,
which is gone.

Slack passes in every mode and at every corner; the one pin left over the slew limit is
``wire2641/A``, a repeater input on a net that the round's ``repair_design`` left as it was (337.3 ps
before and after the repair in its own session, 337.2 ps at SS in sign-off, 323.6 ps at TT). The
scan port buffers' inputs and the other five pins of run 16 are under the limit. The figures of a
run that does not pass are not kept in ``runs/signoff.csv``.

Own checks on the second round's layout
---------------------------------------

* Flat timing (top with the tile netlist and parasitics in all eight copies, one mode and corner a
  session): func SS setup misses by less than 0.05 ps on one endpoint, the output ``bus_out[344]``
  (printed -0.0 ps, 1 endpoint), hold +7.3 ps; func FF setup +99.4 ps, hold +1.0 ps; shift SS setup
  +360.3 ps, hold +5.7 ps; shift FF setup +613.1 ps, hold +1.0 ps. On the first round's layout func SS
  setup was +4.8 ps (run 16): the second round's buffers on the bus nets cost that margin.
* Clock check: arrival and slew pass at both levels (largest clock pin slew 213.3 ps against 320 ps);
  insertion at SS 409.2 to 514.0 ps over the tiles' and the top's registers (104.8 ps), the top's own
  447.1 to 508.2 ps; ``port_skew`` fails, 1,103 of 3,200 pairs more than 30 ps late at SS (up to
  90.1 ps) and 429 at FF (up to 56.5 ps).
* Layout and scan check: every item passes (SLVT 5.5% of 68,799 cells, 1,466 slice registers at
  0.000 um, 17 chains, 7,572 of 7,572 scan flops on a chain).
* Scan shift: all 17 chains pass on the second round's netlist.
* Hand-off views (``make handoff``) built from variant ``eco2``.

Port skew by tile
-----------------

The clock check now prints, for each tile copy, its worst pair into and out of the copy and the range
of a delay on that copy's clock pin that would bring both within the 30 ps allowance. On the second
round's layout:

.. list-table::
   :header-rows: 1

   * - Copy
     - SS into / out of (ps)
     - SS delay range (ps)
     - FF into / out of (ps)
     - FF delay range (ps)
   * - 0
     - 28.1 / 26.9
     - -1.9 to 3.1
     - 5.0 / 48.3
     - -25.0 to -18.3
   * - 1
     - 31.0 / 24.3
     - 1.0 to 5.7
     - 26.0 / 27.5
     - -4.0 to 2.5
   * - 2
     - 39.4 / 20.9
     - 9.4 to 9.1 (empty)
     - 34.1 / 23.5
     - 4.1 to 6.5
   * - 3
     - 73.1 / -12.8
     - 43.1 to 42.8 (empty)
     - 43.1 / 14.4
     - 13.1 to 15.6
   * - 4
     - 56.3 / 0.5
     - 26.3 to 29.5
     - 31.6 / 22.2
     - 1.6 to 7.8
   * - 5
     - 42.9 / 13.7
     - 12.9 to 16.3
     - 34.5 / 19.5
     - 4.5 to 10.5
   * - 6
     - 47.9 / 1.8
     - 17.9 to 28.2
     - 40.7 / 7.8
     - 10.7 to 22.2
   * - 7
     - 90.1 / -38.1
     - 60.1 to 68.1
     - 56.5 / -6.0
     - 26.5 to 36.0

Tiles 3 and 7 are clocked 40 to 60 ps before tiles 0 and 1 at SS. A delay on a tile's clock pin
cannot close the check: the ranges of tiles 2 and 3 are empty at SS, and no delay serves tile 0 at
both corners, since the tiles' trees and the top's scale differently from SS to FF. This was read
from the check's figures and not tried on the layout; closing it needs a top tree whose tile-port
registers follow the tiles' insertion at both corners.

make signoff in a fresh clone
-----------------------------

``make signoff NUM_CORES=7 SIGNOFF_JOBS=7`` was started in a fresh clone of 85daed0 under the cache
folder, beside the runs above. The clone was brought forward to d20e0c7 and 3d1ee57 before its top
reached routing and to 752d86a after it was stopped; those commits changed only the ECO stage, the
clock check and the pending list, which no earlier stage reads.

* The tile, from RTL to GDS and its views: its ``6_final.odb`` is byte for byte the one of run 13
  (SHA-1 5016790d...); detailed routing took 20 minutes on 7 threads.
* The top to its routed layout (variant ``base``): global route 19 minutes, detailed route 72 minutes
  (20,144 markers to 0 in eight passes, 22.8 GB); its flow report read setup -1,233.7 ps (the flow's
  own two-corner session, as in run 16) and hold -7.9 ps, and the first ECO round's session read
  setup -49.2 ps before its repair and -40.7 ps after it.
* Stopped by hand in the first ECO round's detailed route: two routes of 23 GB side by side left
  0.8 GB of memory. The top's ECO stage, its sign-off and its own checks were not run in the clone.
* ``make signoff-tile`` in the clone: SIGNOFF PASS fec_tile, 26 passed (``lock`` not applicable:
  the clone has no locked limits beside it), with the figures of run 13 (setup +18.64 ps, hold
  +5.21 ps, 13.045 mW).
* The tile's own checks in the clone pass with run 13's figures: layout check and its fault, scan
  shift and its fault, flat timing of the tile in both modes at both corners (func SS setup +18.6 ps,
  hold +5.2 ps at FF), clock check (insertion 189.8 to 232.4 ps at SS).
* The four-state simulation (``make xcheck``) failed in the clone: Icarus could not compile the
  codeword buffer's read select since the RTL freeze commit ea90bc9 (a part select behind a variable
  index into a packed array). The work folder's last pass was from before that commit. Commit
  037072f selects the word into a wire first, with the same function; the check and its fault
  demonstration pass again (967 core cycles), sign-off's equiv and rtl pass on the second round's
  layout against that RTL, and CI now runs the check.
