Sixth routed top: twelve detailed-route rounds; a tree-stage trial with port buffers
===================================================================================

The sixth top is the fifth top (``runs/top-route-fifth.rst``) routed again from its saved global
route (``7_groute.odb``, the same synthesized netlist, placement and tree) with the route stage of
commit 649ef6e, which allows twelve detailed-route rounds instead of five. The stage ran on 8
threads on 2026-12-24. The final stage then ran on its database (``flow/top/finish.tcl`` with
``TOP_FINISH_FROM=7_route``, run by hand, since commit 40bc7b2 had changed
``flow/top/settings.tcl`` and make would have started again from the floorplan), and its GDS was
streamed with the commands of ``flow/top/top.mk``. No sign-off run was made on it in this session.

Detailed route
--------------

The repair on the global route and the first five rounds repeated the fifth top's figures exactly
(52,918 violations after round 0, 2,862 after round 4). The twelve rounds took 2 h 18 min, peak
24.0 GB:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
     - 8
     - 9
     - 10
     - 11
   * - violations
     - 52,918
     - 17,548
     - 14,761
     - 4,055
     - 2,862
     - 2,435
     - 2,124
     - 1,963
     - 1,745
     - 1,487
     - 1,130
     - 973

Rounds 5 to 11 took 4 to 7 minutes each. ``scripts/congestion_map.py`` on the router's report puts
655 of the 973 in the 10 um column at x 220 to 230 um, the reorder SRAMs' west pin edge, and 472 in
the rows at y 150 to 160 um; the worst 30 x 20 um window holds 576 at x 220, y 142 um. The top of
centre_west (x 170 to 190 um), which held about 780 after five rounds, now holds about 100.

Before this run, ``detailed_route`` was tried on the fifth top's routed database, to go on from its
violations: its first round routed every net again and was slower than from the global route (10%
after 2 minutes, no further progress line after 15), so it was stopped. The ECO stage, which routes
a repaired database in the same way, therefore costs a whole detailed route.

Final stage
-----------

``finish.log``: setup -73.9 ps at SS (TNS -682.0 ps; fifth top -74.1 and -693.6 ps) and 0.0 ps at
FF; hold -45.7 ps at SS and -31.7 ps at FF, the same in shift (fifth top -45.3 and -32.0 ps). The
extra rounds left timing where it was; hold and setup need the tree stage's and the route stage's
repairs, not the router.

Where the router's violations stand
-----------------------------------

At the reorder SRAMs' west edge the global router's cells hold 7 to 9 horizontal tracks (M6 alone)
where cells over the tiles hold 27. 1,226 nets cross the reorder SRAM pair from centre_west to
centre_east (from the fifth top's global-route database): repair buffers on the parameter store's
nets (334), top-level buffer nets (316), the statistics unit's column sums and squares (232), the
parameter data (128), the feed data (110), the reorder unit's own nets (229) and the statistics
sum's (91). A strict split of the units between the two gaps (statistics east; feeder, parameter
store and core control west) counted 1,862 crossings on the same placement, and the feeder and
parameter store alone west 1,460, so the placer's mixed assignment is already the shorter one; the
crossing traffic is set by the floorplan, which puts the reorder SRAMs between the two centre gaps.

Tree-stage trial: port buffers and hold margins on the inputs
-------------------------------------------------------------

The fifth top's sign-off hold miss into the feeder's skid registers (-49.9 ps at SS) has two parts:
the placement estimate counted the activation port's wire at 77 ps, the routed wire has 62; and the
skid registers' gated branch is clocked at 630 ps against 580 ps at the tree stage, where the port
delays count from a register at 528 ps. Commit 40bc7b2 changes the tree stage: a buffer at each
switching input port's load (sign-off's port_buffers check failed on 475 inputs), hold repair
behind it, and the streams' minimum input delays 50 ps lower for one more hold repair. It was tried
from the fifth top's placement to the global route in a separate build folder, on 4 threads:

.. list-table::
   :header-rows: 1

   * - figure
     - fifth top
     - trial
   * - input ports given a buffer
     - 0
     - 1,071
   * - after the tree: WNS, worst hold at SS
     - 0.0 ps, -10.4 ps
     - -6.8 ps, -10.4 ps
   * - design area after the tree
     - 107,605 um2
     - 107,703 um2
   * - global-route overflow
     - 2,928
     - 2,594
   * - on the global routes: WNS at SS, worst hold
     - -68.1 ps, -71.2 ps
     - -14.5 ps, -65.8 ps
   * - streams' inputs: hold at SS and FF, setup at SS
     - -71.2, -39.8, +47.5 ps
     - +2.6, +9.7, -14.5 ps
   * - pass-through inputs: hold at SS and FF, setup at SS
     - +2.2, -5.1, +138.5 ps
     - -25.1, -29.3, +106.2 ps

The pass-through inputs lost their delay cells: hold repair on the placement estimate found them
met behind their new buffers, since the estimate counts the wire across tile 0 slower than the
routed M6 wire (22 ps at FF). A second trial with a 35 ps margin on them was started and stopped
before its tree stage ended, when the session's time ran out. The trial's setup miss of -14.5 ps
on the streams comes from two HB4 delay cells (185 ps at SS) on an activation input into
``u_feeder/feed_data[119]``. Neither trial has been routed in detail.
