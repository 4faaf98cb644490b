Centre floorplan: the route stage's repair and the routed top
==============================================================

The centre floorplan (commit eebd575, ``runs/top-route-ninth.rst``, "The centre floorplan, to the
global route") came out of its global route with 674 tracks of overflow, setup -27.2 ps and hold
-37.2 ps at SS. Its first route-stage run took setup to -124.7 ps in the repair's first round, and
the cause was not found in that session. This record finds it, gives the fix, and follows the
route stage of the fixed flow.

Setup loss in the first repair round
------------------------------------

``build/scratch/diag_round1.tcl`` (not committed; a copy of the route stage's first round with
``report_worst_slack`` after each step, on 4 threads, from the same ``7_groute.odb``) read:

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS at SS
     - hold WNS at SS
   * - the global route
     - -27.2 ps
     - -37.2 ps
   * - ``repair_design``
     - -27.2 ps
     - -37.2 ps
   * - ``repair_timing -setup`` (42 endpoints)
     - +28.6 ps
     - -37.2 ps
   * - ``repair_timing -hold`` (1,710 endpoints)
     - +1.2 ps
     - +10.0 ps
   * - the shift-mode hold repair
     - -10.9 ps
     - +10.0 ps
   * - ``detailed_placement -max_displacement {1000 170}``, estimate on the old routes
     - -10.9 ps
     - +10.0 ps
   * - ``global_route -end_incremental``
     - -124.7 ps
     - +1.8 ps

The worst path after the incremental route:

.. code-block:: text

   pt_in_data[492] (in)                      slew   70.8                  1069.5
   hold12062/Y (HB4xp67_ASAP7_75t_L)          cap 26.0 fF  slew 506.7  +255.3  1324.8
   port_buffer_8865701/A (BUFx2_ASAP7_75t_L)              slew 551.7   +83.8  1408.6
   ...
   u_pass_stage1/out_data[492]$_DFF_P_/D                                       1536.7
   slack (VIOLATED)                                                            -124.7

The pass-through input ``pt_in_data[492]`` enters at the west edge (x 0 um, y 248.3 um) and runs
across tile 0 to its port buffer in the first stage channel (x 119.6 um). The tree stage keeps
the nets from an input pin to its port buffer while it repairs hold, so that the delay cells go in
behind the buffer, at the load (``flow/top/cts.tcl``, ``keep_buffered_port_nets``). The route
stage did not: the 0 nets that ``free_input_port_nets`` found kept were all it handled, and hold
repair put HB4 delay cells on the wire from the pin, at x 59.9 um, over tile 0, where no row
is. The legalizer, with a reach of 1,000 by 170 um, took four of them 89.8 to 92.9 um away
(``hold12062`` to x 43.7 um, y 173.3 um), and an HB4 cell there drove 26 fF of wire at a 507 ps
slew. The estimate before the incremental route still read the old wire, so the loss showed only
after it.

The same legalization moved 664 cells by more than 10 um: 322 of the 2,225 cells the round had
added and 342 that it had not touched, up to 53.6 um (cells of distributor 2 and their wire
buffers), pushed out of full rows by the new ones.

Fix (this commit): the route stage keeps the buffered input port nets while it repairs hold, as
the tree stage does, and frees them again after (``flow/top/route.tcl``). The legalization after
each round goes through ``legalize_changed`` (``flow/top/legalize.tcl``): cells that the round did
not change (master, place, orientation) are locked, PLACED and FIRM alike, and the reach is 40 by
80 um; if that fails, the legalizer runs with every cell free within 40 by 80 um, then within
1,000 by 170 um, and the stage's log says which one placed the cells. The ECO stage uses the same
procedure and the same port-net rule.

The route stage with the fix
----------------------------

``make top-route`` on 8 threads, from the same ``7_groute.odb``:

.. code-block:: text

   cts: 1067 buffered input port nets kept for hold repair
   [INFO RSZ-0032] Inserted 856 hold buffers.
   [ERROR DPL-0017] cannot place instance u_pass_stage1/out_data\[3\]$_DFF_P_.
   legalize: within 40 80 um with 54171 unchanged cells locked failed: DPL-0017
   [ERROR DPL-0036] Detailed placement failed.
   legalize: within 40 80 um with every cell free failed: DPL-0036
   route: round 1, legalized within 1000 170 um with every cell free, after the locked run failed

.. list-table::
   :header-rows: 1

   * - figure
     - first run (port nets free)
     - with the fix
   * - after round 1: setup WNS (TNS), hold at SS
     - -124.7 ps (-764.9 ps), +1.8 ps
     - -35.6 ps (-196.0 ps), +0.7 ps
   * - after round 1: slew pins
     - not recorded
     - 170
   * - after round 2: setup WNS (TNS), hold at SS
     - -92.7 ps (-633.3 ps), +8.3 ps
     - -32.8 ps (-89.3 ps), +3.3 ps
   * - after round 2: slew pins
     - 90
     - 98

Neither short-reach legalization placed the cells, in either round, and the wide one did. The
likely reason is in the legalizer's fence pass. In a public copy of OpenROAD's legalizer source
(``Opendp::placeGroups2`` and ``brickPlace2``; not checked against the installed build), a cell of
a fenced group that finds no site within its reach makes the legalizer take every cell of the
group off and place the group again from the corners of its region boxes, and with a short reach
the stage flop ``u_pass_stage1/out_data[3]``, at the south end of its channel, had no
site near its box's corner. What set it off is the stage channels at x 117.6 to 121.6 um, between
tiles 0 and 1 and tiles 4 and 5, which hold the first pass-through stage: their cells fill 88.2%
and 89.7% of their rows on the global route (the other four channels 42 to 65%), and the delay
cells that hold repair now puts behind the port buffers, at the stage flops, belong to the group
and have to find sites there. The comment in ``flow/top/legalize.tcl`` that blames a new cell
taking the flop's site is not borne out by this reading. With the wide reach the regrouped stage
cells may have been placed away from where they were; the routed database shows how far (below).

Detailed route after the repair
-------------------------------

The detailed route started from the repaired global routes at 08:20 and converged more slowly
than the run without the repair, which had started from the global route stage's database
directly (``TOP_ROUTE_REPAIR=0``, stopped after two rounds, and again this session as a hedge,
with the same counts):

.. list-table:: Detailed-route violations by round
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
   * - eighth top
     - 45,963
     - 13,426
     - 11,429
     - 1,894
     - 1,103
   * - centre floorplan, no repair on the global routes
     - 35,728
     - 10,398
     -
     -
     -
   * - centre floorplan, with the repair
     - 64,031
     - 26,988
     - 23,316
     - 13,066
     - 11,063

Its fifth round left 10,063. At about 9% a round it would have ended its twelve rounds with
several thousand violations, after 12:00, so it was stopped at 10:39, at the start of its sixth
round, and wrote no database. The rounds took 29.6, 31.1, 16.8, 23.6 and 21.8 minutes, with a
peak of 24.9 GB.

Round 0 counted more of every kind on every layer (shorts on M2 5,102 against 2,436, on M6 4,927
against 2,172), and the wires were 2.7% longer (1,418,251 against 1,381,295 um), so the repair's
changes spread over the die rather than at one place. The likely cause is in the route stage
itself. ``flow/top/groute.tcl`` gives the global router an adjustment of 0.25 on M2 to M5 and
takes M3 out of the staging banks' pin strips, and those settings live in the router's session,
not in the database. The route stage's incremental global routes ran without them, so every net
that the repair or the legalizer touched was routed again against the full capacity of M2 to M5,
with M3 open in the strips. The ECO stage's incremental route has the same gap.

Parameter copies in their distributors' gaps
--------------------------------------------

The overflow map of the centre floorplan's global route (``runs/top-overflow-map.rst``, "Centre
floorplan") put 409 of its 674 tracks in two columns, and at distributor 1's corner (x 120 to
130 um, y 70 to 90 um) it found the parameter store's 64 copy buffers a distributor, which drive
the south tile's parameter pins. The unit table put them in ``centre_west`` by their name, so
every parameter bit for tiles 4 to 7 ran from its distributor to the centre and back. The flow now
places a buffer at the parameter store's own level that a distributor drives in that
distributor's gap (``gap_of_cell`` in ``flow/top/settings.tcl``), both when the floorplan sizes
the gaps and when placement starts the cells. Each distributor gap then holds 110.2 um2 of cells
in its 277 to 289 um2 of rows (105.5 before), and the gap widths stay at 3 um.

