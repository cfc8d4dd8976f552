The single-pass flow from an empty build folder
===============================================

Run: ``make signoff NUM_CORES=12 SIGNOFF_JOBS=12`` in a fresh clone of commit 6cad1a2 with an empty
build folder, started at 17:48 UTC and left alone to the end (16,893 s, 4 h 41 min, when the first own check failed). It is the first run of the
single-pass top flow with the SRAM channel taps and the blockages lifted while the tree is built, and
the first in which the tile's sign-off and own checks ran beside the top's stages (three threads of
their own). The hand-off set of the later commits (4179189) was then built in the same build
folder, as the last section says.

Stage times
-----------

.. list-table::
   :header-rows: 1

   * - Stage
     - Wall time
   * - Tile, synthesis to GDS and views (12 threads)
     - 27 min
   * - Tile sign-off and own checks (3 threads, beside the top)
     - 27 min and 13 min
   * - Top synthesis, floorplan, placement
     - 10 min
   * - Top tree stage with the balance step, then the four corner repairs
     - 16 min and 8 min
   * - Global route
     - 11 min
   * - Detailed route
     - 40 min
   * - Fill and final report
     - 7 min
   * - ECO round ``single_eco`` (its detailed route stopped once on DRT-1231 and ran again)
     - 80 min
   * - ECO round ``single_hold``
     - 42 min
   * - Views, top sign-off, own checks, hand-off copy
     - 3, 28 and 6 min (the own checks stopped at flat timing)

The detailed route of ``single_eco`` stopped once on a pin without an access point::

    [ERROR DRT-1231] Pin u_back.u_select.capture\[107\]$_DFF_P_/SE does not have access point
    top-eco: round single_eco stopped on u_back.u_select.capture\[107\]$_DFF_P_/SE, run again with its net

and the round's own retry routed that net again, which cost one more detailed route of about
20 minutes.

Tree stage
----------

The taps went in at the floorplan (``SRAM channels: 5 placement blockages, 312 taps``), and the tree
was built with the blockages lifted (``5 placement blockages lifted while the tree is built``). The
registers' mean arrival before the balance step was 498.3 ps at SS and 311.4 ps at FF, against
536.6 and 331.3 ps in run 23, so lifting the blockages took 38 ps off at SS. The balance step left
106 of 987 port registers outside the 30 ps (SS) and 20 ps (FF) windows, against 137 before it.
Tiles 0 and 4 came to their pins at 312 ps at SS and 224 ps at FF, early at SS and late at FF at
once, so no buffer could bring them into both windows; the ECO round's skew step later delayed them
by 45 and 53 ps at SS.

The tree stage put in 5,187 hold buffers (run 23: 4,616; run 20: 5,117), the fast corner repair 32
more and global route 151.

Routing and the ECO stage
-------------------------

Global route had no overflow, and detailed route ended with 0 violations. The flow's report after
one route read setup -20.9 ps (TNS -50.7 ps) at SS and hold +0.9 ps at FF (run 23: -31.6 ps and -6.6 ps).

.. list-table:: Own clock check's pairs through the tile ports (launch after capture)
   :header-rows: 1

   * - Layout
     - SS
     - FF
   * - Routed once (run 24)
     - 612 of 3,200 over 30 ps, worst 88.4 ps
     - 172 over 30 ps, worst 70.4 ps
   * - Routed once (run 23)
     - 621 over 30 ps, worst 70.0 ps
     - 442 over 30 ps, worst 53.0 ps
   * - After the ECO stage (run 24)
     - 198 over 30 ps, worst 42.1 ps
     - 2 over 30 ps, worst 30.4 ps

The first round (``single_eco``) gave 55 drivers of nets across a tile row a BUFx24, split 16 more
slew pins with a buffer each, delayed tiles 0, 2, 4 and 7 and 268 of the 272 top registers that
capture from the tiles, and put delays on 4 hold endpoints. Its final report read setup +0.1 ps and
hold +3.7 ps at SS, and setup +108.2 ps and hold +2.5 ps at FF. The second round (``single_hold``)
gave 20 endpoints one delay each.

Sign-off
--------

Both levels pass, the top on the ECO stage's last round (``single_hold``)::

    SIGNOFF PASS fec_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS fec_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

