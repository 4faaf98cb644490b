# Veleta-DWLN

Veleta-DWLN is the fused depthwise-convolution and layer-normalization engine
of a phone NPU. It runs the 7x7 depthwise convolution of a ConvNeXt-style
layer on a 512-bit activation stream, normalizes every output pixel over its
96 to 384 channels, and streams INT8 results to the matrix engine, bit for bit
as the reference model computes them. It is hardened in ASAP7 for a 937.5 ps
core clock as eight identical tiles (`dwln_tile`, two channel lanes each)
under a top (`dwln_top`) that holds the 14 SRAM macros, the statistics unit,
the reorder buffer and the register-ring configuration.

![placed top](runs/top_placed_centre.png)

The top after placement with the flow of the current commit: the eight tiles
(dark, four north and four south), the spine between them with its 14 SRAMs
(brown) and the top's cells in the spine gaps (blue), and the pass-through
stages in the channels between tiles (red). The two wide gaps are
`centre_west`, between the reorder SRAMs, and `centre_east`.

**Status: the tile is signed off; the top is not.** The RTL and its
testbench pass the sign-off command's function checks. The tile, routed to GDS
and mended by its ECO stage, passes a whole sign-off run (SIGNOFF PASS, 28
checks; last run on 2026-12-27 on a tile rebuilt from an empty build folder).

The top (RTL of commit 4981df5, which mends the apply handshake after power-up
and after a core reset) is built by the flow of commit ffedbf1. Its detailed
route runs 21 rounds and ends at 69 router violations. Its ECO stage swaps
threshold voltages only, so no cell or wire moves: 127 cells, on the failing
paths, on the clock branches that launch them and that capture the hold
misses, at the capturing records, and at the drivers of pins over the slew
limit. Its spacing ECO takes out the 13 supply stacks at the M3 gaps that the
router left beside them. The whole sign-off run of this top (2026-12-27,
`runs/top-eco-signoff.rst`) ends SIGNOFF OPEN with 24 checks passed; routing
(55 router markers, 6 shorts), drc (2 markers of one rule in the sampled
windows, the same with `--seed 1`), lvs (3 shorts), slack (setup -47.3 ps at
SS, hold -14.7 ps at FF), clocks (port skew 70.2 ps) and electrical (53 pins
over the slew limit at SS) are open. The static IR drop passes at 1.323%
against 1.7%. `make spacing-top` finds no M3 gap under 18 nm over the whole
GDS. Three figures are worse than on the top before the rebuild with 21
route rounds: port skew (67.4 ps then), flat hold at SS (-16.9 ps then,
-18.1 ps now) and the static drop (1.317% then, still passing). The hand-off views of both levels (`make views`) come from these
databases.

## Targets and results

The bench, mutant and coverage figures come from sign-off runs on commit
366691a (top: RTL with the mended apply handshake and its testbench) and on
the frozen tile RTL of commit 3365371. The tile's layout figures come from its fourth whole sign-off run
(`runs/tile-signoff-fourth.rst`), passed again on 2026-12-27 on a tile
rebuilt from an empty folder, with every recorded figure within 0.4% (setup and hold slack to the picosecond). The top's routed figures come from the top of
RTL commit 4981df5 built by the flow of commit ffedbf1 (whole sign-off run,
hand-off views and own checks of 2026-12-27, `runs/top-eco-signoff.rst`);
its stages up to global routing repeat those of `runs/top-route-handshake.rst`
exactly. A row that names the eighth routed top means RTL of commit 0049855
and flow of commit dfc9bcc.

