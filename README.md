# Veleta-DWLN

Veleta-DWLN is the fused depthwise-convolution and layer-normalization engine
of a phone NPU. It runs the 7x7 depthwise convolution of a ConvNeXt-style
layer on a 512-bit activation stream, normalizes every output pixel over its
96 to 384 channels, and streams INT8 results to the matrix engine, bit for bit
as the reference model computes them. It is hardened in ASAP7 for a 937.5 ps
core clock as eight identical tiles (`dwln_tile`, two channel lanes each)
under a top (`dwln_top`) that holds the 14 SRAM macros, the statistics unit,
the reorder buffer and the register-ring configuration.

![routed top](runs/top_routed_fourth.png)

The fourth routed top, from its GDS. The placed top ([runs/top_placed.png](runs/top_placed.png)),
and where the detailed router left its violations in the third and fourth routed tops
([runs/top_route_violations_third.png](runs/top_route_violations_third.png),
[runs/top_route_violations_fourth.png](runs/top_route_violations_fourth.png)).

The routed tile, from its GDS ([runs/tile_routed.png](runs/tile_routed.png)):

![routed tile](runs/tile_routed.png)

**Status: the tile is signed off; the top is routed but not clean.** The RTL
and its testbench pass the sign-off command's function checks. The tile,
routed to GDS and mended by an ECO stage on its extracted wires, passes a
whole sign-off run (SIGNOFF PASS). The top, routed a third time from its
spread placement, reaches GDS with 1,516 detailed-routing violations left
(19,582 in the first routed top), in two columns at the edges of the reorder
SRAMs. Its whole sign-off run ends SIGNOFF OPEN (22 checks pass): rtl, routing, drc, lvs,
slack, clocks and electrical stand open in `signoff/pending` with their
figures (setup -33.4 ps and hold -79.8 ps at SS, -282.7 ps in shift, 97
shorts, 1,130 pins over the slew limit; `runs/top-route-third.rst`). The
top's ECO stage repaired hold to its margin but its detailed route did not
converge, so the final top is the route stage's, without repair after
routing.

A fourth top was then built with `make signoff` from a new checkout and an
empty build folder (`runs/top-route-fourth.rst`, flow and RTL of commit
3a3c198): the tile came out as signed off (its whole run again SIGNOFF PASS,
every recorded figure equal), and the top reached GDS with 930 detailed-route
violations, hold -40.0 ps and setup -84.6 ps at SS in its final stage's own
timing, and sign-off's rtl and equiv checks pass on it (its slack, clocks and
electrical checks stay open: 959 slew pins, hold -39.2 ps at SS and -341.6 ps
in shift). The run was stopped
before the top's whole sign-off, so the other figures below and in
`signoff/pending` are still the third routed top's.

## Targets and results

The bench, mutant and coverage figures come from sign-off runs on the RTL of
commit 7208156 (top) and the frozen tile RTL of commit 3365371, the top's
mutant figures with the testbench of commit c590782. The tile's
layout figures come from its fourth whole sign-off run
(`runs/tile-signoff-fourth.rst`: flow of commit adbc91f through routing, the
ECO stage and final stage of commit 20db867). The top's layout figures come
from its third routed pass (`runs/top-route-third.rst`): RTL of commit
2960c39, placement with the flow of 931d6e1, tree stage and routing with the
flow of 60d326f, the final stage reading the route stage's database, and the
whole sign-off run recorded with the configuration of commit 9091d8e.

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
| top placed WNS at SS | within 5% (-47 ps) | -51.0 ps, ideal clocks (0.0 ps with the flow of 647d00d) | runs/top-place-spread.rst (flow of 931d6e1) |
| top WNS after its clock tree | none set | -33.2 ps, hold -35.7 ps | runs/top-route-third.rst |
| top global routing | no overflow | 2,893 after five rounds (3,293 in the second routed pass, 8,058 in the first) | runs/top-route-third.rst |
| top detailed routing | no violation | 1,516 after five rounds (19,582 in the first routed top); fourth routed top 930, not signed off | runs/top-route-third.rst, runs/top-route-fourth.rst |
| top WNS at SS, routed | 0 | -33.4 ps (hold -79.8 ps at SS, -60.6 ps at FF, -282.7 ps in shift); fourth routed top, final stage's timing: -84.6 ps, hold -40.0 ps at SS and -29.6 ps at FF | whole sign-off run, runs/top-route-third.rst; runs/top-route-fourth.rst |
| top flat timing, SS / FF | 0 | setup -168.4 / 0.0 ps, hold -88.2 / -46.5 ps | `make flat-timing` on the third routed top |
| top scan shift, routed | every chain flushes | 8 chains, 67,553 flops, no mismatch (third routed top) | `make scan-shift-top` |
| tile utilization | 60% | 61% placed, 66% routed | `place:` and `finish:` logs |
| top utilization of the free area | 52% | 52.4% of 11,798 um2 | `floorplan:` log of the top |
| SLVT share | at most 35% of cells | tile 14.0%, top 14.1% (third routed top) | `make own-tile`, `make own-top` |
| sign-off at every level | SIGNOFF PASS | tile PASS; top OPEN (22 checks pass; rtl, routing, drc, lvs, slack, clocks and electrical open) | runs/top-route-third.rst, runs/signoff.csv, `signoff/pending` |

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

