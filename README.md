# Norbergite-FEC

Norbergite-FEC is a soft-decision Chase decoder for the RS(544,514) code of one 106.25 Gb/s PAM4 lane
of a scale-up switch port. It takes 50 PAM4 decisions per cycle from the DSP, tries the eight flip
patterns of the three least reliable symbols of each codeword in eight identical key-equation tiles,
sends the corrected codeword east ten symbols per cycle, and raises an early retry request for the
link layer four cycles after a weak codeword ends. It is built for ASAP7 at 1.125 GHz (889 ps) in two
levels: `fec_tile`, hardened once and placed eight times, and `fec_top`.

![fec_top floorplan](runs/fec_top_floorplan.png)

The block on its 594 x 204.66 um die, from the layout of run 31: the eight tiles (teal) in two rows,
the six SRAMs (amber) and the top's own cells (red) in the band between them. The routed pictures
are `runs/fec_top_routed.png` and `runs/fec_tile_routed.png` (run 31).

**Status: release 1.1, signed off.** Release 1.1 is commit 940880a, run 31, with `signoff run
--release` passing at both levels on its build. Run 31 ran `make signoff NUM_CORES=12
SIGNOFF_JOBS=12` uninterrupted in a fresh clone of 940880a with an empty build folder: 4 h 34 min
(16,436 s, 23:10 to 03:44 UTC), under the project's aim of five hours. It ended with exit status 0:
SIGNOFF PASS fec_tile (27 checks passed) and SIGNOFF PASS fec_top (29 checks passed), and every own
check of the project passed on the final layouts of both levels: layout and scan targets, scan shift
through every chain, flat timing across the levels (setup +11.5 ps at SS, hold +6.7 ps at FF), the
clock check at the tile ports (worst pair 23.9 ps at SS and 24.6 ps at FF against 30 ps), the
four-state simulation, the hand-off SDC check and the read-back of the hand-off views (runs/31).
The top is routed once and mended by the scripted ECO stage, two rounds of one kind, each planned
from flat timing of the layout before it; the second runs only where the first leaves a miss, and it
was needed in run 31. On run 31's build, `signoff run --release` then passed at both levels
(SIGNOFF PASS fec_tile, 27 checks; SIGNOFF PASS fec_top, 29 checks, record 18 of 18; both reports
with `"release": true`), so release 1.1 is declared on 940880a. Release 1.0 (e05aab2, run 27) is the
one before it.

The fix since run 30 (which failed the top by 9.8 ps on `bus_out[559]`): the die-edge obstructions
beside the tile rows now start where the tile's own M1 to M5 obstructions end, 1.02 um inside its
outline, so that the 116 nets that ran in that strip on M2 to M4 go over the tiles on M6 and M7
(runs/31). Every figure below is run 31's unless the row says otherwise; the tile's figures are the
same as run 27's (its flow did not change).

The RTL is frozen at commit ea90bc9; a later change to `rtl/` needs a reason from a report, a review
finding or a failing test. One change since: 037072f, because the four-state simulation could not
compile the codeword buffer's read select from ea90bc9 on (same function).

## Targets and results

