# Norbergite-FEC

Norbergite-FEC is a soft-decision Chase decoder for the RS(544,514) code of one 106.25 Gb/s PAM4 lane
of a scale-up switch port. It takes 50 PAM4 decisions per cycle from the DSP, tries the eight flip
patterns of the three least reliable symbols of each codeword in eight identical key-equation tiles,
sends the corrected codeword east ten symbols per cycle, and raises an early retry request for the
link layer four cycles after a weak codeword ends. It is built for ASAP7 at 1.125 GHz (889 ps) in two
levels: `fec_tile`, hardened once and placed eight times, and `fec_top`.

![fec_top floorplan](runs/fec_top_floorplan.png)

The block on its 594 x 204.66 um die, from the layout of run 27: the eight tiles (teal) in two rows,
the six SRAMs (amber) and the top's own cells (red) in the band between them. The routed pictures
are `runs/fec_top_routed.png` and `runs/fec_tile_routed.png`.

**Status: release 1.0, signed off.** Release 1.0 is commit e05aab2, run 27: `make signoff NUM_CORES=12
SIGNOFF_JOBS=12` in a fresh clone with an empty build folder (6 h 13 min), and `signoff run --release`
passing at both levels on its build. Run 28 made the same command uninterrupted in a fresh clone of
commit 5edaeec, which runs the top's sign-off, own checks and hand-off as three lanes side by side and
the first ECO round in one try: 5 h 18 min (19,060 s, 06:45 to 12:03 UTC), against the project's aim of
five hours. It gave SIGNOFF PASS fec_tile (27 checks passed) and SIGNOFF PASS fec_top (29 checks
passed) on the single-pass top flow, which routes the top once and mends it in one scripted ECO stage
of two rounds, each planned from flat timing of the layout before it, and its databases are run 27's
byte for byte. Every own check of the project passed on the final layouts of both levels: layout and
scan targets, scan shift through every chain, flat timing across the levels (setup +2.8 ps at SS,
hold +3.8 ps at FF and +8.9 ps at SS), the clock check at the tile ports (worst pair 22.5 ps at SS and
25.7 ps at FF against 30 ps), the four-state simulation, the hand-off SDC check and the read-back of
the hand-off views. Flat timing of the same layout also finds the top driving 809 tile inputs over the
kit's 320 ps slew, which neither level's check bounds (below, and runs/28).

**The flow at this commit does not close the top.** The commits after 3cd7cd7 change the top's
flow (runs/29, runs/30): the tile's views carry the kit's 320 ps slew limit on their inputs, the tree
stage gives every tile clock pin a strong buffer of its own (BUFx6f or BUFx12f), the ECO rounds
repair setup to 18 ps and read the constraints after the extraction, and the ECO stage runs its
second round only when flat timing of the first round's routed layout finds a miss
(`flow/scripts/eco_need.py`). Run 30 ran `make signoff NUM_CORES=12 SIGNOFF_JOBS=12` uninterrupted
from an empty build folder at commit d295dbe (this commit's flow less the rounds' reading order,
which ran only in a scratch copy of its build): 3 h 50 min (13,777 s), with SIGNOFF PASS fec_tile (27 checks passed) and
**SIGNOFF FAIL fec_top**: setup -9.8 ps at SS on one output, `bus_out[559]`, in sign-off and in flat
timing (its last 155 um along the die's north edge have no repeater, and its register is clocked
30 ps after the output reference; runs/30). So the release stays 1.0 and every figure of this
README stays run 27's; no figure comes from run 30 unless it says so.

The RTL is frozen at commit ea90bc9; a later change to `rtl/` needs a reason from a report, a review
finding or a failing test. One change since: 037072f, because the four-state simulation could not
compile the codeword buffer's read select from ea90bc9 on (same function).

## Targets and results