- The top's routing (`runs/top-route-first.rst`, `runs/top-route-second.rst`,
  `runs/top-place-spread.rst`, `runs/top-route-third.rst`). Five causes of
  congestion were found and mended in turn: supply stacks over M6, SRAMs that
  left M6 alone for the east-west buses, stream pins far from the feeder, the
  feeder packed under those pins, and the Nesterov step's uneven gaps (now
  spread evenly after it, `spread_in_gaps`). The third routed top's global
  route leaves 2,893 overflow and its detailed route 1,516 violations after
  five rounds in 1 h 49 min on 8 threads (42,509 after the first round). They
  lie in two 10 um columns at the edges of the reorder SRAMs, mostly on M6,
  where the buses over the SRAMs come down. Sign-off counts 1,510 rule markers,
  295 shorted nets, 97 shorts in lvs and 290 drc markers in the windows drawn.
- The top's timing after routing, without repair: setup -33.4 ps at SS on the
  lockup latch ahead of tile 4's scan input (half a period for a long wire;
  since commit 186a2c6 functional mode times no setup through the tiles' scan
  inputs, whose arc only the tile's timing view keeps, `doc/integration.rst`),
  `act_ready` -4.1 ps; hold -79.8 ps at SS (the feeder's skid registers) and
  -60.6 ps at FF (the first pass-through stage), -282.7 ps in shift between
  the two clocks; 1,130 pins over the slew limit, the worst on pass-through
  nets across a tile (951.5 ps); port skew 72.5 ps against 46.9. Flat timing
  reads setup -168.4 ps at SS into the tiles' `u_stat_table` registers, and
  the staging bank of tile 7 leads its write register by 54.4 ps against at
  least 60.
- The top's ECO stage (`flow/top/eco.tcl`, `make top-eco`) repaired slew, setup
  and hold on the extracted routes (hold to +10 ps, with the input ports' nets
  freed, `flow/top/hold.tcl`), but its detailed route counted 1,189,363
  violations at 40% of its first round and was stopped; the cause is not
  found. The final stage reads the route stage's database by default
  (`TOP_FINISH_FROM=7_route`, `flow/top/top.mk`).
- rtl: in the third routed top, 12 registers of the reciprocal square root's
  Newton step (`newton_operand[16:11]`, `newton_sum[0][54:49]`) differed from
  the RTL in the register-by-register proof. The six sum bits are 0 after any
  clock, so synthesis made them constants while the proof starts from any
  register values. Commit 0049855 gives that sum its 49 bits, and on the
  fourth routed top `signoff run --only rtl` passes (14 of 30,745 compare
  points rest on random simulation, as its note says); its pending row is
  gone. The `exponent` register and the tiles' scan
  inputs now match (the tiles' scan inputs are held at their RTL value 0 in
  the comparisons, `signoff/dwln_top.toml`), and equiv passes.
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
- `make signoff` has not run to its end from a clean checkout. Started in a
  new checkout with an empty build folder, it ran the function checks, built
  the tile and the top to GDS, and was stopped in the tile's sign-off run, 5 h
  23 min after its start, for lack of time (`runs/top-route-fourth.rst`). An
  earlier fresh clone rebuilt the tile byte for byte
  (`runs/top-route-third.rst`).

CI also runs the early sign-off checks on the top's synthesized netlist,
against views of the placed tile. `.ci/run` passed on commit 0049855 from a
fresh clone with an empty HOME in 21 minutes 27 s (JOBS=4, beside the tile's
flow on 8 threads).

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
