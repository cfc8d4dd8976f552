ECO rounds three to five of the top
===================================

Runs: the ECO stage's third, fourth (two tries) and fifth rounds on the top (variants ``eco3``,
``eco4``, ``eco5``), each from the layout and extraction of the round before, their final reports,
the whole ``signoff run signoff/fec_top.toml -j 7 --record`` on ``eco3``, ``eco4`` and ``eco5``, the
own checks; CI in a fresh clone; ``make signoff`` continued in the fresh clone of run 17. Commits
efbd559 to the landing commit; the rounds ran at 8 threads.

Changes to the stage
--------------------

* After ``repair_design``, a pin that the extraction still reads over the slew limit less
  ``ECO_SPLIT_MARGIN`` gets a buffer (``BUFx6f_ASAP7_75t_R``) that drives that pin alone, halfway from
  its driver or, where that point is on a block, at the nearest free point straight above, below or
  beside it. Ports, the blocks' pins, drivers' outputs and clock nets are left out
  (``flow/scripts/fec_top_eco.tcl``).
* The setup margin is a setting of each round: 10 ps from the third round on, since the second
  round's routing took 3.7 ps of its 5.5 ps margin and flat timing then missed ``bus_out[344]``.
* A net on a cell beside a changed one keeps its wires when its pins span more than 20 um
  (``ECO_NEIGHBOUR_NET_UM``), from the fourth round's second try on.
