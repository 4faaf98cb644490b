# Veleta-DWLN

Veleta-DWLN is the fused depthwise-convolution and layer-normalization engine
of a phone NPU. It runs the 7x7 depthwise convolution of a ConvNeXt-style
layer on a 512-bit activation stream, normalizes every output pixel over its
96 to 384 channels, and streams INT8 results to the matrix engine, bit for bit
as the reference model computes them. It is hardened in ASAP7 for a 937.5 ps
core clock as eight identical tiles (`dwln_tile`, two channel lanes each)
under a top (`dwln_top`) that holds the 14 SRAM macros, the statistics unit,
the reorder buffer and the register-ring configuration.

![routed top](runs/top_routed_fifth.png)

The fifth routed top, from its GDS. The placed top ([runs/top_placed.png](runs/top_placed.png)),
and where the detailed router left its violations in the fourth and fifth routed tops
([runs/top_route_violations_fourth.png](runs/top_route_violations_fourth.png),
[runs/top_route_violations_fifth.png](runs/top_route_violations_fifth.png)).

The routed tile, from its GDS ([runs/tile_routed.png](runs/tile_routed.png)):

![routed tile](runs/tile_routed.png)

**Status: the tile is signed off; the top is routed but not clean.** The RTL
and its testbench pass the sign-off command's function checks. The tile,
routed to GDS and mended by an ECO stage on its extracted wires, passes a
whole sign-off run (SIGNOFF PASS, again on 2026-12-24 with every recorded
figure within 2%).

`make signoff` ran to its end for the first time on 2026-12-24, on the build
folder that it had filled from an empty one the day before (no stage had to
run again): function checks, both levels' sign-off runs and the own checks
(`runs/top-signoff-fourth.rst`). The fourth routed top's whole run ended
SIGNOFF FAIL (22 checks pass): its constraints had lost the bound on one
crossing, and the record differed.

