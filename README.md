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

**Status: not signed off.** The RTL and its testbench pass the sign-off
command's function checks, and both levels are placed on their floorplans.
No level has passed a whole sign-off run yet; the open items are listed in
`signoff/pending` and below.

## Targets and results

The bench, mutant and coverage figures come from sign-off runs on the RTL of
commit 35d35d1 (bench) and the RTL of commit 3365371, at which the RTL is frozen. The layout figures come from the
runs that each row names.

| target | limit | measured | source |
| --- | --- | --- | --- |
| lanes per tile | 2 to 3 | 2 | `FIGURE lanes`, bench |
| run interval at C = 96 | 15C / L = 720 cycles | 672 | `FIGURE run_interval_c96`, bench |
| run interval at C = 384 | 2880 cycles | 2688 | `FIGURE run_interval_c384`, bench |
| statistics loop | at most 24 cycles | 22 | `FIGURE stats_loop_cycles`, bench |
| pass-through latency | exactly 2 cycles | 2 to 2 | `FIGURE passthrough_cycles_*`, bench |
| mutants caught | 26 of 30, 14 of 20 | top 27 of 30, 18 of 20; tile 27 of 30 | signoff `--only mutants` |
| coverage, lines and branches | 90% | 100%, 99.8% | signoff `--only coverage` |
| tile cells after synthesis | 52,000 planned x 1.5 | 35,012 | runs/synthesis-lanes.rst |
| tile WNS at SS, placed / routed | within 5% (-47 ps) | 0 ps / +2.8 ps | runs/tile-signoff-second.rst |
| top placed WNS at SS | within 5% (-47 ps) | +34.7 ps (hold -2.9 ps before the clock tree) | runs/top-place-units.rst |
| tile utilization | 60% | 61% placed, 65.5% routed | `place:` log, signoff |
| top utilization of the free area | 52% | 52.5% of 11,482 um2 | `floorplan:` log of the top |
| SLVT share | at most 35% of cells | 18.6% after synthesis | runs/synthesis-lanes.rst |
| static IR drop | 0.3% tile, 1.7% top | tile passes, top not run | signoff ir |
| sign-off at every level | SIGNOFF PASS | not reached | `signoff/pending` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the review table (`doc/design_review.rst`), the bit-exact model and its cases,
the full RTL of both levels, the self-checking testbench with its nine runs,
mutants and coverage, the four-state reset check, and the flow through
placement at both levels.

Open, each with its figure in `signoff/pending`:

- The tile's second whole sign-off run (`runs/tile-signoff-second.rst`, flow
  of commit aac3f9d) passes structure, equivalence, RTL, routing, DRC, LVS,
  gatesim, mutants (27 of 30), IR and functional timing. Open are 41 slew
  misses (worst 357.9 ps against 320 ps), shift-mode hold at -37.3 ps on
  the 128 staging read bits, and the run record.' The rows of the checks that
  now pass are removed from `signoff/pending`.
- The tile's hold ECO stage (`make tile-eco`) clears every hold endpoint
  that the flow sees, then its detailed route stops with a segmentation
  fault, so it is not part of the hand-off.
- The top is placed on its floorplan (die 480.3 x 242.7 um). Its clock tree,
  routing, GDS and whole sign-off run, the flat timing script and the scan
  shift through the top's chains are not landed yet.
- The RTL is frozen at commit 3365371, and the outline figures stand in
  `doc/plan.rst`. The interface now asks for resets of at least two edges,
  since the frozen RTL misbehaves on a core reset sampled at one edge only.

CI also runs the early sign-off checks on the top's synthesized netlist,
against views of the placed tile.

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
| `make signoff` | every level from synthesis to GDS, then the sign-off command and the own checks |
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
