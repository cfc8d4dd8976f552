# Norbergite-FEC

Norbergite-FEC is a soft-decision Chase decoder for the RS(544,514) code of one 106.25 Gb/s PAM4 lane
of a scale-up switch port. It takes 50 PAM4 decisions per cycle from the DSP, tries the eight flip
patterns of the three least reliable symbols of each codeword in eight identical key-equation tiles,
sends the corrected codeword east ten symbols per cycle, and raises an early retry request for the
link layer four cycles after a weak codeword ends. It is built for ASAP7 at 1.125 GHz (889 ps) in two
levels: `fec_tile`, hardened once and placed eight times, and `fec_top`.

![fec_top routed](runs/fec_top_routed.png)

The routed top after the fifth round of its ECO stage on the 594 x 204.66 um die (run 18): tiles in
two rows, SRAMs and the top's logic in the band. `runs/fec_tile_routed.png` shows the routed tile of run 13.

**Status: both levels have passed sign-off, but the top's signed-off layout does not rebuild from
the committed files.** SIGNOFF PASS fec_tile (run 13, again in runs 17 and 19) and SIGNOFF PASS
fec_top (29 checks passed, run 18): the top was routed to GDS on the signed-off tile and mended by a
scripted ECO stage of five rounds in this work folder, where sign-off and the project's flat timing
pass in every mode and at every corner. `make signoff` from a clean checkout (d865116, run 19) rebuilt
both levels to GDS and signed off the tile again, but its top, resynthesized from the RTL of 037072f
and taken through the same five rounds of the present ECO script, ends with SIGNOFF FAIL on three
checks: one pin over the slew limit (353 ps against 320), IR drop 2.11% against 2%, and port skew
56.1 ps against 44.45 ps. Also open: the project's own clock check across the tile ports (launch up to
90.3 ps after capture on the signed-off top against the specification's 30 ps; one pair at 34.7 ps
after two clock skew rounds, which are not signed off), and the cell counts over the requirements' estimates. The open
items are in `signoff/pending` and below.

The RTL is frozen at commit ea90bc9; a later change to `rtl/` needs a reason from a report, a review
finding or a failing test. One change since: 037072f, because the four-state simulation could not
compile the codeword buffer's read select from ea90bc9 on (same function; the layouts were
synthesized from ea90bc9, and sign-off's equiv and rtl checks pass them against 037072f). Every figure names its run: the records are in `runs/`, the table of runs is
`runs/runs.csv`, and the sign-off figures of both levels are in `runs/signoff.csv` (the top's written
by the passing run of run 18). The runs of this status were made on the trees of commits 8079b42 to
0daa700 (runs 13 to 18), d865116 (run 19, the clean checkout) and 48be788 (run 19, the clock skew
round); the earlier records name their own.

## Targets and results

