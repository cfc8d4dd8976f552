Strong tile pin buffers, and the clean run of the single-pass flow at d295dbe
==========================================================================

The change
----------

Commit d295dbe holds the pin buffer that the tree stage puts at every tile clock pin
(``FEC_BALANCE_PIN_BUFFER``, runs/29) to the strong sizes ``FEC_BALANCE_PIN_BUFFERS`` (BUFx6f and
BUFx12f), and puts any later balance stage ahead of that buffer, so that the pin buffer stays the
pin's driver. In the scratch build of runs/29 the size that left the least at tile 4 was a BUFx2,
with a 79 ps edge at the pin.

The tree stage was first run alone on the scratch build of runs/29 (its top placement, 3 threads,
22 min; not a clean run). The balance step's lines (late arrival at SS / early arrival at FF, ps)
changed only for tiles 4 and 6::

    before (runs/29)  g_tile[4] now 320.2/198.9 ps, 1 buffers   g_tile[6] now 314.9/192.3 ps, 1 buffers
    d295dbe           g_tile[4] now 319.0/199.8 ps, 2 buffers   g_tile[6] now 309.1/189.6 ps, 1 buffers

and the pin buffers in the database were BUFx6f (tiles 0, 3, 4, 6, 7) and BUFx12f (tiles 1, 2, 5);
tile 4's second stage is a BUFx6f and tile 7's a BUFx2, both ahead of the pin buffer. The clean run
below printed the same lines.

Run 30: ``make signoff`` from an empty build folder at d295dbe
----------------------------------------------------------------

``make signoff NUM_CORES=12 SIGNOFF_JOBS=12`` in a fresh clone of d295dbe with an empty build
folder, nothing else heavy on the machine: 17:38:20 to 21:27:57 UTC, **13,777 s (3 h 50 min)**,
against the project's aim of five hours (run 28: 5 h 18 min). It ended with exit status 2:
**SIGNOFF PASS fec_tile** (27 passed) and **SIGNOFF FAIL fec_top** (27 passed; failed: slack,
record). Not a sign-off pass; the release stays 1.0 (run 27).

Times from the logs' dates: the tile to its report by 17:58; the top's synthesis from 18:01, its
placement to 18:13, the tree stage 16 min 54 s (to 18:30) and its corner repairs to 18:32, global
route 15 min 11 s, detailed route 35 min 55 s (to 19:24). The first ECO round ran from 19:30 to
20:16 with one retry: its detailed route stopped on a pin without an access point
(``[ERROR DRT-1231] Pin u_front.u_tracker.held_flip_q\[27\]$_DFFE_PP_/SE does not have access
point``) and the stage ran the round again with that pin's net, as it is written to. The decision
was written at 20:20, the second round ran to 20:49, and the three lanes (the top's sign-off, its
own checks, the hand-off) from there to 21:27.

Figures by stage (flat timing of the project, SS / FF, ps)::

    tree stage       hold buffers 4,633 + 33 (corner repairs)
    global route     195 hold buffers, 236 repair buffers; setup -1.6, hold +10.0 (flow)
    routed once      flat setup -8.97 SS / +71.18 FF; slew pins over their limit 53 SS / 24 FF;
                     one hold miss inside a tile at FF (-3.5)
    first round      session: setup -5.2 -> +12.6, hold +1.7 -> +5.2; 54 drivers given a BUFx24
                     decision on its routed layout: run
                       1 pair through the tile ports over 30 ps (capture[72] out of tile 3, 30.2 FF)
                       1 flat hold miss (u_back.u_select.sample_count[17]/SI, -4.57)
                       flat setup at SS -9.87 (bus_out[559]); no slew pin over its limit
    second round     session: setup -4.5 -> -4.5 ("Unable to repair all setup violations" on
                     bus_out[559]), hold -4.6 -> +5.3; 2 slew buffers, 7 hold buffers
    final, flat      func setup -9.8 SS (1 endpoint, bus_out[559]) / +69.1 FF;
                     hold +3.3 SS / +4.3 FF; shift setup +359.2 / +607.2, hold +3.3 / +4.3

