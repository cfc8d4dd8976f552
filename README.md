# Norbergite-FEC

Norbergite-FEC is a soft-decision Chase decoder for the RS(544,514) code of one 106.25 Gb/s PAM4 lane
of a scale-up switch port. It takes 50 PAM4 decisions per cycle from the DSP, tries the eight flip
patterns of the three least reliable symbols of each codeword in eight identical key-equation tiles,
sends the corrected codeword east ten symbols per cycle, and raises an early retry request for the
link layer four cycles after a weak codeword ends. It is built for ASAP7 at 1.125 GHz (889 ps) in two
levels: `fec_tile`, hardened once and placed eight times, and `fec_top`.

![fec_top placed](runs/fec_top_placed.png)

The top after placement on its 594 x 204.66 um die (run 10): tiles in two rows, SRAMs and the top's
logic in the band; `runs/fec_tile_routed.png` shows the routed tile.

**Status: not signed off.** Both levels are placed at full size, the tile is routed to GDS and passes 25 of
its 27 sign-off checks, and the top is placed with its clock tree built but not yet routed. The open
items are in `signoff/pending` and below. Every figure names its run: the records are in `runs/` and
the table of runs is `runs/runs.csv`. The runs were made on the trees of commits ce7fd75 to 191e8ab,
and the bench figures on 314763b.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Throughput | one codeword per 55 cycles | 55 (`bench_cycles_per_codeword`) | bench workload, 314763b |
| Early retry request | within 5 cycles of the last symbol | 4 | bench workload, 314763b |
| Results bit-exact against the model | all runs | 11 of 11 runs pass; gate-level from 3 random starts and all ones | signoff bench, gatesim (tile), 314763b |
| Mutants | 26 of 30, 14 of 20 | 29 of 30, 18 of 20 (top); 27 of 30, 17 of 20 (tile) | 03, 08 |
| Coverage | 90% lines and branches | 100% lines and branches (tile run) | 08 |
| Core clock, setup at SS | 889 ps, slack >= 0 | tile +3.0 ps; top +0.3 ps placed (ideal clocks), -37.2 ps after its tree on the earlier die (one corner) | 08, 10, 09 |
| Hold at FF | slack >= 0 | tile +2.5 ps; top -75.1 ps after its tree | 08, 09 |
| Tile utilization | 58% | 55.0% routed | 08 |
| Channels between tiles | at most 12 um | 8.1 um | 04 |
| SLVT share | at most 35% per level | tile 28.1%, top 23.6% (after tree) | 08, 07 |
| Static IR drop | 3% (tile 1%, top 2%) | tile 0.35%; top not run | 08 |
| Clock skew | (sign-off's port rule) | tile 35 ps, insertion 208 ps at SS | 08 |
| Tile cells | about 26,000 | 34,992 placed, 33,840 at synthesis | 08, 01 |
| Top cells of its own | about 18,000 | 68,130 after its tree, 55,997 logic cells at synthesis | 07, 09 |
| Die | about 3:1 | 594 x 204.66 um (2.90:1); tile 140.4 x 66.96 um | spec, Floorplan |
| Power (tile, workload, TT) | - | 13.1 mW | 08 |
| DRC, LVS, routing (tile) | clean | 0 router markers, DRC and LVS pass | 08 |

## Closed and open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes and the design
  review table (`doc/design_review.rst`, findings R1 to R12 and S1 to S3).
- Reference model with 74 unit tests, generated cases, full RTL at `CHIEN_PAR` = 10, the self-checking
  bench with eleven runs; `signoff run --only lock,design,bench,coverage,mutants` passes at the top and
  lock, design and bench at the tile.
- Constraints for `func` and `shift`, the ORFS flow with the project's floorplan, pin, macro, power-grid,
  scan, slice and repair hooks; `signoff run --early` passes at both levels.
- The tile routed to GDS: lock, design, bench, coverage, mutants, gatesim, size, equiv, structure,
  crossings, placement, grid, routing, power, ir, drc, lvs, corners, parasitics, slack, clocks,
  electrical, sdc, constrained and exceptions pass.

Open (each with its figure in `signoff/pending`):
- Tile `rtl` (register names of an unpacked array after synthesis) and `record`.
- Top: routing (the 594 x 189.54 um die overflowed in global routing; the taller die is placed, run 10,
  but has no tree or routing yet), one-corner timing after the tree (setup -37.2 ps at SS, hold -75.1 ps at FF), size
  (55,997 logic cells against 54,000), and the whole sign-off run, so no level is signed off.
- Tile utilization 55.0% against 58%.
- Cell counts over the requirements' estimates (about 348,000 against 226,000), and the locked planned
  sizes, which are twice the requirements' estimates.
- Not built yet: the scan shift simulation, flat timing across the hierarchy, the check that bit-sliced
  registers stay within 1.5 um of their sites, the block's hand-off views and `make signoff`.
- CI takes about 26 minutes (a fresh clone of 3df4320, 4 sign-off jobs and 3 flow threads beside a flow
  run), over the 20 minutes aimed at; the mutant check is most of it.

## Tools

The project needs the machine's `signoff` command (its sign-off: only SIGNOFF PASS counts),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 12 or later, KLayout and Python 3.11 with pytest. `.ci/run` installs pytest.

## Use

| Command | What it does |
|---|---|
| `make test` | What CI runs: model tests; lock, design, bench, coverage and mutants at the top; the tile's bench; the tile flow through global placement; the top's synthesis; `signoff run --early` on both levels; the floorplan and scan check with its fault demonstration |
| `make tile-place`, `make top-place` | The flow per level through placement (see `flow/flow.mk` for the later stages) |
| `make check-floorplan LEVEL=...` | The floorplan and scan target check on a database |
| `make xcheck` | The four-state simulation: no control output unknown after reset |
| `make cases` | Regenerates `tests/cases` from the model |

`build/` holds every result and is not committed; a link into a cache folder serves.

## Where things are

`rtl/` (one module per file), `tb/` (the bench and the SRAM model), `model/` (reference model and its
tests), `tests/cases/` (generated bench cases), `constraints/`, `flow/` (ORFS configuration and the
project's hooks), `signoff/` (sign-off configuration, locked limits, pending list, own checks),
`designs/`, `doc/` (specification, interface, design review), `runs/` (run table, records, pictures).