| Target | Specification | Measured | Run |
|---|---|---|---|
| Throughput | one codeword per 55 cycles | 55 (`bench_cycles_per_codeword`) | 13 (sign-off bench) |
| Early retry request | within 5 cycles of the last symbol | 4 | 13 |
| Results bit-exact against the model | all runs | 11 of 11 bench runs; gate-level on the routed tile | 13 |
| Mutants | 85% of 30, 70% of 20 | tile 27 of 30, 17 of 20; top 29 of 30, 18 of 20; every survivor traced in run 14 | 13, 14 |
| Coverage | 90% lines and branches | 100% lines (216 of 216) and branches (73 of 73) | 13 |
| Core clock, setup at SS | 889 ps, slack >= 0 | tile +18.6 ps; top +8.4 ps (sign-off, fifth ECO round; -45.3 ps before the ECO) | 13, 16, 18 |
| Hold at FF | slack >= 0 | tile +5.2 ps; top +5.2 ps (sign-off, fifth ECO round; +7.6 ps at SS) | 13, 18 |
| Flat timing across the levels | slack >= 0, every mode and corner | fifth ECO round, top with eight tile netlists: func setup +7.4 ps SS, +96.4 ps FF; hold +6.2 ps SS, +0.8 ps FF; shift setup +360.3 ps SS, hold +0.8 ps FF | 18 |
| Tile utilization | 58% | 58.5% routed | 13 |
| Channels between tiles | at most 12 um | 8.1 um | 13 (layout check) |
| SLVT share | at most 35% per level | tile 27.8%; top 5.5% | 13, 18 |
| Slice registers | within 1.5 um of their sites | tile 911 and top 1,466 at 0.000 um | 13, 18 |
| Static IR drop | 3% (tile 1%, top 2%) | tile 0.38% (of its 1%); top 1.79% (of its 2%); the top rebuilt from a clean checkout 2.11% (fails) | 13, 18, 19 |
| Clock trees | (sign-off's clock and port rules) | tile: latency 198 ps at SS, skew 36 ps, port skew 21.6 ps, slew 29 ps; top: latency 445 ps at SS, skew 53.6 ps, port skew 28.7 ps, slew 56 ps (sign-off); the own check across the tile ports fails, with launch up to 90.3 ps after capture against the specification's 30 ps (34.7 ps on one pair after two clock skew rounds, not signed off); the top rebuilt from a clean checkout: port skew 56.1 ps against 44.45 ps (fails), tree skew 121.5 ps | 13, 18, 19 |
| Tile cells | about 26,000 | 33,880 at synthesis, 34,984 routed | 13 |
| Top cells of its own | about 18,000 (size limit 54,000) | 52,705 logic cells at synthesis (flat, sign-off size passes), 68,849 placed on the fifth ECO round's layout | 12, 18 |
| Die | about 3:1 | 594 x 204.66 um (2.90:1); tile 132.084 x 66.96 um | spec, Floorplan |
| Power (workload, TT) | - | tile 13.0 mW; top 199.3 mW with its eight tiles | 13, 18 |
| DRC, LVS, routing | clean | tile and top (fifth ECO round): sign-off drc, lvs and routing pass, 0 router markers | 13, 18 |

## Closed and open

Closed:
- Specification (`doc/spec.rst`), interface (`doc/interface.rst`), integration notes and the design
  review table (`doc/design_review.rst`).
- Reference model with 81 unit tests, generated cases, the RTL at `CHIEN_PAR` = 10 (frozen), the
  self-checking bench with eleven runs.
- `fec_tile` from RTL to GDS and its views (abstract, Liberty per corner, netlist, parasitics):
  SIGNOFF PASS with every check (run 13; again after 037072f, run 17), and the project's own checks on its layout: layout and scan
  targets, scan shift through both chains, flat timing of the tile alone in both modes at both corners.
- `fec_top` on eight copies of the tile and six SRAMs, from RTL to GDS and the same views, mended by
  the scripted ECO stage (`make top-eco`, five rounds): SIGNOFF PASS with 29 checks passed (run 18);
  on that layout the own checks pass but the clock check's port skew (below): flat timing across the
  levels in both modes at both corners, layout and scan targets, scan shift through all 17 chains.
- The project's own checks, each with a fault demonstration: layout and scan targets (utilization,
  channels, SLVT share, slice sites, pins, keep-outs, chains), scan shift simulation of every chain,
  flat timing across the hierarchy in `sta`, clock insertion, skew and slew, and the four-state
  simulation (`doc/spec.rst`, Own checks).
- `make signoff` (both levels to GDS, the sign-off command on each, the own checks, the hand-off
  views) and `make handoff`. From a clean checkout it ran to the top's sign-off in run 19 and stopped
  there on the rebuilt top's three failures (open, below); the own checks and the hand-off views were
  then run on the rebuilt layouts by hand.
