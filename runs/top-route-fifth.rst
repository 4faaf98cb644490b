Fifth routed top: pass-through repeaters, clock and constraint fixes, repair on the global route
===============================================================================================

The fifth top was built on 2026-12-24 from the fourth top's synthesized netlist (its inputs
unchanged) and the signed-off tile, in a build folder of its own, with the flow of commits 464394f
to 2e3ef51. It answers the fourth top's whole sign-off run (``runs/top-signoff-fourth.rst``).
Every stage ran on 8 threads.

Changes
-------

- Floorplan (464394f): the channel between tiles 1 and 2 (and 5 and 6) is 3 um wide, with rows,
  and holds a BUFx12f repeater for each of the 513 pass-through bits in the row of the bit's pins.
  The net from the first stage's output cell to the second stage crossed two tiles, about 240 um
  of M6, and reached 801 ps of slew at SS. Die 481.302 x 254.880 um = 122,674.3 um2 (was 480.330
  wide), free rows 11,986.0 um2, utilization 52.7%, pin-access strips 4.968 um. The rows between
  tiles 1 and 2 count as free area, so the centre gaps lost rows: centre_west 40.93 um wide (42.23),
  60.5% of its rows filled by the synthesized cells (58.6%). ``scripts/check_top_floorplan.tcl``
  now counts the repeaters (513) and wants supply straps down all six channels; it passed.
- Clocks (306bc65): chain 0's lockup latch on ``cfg_clk`` stays at its last flop, near the
  configuration clock's tree, instead of at tile 0's scan input 128 um away, whose clock net
  reached 215 ps of slew at TT. The first pass-through stage is clocked at the register mean
  instead of 25 ps ahead (98 of its flops had broken the port skew limit), and the three registers
  of the core reset synchronizer get clock taps at the mean (they were 88 ps late).
- Constraints (ae0f3f3): the functional mode's setup exception through the tiles' scan inputs
  starts only on ``clk``, so chain 0's crossing keeps its bound (sign-off's constrained check); the
  shift mode bounds the handshake crossings as the functional mode does.
- Routing (2fcf6a2, 2e3ef51): a global-route stage of its own (``make top-groute``,
  ``7_groute.odb``), and the route stage repairs slew, capacitance and setup on that global route
  in two rounds before the detailed route, moving cells that repair puts on the stage flops' nets
  over a tile into the channel.

Placement and tree
------------------

Placement (first run, before commit ae0f3f3): WNS -37.7 ps at SS on ideal clocks (-59.1 in the
fourth top), worst hold +3.1 ps, design area 106,971 um2, 60.8% of the free rows after repair;
the floorplan check passed. After ae0f3f3 placement ran again; its log was overwritten by a run
that was stopped at once, so its figures are not recorded.

Tree stage: free registers on ``clk`` at SS, 8,261: insertion delay 552.5 ps mean, 504.3 to 593.9
ps, skew 89.6 ps. The staging banks lead their tiles' registers by 58.1 to 152.7 ps at SS (tile
0's bank 2.7 ps over 150, tile 2's 1.9 ps under 60). The first pass-through stage is -10.7 to
+15.6 ps from the register mean, and the reset synchronizer's registers -12.2 to -5.6 ps from
their target. After repair: WNS 0.0 ps, worst hold -10.4 ps (-6.8 in the fourth top), design area
107,605 um2.

Global route and repair
-----------------------

Five rounds, 2,928 overflow (M5 1,230, M7 894, M6 683, M4 99, M2 22; fourth top 2,347),
1,550,924 um. Horizontal overflow grew in the 10 um columns at x 130 to 160 um and at x 220 um
(235 against 165), the reorder SRAMs' west edge; the channel between tiles 1 and 2 has less (21
against 41 at x 240 um). On the global routes at SS: WNS -68.1 ps, worst hold -71.2 ps, 395 pins
over their slew limit (666 in the fourth top), 1 over its capacitance limit.

In the route stage, the first try repaired in the session that had just routed, and
``repair_design`` printed no progress line in 15 minutes. A stack trace of a separate session
showed every change rerouted at once with FastRoute's overflow pass over the whole grid, and
``global_route -start_incremental`` had set the router's congestion rounds back to its default of
50. With one round an update, in a session that reads ``7_groute.odb``, ``repair_design`` took
40 s and setup repair 20 s. Hold repair stayed too slow this way (none of its first ten endpoints
of 2,360 done after four minutes), so it is left out and the tree stage's hold repair stands. A
buffer removal by setup repair stopped the incremental router once (GRT-0228, an edge usage of
65,530, a negative count), so setup repair removes no buffer.

.. list-table::
   :header-rows: 1

   * - round
     - repair_design
     - after rerouting the changed nets
   * - 1
     - 549 slew and 1 capacitance violations found, 303 cells resized and 489 buffers put in on
       320 nets; 6 slew pins left; setup repair to WNS 0.0 ps
     - 64 slew pins, all scan-enable pins of one net of second-stage flops (404 ps); WNS 0.0 ps,
       worst hold -59.8 ps, 107,686 um2
   * - 2
     - 0 slew pins left
     - 38 slew pins, scan-enable pins of one net of first-stage flops (452 ps); WNS 0.0 ps,
       worst hold -59.8 ps, 107,696 um2

Detailed route
--------------

Five rounds, 1 h 54 min on 8 threads, peak 23.8 GB:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
   * - violations
     - 52,918
     - 17,548
     - 14,761
     - 4,055
     - 2,862
   * - fourth routed top
     - 41,333
     - 12,419
     - 10,524
     - 1,748
     - 930