This was built as a trial in a separate build folder, from the centre floorplan's synthesized
netlist through the global route, on 4 threads in place of the flow's 8:

.. list-table::
   :header-rows: 1

   * - figure
     - centre floorplan (8 threads)
     - with the copies in their gaps (4 threads)
   * - after the tree: WNS (TNS), worst hold at SS
     - -29.2 (-214.9), -0.7 ps
     - -60.1 (-655.8), -2.5 ps
   * - global-route overflow (M2, M4, M5, M6, M7)
     - 674 (38, 147, 44, 425, 17)
     - 455 (2, 66, 130, 209, 48)
   * - on the global routes: WNS, worst hold at SS
     - -27.2, -37.2 ps
     - -73.4, -27.8 ps
   * - slew pins on the global routes
     - 410
     - 483

Both hotspots of the map are gone: no 10 um column between x 110 and 140 um or between 410 and
420 um holds 10 tracks, and 420 to 430 um holds 18 (M6 17). The worst windows are now at x 310
to 330 um, y 70 to 80 um (40 and 65 tracks, mostly M6, above tiles 5 and 6 at the spine's south
edge), at x 40 to 50 um (M5 and M7, distributor 0's gap) and at x 170 to 180 um, y 110 to 130 um
(M5, staging bank 5's pin strip), none of them studied yet. The setup loss after the tree is on
the activation stream's paths into the feeder's skid registers (``act_data[71]`` to
``u_feeder/skid_data[63]``, -60.1 ps): the port buffer and three HB4 delay cells that the stream
ports' 50 ps hold margin put in, into a register whose gated clock arrives 68 ps before the
stream's reference. The flow's own build of the current commit on 8 threads (``make top-groute``)
gave the same figures to the digit (placed WNS -25.5 ps against -23.8 ps, after the tree -60.1 ps,
global route 455 tracks, -73.4 and -27.8 ps), so the loss after the tree comes with the change.
Its paths do not touch the parameter store, and what links them to it is not found: the copies
leaving ``centre_west`` narrowed that gap from 40.50 to 40.34 um and moved the odd reorder SRAM
and ``centre_east`` 0.17 um west, and the feeder's skid registers, their gated clock and the
stream ports' delay cells all sit in ``centre_west``.

The route stage with consistent global-route settings
-----------------------------------------------------

The route stage, the ECO stage and the global-route stage now call one procedure for the global
router's settings (``global_route_settings`` in ``flow/top/settings.tcl``), and the route stage
legalizes without the stage-channel fence, as the ECO stage does. On the trial's global route:

.. code-block:: text

   legalize: within 40 80 um with 54553 unchanged cells locked failed: DPL-0036
   route: round 1, legalized within 40 80 um with every cell free, after the locked run failed
   route: round 1 repaired on the global routes, 132 pins over their slew limit and 0 over their capacitance limit
   route: round 2, legalized within 40 80 um with 56664 unchanged cells locked
   route: round 2 repaired on the global routes, 38 pins over their slew limit and 0 over their capacitance limit

In round 1 one new buffer (``wire10924``) found no site with its neighbours locked, and the free
legalization within 40 by 80 um placed every cell. In round 2 the locked legalization sufficed.

.. list-table::
   :header-rows: 1

   * - after
     - setup WNS (TNS) at SS
     - hold WNS at SS
   * - the trial's global route
     - -73.4 ps
     - -27.8 ps
   * - round 1
     - -33.7 (-171.0) ps
     - -0.7 ps
   * - round 2
     - -28.6 (-39.7) ps
     - -9.7 ps

A diagnostic copy of the route stage's repair rounds (not committed), with the same settings and
the old fenced legalization, wrote its repaired database, whose gcell grid reads 324 tracks of overflow (M3 42, M5 182, M6 42, M7 58) under the
global route's own capacity model, against 455 before the repair.

The flow's route stage, started at 10:54 on the trial's global route (the same figures as the
flow's own build, above), then routed in detail:

.. list-table:: Detailed-route violations by round
   :header-rows: 1

   * - round
     - 0
     - 1
   * - centre floorplan, no repair on the global routes (674 tracks)
     - 35,728
     - 10,398
   * - centre floorplan, repair with the incremental routes unadjusted
     - 64,031
     - 26,988
   * - copies in their gaps, repair with the same settings (455 tracks)
     - 52,568
     - 21,819

The consistent settings took round 0 down by 18%, but a detailed route after the repair still
starts from half again as many violations as one without it, and falls by the same ratio in
round 1 (0.42 against 0.29), so this route would not have converged either. It was stopped in
its round 2, at the end of the working session, and wrote no database. What the repair does to
the routes beyond the settings is not yet known. Two things differ from the global-route stage's
own route and are the next to try, each judged at the detailed route's round 0: the incremental
routes give each update one congestion round and the last one five, where the stage's full route
also runs its extra rounds to remove overflow, so a full global route after the repair would
show whether the routes or the cells make the difference. The delay cells are less likely: this
run's hold repair put in 72 (60 and 12 in its two rounds, against 856 in the first run) and its
round 0 still counted 52,568. Its new and resized cells still go into gaps that are already full
(the first stage's channels at 88 to 90%, distributor 1's gap, whose cells failed the short-reach
legalization).

What was not run
----------------

No top of this record was routed to the end, so there is no final stage, sign-off run or own
check of it, and the eighth routed top's figures stand in ``signoff/pending``. The ECO stage's
changes (legalization of changed cells only, no fence, the global-route settings) have not run.

A full global route after the repair
------------------------------------

The diagnostic's repaired database (the flow's repair with the same settings, fenced
legalization) was routed globally again in full, with the global-route stage's settings, pin
access and five congestion rounds, and then routed in detail for round 0 alone
(``detailed_route -droute_end_iter 0``), on 8 threads, at 12:04 after the flow's route was stopped:

.. code-block:: text

   M4              619845        270264           43.60%             2 /  0 / 139
   M5              766591        342755           44.71%             0 /  3 / 31
   M6             2143004        948252           44.25%             3 /  0 / 157
   M7             3341217        321157            9.61%             0 /  3 / 39
   Total          8234524       2436331           29.59%             6 /  6 / 368
   [INFO DRT-0199]   Number of violations = 39567.

.. list-table:: Round 0 of the detailed route
   :header-rows: 1

   * - start
     - violations
   * - centre floorplan's global route, no repair (674 tracks)
     - 35,728
   * - repaired, incremental routes (the route stage as committed in be7513f)
     - 52,568
   * - repaired, then routed globally again in full (368 tracks)
     - 39,567

The full route took a quarter off round 0, to within 11% of the unrepaired route's count, so
the incremental routes are the larger part of what the repair cost the detailed route. The two
repaired databases differ in their legalization (fenced in the diagnostic, unfenced in the flow),
so the comparison is close, not exact. The route stage now routes every net globally again after
its repair rounds, with the same settings, before it fills the rows (``flow/top/route.tcl``).
That step has not yet run inside the stage. A short test of the sequence in one session, an
incremental route and then a full one on the flow's global route (``build/top/7_groute.odb`` of
be7513f), ran through and gave 445 tracks. Round 1 and later of a detailed route from a full
route after the repair have not been seen.
