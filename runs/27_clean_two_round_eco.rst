The single-pass flow with two planned ECO rounds, from an empty build folder
============================================================================

Run: ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12`` in a fresh clone of commit e05aab2 with an empty
build folder, started at 00:05 UTC on 27 December and left alone to the end (22,353 s, 6 h 13 min). It
has the three changes of runs/26: the hold plan at SS and FF, a second ECO round planned again from
flat timing of the first round's routed layout, and the block's Liberty views written from flat
timing. For its first 70 minutes the second round's trial of runs/26 ran beside it on 8 threads, and
the tile's ``signoff run --release`` ran beside the top's stages on 3 threads; the top's
``--release`` ran beside its own checks and hand-off on 8 threads, as the last section says.

Stage times
-----------

Taken from the results' file times.

.. list-table::
   :header-rows: 1

   * - Stage
     - Ended (UTC)
     - Wall time
   * - Tile, synthesis to GDS and views (12 threads)
     - 00:39
     - 34 min
   * - Top synthesis, floorplan, placement
     - 01:01
     - 22 min
   * - Top tree stage with the balance step and the four corner repairs
     - 01:26
     - 25 min
   * - Global route
     - 01:40
     - 15 min
   * - Detailed route
     - 02:26
     - 45 min
   * - Fill and final report
     - 02:29
     - 4 min
   * - ECO round ``single_eco`` with its plans (its detailed route stopped once on DRT-1231 and
       ran again, as in run 24)
     - 04:00
     - 91 min
   * - ECO round ``single_hold`` with its plans
     - 04:52
     - 52 min
   * - Views (abstract, then three flat sessions side by side)
     - 04:54
     - 2 and 4 min
   * - Top sign-off
     - 05:30
     - 36 min
   * - Own checks of the top
     - 05:53
     - 23 min
   * - Hand-off set, its SDC check and the read-back with its fault demonstration
     - 06:18
     - 25 min

The tile and the top up to the first ECO round came out as in run 24: the databases of the tile's
and the top's stages are the same byte for byte (``4_cts.odb`` and the routed ``6_final.odb`` of the
variant ``single`` compared by checksum), the extractions differ only in their date line, and the
flows' own lines (tree, hold buffers, routing) are the same. Run 24's stage times were shorter by
about 30 minutes up to the ECO stage; here the trial of runs/26 and then the tile's release run
shared the machine.

ECO stage
---------

The first round (``single_eco``) is run 24's, and its database has the same checksum: its plans from the routed layout gave 0 hold endpoints
under 5 ps at SS and 4 at FF, and the round's lines are the same (55 pins on nets across a tile given
a buffer or a stronger driver, tiles 0, 2, 4 and 7 and 268 capture registers delayed, 4 hold delays,
one DRT-1231 retry). The second round (``single_hold``), now of the same kind and planned from flat
timing of the first round's routed layout::

    hold_ends: 6 top endpoints under 5 ps of hold slack at slow (0 inside the tiles, ...)
    hold_ends: 20 top endpoints under 5 ps of hold slack at fast (4 inside the tiles, ...)
    hold_plan_merge: 26 endpoints (6 at SS, 20 at FF, 0 at both)
    single_hold before: setup -14.2 ps, tns -27.0 ps, hold 2.5 ps
    close: place20682 drives wire14814/A across a tile (153.8 um, ...); BUFx3_ASAP7_75t_L to BUFx24_ASAP7_75t_L
    close: 1 pins over the slew limit on nets across a tile given a buffer or a stronger driver
    skew: g_tile[0].u_tile clock pin needs 17.0 ps at SS and 5.3 at FF, moved 22.3 and 10.8
    skew: g_tile[4].u_tile clock pin needs 17.2 ps at SS and 5.4 at FF, moved 22.3 and 10.8
    skew: 272 top registers capture from the tiles, 0 of them delayed
    close: 0 early port registers delayed, 2 late ones left (a delay cannot bring them in)
    hold: 26 endpoints given delays, 0 short of their need
    single_hold after repair: setup 10.7 ps, tns 0.0 ps, hold 5.1 ps
    single_hold: 606 nets touched, 569 wires removed

These are the lines of the trial in runs/26, which started from the same first-round layout; its
routed database differs from this one (8 threads there, 12 here), and its own checks gave the same
figures.

Sign-off
--------