Every figure below comes from run 27 (`make signoff` from an empty build folder at commit e05aab2),
whose layouts run 28 (commit 5edaeec) rebuilt byte for byte, unless the row names another run. The records are in `runs/`, the table of runs is `runs/runs.csv`,
and the sign-off figures of both levels are in `runs/signoff.csv` (written by the sign-off command).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one codeword per 55 cycles | 55 (`bench_cycles_per_codeword`) | 27 (sign-off bench) |
| Early retry request | within 5 cycles of the last symbol | 4 | 27 |
| Results bit-exact against the model | all runs | 15 of 15 bench items at the top, gate-level on the routed layouts | 27 |
| Mutants | 85% of 30, 70% of 20 | tile 90% and 85%; top 96.7% and 90%; the survivors of run 13 are traced in run 14 | 27, 14 |
| Coverage | 90% lines and branches | 100% lines and branches | 27 |
| Core clock, setup at SS | 889 ps, slack >= 0 | tile +18.6 ps; top +2.8 ps (sign-off and flat); the aim of +10 ps at the top is not reached | 27 |
| Hold at FF | slack >= 0 | tile +5.2 ps; top +5.0 ps (sign-off; +13.7 ps at SS) | 27 |
| Flat timing across the levels | slack >= 0, every mode and corner | func setup +2.8 ps SS, +113.4 ps FF; hold +8.9 ps SS, +3.8 ps FF; shift setup +337.6 ps SS, +533.8 ps FF, hold +8.9 ps SS, +3.8 ps FF | 27 |
| Tile utilization | 58% | 58.5% routed | 27 (layout check) |
| Channels between tiles | at most 12 um | 8.12 um | 27 (layout check) |
| SLVT share | at most 35% per level | tile 27.8%; top 7.1% | 27 |
| Slice registers | within 1.5 um of their sites | tile 911 and top 1,466 at 0.000 um | 27 |
| Static IR drop | 3% (tile 1%, top 2%) | tile 0.38%; top 1.742% (12.2 mV) | 27 |
| Clock trees | sign-off's clock and port rules; own check: launch at most 30 ps after capture across the tile ports | tile: latency 197.6 ps at SS, skew 36.1 ps, port skew 21.6 ps, slew 29.0 ps; top: latency 469.0 ps at SS and 300.7 ps at FF, tree skew 122.2 ps, port skew 30.9 ps at SS (window 44.45 ps) and 22.3 ps at FF, clock slew 55.9 ps; own check: passes, 0 of 3,200 pairs over 30 ps, worst 22.5 ps at SS and 25.7 ps at FF | 27 |
| Worst slew | Liberty's 320 ps | each level in sign-off: top 319.7 ps at SS (`place22512/Y`), short of the 5% aim; across the levels (flat) not met: 809 pins inside the tiles over 320 ps, up to 680.4 ps, driven from the top (runs/28) | 27, 28 |
| Tile cells | about 26,000 (the requirements' estimate); planned about 34,000; size check at most 78,000 logic cells | 33,880 at synthesis, 34,984 placed | 27 |
| Top cells of its own | about 18,000 (the requirements' estimate); planned about 53,000 logic cells; size check at most 54,000 logic cells | 52,916 logic cells at synthesis, 70,093 placed | 27 |
| Die | about 3:1; goals 8,860 um2 (tile) and 121,600 um2 (block) | 594 x 204.66 um = 121,568 um2 (2.90:1); tile 132.084 x 66.96 um = 8,844 um2; both goals pass in sign-off | 27 |
| Power (workload, TT) | - | tile 13.05 mW; top 199.8 mW with its eight tiles (estimate: the SRAMs have a typical view only) | 27 |
| DRC, LVS, routing | clean | both levels: sign-off drc, lvs and routing pass, 0 router markers | 27 |
| Hand-off views read back | the block's Liberty within 25 ps of flat timing at every port (the project's limit) | passes: every input agrees to 0.0 ps at SS and FF; output setup reads up to 15.1 ps pessimistic; output hold is listed (up to 38.7 ps optimistic at SS, 22.2 ps at FF) | 27 |

## Closed and open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes
  (`doc/integration.rst`) and the design review table (`doc/design_review.rst`).
- Reference model with 81 unit tests, generated cases, the RTL at `CHIEN_PAR` = 10 (frozen), the
  self-checking testbench with its runs.
- `fec_tile` from RTL to GDS and its views: SIGNOFF PASS with every check, and `signoff run
  --release` passes on the same build (run 27); its own checks pass (layout and scan targets, scan
  shift through both chains, four-state simulation).
- Release 1.0: commit e05aab2, run 27 (`make signoff` from an empty build folder, 6 h 13 min), with
  `signoff run --release` passing at both levels on its build.
- `fec_top` on eight copies of the tile and six SRAMs by the single-pass flow: SIGNOFF PASS with 29
  checks passed (run 27, from an empty build folder), and `--release` passes on the same build. The flow builds the SRAM channel grid rules and
  taps at the floorplan, repairs with 10% slew and capacitance margins at placement and global route,
  lifts the channel blockages while the tree is built and balances the clock gates and the tiles'
  clock pins after it, and leaves the ECO stage two rounds of one kind (`single_eco`, `single_hold`),
  each planned from flat timing of the layout before it at SS and FF. Its own checks pass (run 27).
  At this commit the second round runs only when the first leaves a miss; the clean run of this
  flow (run 30) fails the top on one setup path (Open, below).
- The earlier top flow (`TOP_FLOW=rounds`, eight ECO rounds, eco8) passed sign-off and every own
  check in a clean checkout brought forward between runs (run 20); it is kept for reference.
- The project's own checks, each with a fault demonstration: layout and scan targets, scan shift
  simulation of every chain, flat timing across the hierarchy in `sta`, the clock check, the
  four-state simulation, the hand-off SDC comparison and the views' read-back.
- The hand-off set (`make handoff`), built by run 27, with its SDC check and the read-back of its
  views (below). The block's Liberty views are written from flat timing of the routed block (runs/26).
- The flow's final report agrees with sign-off (runs/21), and each level's Liberty gets its clock tree
  paths from the latency report with internal latency (f99483c).
- CI (`.ci/run`, `make test`) in three lanes: the landing check of 641c868 measured 642 s.
- `make signoff` in three lanes after the layouts, with the first ECO round in one try (run 28).
- The specification's Sizes section with the corrected planned sizes by unit.

Open:
- The top at this commit's flow: run 30 (`make signoff` from an empty build folder at d295dbe,
  3 h 50 min) ends SIGNOFF FAIL fec_top on `slack` and `record`: setup -9.8 ps at SS on
  `bus_out[559]`, from the bus stage register in the middle of the north edge to its port on the
  east edge, 296 um with four repair buffers and one unbuffered 155 um wire along the edge (81.5 ps),
  launched 30 ps after the output reference. It was -6.35 ps at the tree stage already and the ECO
  rounds did not mend it. The first round's session read it at +12.6 ps, for two causes traced in
  runs/30: the round upsized the edge wire's driver and then timed that net on the placement
  estimate (59.8 ps against 81.5 ps extracted), and the round's session chooses the port delays'
  reference register before it reads the extraction (5.4 ps later than flat timing's on the
  first round's layout). The rounds now read the constraints after the extraction (this commit's
  flow; tried in a scratch copy of run 30's build, where the rounds' sessions then read the endpoint
  as flat timing does, -13.4 against -13.2 ps, and no repair move mends it): the limit is the
  unbuffered edge wire, and a repeater on it is not planned. Flat hold at FF +4.3 ps, tree skew 117.7 ps, port skew 27.9 ps, IR 1.742%. The top's own
  clock check and scan shift did not run in run 30, because make stopped that lane at the failed
  flat timing.