Sign-off of the top (run 30): setup -9.8 / +38.9 / +69.1 ps at SS / TT / FF; hold +14.2 / +10.1 /
+4.6 ps; clock latency 461.5 / 354.9 / 294.9 ps; tree skew 117.7 ps; port skew 27.9 ps (16.6 ps
inside the 44.45 ps window); clock slew 48.5 ps; IR drop 1.742% (12.2 mV); power 200.9 mW; 70,792
placed cells; DRC and routing 0. ``record`` fails with ``slack`` (setup -0.009791 ns against the
recorded 0.010216 ns). The tile's figures are run 27's (setup +18.6 ps, hold +5.2 ps at FF; its flow
did not change).

The top's own checks stopped at flat timing (``FAIL setup WNS -9.8 ps``); make did not start the
checks after it in that lane, so the own clock check and the top's scan shift did not run in run 30.
The round's own reading of the tile port pairs before its routing was 22.3 ps at SS and 25.0 ps at
FF (0 of 3,199 over 30). The hand-off lane ran (its SDC check passes; the read-back's fault
demonstration fails its faulty input as it should).

The endpoint: ``bus_out[559]``
------------------------------

Flat path at SS on the second round's layout (``make -f Makefile -f runs/analysis/analysis.mk
path-trace``, which now takes a port as well as a pin)::

    u_bus_stage.bus_out[559]$_DFF_P_/CLK   522.8   (clkbuf_leaf_159_clk_regs)
    QN, _092007_ (INVx1)                    587.1
    place21264 (BUFx10)  at (298.2, 199.8)  612.1
      wire 46.4 ps, slew 141.2              place21263 (BUFx12f) at (368.1, 134.7)   697.1
      wire 44.7 ps, slew 135.8              place21262 (BUFx16f) at (436.2, 200.1)   783.8
      wire 81.5 ps, slew 247.7, 40.1 fF     wire2195   (BUFx16f) at (591.6, 200.1)   919.5
    bus_out[559] at (593.9, 200.3)
    required: the output reference (the register nearest the clock's mean arrival,
    u_front.u_ingress.beat_sym[13], clocked at 492.7) plus 889, less 27 ps uncertainty
    and the 445 ps bus budget: 909.7                        slack -9.8

* The bus stage's register sits in the middle of the die's north edge, 296 um from its port on the
  east edge; the last 155 um, along the north edge, has no repeater, and that one wire takes
  81.5 ps.
* The register's clock arrives 30 ps after the output reference's (522.8 against 492.7 ps; 521.7
  against 491.6 ps in the first round's layout), inside sign-off's port window but paid for in
  setup.
* The endpoint was already short at the tree stage (-6.35 ps at SS in the corner repairs, which did
  not mend it) and -4.3 ps in the flow's report of the layout routed once.
* The rounds read it better than flat timing, for two causes, traced with ``make -f Makefile -f
  runs/analysis/analysis.mk path-trace-flow TRACE_FROM=... TRACE_TO='bus_out[559]'`` (which now
  takes a port, and prints the registers that the port delays refer to) against ``path-trace``
  on the same layouts, at SS::

      layout         round's session   flat     session's reference       flat's reference
      single         -5.2              -9.0     skid_data[12] at 493.9    skid_addr[7]
      single_eco     -4.5              -9.9     cw_syn[242] at 497.0      cw_syn[158] at 491.6

  1. The first round upsized ``place21262`` (BUFx12f to BUFx16f, the driver of the 155 um edge
     wire) and then timed that changed net on the placement estimate, as the resizer times every
     net that it changes: the wire reads 59.8 ps there (``TRACE_ESTIMATE=1`` on the round's layout)
     against 81.5 ps extracted. So the round's repair read +12.6 ps on the endpoint and stopped; its
     routed layout gives -9.9 ps flat. This is the class of run 27's ``place23391/Y`` (62.0 ps routed
     against 22.6 ps estimated).
  2. The constraints take as the port delays' reference the register nearest the clock's mean
     arrival, chosen when they are read (``at_mean_arrival``). The round's session reads them before
     its extraction (flat timing reads the extraction first), so it chooses on a timing without
     wires. On the first round's layout the session's reference arrives 497.0 ps and flat
     timing's 491.6 ps: 5.4 ps, the whole difference of the two readings there (on the layout routed
     once the two readings differ by 3.8 ps). That optimism is on every port path that the round's
     session times against the reference. Shown on the first round's layout with
     ``TRACE_SDC_LAST=1``, which reads the constraints after the extraction: the session then
     takes ``u_front.u_tracker.cw_flip[6]`` (491.4 ps) and reads -10.1 ps at SS, within 0.2 ps of
     flat timing's -9.9 ps (and the ring clock's reference becomes flat timing's,
     ``u_ring_node.read_data[8]``).