Lock is not applicable because the clone stands alone; the limits are the committed copies in
``signoff/``. The tile's figures are those of run 13 to the last digit, so the tile rebuilds exactly.

.. list-table:: The top in sign-off, run 20 (eco8), run 23 (``single_hold``, work folder) and run 24
   :header-rows: 1

   * - Figure
     - Run 20
     - Run 23
     - Run 24
   * - Setup at SS / TT / FF (ps)
     - +10.2 / - / +104.6
     - +5.5 / +59.1 / +88.2
     - +2.8 / +82.8 / +113.3
   * - Hold at SS / TT / FF (ps)
     - +11.7 / - / +4.8
     - +6.4 / +10.4 / +4.8
     - +12.2 / +9.3 / +5.0
   * - Shift setup SS, hold FF (ps)
     - -
     - -
     - +337.6, +5.0
   * - Mean clock arrival SS / FF (ps)
     - 466.2 / 300.7
     - 511.4 / 326.4
     - 469.0 / 300.7
   * - Tree skew at SS (ps)
     - 129.6
     - 90.7
     - 122.2
   * - Port skew at SS, limit 44.45 (ps)
     - 43.9
     - 32.7
     - 30.9
   * - Worst slew, limit 320 (ps)
     - 317.6
     - 0 pins over
     - 319.8
   * - IR drop VDD / VSS
     - 1.74% / 1.61%
     - 1.74% / 1.62%
     - 1.742% / 1.615%
   * - Power (mW)
     - 199.2
     - 200.0
     - 199.8
   * - Placed cells
     - 70,030
     - 69,249
     - 70,087
   * - lvs
     - pass
     - 154 n-wells without a tap
     - pass

The channel taps cleared lvs, and the lifted blockages brought the mean arrival back to run 20's.
Tree skew rose again from 90.7 to 122.2 ps, because the skew step delayed tiles 0 and 4 by about
50 ps. Port skew keeps 13.5 ps of the window. Setup at SS (+2.8 ps, ``u_front.u_ingress.beat_last``
to ``u_front.u_syndrome.term_q[280]``) misses the +10 ps aim, and the worst slew sits 0.2 ps under
the limit, against an aim of 5%.

Own checks
----------

The tile's lane passed all of its own checks beside the top (layout and scan targets with their
fault demonstrations, the four-state simulation, scan shift through both chains). On the top, the
layout and scan target check passed (SLVT 7.1%, channels 8.12 um, 1,466 slice registers at 0.000 um,
17 chains), and then flat timing failed::

    == build/checks/flat_timing/fec_top.func.slow.log
    PASS setup        WNS 2.8 ps, TNS 0.0 ps, 0 violating endpoints
    FAIL hold         WNS -4.2 ps, TNS -4.4 ps, 2 violating endpoints
    u_back.u_select.sample_weight[21]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  573.5  569.3   -4.2 (VIOLATED)
    u_back.u_select.sample_weight[20]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)  573.3  573.1   -0.2 (VIOLATED)

Shift mode at SS misses by the same 4.2 ps, and both modes pass at FF with +3.8 ps. Sign-off reads
the same register at +12.2 ps, because it times the tiles by their Liberty views, whose one
clock-to-output arc per pin is the late path; flat timing takes the early one through the tile's
netlist and parasitics. The hold round plans its delays from flat timing at FF only, so it never saw
the SS miss. The fix is to plan from flat hold at both corners; it was not made in this run, so the
run stopped here, and the clock check, the top's scan shift and the hand-off set were run by hand
afterwards (next section).

Hand-off at the later commits
-----------------------------

After the run, the same build folder was brought to commit 4179189, and these were run by hand one
after another (``TOP_FLOW=single``), with the top's sign-off at ``--release`` beside them:

* ``make -j4 clock-check`` and ``make scan-shift LEVEL=fec_top`` (the own checks that the run did not
  reach). Scan shift passes through all 17 chains. The clock check fails::

      FAIL port_skew    3200 register pairs through 3232 tile ports, 198 launched more than 30 ps late, up to 42.1 ps
                        from u_front.u_walk.disp_syn[166]$_DFF_P_/CLK to g_tile[4].u_tile/disp_syn_q[166]$_DFF_P_/CLK
      (fast) FAIL port_skew ... 2 launched more than 30 ps late, up to 30.4 ps

  Tiles 0 and 4 see 41.9 and 42.1 ps into them at SS, although the first round's skew step had
  predicted a worst pair of 24.5 ps there. Not traced in this run.