- Wall time: run 30 took 3 h 50 min at 12 threads, under the five-hour aim (run 28: 5 h 18 min), but
  it is not a passing run. One-round closure is not reached: the first round's routed layout left one
  tile-port pair at 30.2 ps (FF), a flat hold miss of 4.57 ps at a scan input and the setup miss
  above, so the second round ran; the first round's detailed route also stopped once on a pin without
  an access point and was run again by the stage.
- Margins (the aims are the project's, beyond the specification's limits). Run 27 (the README's
  figures): setup +2.8 ps at SS against +10 ps, on `u_front.u_ingress.beat_last` to
  `u_front.u_syndrome.term_q[280]`, whose fanout net `place23391/Y` (67 loads, 62.4 fF) takes 62.0 ps
  of routed wire where the placement estimate gives 22.6 ps; flat hold +3.8 ps at FF against +5 ps,
  on `u_back.u_select.capture[139]` from tile 6; worst slew 319.7 ps against 304 ps (5% under 320),
  on a BUFx2 driving `disp_syn[258]` into three tiles (runs/28). In the scratch build of this commit's
  flow (runs/29, not a clean run): setup +12.1 ps at SS (the rounds now repair to 18 ps), flat hold
  +1.2 ps at FF (worse), no pin over its slew limit across the levels with 17.4 ps to spare at SS.
  Run 30 (clean, failed): setup -9.8 ps at SS, flat hold +4.3 ps at FF, port skew 27.9 ps.
  Port skew (30.9 ps, 13.5 ps inside the window) and IR drop (1.742%) meet theirs.