Every figure below comes from run 31 (`make signoff` from an empty build folder at commit 940880a)
unless the row names another run. The records are in `runs/`, the table of runs is `runs/runs.csv`,
and the sign-off figures of both levels are in `runs/signoff.csv` (written by the sign-off command;
it holds run 20's top figures, and run 31's lie within its 2%, so the record check passes).

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one codeword per 55 cycles | 55 (`bench_cycles_per_codeword`) | 31 (sign-off bench) |
| Early retry request | within 5 cycles of the last symbol | 4 | 31 |
| Results bit-exact against the model | all runs | 15 of 15 bench items at the top; gate-level simulation on the routed layouts, 22 of 22 items | 31 |
| Mutants | 85% of 30, 70% of 20 | tile 90% and 85%; top 96.7% and 90%; the survivors of run 13 are traced in run 14 | 31, 14 |
| Coverage | 90% lines and branches | 100% lines and branches | 31 |
| Core clock, setup at SS | 889 ps, slack >= 0 | tile +18.6 ps; top +11.5 ps (sign-off and flat); the aim of +10 ps is met at both levels | 31 |
| Hold at FF | slack >= 0 | tile +5.2 ps; top +6.9 ps (sign-off; +15.6 ps at SS) | 31 |
| Flat timing across the levels | slack >= 0, every mode and corner | func setup +11.5 ps SS, +112.6 ps FF; hold +11.2 ps SS, +6.7 ps FF; shift setup +348.3 ps SS, +601.4 ps FF, hold +11.2 ps SS, +5.8 ps FF; the aim of +5 ps of hold at FF is met | 31 |
| Tile utilization | 58% | 58.5% routed | 31 (layout check) |
| Channels between tiles | at most 12 um | 8.12 um | 31 (layout check) |
| SLVT share | at most 35% per level | tile 27.8%; top 7.8% | 31 |
| Slice registers | within 1.5 um of their sites | tile 911 and top 1,466 at 0.000 um | 31 |
| Static IR drop | 3% (tile 1%, top 2%) | tile 0.38%; top 1.741% (12.2 mV), inside the aim of 1.8% | 31 |
| Clock trees | sign-off's clock and port rules; own check: launch at most 30 ps after capture across the tile ports | tile: latency 197.6 ps at SS, skew 36.1 ps, port skew 21.6 ps, slew 29.0 ps; top: latency 459.8 ps at SS, 354.1 ps at TT and 294.4 ps at FF, tree skew 120.5 ps, port skew 23.0 ps (21.4 ps inside the 44.45 ps window), clock slew 48.7 ps; own check: passes, 0 of 3,200 pairs over 30 ps, worst 23.9 ps at SS and 24.6 ps at FF | 31 |
| Worst slew | Liberty's 320 ps | each level in sign-off: top 290.9 ps at SS (`place26563/A`, 9.1% under the limit); tile 318.3 ps at FF and 302.6 ps at SS (`u_kes/_35244_/A2`), short of the 5% aim at FF; across the levels (flat, after run 31) no pin over its Liberty limit, but the output port `bus_out[574]` leaves the block with a 643.6 ps edge at SS (616.9 ps at FF) into its 5 fF load, which no check bounds (Open) | 31 |
| Tile cells | about 26,000 (the requirements' estimate); planned about 34,000; size check at most 78,000 logic cells | 33,880 at synthesis, 34,984 placed | 31 |
| Top cells of its own | about 18,000 (the requirements' estimate); planned about 53,000 logic cells; size check at most 54,000 logic cells | 52,916 logic cells at synthesis, 70,841 placed | 31 |
| Die | about 3:1; goals 8,860 um2 (tile) and 121,600 um2 (block) | 594 x 204.66 um = 121,568 um2 (2.90:1); tile 132.084 x 66.96 um = 8,844 um2; both goals pass in sign-off | 31 |
| Power (workload, TT) | - | tile 13.05 mW; top 200.7 mW with its eight tiles (estimate: the SRAMs have a typical view only) | 31 |
| DRC, LVS, routing | clean | both levels: sign-off drc, lvs and routing pass, 0 router markers | 31 |
| Hand-off views read back | the block's Liberty within 25 ps of flat timing at every port (the project's limit) | passes: every input agrees to 0.0 ps at SS and FF; output setup reads up to 15.6 ps pessimistic; output hold is listed (up to 36.7 ps optimistic at SS, 24.8 ps at FF) | 31 |
| Rebuild | `make signoff` from an empty build folder within five hours (the project's aim) | 4 h 34 min at 12 threads, uninterrupted | 31 |

## Closed and open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes
  (`doc/integration.rst`) and the design review table (`doc/design_review.rst`).
- Reference model with 81 unit tests, generated cases, the RTL at `CHIEN_PAR` = 10 (frozen), the
  self-checking testbench with its runs.
- `fec_tile` from RTL to GDS and its views: SIGNOFF PASS with every check, and `signoff run
  --release` passes on the same build (run 31); its own checks pass (layout and scan targets, scan shift through both
  chains, four-state simulation).
- `fec_top` on eight copies of the tile and six SRAMs by the single-pass flow: SIGNOFF PASS with 29
  checks passed in run 31, from an empty build folder at 940880a, with every own check passing. The
  flow builds the SRAM channel grid rules, taps and die-edge obstructions at the floorplan, repairs
  with 10% slew and capacitance margins at placement and global route, lifts the channel blockages
  while the tree is built, balances the clock gates and puts a strong buffer at every tile clock pin
  after it, routes the top once, and leaves the ECO stage two rounds of one kind (`single_eco`,
  `single_hold`), each planned from flat timing of the layout before it at SS and FF; the second runs
  only where the first leaves a miss.
- One uninterrupted `make signoff` from an empty build folder to SIGNOFF PASS at both levels with
  every own check passing, in 4 h 34 min at 12 threads (run 31, commit 940880a).
- The margins that the project aims at, in run 31: setup +11.5 ps at SS (aim +10), flat hold +6.7 ps
  at FF in the func mode and +5.8 ps in the shift mode (aim +5), port skew 21.4 ps inside sign-off's
  window (aim 4), worst slew 290.9 ps at the top (aim 304), IR drop 1.741% (aim 1.8%). The tile's
  worst slew, 318.3 ps at FF, misses the slew aim (Open).
- Release 1.1: commit 940880a, run 31 (`make signoff` from an empty build folder, 4 h 34 min), with
  `signoff run --release` passing at both levels on its build. Release 1.0: commit e05aab2, run 27
  (6 h 13 min), likewise.
- The earlier top flow (`TOP_FLOW=rounds`, eight ECO rounds, eco8) passed sign-off and every own
  check in a clean checkout brought forward between runs (run 20, commit 51df375, the commit at which
  it runs); it is kept for reference, outside `make signoff` and CI.
- The project's own checks, each with a fault demonstration: layout and scan targets, scan shift
  simulation of every chain, flat timing across the hierarchy in `sta`, the clock check, the
  four-state simulation, the hand-off SDC comparison and the views' read-back.
- The hand-off set (`make handoff`), built by run 31, with its SDC check and the read-back of its
  views (below). The block's Liberty views are written from flat timing of the routed block (runs/26).
- The flow's final report agrees with sign-off on timing (runs/21), and each level's Liberty gets its
  clock tree paths from the latency report with internal latency (f99483c).
- CI (`.ci/run`, `make test`) in three lanes: the landing check of 5966ed6 passed in 638 s.
- The specification's Sizes section with the corrected planned sizes by unit.

Open:
- One-round closure is not reached: run 31's first round left three register pairs through tile 0's
  ports at 30.5 to 30.8 ps at FF (against 30), a flat hold miss of 4.81 ps at
  `u_back.u_select.sample_count[17]/SI` (the same scan input as in run 30) and a hold miss of 0.40 ps
  inside tile 0 at FF, so the second round ran. Each round's detailed route also stopped once on a
  pin without an access point (DRT-1231, on nets the round had not changed) and was run again by the
  stage, which cost about 25 minutes; the second round's pin (`u_front.u_delta.term0[219]/D`) is not
  yet in `flow/fec_top/eco_known_pins.txt`.
- The tree stage does not bring the tile-port pairs in: on the layout routed once, 368 of 3,200 pairs
  are over 30 ps at SS (worst 55.5 ps) and 228 at FF (61.5 ps), and the first round's skew step
  delays 218 top registers to bring them to 25.2 ps at SS and 30.8 ps at FF. Tree skew in sign-off is
  120.5 ps at SS (run 31), where the old work folder's tree had 54 ps.
- Hold is not repaired at the tree stage to the end: the tree stage gives 4,633 + 33 hold buffers and
  global route 202, and the ECO stage's hold step and repair another 168 (first round) and 50
  (second round), 5,086 in all.
- Slew on nets across a tile row is still mended in the ECO stage: the first round gave 19 drivers a
  BUFx24 (54 in run 30) because the repair buffers put over a tile row move to the channels after
  the repair has judged them. Repeater sites for nets that cross a tile row are not planned.
- Slew margins: the tile's worst slew in sign-off is 318.3 ps at FF (`u_kes/_35244_/A2`, 302.6 ps at
  SS), 0.5% under the kit's 320 ps against the aim of 5%; the tile's flow did not change since run 27.
- Output port slew: flat timing of run 31's final layout (the slew listing of
  `runs/analysis/analysis.mk`, run after run 31) gives `bus_out[574]` a 643.6 ps edge at SS and
  616.9 ps at FF, at its 5 fF load: the stage register's BUFx16f (`wire2161`) drives 78.9 fF of wire to
  the east edge with no repeater (209 ps of wire delay). The next worst ports are `bus_out[554]`
  (318.8 ps) and `bus_out[520]` (304.8 ps). Setup passes on it, and neither sign-off's slew check
  (Liberty limits on cell pins) nor the constraints (no limit on ports) bound it. Run 30's layout had
  602.6 ps on the same port. Not mended.