* Each round has its own content stamp (``inputs.sha256``: the layout and extraction it starts from,
  the scripts, configuration, constraints and the round's settings), and the rounds are a list in
  ``flow/flow.mk`` (``TOP_ECO_ROUNDS``).
* The tile's views and the top's corner repair keep the date of a result whose content has not
  changed, so that the flow does not redo the top's synthesis or routing for an unchanged tile or
  tree (found in the fresh clone, below).

Third round (``eco3``, from ``eco2``)
-------------------------------------

``wire2641/A`` (337.2 ps at SS in run 17) is the input of a repeater in the channel east of north
tile 2, driven by a ``BUFx5`` in the channel west of it, 139 um away; the net runs on M2 to M4 along
the north edge of the centre band. In a session on the second round's layout, a ``BUFx24`` driver and
a ``BUFx6f`` load brought it only to 288 ps on the flow's extraction (310 ps as it stood); a buffer at
(367.63, 135.94) um, 21.6 um south of the straight line's middle, brought it to 91 ps on the placement
estimate.

The round: ``repair_design`` (5% margin) found 7 nets and inserted 1 buffer; the split step took
``wire2641/A``; setup repair (10 ps margin) went from -15.2 ps to +10.0 ps in the round's own view
(22 endpoints, 3 buffers, 34 cells resized); 767 nets routed again; detailed route 1,945, 84, 60 and 0
markers. The final report swapped ``scan_out_gate12`` and ``place21154`` to SLVT for slew (slew slack
-28.8 and -13.7 ps) and one register for hold.

Sign-off, 2,535 s: ``SIGNOFF OPEN fec_top (not signed off): 28 passed; open: electrical``. One pin
over the limit, ``scan_out_12_buffer30822/A``, 320.5 ps at SS in both modes: the scan_out[12] port
buffer at the north edge, 221 um from its gate in the centre band. ``wire2641/A`` passes.

.. list-table::
   :header-rows: 1

   * - Sign-off slack, eco3 (ps)
     - SS
     - TT
     - FF
   * - func setup
     - +4.7
     - +69.7
     - +98.6
   * - func hold
     - +7.3
     - +12.5
     - +4.5
   * - shift setup
     - +360.3
     - +519.5
     - +613.1
   * - shift hold
     - +7.3
     - +12.5
     - +4.5

Own checks on ``eco3``: flat timing passes in every mode and at both corners (func SS setup +5.3 ps,
hold +7.5 ps; func FF setup +97.6 ps, hold +1.0 ps; shift SS setup +360.3 ps, hold +6.7 ps; shift
FF setup +613.1 ps, hold +1.0 ps), so ``bus_out[344]`` is mended; the layout and scan check passes
(SLVT 5.5% of 68,804 cells); the clock check fails ``port_skew`` as before (1,114 of 3,200 pairs
more than 30 ps late at SS, up to 90.1 ps).

Fourth round (``eco4``, from ``eco3``)
--------------------------------------

The split step now reads the pins against the limit less 10% (on the third round's layout: 36 pins,
of which one input pin was left after ``repair_design`` at 10%, which found 49 nets and inserted 36
buffers).

Try 1 (neighbour nets routed again whatever their length; 556 nets): routed to 0 markers, but the
flow's extraction then read two pins over the limit that the third round had left under it:
``place25140/A`` at 375.5 ps, on a 141 um net over south tile 4 from a ``BUFx3`` at the die's west
edge, and ``scan_out_13_buffer30823/A`` at 344.0 ps, on a 238 um scan_out net. Both had been routed
again only as neighbours of changed cells. Not signed off.

Try 2 (a neighbour net whose pins span more than 20 um keeps its wires: 181 kept, 382 nets routed
again): detailed route 1,309, 224, 194 and 0 markers, 31.6 minutes, peak 24.3 GB. The flow's
extraction reads one pin over: ``scan_out_13_buffer30823/A`` at 330.1 ps, whose gate the round had
changed, so its net was routed again as a changed net.

Sign-off of try 2, 2,779 s: ``SIGNOFF OPEN fec_top (not signed off): 28 passed; open: electrical``,
with ``scan_out_13_buffer30823/A`` at 330.1 ps at SS in both modes. Slack: func setup +5.0 ps SS,
+69.1 ps TT, +96.7 ps FF; hold +4.5 ps SS, +12.6 ps TT, +5.4 ps FF.

Fifth round (``eco5``, from ``eco4``)
-------------------------------------

``repair_design`` (10%) found 18 nets and inserted 8 buffers, ``scan_out_13``'s among them; no pin
was left for the split step; setup stayed at +8.9 ps in the round's view (one endpoint,
``bus_out[58]``, that the repair could not raise to the 10 ps margin); 50 nets routed again (36 long
neighbour nets kept). Detailed route 135, 40, 35, 5, 5 and 0 markers, 35 minutes, peak 25.8 GB. The
final report made no slew swap (flow view: setup +6.8 ps, hold +6.0 ps), and the flow's extraction
reads no pin over the slew limit and none over a capacitance limit.

The whole ``signoff run signoff/fec_top.toml -j 7 --record`` on ``eco5``, 2,774 s::

    SIGNOFF PASS fec_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

A first whole run on ``eco5`` was stopped after 8 minutes, when its ``electrical`` check had passed
every item but failed on the pending row ``fec_top:electrical``, under which nothing failed any more;
the row was removed and the run started again (the run above).

.. list-table::
   :header-rows: 1

   * - Sign-off slack, eco5 (ps)
     - SS
     - TT
     - FF
   * - func setup
     - +8.4
     - +68.6
     - +96.7
   * - func hold
     - +7.6
     - +12.7
     - +5.2
   * - shift setup
     - +360.3
     - +519.5
     - +613.1
   * - shift hold
     - +7.6
     - +12.7
     - +5.2

Also from that run: 68,849 placed cells (10,001.6 um2), 0 router markers, DRC 0 (106,373 markers
in rules that the stock cells break too, not judged), LVS passes, IR drop 1.79% (12.5 mV), power
199.3 mW at TT with the eight tiles (141.4 mW of it the SRAMs' and tiles' own figures), clock
latency 444.6 ps at SS, clock skew 53.6 ps, port skew 28.7 ps, clock slew 55.7 ps; bench, coverage
(100% lines and branches), mutants (96.7%, control 90%), equiv and rtl (against the RTL of 037072f),
gatesim pass. ``record`` wrote the top's 16 figures to ``runs/signoff.csv``.