Of the 2,862 left: 838 end-of-line keep-out, 829 metal spacing, 727 shorts, 206 end-of-line
spacing, 197 cut spacing; 984 on M6, about 500 each on M2, M3 and M4. ``scripts/congestion_map.py``
on the router's report puts 874 in the 10 um column at x 220 to 230 um (430 in the fourth top) and
563 and 216 at x 180 to 190 and 170 to 180 um, in the rows at y 150 to 180 um (880 at y 170 to
180 um): the reorder SRAMs' west pin edge as before, and now also the top of centre_west under the
stream pins, where the feeder sits. The worst 30 x 20 um window holds 890 at x 166, y 156 um
(``runs/top_route_violations_fifth.png``).

So the repeater channel cost routing. Its rows count as free area under the 52% rule, so the
floorplan took them from the spine's gaps, and centre_west, already the most crowded gap, went
from 58.6% to 60.5% of its rows; global overflow rose from 2,347 to 2,928 and the router's
violations tripled. Ways to keep the repeaters without that: rows in the repeater channel only as
wide as a repeater needs, placed on a strap pair (about a third of the 2.57 um rows now), or units
moved out of centre_west into the narrow gaps.

Final stage
-----------

``finish.log``, on the extracted routes of the route stage's database (no repair after routing):
setup -74.1 ps at SS (TNS -693.6 ps; fourth top -84.6 and -703.4 ps) and 0.0 ps at FF; hold
-45.3 ps at SS and -32.0 ps at FF, the same in shift (fourth top -40.0 and -29.6 ps). The repair
on the global route had reached setup 0.0 ps there; the detailed route's detours in the crowded
columns took it back. The routed top, drawn from its GDS: ``runs/top_routed_fifth.png``.

Whole sign-off run
------------------

``signoff run signoff/dwln_top.toml -j 8`` on the final database, with the tile's passing run of
the same day beside it (about 38 minutes): SIGNOFF FAIL, 23 checks passed; failed: record (the
figures of the fourth top's record); open on their pending rows: routing, drc, lvs, slack, clocks
and electrical. ``runs/signoff.csv`` was then rewritten from this run's report with
``scripts/record_figures.py``, and the pending rows carry this run's figures.

.. list-table::
   :header-rows: 1

   * - check
     - fifth routed top
     - fourth routed top (``runs/top-signoff-fourth.rst``)
   * - constrained
     - pass (19 items)
     - fail: no bound on chain 0's crossing into tile 0
   * - rtl, equiv, crossings, sdc, exceptions, gatesim, mutants
     - pass
     - pass
   * - routing
     - 34 of 38 items fail, 2,826 markers, 667 shorts
     - 33 of 37, 921 markers, 229 shorts
   * - drc
     - 14 of 17 rule items fail, 346 markers
     - 11 of 14, 179 markers
   * - lvs
     - 170 shorts
     - 75 shorts
   * - slack
     - setup -74.1 ps at SS (27 endpoints, a reorder gather into distributor 1); hold -49.9 ps at
       SS, -29.1 ps at TT, -33.7 ps at FF, the same in shift (the shift mode's -341.6 ps crossing
       is bounded now)
     - setup -84.6 ps; hold -39.2 ps at SS, -29.4 ps at FF, -341.6 ps in shift
   * - clocks
     - port skew 65.2 ps at SS, 2 of 2,167 port registers over (a second-stage flop early);
       clock slew 99.2 ps at TT, 1 pin (``scan_lockup_6_tile``)
     - port skew 88.1 ps, 100 registers over; clock slew 215.3 ps, 6 pins
   * - electrical
     - 6 of 13 items pass: no capacitance miss; 260 slew pins at SS, 44 at TT and FF (worst 459.9
       ps in distributor 3); 475 input ports meet logic without a buffer
     - 0 of 13: 959 slew pins at SS (801.4 ps on the pass-through), 7 capacitance pins
   * - record
     - fail against the fourth top's record; rewritten from this run
     - fail

Figures: IR drop 1.67% (limit 1.7), power 247.0 mW at TT, cell area 8,015.5 um2, wire 1,428,494 um.

Own checks
----------

- ``make scan-shift-top``: pass, 8 chains, 67,553 flops, no mismatch.
- ``make own-top``: SLVT 14.1% pass; clock report fail, a register 307.8 ps from the mean at SS
  (skew 367.1 ps with the tiles' clock pins among the registers).
- ``make flat-timing``: fail. SS: setup -80.5 ps (was -153.7; the unbuffered ``_101_`` broadcast
  into every tile's statistics table, 213 fF, is buffered now), hold -70.2 ps (the feeder's skid
  registers); FF: setup met, hold -25.7 ps (the first pass-through stage). The staging banks lead
  their tiles' registers by 96.7 to 138.6 ps at SS, inside 60 to 150. ``check_setup`` still finds
  the two reset ports without an input delay.

What the results point to
-------------------------

- The repeaters and the clock fixes did what they were for: the pass-through nets and the
  capacitance misses are gone from the electrical report, port skew fell from 100 registers over
  to 2, clock slew from 6 pins to 1, and the constraints check passes.
- Routing got worse, from the spine's crowded centre (above). The next floorplan should give the
  repeaters narrow rows or move units out of centre_west before anything else.
- Hold is repaired only at the tree stage: repair after routing (the ECO stage) or a faster hold
  repair on the global route is still missing, and setup loses 74 ps between the global route
  and the extracted routes in the crowded columns.