| target | limit | measured | source |
| --- | --- | --- | --- |
| lanes per tile | 2 to 3 | 2 | `FIGURE lanes`, bench |
| run interval at C = 96 | 15C / L = 720 cycles | 672 | `FIGURE run_interval_c96`, bench |
| run interval at C = 384 | 2880 cycles | 2688 | `FIGURE run_interval_c384`, bench |
| statistics loop | at most 24 cycles | 22 | `FIGURE stats_loop_cycles`, bench |
| pass-through latency | exactly 2 cycles | 2 to 2 | `FIGURE passthrough_cycles_*`, bench |
| mutants caught | 26 of 30, 14 of 20 | top 27 of 30, 19 of 20; tile 27 of 30, 16 of 20; top survivors 6 and 108 proved equal at their scope's ports | signoff `--only mutants`, `make mutant-proofs` |
| coverage, lines and branches | 90% | top 100%, 100%; tile 100%, 100% | signoff `--only coverage` |
| tile cells after synthesis | about 26,000 (estimate, exceeded); sign-off bar 1.5 x 52,000 | 35,012 after scan replacement | runs/synthesis-lanes.rst |
| top cells after synthesis | about 17,000 (estimate, exceeded); sign-off bar 1.5 x 34,000 | 42,008 after scan replacement, 513 pass-through repeaters included | specification, Outline |
| cells placed in all | about 225,000 (estimate, exceeded) | 322,104, eight tiles and the top | specification, Outline |
| tile WNS at SS, placed / signed off | within 5% (-47 ps) | 0 ps / +47.0 ps | runs/tile-signoff-fourth.rst |
| tile hold, worst | 0 | +9.2 ps (FF, shift) | runs/tile-signoff-fourth.rst |
| tile slew at SS | at most 320 ps | met | runs/tile-signoff-fourth.rst |
| tile static IR drop | 0.3% | 0.21% | runs/tile-signoff-fourth.rst |
| tile power, TT | none set | 11.4 mW | runs/tile-signoff-fourth.rst |
| top placed WNS at SS | within 5% (-47 ps) | -30.7 ps | runs/top-route-handshake.rst |
| top WNS after its clock tree | none set | -44.4 ps, hold -0.7 ps | runs/top-route-handshake.rst |
| top global routing | no overflow | 226 tracks (350 after the route stage's repair) | runs/top-route-handshake.rst |
| top detailed routing | no violation | 69 after 21 rounds; sign-off counts 55 router markers and 6 shorts | runs/top-route-spacing.rst, runs/top-eco-signoff.rst |
| top M3 spacing over the whole GDS | no gap under 18 nm (kit rule M3.S.1) | 14 gaps after 21 rounds, none after the spacing ECO (7,201,659 shapes) | `make spacing-top`, runs/top-route-spacing.rst, runs/top-eco-signoff.rst |
| top WNS at SS, routed | 0 | -47.3 ps after the ECO stage (7 endpoints), -128.1 ps before it (hold +2.6 ps at SS, +4.5 ps at TT, -14.7 ps at FF with 3 endpoints, the same in shift) | sign-off run, runs/top-eco-signoff.rst |
| top flat timing, SS / FF | 0 | setup -47.3 / +49.8 ps, hold -18.1 / -14.7 ps | `make flat-timing`, runs/top-eco-signoff.rst |
| top scan shift, routed | every chain flushes | 8 chains, 67,554 flops, no mismatch | `make scan-shift-top` |
| tile utilization | 60% | 61% placed, 66% routed | `place:` and `finish:` logs |
| die area, tile / top | 9,270 / 122,700 um2 at most (outline at RTL freeze) | 9,268.3 / 122,674.3 um2 | whole sign-off runs |
| tile slices | every scripted flop within 1 um of its slice | 3,108 flops, worst 0.000 um | runs/tile-slices.rst |
| top utilization of the free area | 52% | 52.7% of 11,986 um2 (eighth), 53.0% of 11,893.6 um2 (flow of commit 43cc72b) | `floorplan:` log of the top |
| top static IR drop | 1.7% from the pads | 1.323% (VDD), 9.26 mV; VSS 1.25% | sign-off run, runs/top-eco-signoff.rst |
| SLVT share | at most 35% of cells | tile 14.0%, top 15.1% | `make own-tile`, `make own-top` |
| sign-off at every level | SIGNOFF PASS | tile PASS; top OPEN, 24 checks pass, routing, drc, lvs, slack, clocks and electrical open | runs/top-eco-signoff.rst, `signoff/pending` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the design review (`doc/design_review.rst`), the bit-exact model and its cases,
the full RTL of both levels, the self-checking testbench with its twelve runs,
mutants and coverage, the four-state reset check in two reset orders, the flow through placement
at both levels, and the tile: routed, mended by its ECO stage, signed off,
with its GDS, abstract and timing views at SS, TT and FF. The top reaches a
routed database and GDS through every stage, and `make views` builds the
hand-off views of both levels (`doc/integration.rst`), each timing model of
the top with clock-tree paths checked against its registers' arrivals.

Open, each with its figure in `signoff/pending`:

- The top's routing: 69 detailed-route violations after 21 rounds; sign-off
  counts 55 router markers (6 shorts, 4 of them on M3), 36 of them at the
  edge of the reorder unit's odd-bank SRAM in `centre_east` and 14 beside the
  feeder's stream pins at the north end of `centre_west`. The causes mended
  on the way there, each in turn: supply stacks over M6, SRAMs that left M6
  alone for the east-west buses, stream pins far from the feeder, the feeder
  packed under those pins, the Nesterov step's uneven gaps, the SRAM grid's
  stack pads on M6, the reorder unit's write data crossing the reorder SRAMs,
  the router's layer model at the staging banks' pin strips, the parameter
  copy buffers' round trip to the centre, and the route stage's incremental
  global routes. The track budget of the spine is in `doc/floorplan.rst`.
- DRC and LVS: one drc rule item fails (M4.AUX.3, 2 markers beside the
  feeder's stream pins) in the sampled windows, with the same 2 markers under
  `--seed 1`, and lvs finds 3 shorts, from the router's shorts. The drc deck
  samples windows of this die; `make spacing-top` measures M3 over the whole
  die (no gap under 18 nm), and no other layer is measured so.
- The top's timing after routing and its ECO stage: setup -47.3 ps at SS,
  all on distributor 1's records (7 endpoints), hold -14.7 ps at FF (3
  endpoints), 53 pins over the slew limit at SS (17 at TT and at FF), and port
  skew 70.2 ps against 46.9 ps (67.4 ps on the top before the rebuild).
  Distributor 1's gap is full, so the ECO stage can only swap threshold
  voltages there; a wider cell on its paths needs room that only a new
  placement of the gap gives, and the one layout tried with wider gaps
  (`flow/top/unused/wide_distributor_gaps.patch`) overflowed M6 over the
  north tiles. Flat timing reads hold -18.1 ps at SS on the pass-through
  inputs (-16.9 ps on the top before the rebuild).
- The top's clock tree: the own clock report reads 239.5 ps of skew at SS
  and 163.5 ps at FF. A
  trunk along the spine (`flow/top/trunk.tcl`) cut the spread of the top's
  registers at the tree stage from 100.6 to 35.6 ps, but it is not part of
  the flow yet (`runs/top-clock-trunk.rst`).
- Mutants 12 and 19 of the top's run survive without a test or proof
  (`doc/verification.rst`).
- `make signoff` has not yet run from an empty folder in one working session.
- The tile's own constraints still drive its inputs from a BUFx4 cell,
  sharper than the 80 ps budget its views are characterized at.

The history of the routed tops and every run record are in `runs/index.rst`.

CI runs `.ci/run`, which installs what it needs and calls `make ci`: the
function checks, the M3 spacing self-test, the tile's flow through placement with its checks, and the
early sign-off checks on the top's synthesized netlist against views of the
placed tile. It passed on commit 5e40692 from a fresh clone with an empty
HOME in 18 min 18 s (JOBS=4).

## Tools

The project needs these installed tools and nothing else:

- `signoff`, the sign-off command, which judges every level
  (`signoff help` tells what it checks). Only its SIGNOFF PASS is a sign-off.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
  Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
- Python 3 with its standard library.
- make and a C++ compiler (g++) for Verilator's models; `.ci/run` installs
  these two from Debian's packages where they are missing.

## Running it

| command | what it does |
| --- | --- |
| `make ci` | the test command of CI: model self-test, lock, design, bench, mutants and coverage, the M3 spacing self-test, the tile's flow through placement with its checks, and the early sign-off checks |
| `make bench` | lock, design and bench at the top |
| `make tile-final`, `make tile-views` | the tile to GDS, and its abstract and timing views |
| `make top-groute`, `make top-route`, `make top-final` | the top through global routing, detailed routing and GDS |
| `make top-eco` | the top's ECO stage on its routed database: setup, hold and slew repair on the extracted wires by threshold-voltage swaps of the failing paths' cells, of the clock buffers that launch them, of the registers that capture them, of the clock cells that capture the hold misses and of the drivers of pins over the slew limit, which keep every cell's layout and every wire; the spacing ECO reads its database (`TOP_FINISH_FROM=8_eco` or `7_route` makes `make top-final` read the ECO or the route stage's instead) |
| `make signoff-tile`, `make signoff-top` | a whole sign-off run of one level |
| `make signoff` | every level from synthesis to GDS, then the sign-off command at both levels and the own checks (`make own-checks`) |
| `make xcheck` | the four-state reset simulation, in both reset orders |
| `make top-spacing` | the top's spacing ECO: the supply stacks at M3 gaps under 18 nm beside a signal wire taken out, measured on a GDS streamed from the ECO stage's database; `make top-final` reads its database |
| `make scan-shift`, `make scan-shift-top`, `make flat-timing`, `make own-tile`, `make own-top`, `make spacing-top` | the own checks of the routed levels |
| `make spacing-selftest` | the M3 spacing check's self-test on small layouts with and without gaps (part of `make ci`) |
| `make mutant-proofs` | the equivalence proofs of the surviving mutants |
| `make views` | the hand-off views of both levels |

