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

**Status: not signed off.** The RTL and its testbench pass the sign-off
command's function checks. The tile is routed to GDS and passes every
sign-off check but two: 46 slew misses on one net and hold misses of up to
17.6 ps on three scan hops. The top is placed and its clock tree built in
trial runs, but it does not route: its spine has too little horizontal
routing over the SRAMs. The open items are listed in `signoff/pending` and
below.

## Targets and results

The bench, mutant and coverage figures come from sign-off runs on the RTL of
commit 35d35d1 (bench) and the RTL of commit 3365371, at which the RTL is
frozen. The tile's layout figures come from its third whole sign-off run
(`runs/tile-signoff-third.rst`: flow of commit adbc91f through routing and of
6b02e8e after it); the other layout figures from the runs that each row
names.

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
| tile WNS at SS, placed / routed | within 5% (-47 ps) | 0 ps / +24.8 ps | runs/tile-signoff-third.rst |
| tile hold, worst | 0 | -17.6 ps at FF (3 scan hops) | runs/tile-signoff-third.rst |
| tile slew at SS | at most 320 ps | 364.8 ps on 46 pins of one net | runs/tile-signoff-third.rst |
| top placed WNS at SS | within 5% (-47 ps) | +34.7 ps (hold -2.9 ps before the clock tree), with the placement of an earlier flow | runs/top-place-units.rst |
| top global routing | no overflow | 143,485 overflow in one pass | runs/top-route-congestion.rst |
| tile utilization | 60% | 61% placed, 66% routed | `place:` and `finish:` logs |
| top utilization of the free area | 52% | 52.5% of 11,482 um2 | `floorplan:` log of the top |
| SLVT share | at most 35% of cells | 18.6% after synthesis | runs/synthesis-lanes.rst |
| static IR drop | 0.3% tile, 1.7% top | tile passes, top not run | signoff ir |
| tile power | none set | 11.38 mW | runs/tile-signoff-third.rst |
| sign-off at every level | SIGNOFF PASS | not reached | `signoff/pending` |

## What is closed and what is open

Closed: the specification (`doc/plan.rst`), the interface (`doc/interface.rst`),
the review table (`doc/design_review.rst`), the bit-exact model and its cases,
the full RTL of both levels, the self-checking testbench with its nine runs,
mutants and coverage, the four-state reset check, the flow through
placement at both levels, and the tile's flow to GDS with its abstract and
its timing views at SS, TT and FF.

Open, each with its figure in `signoff/pending`:

- The tile's third whole sign-off run (`runs/tile-signoff-third.rst`)
  passes 24 checks and records its figures in `runs/signoff.csv`. The
  staging read bits' shift-mode hold of the second run is met. Open are 46
  slew misses at SS (worst 364.8 ps against 320), all loads of one buffer on
  99 loads, and hold misses of -17.6 ps at FF and -7.5 ps at TT on three scan
  hops. A routing stage with a fanout limit and a 25 ps hold margin did not
  converge at global route. The hold ECO stage (`make tile-eco`) that would
  mend both on the routed database is not in the hand-off: its last run
  ended in a segmentation fault, before the flow's extraction was fixed.
- The flow's own timing after extraction had annotated no parasitics in the
  timer; it does now, and its figures equal sign-off's. The tile's timing
  views of earlier runs gave the tile's clock latency at SS as 132 to 168 ps;
  the views of this run give 192 to 259 ps, and sign-off's mean is 246 ps.
- The top does not route. Global routing overflows in the spine, where the
  SRAMs fill its height and leave M6 as the only horizontal layer over 300 of
  its 480 um (`runs/top-route-congestion.rst`). Its clock tree with the SRAM
  taps, the 56 lockup latches between tiles, the routing and final stages are
  written and have run only in trials against views of the tile before
  routing; the top's chains flushed through the latches on such a trial. The
  floorplan has to change before the top's clock tree, routing, GDS, whole
  sign-off run and flat timing can land.
- The RTL is frozen at commit 3365371, and the outline figures stand in
  `doc/plan.rst`. The interface asks for resets of at least two edges,
  since the frozen RTL misbehaves on a core reset sampled at one edge only.

CI also runs the early sign-off checks on the top's synthesized netlist,
against views of the placed tile. `.ci/run` was last run here on commit
f07bfd3 from a fresh clone with an empty HOME: it passed in 15 minutes.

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