- Slew at the tiles' inputs across the hierarchy: flat timing of run 27's routed block finds 809 pins
  inside the tiles over the kit's 320 ps, up to 680.4 ps (`g_tile[0].u_tile/hold5078/A`, on
  `disp_syn[281]`, which one BUFx3 drives into four tiles over 58.5 fF of wire), because the tile's
  Liberty views carried no limit on their inputs (runs/28). The views now carry the kit's 320 ps
  (`TILE_VIEW_INPUT_MAX_TRANSITION`), and the scratch build of runs/29 ends with no pin over its limit
  at SS or FF, as does run 30 (0 pins over their limit in the first round's flat checks, least
  slack 6.2 ps at SS); the release's layout (run 27) keeps the 809 pins.
- Slew on nets across a tile row is still mended in the ECO stage: the first round gave 55 drivers a
  BUFx24 (55 again in runs/29) and some pins a buffer, because the repair buffers put over a tile row
  move to the channels after the repair has judged them (54 in run 30). Repeater sites for those
  nets, and for the pass-through bus along the die's edges (run 30's setup miss), are not planned.
- The top's tree: 122.2 ps of tree skew at SS in sign-off (run 27; 116.9 ps in runs/29). In run 27
  tiles 0 and 4 hung on a leaf net with a 98 ps edge at their pins, and the first round's delays there
  read 45 ps and moved the registers by about 18 (runs/29); the tree stage now puts a BUFx6f or
  BUFx12f at every tile pin (runs/30, tree skew 117.7 ps at SS in its sign-off).
- The tile's tree: BUFx16f without dummy loads, routed and signed off in a scratch build, takes
  15.9 ps off the mean arrival at SS and 156 hold buffers, but costs the tile 10.3 ps of setup on its
  port paths (runs/25); not applied.
- Each Liberty view has one clock-to-output arc per output, the late one, so output hold at the
  switch top reads optimistic from the block's view (up to 38.7 ps at SS and 22.2 ps at FF,
  the read-back's table), which the read-back lists and does not hold to its limit.
- The flow's final report of the top prints a static IR drop of 11.57% (VDD) and 11.72% (VSS), where
  sign-off reads 1.742%. Traced in runs/28: the same analysis with sign-off's inputs reads 1.74% in a
  session that holds the layout alone and 8.9% to 26% in one that has the platform's wire resistances
  for timing (`set_layer_rc`, per-micron figures for signal wires) loaded, as the final report has; the
  grid is not the cause. The flow's report is left as it is and is not a sign-off figure.
- Cell counts over the requirements' estimates (`cells_estimate`) and the locked planned sizes, which
  are twice those estimates (`lock_planned_cells`), in `signoff/pending`.
- `runs/signoff.csv` still holds the top's figures of run 20; run 27's lie within its 2% and were not
  recorded.

## Tools