The fifth routed top (`runs/top-route-fifth.rst`, flow of commits 464394f to
2e3ef51, the fourth top's RTL) puts a repeater for each pass-through bit
between tiles 1 and 2, fixes the clocks of the first pass-through stage, the
core reset synchronizer and chain 0's lockup latch, bounds the crossings in
both modes, and repairs slew and setup on the global route. Its whole
sign-off run ends SIGNOFF FAIL with 23 checks passed, failing only on
the record that it was then written into (`runs/signoff.csv`); routing, drc,
lvs, slack, clocks and electrical stand open in `signoff/pending` with its
figures (setup -74.1 ps and hold -49.9 ps at SS, 2 port registers over the
skew limit, 260 slew pins, 170 shorts). Its detailed route left 2,862 violations (930 in
the fourth top): the repeater channel's rows took area from the spine's
crowded centre gap under the 52% rule.

## Targets and results

The bench, mutant and coverage figures come from sign-off runs on the RTL of
commit 7208156 (top) and the frozen tile RTL of commit 3365371, the top's
mutant figures with the testbench of commit c590782. The tile's
layout figures come from its fourth whole sign-off run
(`runs/tile-signoff-fourth.rst`: flow of commit adbc91f through routing, the
ECO stage and final stage of commit 20db867); the rebuilt tile passed again on
2026-12-24 with every recorded figure within 2%. The top's layout figures come
from its fifth routed pass (`runs/top-route-fifth.rst`): the RTL of commit
0049855 and the flow of commit 2e3ef51, with its whole sign-off run.

| target | limit | measured | source |
| --- | --- | --- | --- |
| lanes per tile | 2 to 3 | 2 | `FIGURE lanes`, bench |
| run interval at C = 96 | 15C / L = 720 cycles | 672 | `FIGURE run_interval_c96`, bench |
| run interval at C = 384 | 2880 cycles | 2688 | `FIGURE run_interval_c384`, bench |
| statistics loop | at most 24 cycles | 22 | `FIGURE stats_loop_cycles`, bench |
| pass-through latency | exactly 2 cycles | 2 to 2 | `FIGURE passthrough_cycles_*`, bench |
| mutants caught | 26 of 30, 14 of 20 | top 27 of 30, 19 of 20; tile 27 of 30, 16 of 20 | signoff `--only mutants` |
| coverage, lines and branches | 90% | top 100%, 99.8%; tile 100%, 100% | signoff `--only coverage` |
| tile cells after synthesis | 52,000 planned x 1.5 | 35,012 | runs/synthesis-lanes.rst |
| tile WNS at SS, placed / signed off | within 5% (-47 ps) | 0 ps / +47.0 ps | runs/tile-signoff-fourth.rst |
| tile hold, worst | 0 | +9.2 ps (FF, shift) | runs/tile-signoff-fourth.rst |
| tile slew at SS | at most 320 ps | met | runs/tile-signoff-fourth.rst |
| tile static IR drop | 0.3% | 0.21% | runs/tile-signoff-fourth.rst |
| tile power, TT | none set | 11.4 mW | runs/tile-signoff-fourth.rst |
| top placed WNS at SS | within 5% (-47 ps) | -37.7 ps, ideal clocks | runs/top-route-fifth.rst |
| top WNS after its clock tree | none set | 0.0 ps, hold -10.4 ps | runs/top-route-fifth.rst |
| top global routing | no overflow | 2,928 after five rounds (2,347 in the fourth routed top) | runs/top-route-fifth.rst |
| top detailed routing | no violation | 973 after twelve rounds, sixth top, not yet signed off (2,862 after five in the fifth) | runs/top-route-sixth.rst |
| top WNS at SS, routed | 0 | -74.1 ps (hold -49.9 ps at SS, -33.7 ps at FF, the same in shift) | whole sign-off run, runs/top-route-fifth.rst |
| top flat timing, SS / FF | 0 | setup -80.5 / 0.0 ps, hold -70.2 / -25.7 ps | `make flat-timing` on the fifth routed top |
| top scan shift, routed | every chain flushes | 8 chains, 67,553 flops, no mismatch (fifth routed top) | `make scan-shift-top` |
| tile utilization | 60% | 61% placed, 66% routed | `place:` and `finish:` logs |
| top utilization of the free area | 52% | 52.7% of 11,986 um2 | `floorplan:` log of the top |
| SLVT share | at most 35% of cells | tile 14.0%, top 14.1% (fifth routed top) | `make own-tile`, `make own-top` |
| sign-off at every level | SIGNOFF PASS | tile PASS; top FAIL on the record it was written into, 23 checks pass; routing, drc, lvs, slack, clocks and electrical open | runs/top-route-fifth.rst, runs/signoff.csv, `signoff/pending` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the review table (`doc/design_review.rst`), the bit-exact model and its cases,
the full RTL of both levels, the self-checking testbench with its nine runs,
mutants and coverage, the four-state reset check, the flow through
placement at both levels, and the tile: routed, mended by the ECO stage
(`flow/tile/eco.tcl`), signed off, with its GDS, abstract and timing views at
SS, TT and FF. The top reaches a routed database and GDS through every
stage, and its eight scan chains flush on the routed netlist.

Open, each with its figure in `signoff/pending`:

- The top's routing (`runs/top-route-first.rst` to `runs/top-route-fifth.rst`).
  Five causes of congestion were found and mended in turn: supply stacks over
  M6, SRAMs that left M6 alone for the east-west buses, stream pins far from
  the feeder, the feeder packed under those pins, and the Nesterov step's
  uneven gaps. The fourth routed top's detailed route left 930 violations; the
  fifth's 2,862 (2,826 router markers in sign-off, 667 shorts, 346 drc markers,
  170 shorts in lvs), at the reorder SRAMs' west pin edge and at the top of
  centre_west, whose rows the repeater channel took under the 52% rule. The
  sixth top (the fifth's global route, twelve router rounds, commit 649ef6e)
  ends at 973 violations, 655 of them at the reorder SRAMs' west edge, where
  1,226 nets cross the SRAM pair on M6 alone; setup -73.9 ps and hold -45.7 ps
  at SS in its final stage. No sign-off run has been made on it yet, so the
  figures below and in `signoff/pending` are still the fifth top's
  (`runs/top-route-sixth.rst`).
- The tree stage of commit 40bc7b2 (a buffer at every switching input, hold
  margins on the streams' inputs) was tried only as far as the global route:
  overflow 2,594, setup -14.5 ps, streams' hold met, pass-through inputs' hold
  -29.3 ps at FF (`runs/top-route-sixth.rst`). The build folder's top stages
  are older than this commit, so `make top-final` starts again from the
  floorplan.
- The top's timing after routing: setup -74.1 ps at SS (a reorder gather into
  distributor 1, 27 endpoints), hold -49.9 ps at SS (the feeder's skid
  registers) and -33.7 ps at FF (the first pass-through stage). The route stage
  repairs slew and setup on the global route (setup 0.0 ps there), but hold
  repair there was too slow with the incremental router and is left to the tree
  stage, and there is no repair after routing. 260 pins stay over the slew limit
  at SS, 475 input ports meet logic without a buffer, and 2 port registers are
  over the skew limit (65.2 ps against 46.9); one lockup latch's clock pin has
  99.2 ps of slew at TT (limit 60). Flat timing reads setup -80.5 ps and hold
  -70.2 ps at SS; the staging banks now lead their tiles by 96.7 to 138.6 ps.
- The top's ECO stage (`flow/top/eco.tcl`, `make top-eco`) repaired slew, setup
  and hold on the extracted routes of the third routed top, but its detailed
  route counted 1,189,363 violations at 40% of its first round and was stopped.
  The detailed router routes every net again on a routed database (tried on the
  fifth top), so an ECO round costs a whole detailed route;
  it has not been run since its incremental global route was given one
  congestion round an update. The final stage reads the route stage's database
  (`TOP_FINISH_FROM=7_route`, `flow/top/top.mk`).
- The top's mutant run passes with four survivors, none of which changes a
  transfer at the ports under the interface's rules (`doc/verification.rst`,
  `signoff/pending`, `mutant_survivors`).
