# Veleta-DWLN

Veleta-DWLN is the fused depthwise-convolution and layer-normalization engine
of a phone NPU. It runs the 7x7 depthwise convolution of a ConvNeXt-style
layer on a 512-bit activation stream, normalizes every output pixel over its
96 to 384 channels, and streams INT8 results to the matrix engine, bit for bit
as the reference model computes them. It is hardened in ASAP7 for a 937.5 ps
core clock as eight identical tiles (`dwln_tile`, two channel lanes each)
under a top (`dwln_top`) that holds the 14 SRAM macros, the statistics unit,
the reorder buffer and the register-ring configuration.

![placed top](runs/top_placed.png)

The routed tile, from its GDS ([runs/tile_routed.png](runs/tile_routed.png)):

![routed tile](runs/tile_routed.png)

**Status: the tile is signed off; the top is not.** The RTL and its testbench
pass the sign-off command's function checks. The tile, routed to GDS and
mended by an ECO stage on its extracted wires, passes a whole sign-off run
(SIGNOFF PASS, 27 checks). The top's global route now leaves an overflow of
8,058 where it left 430,108; its detailed route does not converge yet, and
its final database, GDS and whole sign-off run are open. The open items are
listed in `signoff/pending` and below.

## Targets and results

The bench, mutant and coverage figures come from sign-off runs on the RTL of
commit 7208156 (top) and the frozen tile RTL of commit 3365371. The tile's
layout figures come from its fourth whole sign-off run
(`runs/tile-signoff-fourth.rst`: flow of commit adbc91f through routing, the
ECO stage and final stage of commit 20db867); the top's from the runs that each
row names.

| target | limit | measured | source |
| --- | --- | --- | --- |
| lanes per tile | 2 to 3 | 2 | `FIGURE lanes`, bench |
| run interval at C = 96 | 15C / L = 720 cycles | 672 | `FIGURE run_interval_c96`, bench |
| run interval at C = 384 | 2880 cycles | 2688 | `FIGURE run_interval_c384`, bench |
| statistics loop | at most 24 cycles | 22 | `FIGURE stats_loop_cycles`, bench |
| pass-through latency | exactly 2 cycles | 2 to 2 | `FIGURE passthrough_cycles_*`, bench |
| mutants caught | 26 of 30, 14 of 20 | top 27 of 30, 18 of 20; tile 27 of 30, 16 of 20 | signoff `--only mutants` |
| coverage, lines and branches | 90% | top 100%, 99.8%; tile 100%, 100% | signoff `--only coverage` |
| tile cells after synthesis | 52,000 planned x 1.5 | 35,012 | runs/synthesis-lanes.rst |
| tile WNS at SS, placed / signed off | within 5% (-47 ps) | 0 ps / +47.0 ps | runs/tile-signoff-fourth.rst |
| tile hold, worst | 0 | +9.2 ps (FF, shift) | runs/tile-signoff-fourth.rst |
| tile slew at SS | at most 320 ps | met | runs/tile-signoff-fourth.rst |
| tile static IR drop | 0.3% | 0.21% | runs/tile-signoff-fourth.rst |
| tile power, TT | none set | 11.4 mW | runs/tile-signoff-fourth.rst |
| top placed WNS at SS | within 5% (-47 ps) | -81.4 ps, ideal clocks (the reorder unit's held words) | `place:` log of the top, flow of 7208156 |
| top WNS after its clock tree | none set | -147.8 ps (hold buffers on the weight inputs) | `cts:` log of the top, flow of 7208156 |
| top global routing | no overflow | 8,058 after five rounds (143,485 in one pass before) | runs/top-route-congestion.rst |
| tile utilization | 60% | 61% placed, 66% routed | `place:` and `finish:` logs |
| top utilization of the free area | 52% | 52.4% of 11,798 um2 | `floorplan:` log of the top |
| SLVT share | at most 35% of cells | 18.6% after synthesis | runs/synthesis-lanes.rst |
| sign-off at every level | SIGNOFF PASS | tile PASS; top not run | `signoff/pending` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the review table (`doc/design_review.rst`), the bit-exact model and its cases,
the full RTL of both levels, the self-checking testbench with its nine runs,
mutants and coverage, the four-state reset check, the flow through
placement at both levels, and the tile: routed, mended by the ECO stage
(`flow/tile/eco.tcl`), signed off, with its GDS, abstract and timing views at
SS, TT and FF.

Open, each with its figure in `signoff/pending`:

- The top's routing. Two causes of the spine's overflow were found and
  mended (`runs/top-route-congestion.rst`): the supply stacks from M5 to M8
  left a 1.5 um pad on M6 at every M5 strap and blocked three quarters of
  M6, and the SRAMs, which block M1 to M4 over the spine's full height, left
  M6 alone for the east-west buses. The stacks now have two rows of cuts, and
  a 6 um routing band above and below the SRAMs, counted as their halo,
  makes the die 254.880 um tall. What overflow is left lies where the
  activation bus comes down from the north pins into the feeder's gap, and
  in rows over the tiles where the router's model leaves one M6 track.
- The top is not routed (`runs/top-route-first.rst`). The route stage's
  repair on global routes made no progress in 17 minutes and was stopped. A
  detailed route from the global routes without that repair
  (`TOP_ROUTE_REPAIR=0`) ended its first round with 105,115 violations after
  35 minutes and was stopped in its second. The top's final database, GDS,
  whole sign-off run, flat timing, routed scan shift and clock report wait
  for a route. The router's model halves M6 over the tiles, likely as a
  transition layer under an obstruction, which the record also shows.
- Top timing after its clock tree: -147.8 ps at SS, where hold repair put
  two HB4 delay cells on each weight input bit ahead of a long wire; the
  reorder unit's held-word count is the worst path before the tree.
- The RTL was frozen at commit 3365371. One change followed, to the feeder
  and the parameter store, with the report that called for it
  (`doc/plan.rst`, "RTL freeze"). The interface asks for resets of at least
  two edges, since the frozen RTL misbehaves on a core reset sampled at one
  edge only.

CI also runs the early sign-off checks on the top's synthesized netlist,
against views of the placed tile. `.ci/run` was last run here on commit
70ca610 from a fresh clone with an empty HOME: it passed in 15 minutes 31 s.

## Tools

The project needs these installed tools and nothing else:

- `signoff`, the sign-off command, which judges every level
  (`signoff help` tells what it checks). Only its SIGNOFF PASS is a sign-off.
- OpenROAD and OpenROAD-flow-scripts with the ASAP7 platform (`FLOW_HOME`),
  Yosys with `read_slang`, Verilator, Icarus Verilog and KLayout.
- Python 3 with its standard library.

## Running it

| command | what it does |
| --- | --- |
| `make ci` | the test command of CI: model self-test, lock, design, bench, mutants and coverage, the tile's flow through placement with its checks, and the early sign-off checks |
| `make bench` | lock, design and bench at the top |
| `make tile-route`, `make tile-final` | the tile through routing and GDS |
| `make top-place` | the top through placement |
| `make xcheck` | the four-state reset simulation |
| `make signoff` | every level from synthesis to GDS, then the sign-off command at both levels and the own checks (`make own-checks`) |
| `make own-tile`, `make scan-shift` | bit slices, SLVT share and clock report of the routed tile; its scan shift |
| `make scan-shift-top`, `make flat-timing`, `make own-top` | the own checks of the routed top |
| `make views` | the hand-off views of both levels |

`build/` may be a link to a cache folder; every stage reruns only when the
content of its inputs changed. `.ci/run` installs what CI needs and calls
`make ci`.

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