`build/` may be a link to a cache folder; every stage reruns only when the
content of its inputs changed. Run `make scan-shift-top` and `make flat-timing`
one after the other, not side by side, since both rewrite the tile's stage
hashes.

## Scripts outside the build

These scripts stay in the tree for the runs they made; no make target or CI
step runs them on the current layout.

| script | what it does | where it runs |
| --- | --- | --- |
| `flow/top/unused/eco_repair.tcl` | the top's earlier ECO stage: slew, setup and hold repair with buffers on the routed database | at commit 38a4cf3, where it is `flow/top/eco.tcl` and `make top-eco` runs it (`runs/top-route-eighth.rst`) |
| `flow/top/unused/eco_skew_size.tcl` | an ECO stage that moved clock pins between leaves (useful skew), sized cells with a legalization and rerouted the touched nets | at commit 012f39a, where it is `flow/top/eco.tcl` and `make top-eco` runs it (`runs/top-eco-handshake.rst`) |
| `flow/top/unused/wide_distributor_gaps.patch` | a floorplan that widens the two inner distributor gaps by 1.296 um each, taken from the pin-access strips | applied with `git apply` to the flow of commit 3de469e, then `make top-final` from the floorplan (`runs/top-eco-handshake.rst`; the run was stopped in its detailed route) |
| `scripts/swap_sram_stacks.tcl` | puts another power grid's SRAM supply stacks into a copy of a routed top, for the static drop analysis only | at commit 50a8500, on the eighth routed top's database (`runs/top-route-eighth.rst`); the flow now builds that grid |

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file, `dwln_params.vh` with `LANES` |
| `tb/` | the top-level testbench and the SRAM models |
| `model/` | the reference model and the case generator |
| `tests/` | the cases the generator writes, and the mutant proofs |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings, the Tcl stages of both levels and the hand-off views |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration, verification and review |
| `runs/` | the table of runs, run records and layout pictures |