* ``make top-views``, which wrote the top's Liberty again with the clock tree path fix of f99483c::

      views: clk max_clock_tree_path rise 201.52075 -> 334.91827
      views: clk max_clock_tree_path fall 214.71829 -> 354.47668

* ``make handoff``: 32 files and ``MANIFEST.tsv`` under ``build/handoff``. The manifest names the
  commit as ``4179189...-dirty``, because ``make pictures`` had rewritten the three pictures under
  ``runs/`` in that checkout just before.

  .. list-table:: The hand-off set (bytes)
     :header-rows: 1

     * - File
       - fec_tile
       - fec_top
     * - GDS
       - 42,866,386
       - 149,478,444
     * - LEF
       - 63,650
       - 246,330
     * - Liberty slow / typ / fast
       - 254,597 / 254,080 / 253,672
       - 1,323,624 / 1,322,227 / 1,320,737
     * - Final netlist, scan-stitched netlist
       - 4,866,600, 4,623,699
       - 7,919,305, 7,083,074
     * - SPEF (each corner, the same extraction)
       - 48,570,827
       - 115,528,088
     * - SDC func, shift
       - 4,398, 3,836
       - 7,613, 7,954

* ``make handoff-check``: the ports of the RTL, the LEF and the three Liberty views agree (1,621 bits,
  0 mismatches, the wrapper links with no pin left open), and the timing comparison fails on one
  item, scan_en's setup at SS, where the Liberty is 25.3 ps better than flat timing (limit 25 ps).
  Output hold is listed and not judged. Liberty slack less flat slack, in ps:

  ::

      Port timing of build/handoff/fec_top, Liberty view against flat timing of the routed block

      slow corner, Liberty slack less flat slack in ps (the worst is the largest in size)

      ports                                              check  bits   worst    mean  worst at          Liberty     flat
      ------------------------------------------------------------------------------------------------------------------
      in_valid in_start in_data                          setup   302    +0.0    +0.0  in_valid           1162.0   1162.0
      in_valid in_start in_data                          hold    302    +0.0    +0.0  in_valid           -311.8   -311.8
      bus_in                                             setup   576    +0.0    +0.0  bus_in[575]        1112.0   1112.0
      bus_in                                             hold    576    +0.0    +0.0  bus_in[575]        -276.6   -276.6
      bus_out                                            setup   576   +19.3    +2.2  bus_out[359]        136.4    117.1
      bus_out                                            hold    576   +28.4   +21.8  bus_out[25]         722.6    694.2
      out_valid out_start out_data out_count out_uncorr  setup   108    +5.0    +1.5  out_data[30]        297.0    292.1
      out_valid out_start out_data out_count out_uncorr  hold    108   +30.7   +20.6  out_start           812.0    781.3
      retry_req                                          setup     1    +3.7    +3.7  retry_req           128.8    125.2
      retry_req                                          hold      1   +20.0   +20.0  retry_req           754.1    734.2
      ring_in_valid ring_in_data                         setup     9    +0.0    +0.0  ring_in_valid      3820.0   3820.0
      ring_in_valid ring_in_data                         hold      9    +0.0    +0.0  ring_in_valid       -54.1    -54.1
      ring_out_valid ring_out_data                       setup     9    +1.2    +0.4  ring_out_data[4]   3758.6   3757.4
      ring_out_valid ring_out_data                       hold      9   +11.0   +10.0  ring_out_data[2]    267.6    256.6
      rst_n ring_rst_n                                   setup     2    +0.0    +0.0  rst_n              1241.3   1241.3
      rst_n ring_rst_n                                   hold      2 untimed in both
      scan_en test_mode                                  setup     2   +25.3   +21.9  scan_en            -450.5   -475.8
      scan_en test_mode                                  hold      2    +0.5    +0.2  test_mode          -206.5   -207.0
      scan_in                                            setup    17    +0.0    +0.0  scan_in[16]        3997.8   3997.8
      scan_in                                            hold     17    +0.0    +0.0  scan_in[16]         -51.5    -51.5
      scan_out                                           setup    17    +0.6    +0.4  scan_out[15]         75.8     75.2
      scan_out                                           hold     17   +20.6   +11.6  scan_out[15]        668.7    648.1

      fast corner, Liberty slack less flat slack in ps (the worst is the largest in size)

      ports                                              check  bits   worst    mean  worst at          Liberty     flat
      ------------------------------------------------------------------------------------------------------------------
      in_valid in_start in_data                          setup   302    +0.0    +0.0  in_valid           1067.4   1067.4
      in_valid in_start in_data                          hold    302    +0.0    +0.0  in_valid           -204.5   -204.5
      bus_in                                             setup   576    +0.0    +0.0  bus_in[575]        1040.3   1040.3
      bus_in                                             hold    576    +0.0    +0.0  bus_in[575]        -179.9   -179.9
      bus_out                                            setup   576   +19.9    +2.3  bus_out[359]        388.7    368.9
      bus_out                                            hold    576   +17.6   +12.7  bus_out[339]        528.1    510.4
      out_valid out_start out_data out_count out_uncorr  setup   108    +6.2    +1.5  out_data[32]        518.0    511.8
      out_valid out_start out_data out_count out_uncorr  hold    108   +18.8   +12.4  out_start           526.4    507.6
      retry_req                                          setup     1    +3.5    +3.5  retry_req           393.9    390.4
      retry_req                                          hold      1   +11.0   +11.0  retry_req           481.9    470.9
      ring_in_valid ring_in_data                         setup     9    +0.0    +0.0  ring_in_valid      3912.1   3912.1
      ring_in_valid ring_in_data                         hold      9    +0.0    +0.0  ring_in_valid       -41.6    -41.6
      ring_out_valid ring_out_data                       setup     9    +1.0    +0.4  ring_out_data[4]   3862.4   3861.5
      ring_out_valid ring_out_data                       hold      9    +5.5    +5.2  ring_out_data[7]    169.9    164.4
      rst_n ring_rst_n                                   setup     2    +0.0    +0.0  rst_n              1132.1   1132.1
      rst_n ring_rst_n                                   hold      2 untimed in both
      scan_en test_mode                                  setup     2   +15.4   +13.9  test_mode           709.6    694.2
      scan_en test_mode                                  hold      2    -9.0    -4.5  test_mode          -147.8   -138.9
      scan_in                                            setup    17    +0.0    +0.0  scan_in[16]        4018.8   4018.8
      scan_in                                            hold     17    +0.0    +0.0  scan_in[16]         -43.7    -43.7
      scan_out                                           setup    17    +0.6    +0.4  scan_out[15]        367.9    367.3
      scan_out                                           hold     17   +12.9    +7.2  scan_out[15]        410.2    397.3

