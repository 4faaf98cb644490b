# Veleta-DWLN

Veleta-DWLN is the fused depthwise-convolution and layer-normalization engine
of a phone NPU. It runs the 7x7 depthwise convolution of a ConvNeXt-style
layer on a 512-bit activation stream, normalizes every output pixel over its
96 to 384 channels, and streams INT8 results to the matrix engine, bit for bit
as the reference model computes them. It is hardened in ASAP7 for a 937.5 ps
core clock as eight identical tiles (`dwln_tile`, two channel lanes each)
under a top (`dwln_top`) that holds the 14 SRAM macros, the statistics unit,
the reorder buffer and the register-ring configuration.

![routed top](runs/top_routed.png)

The placed top ([runs/top_placed.png](runs/top_placed.png)), and where the detailed
router left its violations ([runs/top_route_violations.png](runs/top_route_violations.png)).

The routed tile, from its GDS ([runs/tile_routed.png](runs/tile_routed.png)):

![routed tile](runs/tile_routed.png)

**Status: the tile is signed off; the top is routed but not clean.** The RTL
and its testbench pass the sign-off command's function checks. The tile,
routed to GDS and mended by an ECO stage on its extracted wires, passes a
whole sign-off run (SIGNOFF PASS, 27 checks). The top is routed to GDS with
19,582 detailed-routing violations left, nearly all in one 30 x 30 um patch
of the feeder's gap. Its whole sign-off run ends SIGNOFF OPEN (21 checks
pass; equiv, rtl, routing, drc, lvs, slack, clocks and electrical stand open
in `signoff/pending` with their figures: setup -340.9 ps, hold -283.5 ps,
shorts, slew; `runs/top-signoff-first.rst`, `runs/top-route-second.rst`).
The open items are listed in `signoff/pending` and below.

## Targets and results

The bench, mutant and coverage figures come from sign-off runs on the RTL of
commit 7208156 (top) and the frozen tile RTL of commit 3365371, the top's
mutant figures with the testbench of commit c590782. The tile's
layout figures come from its fourth whole sign-off run
(`runs/tile-signoff-fourth.rst`: flow of commit adbc91f through routing, the
ECO stage and final stage of commit 20db867); the top's from its first whole
sign-off run and the runs that each row names, all on the RTL of 7208156 and
the flow of commit 647d00d (`runs/top-route-second.rst`).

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
| top WNS after its clock tree | none set | -33.2 ps, hold -36.3 ps | runs/top-place-spread.rst (flow of 931d6e1) |
| top global routing | no overflow | 2,643 after five rounds (3,293 in the routed pass, 8,058 in the first) | runs/top-place-spread.rst |
| top detailed routing | no violation | 19,582 after five rounds | runs/top-route-second.rst |
| top WNS at SS, routed | 0 | -340.9 ps (hold -129.2 ps at SS) | whole sign-off run, runs/top-route-second.rst |
| top flat timing, SS / FF | 0 | setup -340.9 / 0.0 ps, hold -139.5 / -91.4 ps | `make flat-timing` on the routed top |
| top scan shift, routed | every chain flushes | 8 chains, 67,572 flops, no mismatch | `make scan-shift-top` |
| tile utilization | 60% | 61% placed, 66% routed | `place:` and `finish:` logs |
| top utilization of the free area | 52% | 52.4% of 11,798 um2 | `floorplan:` log of the top |
| SLVT share | at most 35% of cells | tile 14.0%, top 13.7% (routed) | `make own-tile`, `make own-top` |
| sign-off at every level | SIGNOFF PASS | tile PASS; top OPEN (21 checks pass; equiv, rtl, routing, drc, lvs, slack, clocks and electrical open) | runs/top-signoff-first.rst, runs/signoff.csv, `signoff/pending` |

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

- The top's routing (`runs/top-route-first.rst`, `runs/top-route-second.rst`).
  Four causes of the spine's overflow were found and mended: supply stacks that
  blocked three quarters of M6, SRAMs that left M6 alone for the east-west
  buses (now a 6 um routing band above and below each), stream pins spread
  about the die's centre far from the feeder that takes them (now straight
  above its gap), and the feeder packed under those pins (placement density
  0.70). Its global route now leaves 3,293 overflow, against 8,058 in the
  first routing pass. The detailed router, given five rounds (2 h 44 min on
  8 threads), wrote the first routed top with 19,582 violations (62,858
  after its first round, 34,006, 32,366, 22,265, then 19,582). 16,956 of them
  lie in one patch of `centre_west` where the cells fill 93% of the rows:
  the placer's Nesterov step stopped on divergence at an overflow of 0.19,
  and the gap's region then drew the cells it had left over the reorder
  SRAMs into the gap's east side. The placement stage now spreads the cells
  evenly over each gap after the Nesterov step, the two centre gaps sharing
  theirs, and the tree stage moves the clock gates to earlier taps
  (`runs/top-place-spread.rst`). The global route of that placement leaves
  2,643 overflow, with WNS -9.1 ps at SS. Its detailed route left 42,945
  and then 13,424 violations after two rounds (62,858 and 34,006 before) and
  was stopped in its third. The new ECO stage (`flow/top/eco.tcl`) and
  sign-off have not yet run on it, so the figures below are still those of
  the first routed top.
- The top's timing, routed, without repair after routing
  (`TOP_ROUTE_REPAIR=0`) and without an ECO stage: setup -340.9 ps at SS
  (two HB4 hold cells at the parameter store's beat register ahead of a
  250 um wire to `u_param_ram_3`), hold -129.2 ps at SS and -110.6 ps at FF
  (the feeder's gated clock arrives 170 ps late through detoured wires),
  -283.5 ps in shift between the two clocks' trees, 1,705 pins over the slew
  limit. The staging banks lead their tiles' registers by 94.2 to 168.2 ps
  (read) in flat timing at SS, against 60 to 150.
- The top's whole sign-off run (`runs/top-signoff-first.rst`) also leaves
  open equiv and rtl on the tiles' 64 scan inputs, which the chains reach
  through lockup latches stitched after synthesis, and rtl on 21 registers
  of the reciprocal square root. Yosys's FSM pass had recoded its `exponent`
  register one-hot, which the RTL now prevents, but no rtl run has read a
  netlist built from that RTL yet. The top's mutant run passes with four survivors, none of which
  changes a transfer at the ports under the interface's rules
  (`doc/verification.rst`, `signoff/pending`, `mutant_survivors`).
- The RTL was frozen at commit 3365371. Two changes followed, to the feeder
  and the parameter store and to the reciprocal square root's encoding, each
  with the report that called for it
  (`doc/plan.rst`, "RTL freeze"). The interface asks for resets of at least
  two edges, since the frozen RTL misbehaves on a core reset sampled at one
  edge only.

CI also runs the early sign-off checks on the top's synthesized netlist,
against views of the placed tile. `.ci/run` passed on commit 60d326f from a
fresh clone with an empty HOME in 18 minutes 23 s (JOBS=4, beside the
top's tree stage and global route on 8 threads).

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