- The tile's tree: 197.6 ps of latency at SS. BUFx16f without dummy loads, routed and signed off in
  a scratch build, takes 15.9 ps off the mean arrival at SS and 156 hold buffers, but costs the tile
  10.3 ps of setup on its port paths (runs/25); not applied.
- Each Liberty view has one clock-to-output arc per output, the late one, so output hold at the
  switch top reads optimistic from the block's view (up to 36.7 ps at SS and 24.8 ps at FF in run 31,
  the read-back's table), which the read-back lists and does not hold to its limit.
- The flow's final report of the top prints a static IR drop of 11.41% (VDD) and 12.43% (VSS) in run 31,
  where sign-off reads 1.741%. Traced in runs/28: the same analysis with sign-off's inputs reads
  1.74% in a session that holds the layout alone and 8.9% to 26% in one that has the platform's wire
  resistances for timing (`set_layer_rc`) loaded, as the final report has; the grid is not the
  cause. The flow's report is left as it is and is not a sign-off figure.
- Cell counts over the requirements' estimates (`cells_estimate`) and the locked planned sizes, which
  are twice those estimates (`lock_planned_cells`), in `signoff/pending`.
- `runs/signoff.csv` still holds the top's figures of run 20; run 31's lie within its 2% and were
  not recorded.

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
| `make signoff TOP_FLOW=rounds` | The earlier top flow (variant `base`, eight ECO rounds to `eco8`, runs 16 to 20; last run at commit 51df375), kept for reference |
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