* ``make handoff-check-fault`` passes: with ``bus_out[100]`` cut from the LEF and the slow Liberty,
  the check names the bit in both and fails its ports item.
* ``make handoff-sdc-check``: passes in all eight sessions (both levels, both modes, the three corners loaded,
  the project's SDC against the delivered one): every slack and TNS equal, the same unconstrained
  endpoints, the same ``check_setup`` report and ``write_sdc`` output (``the delivered SDC gives the
  project's constraints as read, and its figures within 0.1 ps``). A copy of the tile's func SDC
  with one budget changed was seen to fail it while the check was written.
* ``signoff run signoff/fec_top.toml --release`` (7 threads, 3,201 s to its last check) gave
  ``SIGNOFF PASS fec_top: 29 passed``. The tile's ``--release`` run, beside the
  top's stages, gave ``SIGNOFF PASS fec_tile: 27 passed``.

Not done
--------

* No ``make signoff`` has passed every own check: flat hold at SS (-4.2 ps) and the clock check
  (42.1 ps at SS) fail on this layout, and the read-back fails on scan_en's setup.
* The margins that survive a rebuild: setup +2.8 ps at SS (aim +10), flat hold +3.8 ps at FF (aim
  +5), worst slew 319.8 ps (aim 304 ps). Port skew (13.5 ps inside the window) and IR drop (1.742%)
  meet their aims.
* Repeater sites for nets across a tile row: the first round still gave 55 drivers a BUFx24.
* The run's wall time to its end (4 h 41 min) does not include the clock check, scan shift and
  hand-off, about 20 minutes more at the thread counts used afterwards.
