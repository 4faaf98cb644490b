First routing runs of the top
=============================

The top was rebuilt on 2026-12-22 and 23 from synthesis with the RTL and flow
of commit 7208156 (routing stage of 70ca610): 41,033 cells after synthesis,
the floorplan with the SRAM routing bands (die 480.330 x 254.880 um), against
the views of the tile after its ECO stage (``runs/tile-signoff-fourth.rst``).

Placement and clock tree
------------------------

- Placed, with ideal clocks at SS: WNS -81.4 ps, TNS -579.1 ps; the worst
  paths run from the reorder unit's ``norm_ready`` registers, which also drive
  the tiles' ports, through the gathers into the held-word count.
- Clock tree (``build/top/cts.log``): 8,280 registers, mean insertion delay
  565.6 ps at SS, 514.1 to 645.4 ps (skew 131.3 ps). The staging banks lead
  their tiles' registers by 60.5 to 152.4 ps; three exceed the 150 ps bound
  by up to 2.4 ps (FLW-54 warnings). The other SRAMs sit within 13 ps of their
  targets.
- After the stage's repair: WNS -147.8 ps, TNS -5,248.9 ps, hold -36.1 ps.
  Hold repair had put two HB4xp67 delay cells on each weight input bit
  (``wgt_data`` into the parameter store's beat register, which lost its
  multiplexer in 7208156); the first drives the long wire from the north pins
  at a 448 ps slew and takes 253 ps. The earlier RTL of 20db867 read -64.9 ps
  here, on the feeder's skid multiplexers, which 7208156 removed.

Global routing
--------------

.. list-table::
   :header-rows: 1

   * - run
     - setting
     - outcome
   * - 1 (flow of 20db867, RTL of 20db867)
     - 30 congestion rounds
     - round 19 of 30 after about 70 minutes, with two other runs beside it;
       stopped, since the rounds had slowed to three minutes each
   * - 2 (7208156)
     - 10 rounds, overflow allowed
     - after round 9 the router took the non-default rule off one clock net
       (GRT-0273) and started its ten rounds again; stopped
   * - 3 (70ca610)
     - rules taken off the 75 nets of the tree first, 5 rounds, overflow
       allowed
     - 8,058 overflow (M6 2,930, M5 1,507, M4 1,384, M7 1,078, M2 961) in 4
       minutes 36 s; wire length 1,600,972 um

Run 3's overflow lies where the activation bus comes down from its north pins
into the feeder's gap (x 173 to 215 um, y 140 to 240 um: 1,925 tracks summed
over the congested cells in the worst 30 x 20 um window) and along that gap
vertically; little is left over the SRAMs. On the global routes the flow read
WNS -400.4 ps and hold -77.2 ps at SS before repair.

The stage's repair on global routes then ran ``repair_design`` over 56,420
nets and printed no progress line in 17 minutes; it was stopped.

The router's M6 over the tiles
------------------------------

In the router's resource table M6 had 2.12 million track-cells of the 3.35
million that its tracks give over the die, with no supply shape counted:
removing every supply via from a copy of the placed top left the figure
unchanged, and removing the M6 and M7 straps raised it to 2.17 million. With
the eight tiles removed from a copy, it rose to 3.23 million, although the
tile's abstract has no shape on M6. The global router's public source halves
the capacity of a "transition layer" (one whose default via is wide against
its track pitch) in the cells that an obstruction spans
(``adjustTransitionLayers``); that is the likely cause, not verified here. The
rows of cells over the tiles where two pass-through bits meet then show one M6
track left and an overflow of one, which accounts for most of the overflow
that the router reported over the tile rows in the congestion record's run 7.

Detailed routing
----------------

A route stage with the repair skipped (``TOP_ROUTE_REPAIR=0``) and
``TOP_ROUTE_ITERATIONS=1`` ran on the same clock-tree database on 2026-12-23
from 01:29. Its global route repeated run 3 (8,058 overflow). The detailed
router's first round took 34 minutes 52 s on 8 threads and ended with 105,115
violations, spread over every layer: shorts 8,168 on M2, 6,238 on M4, 5,013 on
M3, 4,613 on M6, 2,293 on M5; end-of-line keep-outs 11,649 on M2 and 11,187 on
M4; metal spacing 5,844 on M3 and 4,779 on M6. It had laid 1,472,223 um of
wire (M6 540,981 um) and 842,798 vias. The router then began a second round
despite the setting; that round was stopped at 10%, so no routed database was
written. An earlier detailed route with up to twenty rounds, on the same
global routes, had reached 80,005 violations at 80% of its first round when it
was stopped for this one.

So the top is not routed. Its first round leaves seven times the violations
of the tile's first round in the ECO stage (15,440), and the global route's
overflow around the feeder's gap has to come down before the detailed router
can converge in the time of a session.

Two single global routes on the same placement, without congestion rounds
and with the tree's rules in place, read 11,118 overflow with the flow's
adjustment of 0.25 on M2 to M5 and 12,179 with 0.10 (M5 1,329 against 2,774,
M7 1,374 against 1,863): less derating on the lower layers does not help.
