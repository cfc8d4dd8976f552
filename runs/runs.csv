run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,util_pct,cells,commit,note
05_tile_clock_tree,2026-12-25,fec_tile,4_cts,11.3,0,10.0,,,4918,54.8,34771,f97ff8c,placed at 52.0% with +8.7 ps (ideal clocks); gate tree trimmed; skew 32 ps SS and 30 ps FF; 1617 hold buffers; placement parasitics
04_top_place_free_bus,2026-12-25,fec_top,3_place,-207.7,-12596,,0.18,,9424,30.2,63090,f97ff8c,594 x 189.54 die; bus stage left to the placer drifted to x = 444 um; ideal clocks; placement parasitics
04_top_resized_placement,2026-12-25,fec_top,3_place,0.7,0,,0.099,,9366,30.0,62941,f97ff8c,bus stage placed by script at mid-width; SLVT 25.3%; floorplan check passed; ideal clocks; placement parasitics
06_top_clock_tree,2026-12-25,fec_top,4_cts,0.0,0,10.0,,,10159,,70362,f97ff8c,tile views from the tile's 4_cts; SRAM clocks on the register tree; 47 delay buffers; 6445 hold buffers; SLVT 22.9%; placement parasitics
02_first_placement,2026-12-24,fec_tile,3_place,24.8,0,,,,4676,70.1,33840,ce7fd75,118.8 x 58.32 outline; utilization miss; ideal clocks; placement parasitics
02_first_placement,2026-12-24,fec_top,3_place,1.2,0,,0.19,,9302,43.1,62371,ce7fd75,508 x 171 die; bus paths tightest; ideal clocks; placement parasitics
07_top_grt_reserve25,2026-12-25,fec_top,5_1_grt,,,,10117,,,,,f97ff8c,stopped after 7 extra iterations; overflowed gcells after 5 iterations; horizontal over the SRAM columns
07_top_grt_reserve10,2026-12-25,fec_top,5_1_grt,,,,7823,,,,,f97ff8c,M6 and M7 reserve 10%; overflowed gcells after 10 iterations (7180 after 5); stopped; bus pins moved over the tile rows next
07_top_bus_over_tiles_place,2026-12-25,fec_top,3_place,0.0,0,,0.0997,,9335,29.9,62576,f97ff8c,bus pins over the tile rows; floorplan check passed; SLVT 25.5%; ideal clocks; placement parasitics
07_top_bus_over_tiles_cts,2026-12-25,fec_top,4_cts,0.1,0,10.0,,,9980,,68130,f97ff8c,routed tile views; 36 delay buffers; 4643 hold buffers; SLVT 23.6%; placement parasitics
07_top_bus_over_tiles_grt,2026-12-25,fec_top,5_1_grt,,,,7869,,,,,f97ff8c,overflowed gcells after 10 extra iterations (5493 after 5; probe without tree 4891 after 5); reliability SRAM column; stopped
08_tile_routed_first,2026-12-25,fec_tile,6_final,0.7,0,-3.3,0,0,4934,55.0,34990,f97ff8c,first route; hold TNS -15.9 ps on 12 endpoints; scan_out unbuffered; sign-off FAIL
08_tile_routed,2026-12-25,fec_tile,6_final,0.4,0,0.3,0,0,4934,55.0,34992,f97ff8c,scan_out buffers and RVT swaps on 8 hold paths; skew 36 ps at SS and FF; extracted parasitics for each corner
09_top_tree_one_corner,2026-12-25,fec_top,4_cts,-37.2,-1648,-75.1,,,9980,,68130,f97ff8c,same database as 07_top_bus_over_tiles_cts timed one corner a session: SS setup -37.2 (bus_in) hold -15.3; FF setup +66.7 hold -75.1 (u_delta scan inputs); placement parasitics
07_top_taller_die_probe,2026-12-25,fec_top,5_1_grt,0.2,0,,0,,9437,,63358,f97ff8c,probe in a scratch folder: die 594 x 204.66 placed (overflow 0.0992) then global routed without tree; 245 overflowed gcells after 5 iterations and none after 10; SLVT 25.1%
10_top_taller_die_place,2026-12-25,fec_top,3_place,0.3,0,,0.194,,,,,f62a515,594 x 204.66 die; floorplan check passed; ideal clocks; placement parasitics; not yet through the tree or routing
11_top_taller_die_cts,2026-12-25,fec_top,4_cts,-14.9,-15.5,10.0,,,,,,3df4320,two-corner repair in the flow; worst bus_out[556]; 5542 hold buffers; placement parasitics; not timed one corner a session
12_top_corner_repair,2026-12-25,fec_top,4_cts,-13.3,-13.3,10.0,,,,,,72756cf,four one-corner repair sessions on the tree of run 11; bus_out[556] left on placement estimates; global route then stopped at DPL-0036 in the stock repair
12_top_flat_synthesis,2026-12-25,fec_top,3_place,-71.0,-71.0,,,,,,56407,ea90bc9,scratch: flat synthesis 52705 logic cells (55921 with modules kept); one bus_in endpoint missing on placement estimates
13_tile_signed_off,2026-12-25,fec_tile,6_final,18.6,0,5.2,0,0,4932,58.5,34984,8079b42,132.084 x 66.96 outline; scan_in port buffers; slew and hold swaps; SIGNOFF PASS 26 checks
15_top_grt_default,2026-12-25,fec_top,5_1_grt,-88.0,-2315,-23.7,0,,,,,8079b42,flat top on the 132.084 um tile; stock router sent bus nets along the band edge on M2; after own repair hook; not routed further
15_top_grt_resistance_aware,2026-12-25,fec_top,5_1_grt,-14.1,-24.7,10.0,0,,,,,3949de7,same tree; -resistance_aware; 64 repair_design buffers; 220 hold buffers
16_top_routed,2026-12-25,fec_top,6_final,-45.3,-279,4.5,0,0,9983,22.6,68620,3949de7,routed (base); sign-off 25 passed; slew 111 pins over; 18 bare scan ports; flat setup -45.6 ps SS
16_top_eco,2026-12-25,fec_top,6_final,4.2,0,4.8,0,0,,22.6,68756,eeff435,"ECO variant; flat timing all modes and corners pass (func SS setup +4.8 hold +6.2; FF hold +1.1); whole sign-off 28 passed, electrical failed (6 slew pins at SS); sign-off setup +4.2 SS hold +4.8 FF"
17_top_eco2,2026-12-25,fec_top,6_final,1.8,0,3.9,0,0,9998,,68799,367b2b9,second ECO round (variant eco2); sign-off 27 passed: electrical open (wire2641/A 337 ps at SS) and levels failed on a tile report older than 037072f; hold worst at SS (FF +5.1); flat func SS setup -0.0 ps on bus_out[344]
18_top_eco3,2026-12-25,fec_top,6_final,4.7,0,4.5,0,0,9998,,68804,efbd559,"third ECO round (variant eco3): wire2641/A buffered; sign-off 28 passed, electrical open (scan_out_12_buffer30822/A 320.5 ps at SS); flat timing passes every mode and corner (func SS setup +5.3 ps)"
18_top_eco4,2026-12-25,fec_top,6_final,5.0,0,4.5,0,0,10001,,68841,f3f34f4,"fourth ECO round second try (variant eco4; long neighbour nets kept); sign-off 28 passed, electrical open (scan_out_13_buffer30823/A 330.1 ps at SS); the first try left two pins over in the flow's extraction and was not signed off"
18_top_eco5,2026-12-25,fec_top,6_final,8.4,0,5.2,0,0,10002,,68849,0daa700,fifth ECO round (variant eco5): SIGNOFF PASS fec_top (29 passed); flat timing passes every mode and corner (func SS setup +7.4 ps; FF hold +0.8 ps); own clock check fails port_skew (90.3 ps SS)
19_clean_top,2026-12-26,fec_top,6_final,11.4,0,5.9,0,0,10044,,69417,d865116,make signoff from a clean checkout (NUM_CORES=12): tile SIGNOFF PASS (26 passed); rebuilt top after the five ECO rounds SIGNOFF FAIL: electrical (wire2556/A 353 ps at SS) ir (VSS 2.11%) clocks (port skew 56.1 ps at SS; tree skew 121.5 ps); slack passes
19_skew6,2026-12-26,fec_top,6_final,2.7,0,-0.9,0,0,,,,48be788,clock skew round from eco5 (work folder; 6 threads): own port_skew 79 pairs late at SS (45.0 ps) and 24 at FF (37.5 ps) against 1107 (90.3) and 420 (56.7); flat func timing SS setup +2.7 hold +11.4; FF hold -0.9 ps on one endpoint; not signed off
19_skew7,2026-12-26,fec_top,6_final,7.4,0,0.8,0,0,,,,48be788,second clock skew round from skew6 (work folder; 10 threads): own port_skew 1 pair late at SS (34.7 ps; u_back.u_select.capture[86] into tile 5) and none at FF (27.8 ps); flat func timing SS setup +7.4 hold +11.4; FF setup +98.5 hold +0.8; not signed off
20_clean_eco7,2026-12-26,fec_top,6_final,2.4,0,3.6,0,0,10089,,70007,279c5f7,"clean clone: eco6 (clock skew round) and eco7 (closing round) after the five usual rounds: SIGNOFF PASS fec_top (29 passed): worst slew 317.6 ps, IR 1.74%, port skew 44.26 ps at SS; own clock check port_skew passes (0 of 3200 pairs over 30 ps; 22.6 ps SS, 27.0 ps FF); flat timing fails hold at FF by 6.0 ps on 9 endpoints"
20_clean_eco8,2026-12-26,fec_top,6_final,10.2,0,4.8,0,0,10091,,70030,51df375,"clean clone, make signoff: eco8 (hold round on flat timing): SIGNOFF PASS fec_top (29 passed) and fec_tile (26 passed); flat timing passes (func SS +10.2/+11.7, FF +104.6/+4.7 ps; shift SS +362.6/+12.2, FF +606.5/+4.7 ps); own clock check passes (23.3 ps SS, 27.0 ps FF); port skew 43.9 ps at SS; IR 1.74%; SLVT 8.3%"
21_final_report_eco6,2026-12-26,fec_top,6_final,5.1,0,6.5,0,0,,,,51df375,"clean clone eco6 final report stage repeated: worst slack max -2020.5 ps from the incremental update after the threshold swaps; +5.1 ps after a full update; eco8 +10.2/+4.8 ps as sign-off"
22_tile_tree_variants,2026-12-26,fec_tile,4_cts,,,,,,,,,70e5b99,"scratch tree-stage variants of the tile from its 3_place: latest arrival 251.2 ps SS as built, 233.4 with BUFx16f and no dummy loads (144.9 FF), 208.5 with BUFx12f SLVT; not routed; not applied"
23_single_cts,2026-12-26,fec_top,4_cts,-13.0,-13.0,10.0,,,,,,e769db9,"single-pass flow: clock balance after the tree (gates and tile pins to the registers mean); tile pins 347 to 363 ps SS; 4,616 hold buffers at the tree stage (5,117 in run 20)"
23_single_grt,2026-12-26,fec_top,5_1_grt,-7.5,-9.2,9.3,0,,,,,e769db9,"single-pass flow: global route, no overflow; 174 slew violations repaired with 10% margin"
23_single_base,2026-12-26,fec_top,6_final,-31.6,,-6.6,0,0,,,,e769db9,"single-pass flow routed once: own clock check 621 of 3200 pairs over 30 ps at SS (70.0 ps), top registers skew 55.8 ps SS"
23_single_eco,2026-12-26,fec_top,6_final,-12.9,-12.9,-3.7,0,0,,,,e769db9,"one final round: sign-off clocks and IR pass (1.40% VDD without the tiles power), own clock check passes (26.2 ps SS); fails output setup bus_out[552], hold bus_out[546] at FF, one slew pin, 154 n-wells without tap in a channel"
23_single_hold,2026-12-26,fec_top,6_final,5.5,0,4.7,0,,,,,3d44ebd,"second round (hold kind): sign-off slack, electrical, clocks, ir pass; lvs fails 154 n-wells without tap in one SRAM channel (layout predates the channel taps); flat timing and own clock check pass (26.1 ps SS); sign-off 29 passed, only lvs failed; IR 1.74% at tile 2 pins"
24_tile,2026-12-26,fec_tile,6_final,18.6,0,5.2,0,0,4932,58.5,34984,6cad1a2,"make signoff from an empty build folder: tile rebuilt with the figures of run 13; SIGNOFF PASS fec_tile, 27 passed (and with --release)"
24_single_grt,2026-12-26,fec_top,5_1_grt,,,,0,,,,,6cad1a2,"taps in the SRAM channels (312) and blockages lifted while the tree is built; registers' mean 498.3/311.4 ps at the tree stage (run 23: 536.6/331.3); 5187 hold buffers at the tree"
24_single_base,2026-12-26,fec_top,6_final,-20.9,-50.7,0.9,0,0,,,,6cad1a2,"routed once (flow report): own clock pairs over 30 ps 612 of 3200 at SS (88.4 ps) and 172 at FF (70.4 ps)"
24_single_eco,2026-12-26,fec_top,6_final,0.1,0,2.5,0,0,,,,6cad1a2,"first ECO round (flow report): 55 cross-tile drivers to BUFx24, 16 slew splits, tiles 0 2 4 7 and 268 capture registers delayed, 4 hold delays; detailed route stopped once on DRT-1231 and ran again"
24_single_hold,2026-12-26,fec_top,6_final,2.8,0,5.0,0,0,10144,70.9,70087,6cad1a2,"SIGNOFF PASS fec_top, 29 passed; port skew 30.9 ps SS; tree skew 122.2 ps; latency 469.0/300.7 ps; slew 319.8 ps of 320; IR 1.742%; 199.8 mW; flat hold at SS -4.2 ps (own check fails); wall 16893 s to the failing own check"
25_tile_bufx16f,2026-12-26,fec_tile,6_final,8.3,0,5.9,0,0,4861,57.6,34567,4179189,"tile tree BUFx16f without dummy loads, routed: mean arrival 181.7/111.8 ps (run 24: 197.6/124.4), 1438 hold buffers, 12.19 mW; sign-off fails record only (power moved); not applied"
26_single_hold2,2026-12-27,fec_top,6_final,2.8,0,3.8,0,,,,,e05aab2,"second ECO round of the final kind from run 24's first round, planned from its flat timing: tiles 0 and 4 delayed 22.3 ps at SS in the session, 21.3 ps flat; own clock check passes (22.5 ps SS, 25.7 ps FF), flat hold +8.9 SS and +3.8 FF, read-back passes with views written flat; figures are flat timing (sign-off not run)"
27_single_eco,2026-12-27,fec_top,6_final,0.1,0,2.5,0,0,,,,e05aab2,"first ECO round, as run 24's (flow report): 55 cross-tile drivers to BUFx24, 16 slew splits, tiles 0 2 4 7 and 268 capture registers delayed, 4 hold delays (plan: 0 at SS, 4 at FF); one DRT-1231 retry"
27_single_hold,2026-12-27,fec_top,6_final,2.8,0,5.0,0,0,10144,70.9,70093,e05aab2,"SIGNOFF PASS fec_top, 29 passed; second round of the final kind planned from flat timing: tiles 0 and 4 delayed 22.3 ps at SS, 26 hold delays (6 at SS, 20 at FF); own checks pass: clock pairs 22.5/25.7 ps, flat hold +8.9 SS and +3.8 FF; port skew 30.9 ps SS; slew 319.7 ps; IR 1.742%; 199.8 mW"
28_single_hold,2026-12-27,fec_top,6_final,2.8,0,5.0,0,0,10144,70.9,70093,5edaeec,"make signoff from an empty build folder in 19060 s (5 h 18 min; aim 5 h not met): three lanes after the layouts (52 min), first ECO round in one try (58 min); SIGNOFF PASS fec_tile 27 and fec_top 29; every own check passes; databases byte for byte run 27's"
28_trial_tile_view_limit,2026-12-27,fec_top,5_1_grt,-3.7,-3.7,,0,,,,,ae3f1a3,"trial: tile views with max_transition 320 ps on inputs (TILE_VIEW_INPUT_MAX_TRANSITION, off by default); tile pins over 288 ps at placement 1544 -> 0; 818 more routed nets; tree-stage setup repair 619 endpoints, -5.9 ps; not routed; scratch build on 3 threads"
29_scratch_single,2026-12-27,fec_top,6_final,-12.0,,-2.0,0,0,,,,e5e7e1f,"scratch build, 11 threads, not a clean run: tile pin buffers at the tree stage and tile views with a 320 ps input limit; routed once; flat: setup -12.0 ps SS, 51 slew pins over their limit, hold inside tile 0 -2.0 ps at FF; worst pair into a tile 32.3 ps SS (run 27: 42.0); 4634+35 hold buffers at the tree stage"
29_scratch_single_eco,2026-12-27,fec_top,6_final,-3.4,,,0,0,,,,e5e7e1f,"scratch build: first ECO round (48 min with its plans); decision run: 20 pairs out of tile 7 over 30 ps (up to 39.4 ps FF; a clock net ahead of its chain rerouted 11.7 ps later), flat setup -3.36 ps SS; no flat hold miss, no slew pin over its limit"
29_scratch_single_hold,2026-12-27,fec_top,6_final,12.1,0,4.8,0,0,10238,71.0,70799,e5e7e1f,"scratch build: second ECO round (39 min); flat func setup +12.1 SS, hold +4.3 SS / +1.2 FF, 0 slew pins over their limit across the levels; clock pairs 23.2/23.9 ps; sign-off 27 passed, levels and record failed on the scratch build's copied tile sign-off (not a pass); port skew 31.2 ps; IR 1.529%"
30_clean_single,2026-12-27,fec_top,6_final,-9.0,,-3.5,0,0,,,,d295dbe,"make signoff from an empty build folder (run 30), tile pin buffers held to BUFx6f/BUFx12f; routed once: flat setup -8.97 ps SS, 53 slew pins over their limit at SS and 24 at FF, one hold miss inside a tile at FF (-3.5 ps); 4633+33 hold buffers at the tree stage, 195 at global route; detailed route 35 min 55 s"
30_clean_single_eco,2026-12-27,fec_top,6_final,-9.9,,-4.6,0,0,,,,d295dbe,"run 30 first ECO round (19:30 to 20:16, one retry on a pin without access point); session setup +12.6 ps; decision run: one pair 30.2 ps FF, flat hold -4.57 ps (sample_count[17]/SI), flat setup -9.87 ps SS on bus_out[559]"
30_clean_single_hold,2026-12-27,fec_top,6_final,-9.8,-9.8,4.6,0,0,10251,71.0,70792,d295dbe,"run 30 second ECO round and sign-off: make signoff 13777 s (3 h 50 min); SIGNOFF PASS fec_tile 27, SIGNOFF FAIL fec_top (slack, record): setup -9.8 ps SS on bus_out[559] (155 um unbuffered along the north edge, launch 30 ps after the output reference); flat func setup -9.8 SS / +69.1 FF, hold +3.3 SS / +4.3 FF; tree skew 117.7 ps, port skew 27.9 ps, IR 1.742%"
30_trial_sdc_after_spef,2026-12-27,fec_top,6_final,-13.2,,-5.2,0,0,,,,d295dbe,"trial in a scratch copy of run 30's build, not a clean run: the ECO rounds read the constraints after the extraction; first round session -8.8 -> +8.9 ps (flat on its input -9.0), its routed layout flat setup -13.23 ps SS on bus_out[559], hold -5.16 ps, pair 30.3 ps FF; second round session -13.4 ps before and after (no move); stopped in the second round's detailed route"
31_scratch_edge_grt,2026-12-27,fec_top,5_1_grt,-0.4,-0.4,10.0,0,,,,,940880a,"scratch check, not a clean run: 940880a's die-edge obstructions added to run 30's tree stage database (single/4_cts.odb) and the flow's global route stage run on it (3 threads, 18 min); overflow 0; M6 usage 43.9% (run 30: 40.6%); repair_design 62 buffers (run 30: 236); net21261 (bus_out[559]) guided on M6 over tile 3 where run 30's ran on M4 in the strip"
31_clean_single,2026-12-28,fec_top,6_final,-8.9,,-8.3,0,0,,,,940880a,"make signoff from an empty build folder (run 31), die-edge strips obstructed from the tile's own obstruction edge; routed once: flat setup -8.87 ps SS, 23 slew pins over their limit at SS and 5 at FF, flat hold -8.31 ps (bus_out[546] stage register D, FF); 368 tile-port pairs over 30 ps at SS, 228 at FF; 4633+33 hold buffers at the tree stage, 202 at global route; detailed route 34 min 43 s"
31_clean_single_eco,2026-12-28,fec_top,6_final,6.7,,-4.8,0,0,,,,940880a,"run 31 first ECO round (00:59 to 02:02, one retry on a pin without access point); session setup -9.6 -> +18.0 ps; 19 BUFx24, 218 registers delayed, 146 hold-step buffers and 22 hold buffers; decision run: 3 pairs 30.5 to 30.8 ps FF (tile 0), flat hold -4.81 ps (sample_count[17]/SI), hold -0.40 ps inside tile 0 at FF; flat setup +6.72 ps SS"
31_clean_single_hold,2026-12-28,fec_top,6_final,11.5,0,6.9,0,0,10219,70.9,70841,940880a,"run 31 second ECO round (one retry) and sign-off: make signoff 16436 s (4 h 34 min), exit 0; SIGNOFF PASS fec_tile 27, SIGNOFF PASS fec_top 29; flat func setup +11.5 SS / +112.6 FF, hold +11.2 SS / +6.7 FF, shift hold +5.8 FF; tree skew 120.5 ps, port skew 23.0 ps, worst slew 290.9 ps, IR 1.741%; own checks all pass"
32_clean_single,2026-12-28,fec_top,6_final,-2.4,,-0.3,0,0,,,,736c5f8,"make signoff from an empty build folder (run 32), the SRAM's setup and hold checks derated 10% (-cell_check 1.10 early and late); routed once: flat setup -2.4 ps SS / +92.5 FF, 17 slew pins over their limit at SS and 18 at FF, hold -0.3 ps inside tile 0 at FF; 258 tile-port pairs over 30 ps at SS (worst 54.9), 141 at FF (60.6); 4798+37 hold buffers at the tree stage, 190 at global route; global route stage 44.5 min, detailed route 66.5 min; SRAM checks flat at FF: hold +7.0 ps with the derate, +12.0 without"
32_clean_single_eco,2026-12-28,fec_top,6_final,3.1,,-5.3,0,0,,,,736c5f8,"run 32 first ECO round (19:53 to 20:56, no retry); session setup -2.6 -> +18.3 ps, hold +2.7 -> +5.1; 6 BUFx24, 223 registers delayed (tiles 4 5 6), 2 early port registers, 134 hold-step buffers at 136 endpoints, 82 repair buffers, 29 setup buffers, 15 hold buffers; decision run: 0 pairs over 30 ps, flat hold -5.34 ps (sample_count[17]/SI, FF); flat setup +3.1 ps SS"
32_clean_single_hold,2026-12-28,fec_top,6_final,12.7,0,8.1,0,0,10260,71.0,71095,736c5f8,"run 32 second ECO round (no retry) and sign-off: make signoff 20722 s (5 h 45 min), exit 2: SIGNOFF PASS fec_tile 27; fec_top 28 passed, record failed on wire_length_um (1.2217e6 against run 20's 1.1969e6, 2.07%); signoff --record on the same build: SIGNOFF PASS fec_top 28 (record not applicable); setup +12.7/+70.8/+99.8 SS/TT/FF, hold +21.5/+14.7/+8.1 (estimates: SRAM typical view); flat func hold +6.7 FF, shift hold +5.8 FF; tree skew 107.3 ps, port skew 28.5 ps, worst slew 287.8 ps, IR 1.741%; SRAM checks flat: hold +8.1 ps FF (+13.1 without the check derate), setup +239.6 ps SS; own checks all pass"