- The RTL was frozen at commit 3365371. Three changes followed, to the feeder
  and the parameter store, to the reciprocal square root's encoding and to the
  width of its Newton step's first row sum, each
  with the report that called for it
  (`doc/plan.rst`, "RTL freeze"). The interface asks for resets of at least
  two edges, since the frozen RTL misbehaves on a core reset sampled at one
  edge only.
- `make signoff` has run to its end only on a build folder that an earlier
  `make signoff` had filled from an empty one (`runs/top-route-fourth.rst`,
  `runs/top-signoff-fourth.rst`); from an empty folder in one go it takes
  longer than one working session (about 2 h 45 min for the tile and 2 h 40 min
  for the top to GDS, then the sign-off runs). The fifth routed top was built
  stage by stage with `make top-final`.
- The outline changed after the freeze with the repeater channel: the die is
  481.302 x 254.880 um = 122,674.3 um2 (`doc/plan.rst`, "Outline").

CI also runs the early sign-off checks on the top's synthesized netlist,
against views of the placed tile. `.ci/run` passed on commit 2e3ef51 from a
fresh clone with an empty HOME in 23 minutes 7 s (JOBS=4, beside the top's
detailed route on 8 threads).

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
| `make tile-route`, `make tile-final` | the tile through routing and GDS |
| `make top-place` | the top through placement |
| `make top-groute`, `make top-route`, `make top-final` | the top through global routing, detailed routing and GDS |
| `make xcheck` | the four-state reset simulation |
| `make signoff` | every level from synthesis to GDS, then the sign-off command at both levels and the own checks (`make own-checks`) |
| `make own-tile`, `make scan-shift` | bit slices, SLVT share and clock report of the routed tile; its scan shift |
| `make scan-shift-top`, `make flat-timing`, `make own-top` | the own checks of the routed top |
| `make views` | the hand-off views of both levels |

`build/` may be a link to a cache folder; every stage reruns only when the
content of its inputs changed. `.ci/run` installs what CI needs and calls
`make ci`. After a whole sign-off run that is to stand,
`python3 scripts/record_figures.py build/signoff/LEVEL/report.json` rewrites
that level's rows of `runs/signoff.csv`, which the `record` check compares
with.

## Layout of the repository

| folder | contents |
| --- | --- |
| `rtl/` | the RTL, one module per file, `dwln_params.vh` with `LANES` |
| `tb/` | the top-level testbench and the SRAM models |
| `model/` | the reference model and the case generator |
| `tests/cases/` | the cases the generator writes |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the Tcl stages of both levels |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configurations, locked limits and the pending list |
| `doc/` | specification, interface, floorplan, integration and review |
| `runs/` | the table of runs, run records and layout pictures |