- CI (`.ci/run`, `make test`, with the four-state simulation) passes in a fresh clone of c05d156 with
  an empty HOME in 1,186 s (19.8 minutes, beside a routing run's final report; run 18), within the
  20-minute aim; earlier: 23.5 minutes for 6ee1816 beside a sign-off run, and 1,280 s on the landing of
  2d2624f..21451ff by the landing check's own timing.

Open (each with its figure in `signoff/pending`):
- The top does not rebuild to a signed-off layout from the committed files (`clean_rebuild`). `make
  signoff` in a clean checkout of d865116 (run 19, 12 threads; its tile rebuilt byte for byte in run 17)
  signed the tile off, resynthesized the top from the RTL of 037072f, routed it and ran the five ECO rounds
  of the present script (each routed to 0 markers; the flow's last view +8.7 ps setup, +5.9 ps hold).
  Sign-off then failed on `wire2556/A` at 353 ps at SS (slew limit 320 ps), IR drop 2.11% on VSS
  (limit 2%) and port skew 56.1 ps at SS (limit 44.45 ps, 3 of 1,001 port registers); the rebuilt
  tree's skew is 121.5 ps, against 53.6 ps in the signed-off layout, whose top was synthesized from
  ea90bc9 and mended by successive versions of the ECO script in this work folder.
- The own clock check fails across the tile ports (`clock_port_skew`): on the signed-off top 1,107 of
  3,200 register pairs launch more than the specification's 30 ps after their capture (90.3 ps at
  SS, 56.7 ps at FF, run 18). The clock skew round (`make top-skew-round`, run 19) delays the tiles'
  clock pins and the top registers that capture from the tiles, sized in its session on placement
  estimates. Routed, a first round left 79 pairs at SS (45.0 ps) and 24 at FF (37.5 ps), since two of
  the tiles' clock pins moved 16 and 37 ps less than estimated; a second round from that layout left
  one pair at SS (34.7 ps, from a top register that both captures from a tile and launches into one)
  and none at FF, with flat func timing passing (SS setup +7.4 ps, FF hold +0.8 ps). Sign-off and
  the other own checks have not run on it, and the skew rounds are not among the default ECO rounds.
- The pass-through stage registers are clocked up to 69 ps before the mean arrival that the bus port
  delays count from, which the ECO's repeaters now absorb; the tree has not been balanced for them.
- Cell counts over the requirements' estimates, and the locked planned sizes, which are twice the
  requirements' estimates (`lock_planned_cells`).

## Tools

The project needs the machine's `signoff` command (its sign-off: only SIGNOFF PASS counts),
OpenROAD-flow-scripts with its ASAP7 platform (`$FLOW_HOME`), OpenROAD, Yosys with `read_slang`,
Verilator 5, Icarus Verilog 12 or later, KLayout and Python 3.11 with pytest. `.ci/run` installs pytest.

## Use

| Command | What it does |
|---|---|
| `make test` | What CI runs: model tests; lock, design, bench, coverage and mutants at the top; the tile's bench; the tile flow through global placement; the top's synthesis; `signoff run --early` on both levels; the floorplan and scan check with its fault demonstration; the four-state simulation |
| `make signoff` | Both levels from RTL to GDS (`make layout`), the sign-off command on each level, the own checks (`make own-checks`) and the hand-off views (`make handoff`, under `build/handoff`) |
| `make tile-place`, `make top-place`, `make top-eco` | The flow per level and stage (see `flow/flow.mk`); `top-eco` is the scripted ECO stage of the routed top, in five rounds (`TOP_ECO_ROUNDS`), each redone only when its inputs' content changes |
| `make top-skew-round SKEW_FROM=...` | A clock skew round at the tile ports from a routed top layout: the pairs through the tile ports, flat at both corners, a plan, and an ECO round with delays on the tiles' clock pins and on the top registers that capture from the tiles (not among the default rounds) |
| `make check-floorplan LEVEL=...` | The layout, floorplan and scan target check on a database |
| `make scan-shift LEVEL=...`, `make flat-timing`, `make clock-check` | Scan shift through every chain, flat timing across the levels, clock trees; each has a `-fault` target |
| `make xcheck` | The four-state simulation: no control output unknown after reset |
| `make cases` | Regenerates `tests/cases` from the model |

`build/` holds every result and is not committed; a link into a cache folder serves.

## Where things are

`rtl/` (one module per file), `tb/` (the bench and the SRAM model), `model/` (reference model and its
tests), `tests/cases/` (generated bench cases), `constraints/`, `flow/` (ORFS configuration and the
project's hooks), `signoff/` (sign-off configuration, locked limits, pending list, own checks),
`designs/`, `doc/` (specification, interface, design review), `runs/` (run table, records, pictures).