* The second round's session read -4.5 ps and its repair found no move that it judged to help.
* In the scratch build of runs/29 (the same placement; tile 4 behind a BUFx2, tile 6 behind a
  pin buffer of another size) the endpoint was not among the paths that the flow's report of the
  layout routed once lists, and flat setup ended at +12.1 ps: the path is marginal and its outcome
  moves with the tree and the routing.

This is section 3's open item (repeater sites for nets along the die edge are not planned),
now met on a setup path; and the bus stage registers are not balanced against the output
reference. Candidate fixes, none of them made here: plan repeater sites along the north and south
edge rows for the pass-through bus, or clock the bus stage registers from tree nets near the
output reference, or let the final round split such a net at a planned point; and in the rounds,
read the constraints after the extraction (cause 2), and judge a net that the repair changed on
its extraction scaled by the driver's change rather than on the placement estimate (cause 1). Each
needs a run.

Trial: the rounds read the constraints after the extraction
-----------------------------------------------------------

``flow/scripts/fec_top_eco.tcl`` (which every round sources) now reads the constraints after the
extraction (cause 2). It was tried in a scratch copy of run 30's build (not a clean run), from the
layout routed once (``single``), with ``make top-eco NUM_CORES=12``; the plans of ``single`` were
found unchanged and reused. 21:47 to 22:55 UTC; stopped by hand during the second round's detailed
route, once its session had read its figures::

                          run 30 (old order)        trial (constraints after extraction)
    first round before    setup -5.2 ps (session)   -8.8 ps (flat on ``single``: -9.0)
    first round after     +12.6 (bus_out[559])      +8.9 (bus_out[559]; 99 resized, 41 inserted)
    its routed layout     flat -9.87 SS             flat -13.23 SS (bus_out[559]; -13.2 traced)
                          pair 30.2 ps FF, flat hold -4.57 ps / trial: pair 30.3 ps, hold -5.16 ps
    second round before   -4.5 (session)            -13.4 (session)
    second round after    -4.5                      -13.4 (no move found)

With the constraints read after the extraction, the rounds' sessions read the endpoint as flat
timing does (-8.8 against -9.0, -13.4 against -13.2). Cause 1 is untouched: the first round still
read its upsized edge wire on the placement estimate (+8.9 ps in its session, -13.2 ps routed). The
trial's path differs from run 30's in the wire from ``place21263`` (47.1 ps against 44.7) and ends
3.3 ps worse; the 155 um edge wire stays at 81.5 ps whatever drives it, and no size or swap that
the repair has mends the path. The fix for the endpoint is a repeater on that wire, which is
section 3's open item. The reading order is kept in the flow, since a round that reads its ports
as sign-off does is the premise of every round's plan; the next clean run carries it.

What run 30 decides
-------------------

* The wall time of ``make signoff`` at this flow is 3 h 50 min at 12 threads, with two ECO rounds
  and a retry in the first: under the five-hour aim.
* One-round closure is still not reached: the first round's routed layout missed flat hold by
  4.57 ps at one scan input, one pair by 0.2 ps, and setup at one output.
* The flow at d295dbe does not close the top: one output path, -9.8 ps at SS in sign-off and in
  flat timing. Its limit is an unbuffered 155 um wire along the north edge (81.5 ps); the rounds
  read it 17 to 22 ps better than flat timing, for the two causes above.