Own checks on the fifth round's layout
--------------------------------------

* Flat timing (top with the tile netlist and parasitics in all eight copies): func SS setup +7.4 ps,
  hold +6.2 ps; func FF setup +96.4 ps, hold +0.8 ps; shift SS setup +360.3 ps, hold +6.0 ps; shift
  FF setup +613.1 ps, hold +0.8 ps. Every mode and corner passes (259 s at two sessions side by side).
* Clock check: arrival and slew pass (largest clock pin slew 219.6 ps against 320 ps); insertion at
  SS 408.9 to 516.9 ps over the tiles' and the top's registers (108.1 ps), the top's own 447.7 to
  508.1 ps; ``port_skew`` fails, 1,107 of 3,200 pairs more than 30 ps late at SS (up to 90.3 ps) and
  420 at FF (up to 56.7 ps). Per tile copy at SS, the clock pin delay that the check admits: tile 0
  -5.0 to -0.4 ps, 1 0.3 to 4.6, 2 8.6 to 8.5 (empty), 3 41.4 to 41.3 (empty), 4 26.5 to 29.9, 5 13.1
  to 16.7, 6 18.2 to 28.2, 7 60.3 to 68.6; at FF tile 0 needs -27.6 to -21.3 ps.
* Layout and scan check: every item passes (SLVT 5.5% of 68,849 cells, 1,466 slice registers at
  0.000 um, channels 8.12 um, 17 chains, 7,572 of 7,572 scan flops on a chain).
* Scan shift: all 17 chains pass on the fifth round's netlist (3,974 cycles, Verilator).
* Views of ``eco5`` (Liberty for each corner in a session of its own, abstract) and ``make handoff``
  (GDS, LEF, Liberty, netlist, SPEF, SDC of both levels).

Fault demonstrations on ``eco5`` as the clean input: ``flat-timing-fault`` (setup passes on the clean
input and fails on the faulty one) and ``clock-check-fault`` (arrival), and ``check-floorplan-fault``
for ``fec_top`` (orientation, slvt_share, slice_sites), each fails its faulty copy. The scan shift's
fault demonstration (tile) was not run again. The tile was not touched: its sign-off (run 17) and
own checks stand.

The final layout is the fifth of a chain of rounds made by successive versions of the ECO script
(rounds one and two by those of runs 16 and 17, three by efbd559, four and five by f3f34f4). A
rebuild from this tree runs all five rounds with the present script, and has not been run.

CI and the fresh clone
----------------------

CI (``.ci/run``, ``make test``) in a fresh clone of c05d156 with an empty HOME, beside the third
round's final report and views: rc 0 in 1,186 s (19.8 minutes).

``make signoff`` was continued in the fresh clone of run 17 (its tile, tile views and top routed there
from 752d86a). Brought to c05d156, it found the top's synthesis out of date: the clone's top netlist
had been synthesized before the RTL change of 037072f, whose file is newer, and the flow redoes
synthesis when an input is newer. It resynthesized the top from the RTL of 037072f (56,641 cell
lines in the netlist against 56,393 from ea90bc9; sign-off's ``equiv`` and ``rtl`` checks pass the
work folder's layouts, synthesized from ea90bc9, against 037072f) and placed it and built its tree.
The tile's views came out the same byte for byte and kept their dates; the tile's GDS merge ran
again (a few seconds). The run was stopped twice in global routing of the rebuilt top, to leave the
memory to the work folder's fourth and fifth rounds (two detailed routes of the top take about
46 GB of the machine's 47), and started again at b3d5ef8 after the fifth round's route: at the
landing it was in detailed routing (flow view after global routing: setup -6.0 ps,
hold +10.0 ps). Its ECO stage, sign-off and own checks were not reached; it was stopped at the landing.
