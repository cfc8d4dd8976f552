The SRAM's setup and hold checks under the typical-view derate, and the clean run at 736c5f8
============================================================================================

The fault
---------

The specification (Memories) gives the six ``fakeram_256x64`` a typical Liberty view only, so
every delay through them and every check at them carries a 10% derate. The top's constraints
applied it with ``set_timing_derate -early 0.90 -cell_delay`` and ``-late 1.10 -cell_delay`` on the
SRAM's library cell. A ``-cell_delay`` derate scales delay arcs only; the SRAM's setup and hold
checks (0.050 ns each in the view, on address, data, write and chip enables) are check arcs, which
only ``-cell_check`` scales. So at every corner they were timed at their typical 50 ps.

How OpenSTA scales a check
--------------------------

On a register feeding one SRAM data pin (the kit's TT sequential view and the SRAM's view, in
``sta``, a scratch case outside the repository), the library check lines read::

    derate on delays only            -50.0  library setup time     50.0  library hold time
    + -early 0.90 / -late 1.10 -cell_check   -55.0  library setup time     45.0  library hold time
    + -early 1.10 / -late 1.10 -cell_check   -55.0  library setup time     55.0  library hold time

OpenSTA scales a setup check by the late factor and a hold check by the early one, so an early
factor of 0.90 on the check would shorten the hold check by 10% and help the design. The
constraints now set both check factors to 1.10 (commit 736c5f8)::

    set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram_256x64]
    set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]
    set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram_256x64]

The constraints are one file for every mode, and the hand-off SDCs are written from them
(``flow/scripts/handoff_sdc.tcl``), so the four lines reach each mode and the delivered SDCs: run 32's
``fec_top_func.sdc`` and ``fec_top_shift.sdc`` both hold, at their lines 32 and 33,
``set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram_256x64]`` and its ``-late`` twin. The
sign-off command's ``sdc`` item passed on them in an early run on run 32's synthesized netlist
(``signoff run signoff/fec_top.toml --early``: ``PASS  sdc          21 of 21 items passed``).

Run 32: ``make signoff`` from an empty build folder at 736c5f8
--------------------------------------------------------------

``make signoff NUM_CORES=12 SIGNOFF_JOBS=12`` in a fresh clone of 736c5f8 with an empty build
folder, uninterrupted, from 16:33:46 to 22:19:08 UTC: **20,722 s (5 h 45 min)**, over the project's
aim of five hours. Beside it ran an early sign-off run of the top (2 threads, about 2 minutes after
its synthesis), ``.ci/run`` at low priority (``nice -n 19``) from 19:03 to 19:23 during the first
detailed route, and the SRAM analyses below (two sessions of 2 threads) during the first ECO round
and the last lanes. The tile's stages ran with nothing beside them and took 32 min to its views
(run 31: 23 min), so this machine is slower than run 31's; the top's global route stage took
44.5 min (``global_route`` alone 1,876 s; run 31: 14 min) and its detailed route 66.5 min (run 31:
34 min 43 s). It ended with exit status 2::

    SIGNOFF PASS fec_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    FAIL  record       17 of 18 items passed, 0 s
            fail wire_length_um: 1.2217e+06, recorded as 1.1969e+06 (within 2.39e+04)
    SIGNOFF FAIL fec_top (not signed off): 28 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, faults

``runs/signoff.csv`` held the top's figures of run 20; run 32's wire length is 2.07% over it (run 31's
was within 2%). Every other check passed, and so did every own check of both levels. The sign-off
of the top was then run again on the same build with ``--record`` (``signoff run
signoff/fec_top.toml -j 14 -D flow=single -D variant=single_hold --record``, from 22:21), which
writes run 32's figures into ``runs/signoff.csv``:

    PASS  drc          3 of 3 items passed, 1710 s
    SIGNOFF PASS fec_top: 28 passed; not applicable: lock, frozen, antenna, rebuilt, faults, record

