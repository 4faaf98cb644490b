Second routing pass of the top: stream pins over the feeder, delay cells at their loads
=====================================================================================

The top was rebuilt on 2026-12-23 from the floorplan on, with the RTL of
7208156 and the flow of 647d00d, against the views of the tile after its ECO
stage (``runs/tile-signoff-fourth.rst``). This record reads the first routing
pass's congestion report (``runs/top-route-first.rst``) with
``scripts/congestion_map.py``, states the three causes found, and gives the
figures before and after the fixes.

What the first pass's congestion showed
---------------------------------------

``scripts/congestion_map.py`` summed the global router's congestion report of
the first pass (8,058 overflow in the router's table):

.. code-block:: text

   horizontal overflow 4960
     by y, 10 um bins from 0: [6, 1, 1, 3, 7, 21, 4, 55, 40, 41, 40, 73, 92, 138, 212, 725, 1026, 967, 370, 343, 245, 242, 104, 110, 77, 17]
   vertical overflow 775
   worst 30 x 20 um window: 2152 at x 178, y 158 um

Nearly all of it lay in the top half of the ``centre_west`` gap (x 173 to
216 um, y 140 to 176 um) and in the north tile row straight above it. Three
causes:

1. **Stream pins.** The 512 activation pins stood three M7 tracks apart on
   both sides of the die's centre line (x 191 to 302 um), and the weight pins
   east of them. The feeder and the parameter store, which take them, sit in
   ``centre_west``; half the activation bus and all of the weight bus came
   down over the reorder SRAMs and ran 50 to 100 um west, over the north tile
   row (where the router counts half of M6) and across the top of the gap.
2. **Density under the pins.** With the Nesterov placer's target at 0.75,
   the pins drew the feeder to the top of its gap: the five upper 10 um bands
   of ``centre_west`` were 66 to 71% full after placement, against 40 to 50%
   below, and 79 to 91% after the tree stage's hold repair.
3. **Hold cells on the inputs.** Hold repair put each input's delay cells at
   its pin, on the die's edge over a tile; the legalizer then took them to
   the nearest rows, in a stage channel up to 60 um from both pin and
   register. An HB4 cell there drove the rest of the wire to the parameter
   store at a 448 ps slew, which made the tree stage's worst path (-147.8 ps,
   ``wgt_data`` into the parameter store's beat register). With the pins
   moved, the same happened to the activation inputs: in that tree database
   141 delay cells and 146 distributor cells stood in the stage channels, and
   ``act_data[158]`` reached the feeder through an HB4 cell in the channel at
   x 120.5 um, 540 ps of slew and -175.6 ps of slack.

Fixes (647d00d)
---------------

- The activation and weight pins enter on M7 two tracks apart (0.128 um),
  74.5 um in all, centred on the ``centre_west`` gap (x 157.2 to 231.7 um);
  ``clk`` and ``rst_n`` stay on the centre line (``doc/floorplan.rst``).
- The Nesterov placer's target density is 0.70 (``place_density``).
- The tree stage moves every chain of delay cells on an input port's net to
  the load nearest the pin, and fences the stage channels against the
  repair's new cells while it legalizes them; the cells already in the
  channels stay, and so do new cells on the stage flops' nets.

Two tree-stage runs on the way were not kept. The first fenced every cell
not of a stage out of the channels: the distributor cells there moved up to
140 um, and ``u_param_store/u_distributor_1`` read -233.0 ps. The second kept
the cells already there but fenced out the delay cell on the first stage
flop of chain 7, whose ``scan_in[7]`` path then read -130.5 ps.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - first pass (7208156 flow)
     - second pass (647d00d)
   * - placed, ideal clocks, SS
     - WNS -81.4 ps, TNS -579.1 ps
     - WNS 0.0 ps, TNS 0.0 ps, hold +25.7 ps
   * - tree stage, SS
     - WNS -147.8 ps, TNS -5,248.9 ps, hold -36.1 ps
     - WNS -45.4 ps, TNS -179.3 ps, hold -27.0 ps
   * - clock tree
     - mean insertion 565.6 ps, skew 131.3 ps, banks lead 60.5 to 152.4 ps
     - mean insertion 560.4 ps, skew 128.4 ps, banks lead 60.0 to 150.6 ps
   * - global route, five rounds
     - 8,058 overflow (M6 2,930), WNS -400.4 ps, hold -77.2 ps
     - 3,293 overflow (M6 1,004; M7 1,015; M5 781), WNS -130.5 ps, hold -129.2 ps
   * - congestion report summed
     - horizontal 4,960, vertical 775, worst window 2,152
     - horizontal 1,027, vertical 23, worst window 209

A global route of the tree database of the pin and density change alone
(before the delay-cell fix) read 4,288 overflow and WNS -167.1 ps.

The placed figures are from the place stage's log of 02:57 on 2026-12-23,
which a stopped rerun later overwrote; the database is the one it wrote.

The tree stage's worst hold paths, at SS, run from ``act_data`` pins straight
into the feeder's skid registers (-27.0 ps), whose gated clock arrives 109 ps
after the register mean, and from ``pt_in_data`` into the first pass-through
stage (-22.3 ps at SS, -18.9 ps at FF), whose input nets cross a tile and
take no buffer. Hold repair stopped there (RSZ-0064).

After the pass the remaining overflow lies at the stage channel between
tiles 0 and 1 beside ``distributor_1`` (x 120 to 130 um), in ``centre_west``
(x 180 to 190 um) and over the reorder SRAMs (x 220 to 230 um).

Detailed route
--------------

The route stage ran from this tree database on 2026-12-23 from 03:46 with the
global-route repair skipped and five detailed-route rounds
(``TOP_ROUTE_REPAIR=0 TOP_ROUTE_ITERATIONS=4``), on 8 threads. It wrote the
top's first routed database at 06:45.

.. list-table::
   :header-rows: 1

   * - round
     - violations after it
     - time (8 threads)
   * - 0
     - 62,858 (first pass: 105,115)
     - 33 min 50 s
   * - 1
     - 34,006
     - 38 min 37 s
   * - 2
     - 32,366
     - 25 min 16 s
   * - 3
     - 22,265
     - 36 min 38 s
   * - 4
     - 19,582
     - 29 min 25 s

After round 4 (the router's own table):

.. code-block:: text

   Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
   CutSpcTbl            0      0      0      0    879      0    525      0    155      0     66      0
   EOL                  0    452      0    472      0    550      0    220      0     77      0     21
   Metal Spacing        1    423      0   1073      0    526      0    211      0    492      0     57
   Short                0   1725    139   1194     33   1436     26    336     12    443     10     61
   eolKeepOut           0   1843      0   1643      0   2853      0   1056      0    381      0     80

1,398,310 um of wire, 543,713 um of it on M6. ``scripts/congestion_map.py``
on the router's violation report puts 16,956 of the 19,582 markers in
``centre_west`` between x 180 and 210 um and y 140 and 170 um (worst 30 x 20 um
window: 13,346 at x 180, y 148 um). There the cells fill 93% of the rows
after the tree stage (1,045.6 um2 in 35 x 32 um: the reorder unit 406.7 um2,
the parameter store 146.3, the statistics unit 139.0, the feeder 137.1, hold
cells 119.6), against the 0.70 that the placer aimed at: its Nesterov step
stopped on divergence at an overflow of 0.19 (GPL-0324) and kept iteration
251, and the gap's region then drew into ``centre_west`` the cells that the
step had left over the reorder SRAMs next to it. That packing, not the global
route, now keeps the detailed router from converging.

Final database
--------------

``flow/top/finish.tcl`` on the routed database, extracted with the vias'
resistance (log of 06:50):

.. code-block:: text

   finish: func slow setup -340.9 ps (TNS -21183.7 ps), hold -134.2 ps
   finish: func fast setup 0.0 ps (TNS 0.0 ps), hold -108.8 ps

- Worst setup, SS: the parameter store's beat register into the write data of
  ``u_param_ram_3``, 250 um east, through two HB4 delay cells that hold repair
  put at the register; the second drives 28 fF at a 537 ps slew.
- Worst hold, SS and FF: ``act_data`` into the feeder's ``feed_data``
  registers, whose gated clock arrives about 250 ps after the register mean
  at SS: the clock wires in the violation area took detours.
- The GDS was written from the final DEF with the tile's GDS
  (``build/top/final.gds``); ``runs/top_routed.png`` is drawn from it.

The first whole sign-off run on this database is recorded in
``runs/top-signoff-first.rst``. On the routed netlist, ``make scan-shift-top``
flushed all 8 chains (67,572 flops, longest 8,447, no mismatch, 5 min 16 s);
``make flat-timing`` and ``make own-top`` gave the figures that
``signoff/pending`` lists under ``flat_timing`` and ``clock_report`` (SLVT
share 13.7% of 50,930 cells, which passes).

Next steps
----------

- Spread the top of ``centre_west``: make the Nesterov step converge (its
  overflow stopped at 0.19), or hold the reorder unit's cells in the gap
  while it runs, so that legalization does not pack them at the gap's east
  side; then judge the detailed router's first round again.
- Place hold cells at their loads for every long net, not only input ports
  (the beat register's HB4 cells), and add the top's ECO stage after routing
  for slew, setup and hold on extracted wires, as the tile has.
- Clock the configuration domain's tree nearer the core tree in shift, or
  order the chains so that no functional crossing needs hold in shift.
