Top routed from the spread placement, with the ECO stage
========================================================

These runs took the top from its tree stage to GDS on 2026-12-23: tree stage, routing and ECO
stage with the flow of commits 60d326f (tree stage and routing) and 1bf88f1 with the legalization fix
below (ECO stage), placement of 931d6e1 (``runs/top-place-spread.rst``), RTL of commit 2960c39 (the
reciprocal square root's ``exponent`` kept binary) and the signed-off tile's views. Every stage
ran on 8 threads.

Tree stage
----------

The gate rounds ended with no gate moving (worst gated mean 22.1 ps off the free registers'
mean at SS), so commit 60d326f's restore did not act. Free registers at SS: 8,261 registers,
insertion delay 546.8 ps mean, 502.7 to 593.4 ps, skew 90.6 ps. The staging banks lead their
tiles' registers by 65.2 to 151.3 ps at SS (60 to 150 planned; tile 3's bank 1.3 ps over). The
first pass-through stage is clocked 44.0 to 15.9 ps ahead of the register mean. After repair:
WNS -33.2 ps, worst hold -35.7 ps (``cts.log``), design area 107,289 um2.

Global route
------------

Five rounds, 2,893 overflow (M5 1,262, M7 895, M6 576, M4 149), 1,547,354 um. Estimated on the
global routes: WNS -1.3 ps at SS, worst hold -101.8 ps.

Detailed route
--------------

Five rounds, 1 h 49 min on 8 threads, peak 23.8 GB:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
   * - violations
     - 42,509
     - 13,123
     - 11,224
     - 2,455
     - 1,516
   * - minutes
     - 34.4
     - 34.1
     - 19.5
     - 14.7
     - 6.3

The first routed top (``runs/top-route-second.rst``) had ended its five rounds at 19,582. Of the
1,516 left, M6 holds 711 (365 metal spacing, 225 shorts), M4 354 and M5 176; 1,423,898 um of wire,
766,132 vias. ``scripts/congestion_map.py`` on the router's violation report puts 667 of them in
the 10 um column at x 160 to 170 um and 475 at x 220 to 230 um, both between y 80 and 170 um; the
worst 30 x 20 um window holds 324 at x 200, y 148 um (``runs/top_route_violations_third.png``).

ECO stage
---------

On the extracted routes at SS, before repair: WNS -33.4 ps (TNS -123.5 ps), worst hold -80.5 ps.
repair_design found 991 slew and 1 capacitance violation, resized 599 cells and put in 948
buffers on 675 nets. Setup repair resized 3 cells and left -33.4 ps on
``g_tile[4].u_tile/scan_in[0]``: the lockup latch ahead of tile 4 passes the chain on the clock's
low phase, which leaves half a period for the wire into the tile. Hold repair, with the input
ports' nets freed (``flow/top/hold.tcl``), put in 2,887 delay cells in functional mode and 210 in
shift mode, and reached +10.0 ps, its margin; no register input was left for the delay cells put
in by hand. 4,045 cells were added and 4,354 changed or removed, 18,932 nets touched and 10,261
wires taken up.

The first try stopped in legalization (DPL-0033): ``move_port_delay_cells`` moves the tree
stage's 170 delay cells on input ports again, and the stage legalized only new and resized cells,
so those 170 stayed off their sites. The stage now also legalizes moved cells.

The ECO stage's detailed route (20 rounds allowed) then counted 426,852 violations at 20% of its
first round, 894,542 at 30% and 1,189,363 at 40%, after 19 minutes, where the route stage's own
first round had ended with 42,509 from nothing. The router logged "marker bloat 4x width but could
not find two grids to add marker cost" over and over, on small M2 and M3 markers at cells of the
reorder gathers and the statistics unit. The run was stopped; its cause is not found. The final
stage therefore reads the route stage's database (``make top-final TOP_FINISH_FROM=7_route``), and
none of the ECO stage's repair is in the final top.

Final and sign-off
------------------

``finish.log``: setup -33.4 ps at SS (TNS -123.5 ps) and 0.0 ps at FF, hold -80.5 ps at SS and
-60.6 ps at FF, the same in shift; design area 107,289 um2. Picture: ``runs/top_routed_third.png``.

