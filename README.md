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
testbench pass the sign-off command's function checks. The RTL of commit
4981df5 mends the apply handshake after power-up and after a core reset
(`runs/apply-handshake.rst`). That change is in the top only, and every
routed-top figure below comes from RTL before it: a top with the mended RTL
is laid out from scratch by the flow, with no ECO on an older database. The
tile, routed to GDS and mended by its ECO stage, passes a whole sign-off run
(SIGNOFF PASS, 28 checks). It was last rebuilt from an empty build folder
with the flow of commit 43cc72b and passed again on 2026-12-26, with every
recorded figure within 0.4% (setup and hold slack to the picosecond). The top is routed but not clean, and `signoff/pending` lists every
open item with its figure.

The best routed top is still the eighth (`runs/top-route-eighth.rst`, flow of
commit dfc9bcc): its whole sign-off run ends SIGNOFF FAIL with 22 checks
passed, on ir (1.747% against 1.7%) and the record, with routing, drc, lvs,
slack, clocks and electrical open. Two floorplans followed it:

- The ninth top put the reorder unit in a gap of its own between the two
  reorder SRAMs, which then faced it (commit 292c150). Its global route came
  out with 839 tracks of overflow against 2,489, but the feeder's gap had
  shrunk to 14.4 um under 74.2 um of stream pins, and its detailed route was
  stopped after four rounds at 31,996 violations (`runs/top-route-ninth.rst`).
- The centre floorplan keeps the eighth top's 40.5 um `centre_west`, reorder
  unit included, and stands the two reorder SRAMs on either side of it, pins
  inward (`runs/top-route-ninth.rst`). Its global route gave 674 tracks of
  overflow, with setup -27.2 ps and hold -37.2 ps. Its route stage, once the
  hold repair kept the buffered input port nets (commit d9c750a), repaired the
  global routes to setup -32.8 ps and hold +3.3 ps, but its detailed route
  started from 64,031 violations and was stopped after six rounds at 10,063
  (`runs/top-route-centre.rst`). The route stage's incremental global routes
  had run without the global-route stage's layer and strip adjustments.
- The flow of the current commit gives every stage the same global-route
  settings and places the parameter store's copy buffers in their
  distributors' gaps. Built to the global route, that took the overflow from
  674 to 455 tracks and cleared both hotspots of the overflow map, with setup
  -73.4 ps and hold -27.8 ps on the global routes (commit be7513f). The route
  stage's repair brought them to -28.6 ps and -9.7 ps, but its detailed route
  still started from 52,568 violations and left 21,819 after round 1, against
  35,728 and 10,398 without the repair, and was stopped. Routed globally
  again in full after the repair, the same cells started the detailed route
  at 39,567, so the route stage now does that. No top has been routed to the
  end with this flow.

## Targets and results

The bench, mutant and coverage figures come from sign-off runs on commit
366691a (top: RTL with the mended apply handshake and its testbench) and on
the frozen tile RTL of commit 3365371. The tile's layout figures come from its fourth whole sign-off run
(`runs/tile-signoff-fourth.rst`), passed again on 2026-12-26 on a tile
rebuilt from an empty folder, with every recorded figure within 0.4% (setup and hold slack to the picosecond). The top's routed figures come from the eighth
routed top (RTL of commit 0049855, flow of commit dfc9bcc, sign-off run of
2026-12-25), and its own checks ran with the scripts of commit 359fc79.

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
| top placed WNS at SS | within 5% (-47 ps) | -37.7 ps, ideal clocks | runs/top-route-eighth.rst |
| top WNS after its clock tree | none set | -6.8 ps, hold -10.4 ps | runs/top-route-eighth.rst |
| top global routing | no overflow | 2,489 (eighth routed top); 839 (ninth); 674 (centre floorplan); 455 (flow of the current commit, 4-thread trial) | runs/top-route-eighth.rst, runs/top-route-ninth.rst, runs/top-route-centre.rst |
| top detailed routing | no violation | 390 after twelve rounds (eighth routed top); ninth stopped after four rounds at 31,996; centre floorplan stopped after six at 10,063 | runs/top-route-eighth.rst, runs/top-route-ninth.rst, runs/top-route-centre.rst |
| top WNS at SS, routed | 0 | -53.9 ps (hold -32.8 ps at SS, -27.1 ps at FF, the same in shift) | whole sign-off run, runs/top-route-eighth.rst |
| top flat timing, SS / FF | 0 | setup -105.1 / +13.4 ps, hold -50.7 / -34.9 ps | `make flat-timing` on the eighth routed top |
| top scan shift, routed | every chain flushes | 8 chains, 67,553 flops, no mismatch (eighth routed top) | `make scan-shift-top` |
| tile utilization | 60% | 61% placed, 66% routed | `place:` and `finish:` logs |
| die area, tile / top | 9,270 / 122,700 um2 at most (outline at RTL freeze) | 9,268.3 / 122,674.3 um2 | whole sign-off runs |
| tile slices | every scripted flop within 1 um of its slice | 3,108 flops, worst 0.000 um | runs/tile-slices.rst |
| top utilization of the free area | 52% | 52.7% of 11,986 um2 (eighth), 53.0% of 11,893.6 um2 (flow of commit 43cc72b) | `floorplan:` log of the top |
| top static IR drop | 1.7% from the pads | 1.747% (VSS), 12.2 mV at the staging banks' SRAMs | whole sign-off run, runs/top-route-eighth.rst |
| SLVT share | at most 35% of cells | tile 14.0%, top 13.7% (eighth routed top) | `make own-tile`, `make own-top` |
| sign-off at every level | SIGNOFF PASS | tile PASS; top FAIL on ir and on the record it was written into, 22 checks pass; routing, drc, lvs, slack, clocks and electrical open | runs/top-route-eighth.rst, runs/signoff.csv, `signoff/pending` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the design review (`doc/design_review.rst`), the bit-exact model and its cases,
the full RTL of both levels, the self-checking testbench with its twelve runs,
mutants and coverage, the four-state reset check in two reset orders, the flow through placement
at both levels, and the tile: routed, mended by its ECO stage, signed off,
with its GDS, abstract and timing views at SS, TT and FF. The top reaches a
routed database and GDS through every stage, and `make views` builds the
hand-off views of both levels (`doc/integration.rst`).