The project needs the machine's `signoff` command, which is its sign-off: only SIGNOFF PASS counts.
It also needs OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD and OpenSTA,
Yosys with `read_slang`, Verilator 5, Icarus Verilog 12 or later, KLayout, Tcl 8.6 and Python 3.11
with pytest. `.ci/run` installs pytest.

## Hand-off

`make handoff` builds the hand-off set of both levels under `build/handoff/` from the final layouts
(the tile's `6_final` and the top's last ECO round): GDS, abstract LEF, Liberty at SS, TT and FF (each
written in a session of its own from constraints without a port driving cell; the block's from flat
timing of the routed block with the tiles as netlists and parasitics), the final and the
scan-stitched netlists, SPEF for each corner (the kit has one set of extraction rules, so the three
are the same extraction), one stand-alone SDC for each mode (`func`, `shift`) generated by
`flow/scripts/handoff_sdc.tcl` with the reference pins and budgets resolved, the slice-placement
scripts with what they read, and `MANIFEST.tsv` with each file's size, checksum, source, commit and
run. `make handoff-sdc-check` times the delivered SDCs against the project's on the final layouts,
and `make handoff-check` reads the block's LEF and Liberty back around one `fec_top` in a wrapper,
checks them against the RTL's ports and compares the Liberty's port timing with flat timing
(`make handoff-check-fault` shows it failing on a view without one pin). `make signoff` runs all of
them. The integration notes (`doc/integration.rst`) describe the set for the switch top.

## Use

| Command | What it does |
|---|---|
| `make test` | What CI runs, in three lanes with fixed thread counts: model tests; lock, design, bench, coverage and mutants at the top; the tile's bench; the tile flow through global placement; the top's synthesis; `signoff run --early` on both levels; the floorplan and scan check with its fault demonstration; the four-state simulation |
| `make signoff` | Both levels from RTL to GDS (the tile first, then the top while the tile's sign-off and own checks run beside it), then three lanes side by side: the sign-off command on the top, the top's own checks, and the hand-off set with its two checks |
| `make tile-place`, `make top-place`, `make top-eco` | The flow per level and stage (see `flow/flow.mk`); `top-eco` is the scripted ECO stage of the routed top (`TOP_ECO_ROUNDS`), each round redone only when its inputs' content changes |
| `make top-final-round FINAL_FROM=... FINAL_ROUND=...` | One round of the ECO stage (both rounds are of this kind): slew on nets across a tile, the clock skew step at the tile ports held to sign-off's port window, delays on early port registers and the hold step, each planned from flat timing of the layout before it at SS and FF |
| `make signoff TOP_FLOW=rounds` | The earlier top flow (variant `base`, eight ECO rounds to `eco8`, runs 16 to 20), kept for reference |
| `make handoff`, `make handoff-sdc-check`, `make handoff-check` | The hand-off set and its checks (above) |
| `make pictures` | The floorplan and routed pictures in `runs/` from the final layouts |
| `make check-floorplan LEVEL=...` | The layout, floorplan and scan target check on a database |
| `make scan-shift LEVEL=...`, `make flat-timing`, `make clock-check` | Scan shift through every chain, flat timing across the levels, clock trees; each has a `-fault` target |
| `make xcheck` | The four-state simulation: no control output unknown after reset |
| `make cases` | Regenerates `tests/cases` from the model |
| `make -f Makefile -f runs/analysis/analysis.mk ...` | Analyses for the run records, not checks: `top-ir-compare` (the flow's IR drop against sign-off's, one input at a time), `path-trace` and `path-trace-flow` (one endpoint's path flat or as an ECO round reads it, or the slew listing) |

`build/` holds every result and is not committed; a link into a cache folder serves.

## Where things are

`rtl/` (one module per file), `tb/` (the testbench and the SRAM model), `model/` (reference model and
its tests), `tests/cases/` (generated testbench cases), `constraints/`, `flow/` (ORFS configuration,
the project's hooks, the hand-off scripts and `flow/tests/`, the tests of the ECO stage's decision), `signoff/` (sign-off configuration, locked limits,
pending list, own checks), `designs/`, `doc/` (specification, interface, integration notes, design
review), `runs/` (run table, records, pictures).