``SIGNOFF PASS fec_tile: 27 passed`` (in the tile's lane beside the top) and ``SIGNOFF PASS fec_top:
29 passed; not applicable: lock, frozen, antenna, rebuilt, faults``.

.. list-table:: The top in sign-off, run 24 against run 27
   :header-rows: 1

   * - Figure
     - Run 24
     - Run 27
   * - Setup SS / TT / FF (ps)
     - +2.8 / +82.8 / +113.3
     - +2.8 / +82.8 / +113.4
   * - Hold SS / TT / FF (ps)
     - +12.2 / +9.3 / +5.0
     - +13.7 / +9.3 / +5.0
   * - Mean clock arrival SS / TT / FF (ps)
     - 469.0 / 361.5 / 300.7
     - 469.0 / 361.5 / 300.7
   * - Tree skew at SS (ps)
     - 122.2
     - 122.2
   * - Port skew SS / FF (ps, window 44.45)
     - 30.9 / 22.3
     - 30.9 / 22.3
   * - Worst slew (ps, limit 320)
     - 319.8 (``place22000/Y``)
     - 319.7 (``place22512/Y``)
   * - Static IR drop
     - 1.742%
     - 1.742%
   * - Power in the workload at TT (mW)
     - 199.8
     - 199.8
   * - Placed cells of the top's own
     - 70,087
     - 70,093

The worst setup path at SS is ``u_front.u_ingress.beat_last`` to ``u_front.u_syndrome.term_q[280]``
(+2.8 ps) and the worst hold path at FF ``u_front.u_rel_store.rel_data[6]`` into tile 1 (+5.0 ps).

Own checks
----------

All passed on the final layouts of both levels::

    flat timing, fec_top func slow: setup WNS 2.8 ps, hold WNS 8.9 ps
    flat timing, fec_top func fast: setup WNS 113.4 ps, hold WNS 3.8 ps
    flat timing, fec_top shift slow: setup WNS 337.6 ps, hold WNS 8.9 ps
    flat timing, fec_top shift fast: setup WNS 533.8 ps, hold WNS 3.8 ps
    clock, SS: PASS port_skew 3200 register pairs through 3232 tile ports, 0 launched more than 30 ps
      late, up to 22.5 ps from u_front.u_walk.disp_syn[166] to g_tile[6].u_tile/disp_syn_q[166]
    clock, FF: PASS port_skew ..., 0 launched more than 30 ps late, up to 25.7 ps from
      g_tile[1].u_tile/res_count[0] to u_back.u_select.sample_count[5]
    scan shift fec_top: every chain passed (17 chains through the 16 tile chains; 7,572 top
      flops and 3,003 in each tile)
    layout and scan targets: pass at both levels, SLVT 7.1% at the top; each fault target fails
      its damaged copy

Flat hold at FF is +3.8 ps on ``u_back.u_select.capture[139]`` (and ``g_tile[5].u_tile/rel_data_q[5]``),
which were at 5 ps or more on the first round's layout and so not in the second round's plan; the
project's aim of +5 ps is not reached.

Hand-off and read-back
----------------------

``make handoff`` wrote 32 files and ``MANIFEST.tsv`` (the tile's set 190 MB, the block's 492 MB).
``make handoff-sdc-check``: "the delivered SDC gives the project's constraints as read, and its
figures within 0.1 ps". ``make handoff-check``::

    PASS port_timing  1619 port bits at slow and fast, 0 timed on one side only, 0 more than 25 ps
                      apart (output hold listed only)

with the table of runs/26 to the tenth of a picosecond (inputs 0.0 ps; output setup up to 15.1 ps
pessimistic at SS; output hold listed, up to 38.7 ps at SS and 22.2 ps at FF). ``make
handoff-check-fault`` names ``bus_out[100]`` missing from the LEF and the slow Liberty.

The manifest of the run names commit ``e05aab2...-dirty``: ``make pictures``, started by hand beside
the run while the hand-off was being written, had rewritten the tracked pictures in ``runs/``. The
pictures were put back and ``make handoff`` was run once more on the same build, which wrote the
same files with the same checksums and a manifest that names e05aab2 (make handoff at 06:19 UTC).

Wall time
---------

22,353 s (6 h 13 min), against the project's aim of five hours for a rebuild. The machine was
shared for part of it: the trial of runs/26 (8 threads) for the first 70 minutes, the tile's
``--release`` (3 threads) from 01:27 to 02:06, and the top's ``--release`` (8 threads) from 05:30,
beside the top's own checks and hand-off. Run 24's stages took 27 min for the tile and 72 min for the
top up to its detailed route where this run took 34 and 85 min. The second ECO round takes 52 min
(run 24's hold round 42 min) and the flat views 4 min. Alone, the run would take about 5 h 30 min
by these figures; the aim is not met.

Release
-------

``signoff run signoff/fec_tile.toml --release --out build/signoff/fec_tile.release -j 3`` once the
tile's own checks had ended (2,319 s)::

    SIGNOFF PASS fec_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

``signoff run signoff/fec_top.toml --release --out build/signoff/fec_top.release -j 8 -D flow=single
-D variant=single_hold`` once the top's sign-off had passed (3,431 s)::

    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS fec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Both reports carry ``"release": true``. Release 1.0 is declared on e05aab2 with this run.