Open, each with its figure in `signoff/pending`:

- The top's routing: no top has been routed to the end with the current
  flow. The causes found so far, each mended in turn: supply
  stacks over M6, SRAMs that left M6 alone for the east-west buses, stream
  pins far from the feeder, the feeder packed under those pins, the Nesterov
  step's uneven gaps, the SRAM grid's stack pads on M6, the reorder unit's
  write data crossing the reorder SRAMs to reach their pins (eighth), and the
  router's layer model at the staging banks' pin strips, which took the M5
  and M7 overflow (`runs/top-overflow-map.rst`). The track budget of the
  spine is in `doc/floorplan.rst`.
- The top's static IR drop: 1.747% on the eighth top, whose SRAM grid kept
  three stack rows a net. The flow keeps six, which read 1.519% when put into
  a copy of the eighth top's routed database; no top with that grid has been
  routed to the end.
- The top's timing after routing (eighth top): setup -53.9 ps and hold
  -32.8 ps at SS, 175 pins over the slew limit, port skew 58.9 ps against
  46.9 ps. The route stage now repairs hold on the global routes as well
  (ninth top: -57.5 to -9.9 ps). Flat timing reads setup -105.1 ps at SS on
  the eighth top, because the tile's views then assumed a sharp input edge.
  The views now carry an 80 ps input budget (`doc/plan.rst`, "Tile
  boundary"), which no routed top has been built against yet.
- The top's clock tree: the own clock report reads 194.2 ps of skew at SS on
  the eighth top. A trunk along the spine (`flow/top/trunk.tcl`) cut the
  spread of the top's registers at the tree stage from 100.6 to 35.6 ps, but
  it is not part of the flow yet (`runs/top-clock-trunk.rst`).
- The route stage's repair on the global routes left a detailed route that
  started from about half again as many violations as one without the
  repair and converged more slowly. Most of it came from the incremental
  global routes, which the stage now replaces by a full route after the
  repair; that step has not yet run inside the stage
  (`runs/top-route-centre.rst`).
- The ECO stage's detailed route did not converge on the eighth top. It now
  legalizes only the cells it changes, within 40 by 80 um, and routes
  globally with the global-route stage's settings; it has not run since.
- Mutants 12 and 19 of the top's run survive without a test or proof
  (`doc/verification.rst`).
- `make signoff` has not yet run from an empty folder in one working session.
- The tile's own constraints still drive its inputs from a BUFx4 cell,
  sharper than the 80 ps budget its views are characterized at.

The history of the routed tops and every run record are in `runs/index.rst`.

CI runs `.ci/run`, which installs what it needs and calls `make ci`: the
function checks, the tile's flow through placement with its checks, and the
early sign-off checks on the top's synthesized netlist against views of the
placed tile. It passed on commit 527999b from a fresh clone with an empty
HOME in 21 min 10 s (JOBS=4, beside the tile's route and ECO stages on 8
threads).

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
| `make ci` | the test command of CI: model self-test, lock, design, bench, mutants and coverage, the tile's flow through placement with its checks, and the early sign-off checks |
| `make bench` | lock, design and bench at the top |
| `make tile-final`, `make tile-views` | the tile to GDS, and its abstract and timing views |
| `make top-groute`, `make top-route`, `make top-final` | the top through global routing, detailed routing and GDS |
| `make signoff-tile`, `make signoff-top` | a whole sign-off run of one level |
| `make signoff` | every level from synthesis to GDS, then the sign-off command at both levels and the own checks (`make own-checks`) |
| `make xcheck` | the four-state reset simulation, in both reset orders |
| `make scan-shift`, `make scan-shift-top`, `make flat-timing`, `make own-tile`, `make own-top` | the own checks of the routed levels |
| `make mutant-proofs` | the equivalence proofs of the surviving mutants |
| `make views` | the hand-off views of both levels |

`build/` may be a link to a cache folder; every stage reruns only when the
content of its inputs changed. Run `make scan-shift-top` and `make flat-timing`
one after the other, not side by side, since both rewrite the tile's stage
hashes.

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