(1,724 s at 14 threads, 22:20 to 22:48). In a run that writes the record, ``record`` is not
applicable; the next sign-off run is compared against run 32's figures. The five figures that
moved in ``runs/signoff.csv``: cell area 10,090.5 -> 10,260 um2, hold slack 0.004804 -> 0.008064 ns,
power 199.214 -> 200.722 mW, setup slack 0.010216 -> 0.012711 ns, wire length 1.19693e6 ->
1.22169e6 um.

The tile's figures are the same as run 31's to the last digit (setup +18.6 ps at SS, hold +5.2 ps
at FF, 34,984 placed cells, power 13.045 mW), as its flow and constraints did not change.

Figures by stage (flat timing of the project at SS / FF, ps, unless named)::

    tree stage       hold buffers 4,798 (run 31: 4,633 + 33); corner repairs: setup -8.3 SS
                     (flow's estimate), hold +10.0 FF
    global route     overflow 0; repair_design and 190 hold buffers (run 31: 202);
                     global_route 1,876 s of the stage's 44 min
    routed once      flat setup -2.4 SS / +92.5 FF (run 31: -8.87); slew pins over their limit
                     17 SS / 18 FF (run 31: 23 / 5); hold inside tile 0 -0.3 at FF
                     (disp_load_q D); tile-port pairs over 30 ps: 258 SS (worst 54.9) /
                     141 FF (worst 60.6) (run 31: 368 / 228); detailed route 65 min (run 31: 35)
    first round      session: setup -2.6 -> +18.3, hold +2.7 -> +5.1; 6 drivers across a tile
                     given a BUFx24 (run 31: 19); the skew step delayed 223 top registers (tiles
                     4, 5 and 6 by 21 to 26 ps at SS); 2 early port registers delayed; hold step
                     at 136 endpoints (134 buffers); repair_design 82 buffers in 69 nets, 29 setup
                     buffers, 80 resized, 15 hold buffers; no retry of its detailed route
                     decision on its routed layout: run
                       0 pairs through the tile ports over 30 ps
                       1 flat hold miss at u_back.u_select.sample_count[17]/SI (-5.34)
                       flat setup +3.1 SS; no slew pin over its limit (least slack 17.4 ps SS)
    second round     session: setup +3.1 -> +18.3, hold -5.3 -> +5.8; hold step at 84 endpoints
                     (83 buffers), repair 1 buffer and 6 resized, no hold buffers; no retry
    final, flat      func setup +12.7 SS / +99.8 FF, hold +19.1 SS / +6.7 FF;
                     shift setup +350.6 / +597.7, hold +19.1 / +5.8

Sign-off of the top (run 32; estimates where they rest on the SRAMs' typical view): setup +12.7 /
+70.8 / +99.8 ps at SS / TT / FF; hold +21.5 / +14.7 / +8.1 ps; clock latency 458.4 / 353.2 /
293.7 ps; tree skew 107.3 ps; port skew 28.5 ps (16.0 ps inside the 44.45 ps window); clock slew
50.8 ps; worst slew 287.8 ps at SS (``wire16109/A``); IR drop 1.741% (12.2 mV); power 200.7 mW;
71,095 placed cells; DRC and routing 0. Against run 31 (940880a, the SRAM's checks at 50 ps): setup
+11.5 / +82.4 / +112.6, hold +15.6 / +9.1 / +6.9, flat func hold +6.7 ps at FF in both.

The top's own checks: flat timing passes at SS and FF in both modes (above); the clock check passes
(3,200 pairs through 3,232 tile ports, none launched more than 30 ps late, worst 24.2 ps at SS and
26.8 ps at FF); layout and scan targets pass with their fault demonstrations; scan shift passes
through all 17 chains; the hand-off SDC check and the read-back pass (output setup up to 16.0 ps
pessimistic, output hold up to 35.2 ps optimistic at SS and 23.3 ps at FF, listed).

The SRAMs' own checks
---------------------

``make -f Makefile -f runs/analysis/analysis.mk sram-checks`` (runs/analysis/sram_checks.tcl, an
analysis, not a check) lists every timed SRAM input pin (376 of the 444 non-clock inputs; the rest
are tied) flat, with the SRAM's check lines of the worst path. On the same layout, with the
constraints before (736c5f8~1) and after (736c5f8), the worst slack at the SRAMs:

    layout            corner  check   before (50 ps)   after (55 ps)
    routed once       FF      hold    +12.0            +7.0
    routed once       SS      setup   +244.7           +239.7
    final (round 2)   FF      hold    +13.1            +8.1
    final (round 2)   FF      setup   +521.3           +516.3
    final (round 2)   SS      hold    +82.4            +77.4
    final (round 2)   SS      setup   +244.6           +239.6

with no SRAM endpoint under 5 ps in any of them. Each check moves by exactly the 5 ps of the
derate. The block's worst hold in sign-off at FF is at an SRAM: the sign-off command's own report
(``timing/func/FF/hold.rpt``) ends at ``u_back.u_cw_buffer.bank[1].u_high.u_macro`` with::

                                  0.0550    0.3704   library hold time
                                            0.0081   slack (MET)

and its constraints as read (``effective.sdc``) hold::

    set_timing_derate -cell_check -early 1.100000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]
    set_timing_derate -cell_check -late 1.100000 [get_lib_cells {fakeram_256x64/fakeram_256x64}]

so the block's hold figure at FF (+8.1 ps) now rests on the derated SRAM check.

The worst hold path at FF ends at ``u_back.u_cw_buffer.bank[0].u_high.u_macro`` and reads, with the
derate on the check::

      8.0  327.2   clock uncertainty
    -26.8  300.4   clock reconvergence pessimism
     55.0  355.4   library hold time
             7.0   slack (MET)

where the constraints before read ``50.0  350.4   library hold time`` and 12.0 ps of slack on the
same path (routed once). The flow's repairs read the same constraints, so the tree stage's hold
repair (10 ps margin) already saw the 55 ps checks: it gave 4,798 + 37 hold buffers against run 31's
4,633 + 33. How many of the 165 more went to SRAM pins was not counted.

Slew across the levels, after run 32
------------------------------------

The slew listing of the analyses (``make -f Makefile -f runs/analysis/analysis.mk path-trace
FLAT_TOP=build/fec_top/results/asap7/fec_top/single_hold TRACE_TO='wire16109/A' TRACE_DELAY=slew
TRACE_CORNER=slow``, then ``fast``), flat on run 32's final layout: no pin over its Liberty limit,
and these over 288 ps (the ECO stage's 10% margin)::

    SS   bus_out[574] 437.3   bus_out[554] 319.5
         g_tile[*].u_tile/u_kes/_35244_/A2 302.6 (each copy)
    FF   bus_out[574] 414.6   g_tile[*].u_tile/u_kes/_35244_/A2 318.3 (each copy)

``bus_out[574]``'s edge is shorter than run 31's (643.6 ps at SS) but still unbounded by any check,
as listed in the README.

What run 32 decides
-------------------

* With the derate on the SRAM's checks, the block meets setup at SS and hold at FF in sign-off
  (+12.7 ps and +8.1 ps) and in flat timing (+12.7 ps and +6.7 ps), all estimates that rest on the
  SRAMs' typical view. The SRAM's own hold at FF is the block's worst sign-off hold figure, 8.1 ps,
  against 13.1 ps that the same layout reads without the check derate.
* ``make signoff`` from an empty build folder took 5 h 45 min on this machine, over the five-hour
  aim; the routing stages account for most of the difference to run 31 (not traced further).
* The top's ``record`` check fails on a clean run whose wire length moves over 2% from the recorded
  figures, and the clean run itself cannot record; run 32's figures are now the recorded ones.
* One-round closure is still not reached: the first round again leaves the flat hold miss at
  ``u_back.u_select.sample_count[17]/SI`` (-5.34 ps at FF), as in runs 30 and 31.