A whole sign-off run (``signoff run signoff/dwln_top.toml``, 8 jobs) on this final top, before
the pending rows were updated, gave SIGNOFF FAIL with 20 checks passed. Against the first routed
top (``runs/top-signoff-first.rst``):

.. list-table::
   :header-rows: 1

   * - check
     - first routed top
     - this run
   * - equiv
     - open, 64 tile scan_in pins
     - pass (its pending row had to go)
   * - rtl
     - 21 rsqrt registers and the 64 pins
     - 12 registers of u_newton (newton_operand[16:11], newton_sum[0][54:49])
   * - routing
     - 19,582 violations, 36 of 40 items
     - 1,510 markers in 31 of 35 items, 295 shorted nets
   * - drc (255 windows)
     - 17 of 20 items
     - 12 of 15 items, 290 markers (M6.S.1 112)
   * - lvs
     - 360 shorts
     - 97 shorts
   * - slack, setup SS
     - -340.9 ps, 215 endpoints
     - -33.4 ps, 8 endpoints (lockup latch into tile 4's scan_in[0]); act_ready -4.1 ps
   * - slack, hold
     - -129.2 ps SS, -110.6 ps FF, -283.5 ps shift
     - -79.8 ps SS, -60.6 ps FF, -282.7 ps shift
   * - clocks, port skew SS
     - 170.4 ps, 879 registers over
     - 72.5 ps, 62 over (51.5 ps at TT); clock slew 154.4 ps at TT on 2 pins
   * - electrical, slew SS
     - 1,705 pins over
     - 1,130 pins over (worst 951.5 ps on a pass-through net), 7 over capacitance

``levels`` failed because the tile's own record predates the change to ``rtl/dwln_rsqrt.v``, and
``record`` because the figures moved (setup -0.0334 ns against -0.3409 recorded). The pending rows
were then updated and the tile's whole sign-off run again: SIGNOFF PASS, 27 checks. A first top
run with ``--record`` started while the tile's run still had its folder empty, and its ``levels``
failed ("no run of its own has judged this GDS"; 21 passed, everything else on the pending list).
``levels`` alone then passed, and the top's whole run with ``--record`` was repeated after the
tile's: SIGNOFF OPEN, 22 checks passed, and rtl, routing, drc, lvs, slack, clocks and electrical open on their pending rows.

Own checks on this final top: ``make flat-timing`` gave setup -168.4 ps at SS (the tiles'
``u_stat_table/arrived`` registers, 31 endpoints) and 0.0 ps at FF, hold -88.2 ps at SS and
-46.5 ps at FF, staging banks 54.4 to 140.0 ps ahead of their tiles' registers at SS (tile 7's
write register 54.4). ``make own-top``: SLVT 6,974 of 49,406 cells (14.1%); clock_report skew
355.6 ps at SS and 215.4 ps at FF, tile clock pins included. ``make scan-shift-top`` flushed all
eight chains on the routed netlists (67,553 flops, longest 8,445, 8 lockup latches each, no
mismatch).

What the results point to
-------------------------

- The violations sit where M6 buses over the reorder SRAMs come down at the SRAMs' edges. The
  next placement or routing change has to thin those columns, not the gaps.
- Setup at SS is now bound by the lockup latch ahead of tile 4: placed next to the tile's scan
  input, it would leave the long wire before the latch, with a full period.
- The pass-through nets across the tiles reach 951 ps of slew: their drivers, sized by the
  floorplan, are too weak for the wire, and no buffer can stand over a tile.
- The ECO stage's detailed route has to be understood before repair after routing can reach the
  final top; the hold repair itself reached its margin.

Clean rebuild of the tile
-------------------------

Alongside these runs, the tile was rebuilt from a fresh clone of commit ccbe58b into an empty
build folder (``make tile-views``, 15:58 to about 18:45 beside the top's runs). Its final netlist,
DEF, LEF and its three Liberty views are byte for byte those of the signed-off tile; its
synthesized netlist differs only in the source paths that Yosys writes into attributes, and its GDS
only in the date stamps of its library and structure records (BGNLIB and 148 BGNSTR records, read
by a short Python comparison of the two streams).
