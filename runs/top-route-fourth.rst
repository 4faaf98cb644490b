Both levels rebuilt from an empty build folder, and the fourth routed top
=========================================================================

On 2026-12-23 and 24, ``make signoff`` was started at 20:54 in a new checkout of commit b40e0fa
with an empty build folder. It ran the function checks, rebuilt the tile from synthesis to its
views, and went on into the top. Before the top's stages began, four changes were committed, and
make read each stage's inputs when it reached the stage, so the top was built from commit 3a3c198:

- ``flow/top/floorplan.tcl`` (186a2c6): the cell on each pass-through stage flop's output takes the
  strongest inverter of its flavor (INVx13), in place of the x4 size. Those cells drive the nets
  that cross one or two tiles, where no buffer can stand; with x4 the net into the second stage
  reached a 951.5 ps slew at SS in the third routed top.
- ``flow/top/cts.tcl`` (186a2c6): hold repair at the tree stage frees the input ports' nets and puts
  delay cells in by hand where repair stops (``flow/top/hold.tcl``, so far used only by the ECO
  stage).
- ``constraints/dwln_top_func.sdc`` (186a2c6): no setup check through the tiles' ``scan_in`` pins
  in functional mode; hold stays. The tile's timing view keeps the scan input's setup arc whatever
  ``scan_en`` is, while the tile's own sign-off compares its logic with ``scan_en`` at 0 and
  ``scan_in`` free. In the third routed top this arc gave the worst setup slack, -33.4 ps at the
  lockup latch into tile 4.
- ``rtl/dwln_rsqrt_newton.v`` (0049855): the Newton step's first row sum has 49 bits in place of 55
  (``doc/plan.rst``, "RTL freeze"). Sign-off's ``rtl`` check had found its six top bits, constant
  after any clock, and the operand bits that they reach, different from the RTL.
- ``flow/top/route.tcl`` (3a3c198): the route stage writes its global route as
  ``7_groute.odb`` and reports slew and capacitance on it.

All stages ran on 8 threads.

Function checks and CI
----------------------

The function checks at the start of the run (model self-test, lock, design, bench, mutants,
coverage) passed on commit b40e0fa in 7 minutes. ``.ci/run`` then passed from fresh clones with an
empty HOME on commit 186a2c6 (20 min 28 s) and on commit 0049855 (21 min 27 s, JOBS=4, beside the
tile's flow), the second with the bench, mutants and coverage on the changed RTL and the early
checks of the top's new functional constraints (sdc, exceptions, constrained).

Tile
----

The tile flow ran from 20:55 to 23:37, the detailed route with its ECO stage the longest part
(the route stage's detailed route reached 3 violations after five rounds and 0 in its seventh,
the first of the stubborn-tile rounds, each about 11 minutes). The tile's whole sign-off run on
these results (``signoff run signoff/dwln_tile.toml -j 4``, 23:38 to about 00:10, beside the
top's flow): SIGNOFF PASS, 27 checks, and its ``record`` check passed, so every recorded figure
equals that of the signed-off tile.

Top floorplan, placement and tree
---------------------------------

Synthesis and floorplan took about two minutes: 41,500 top cells, 6,177.5 um2 after scan
replacement, utilization of the free area 52.7%; 1,026 pass-through cells placed, every stage
flop with an INVx13 on its output. Placement ended at 23:47 with WNS -59.1 ps at SS on ideal
clocks (TNS -290.9 ps), worst hold +2.6 ps, design area 106,805 um2.

The tree stage ended at 23:55. Free registers on ``clk`` at SS: 8,261, insertion delay 550.8 ps
mean, 500.7 to 600.4 ps, skew 99.7 ps. The staging banks lead their tiles' registers by 64.2 to
152.7 ps at SS (60 to 150 planned; tile 0's bank 2.7 ps over and tile 3's 1.4 ps). Hold repair
freed 513 input port nets and put 48 delay cells in by hand in its first round; after repair
WNS 0.0 ps (TNS 0.0) and worst hold -6.8 ps (third routed top: -33.2 ps and -35.7 ps), design
area 107,479 um2.

Global route
------------

Five rounds, 2,347 overflow (M5 1,071, M7 633, M6 473, M4 159, M2 11; 2,893 in the third routed
top), 1,545,315 um. Estimated on the global routes at SS: WNS -13.6 ps, worst hold -62.0 ps.
666 pins over their slew limit and 1 over its capacitance limit (``route_groute_electrical.rpt``):
323 scan-enable pins of the pass-through stage flops, 209 data pins of the second stage (worst
777.6 ps at ``u_pass_stage2/out_data[199]``), 28 in the reorder gathers and the rest spread. So
the INVx13 drivers leave the nets across two tiles far over the 320 ps limit: the wire, not the
driver, sets their slew, and they need a repeater between the tiles.

A separate timing session on ``7_groute.odb`` (SS and FF, global-route parasitics) found the
worst hold at SS on ``u_feeder/feed_data[444]`` from ``act_data[500]``: the register's clock
arrives at 662.3 ps against 525.8 ps at the input's reference, 136 ps late, so the register sits
on a slow branch of the tree (the feeder's clock gates). At FF the same registers miss by 49.3 ps.
Setup at SS misses by 13.6 ps at most, on ``u_param_store/u_distributor_2/north_record[3]`` and
``u_reorder/held_words[5]`` and ``[6]``.

Detailed route
--------------

Five rounds, 2 h 2 min on 8 threads (00:08 to 02:10), peak 23.8 GB:

.. list-table::
   :header-rows: 1

   * - round
     - 0
     - 1
     - 2
     - 3
     - 4
   * - violations
     - 41,333
     - 12,419
     - 10,524
     - 1,748
     - 930
   * - third routed top
     - 42,509
     - 13,123
     - 11,224
     - 2,455
     - 1,516

Of the 930 left: 298 metal spacing, 251 shorts, 249 end-of-line keep-out, 61 cut spacing, 58
end-of-line spacing. ``scripts/congestion_map.py`` on the router's report puts 430 in the 10 um
column at x 220 to 230 um and 105 at x 120 to 130 um, and 191 and 291 in the rows at y 150 to 170
um; the worst 30 x 20 um window holds 312 at x 198, y 146 um
(``runs/top_route_violations_fourth.png``). The column at the east pin edge of the reorder SRAMs
stays the main one.

Final stage
-----------

The routed top, drawn from its GDS with ``flow/common/gds_png.py``: ``runs/top_routed_fourth.png``.

The final stage read the route stage's database (no repair after routing) and timed it on its
extracted wires:

.. list-table::
   :header-rows: 1

   * - figure
     - fourth routed top
     - third routed top (final stage)
   * - setup at SS
     - -84.6 ps (TNS -703.4 ps): ``u_reorder/held_words[5]``, then ``act_ready`` -57.7 ps
     - -33.4 ps (TNS -123.5 ps)
   * - setup at FF
     - 0.0 ps
     - not recorded
   * - hold at SS, functional and shift
     - -40.0 ps, the first pass-through stage's data inputs from ``pt_in_data``
     - -80.5 ps (worst of SS and FF)
   * - hold at FF, functional and shift
     - -29.6 ps (``u_pass_stage1/out_data[478]``, and a reorder gather's scan input)
     - not recorded

The third routed top's final-stage log is gone, so two of its cells are not recorded. Its
sign-off figures were -33.4 ps setup at SS and hold -79.8 ps at SS, -60.6 ps at FF and -282.7 ps in
shift; the final stage's own shift hold here is -40.0 ps.

Setup at SS is now bound by the reorder unit's held-word registers, whose paths run near the
column where the detailed route's violations lie, and by ``act_ready``; the lockup latch into tile
4 is no longer timed for setup in functional mode.

After the final stage, make went on to the tile's sign-off run. It was stopped there, since the
tile had passed its whole run on the same results two hours before and the top's whole run would
not have ended before this session's end. So the fourth routed top has no whole sign-off run: the
rows of ``signoff/pending`` keep the third routed top's figures.

Sign-off checks on the fourth routed top
----------------------------------------

``signoff run signoff/dwln_top.toml --only rtl,equiv -j 8`` on the final database: equiv passed
(6 of 6 items), and rtl passed every comparison but failed on its pending row, since nothing
failed under it any more ("remove the row"). With the row removed, ``--only rtl`` passed (7 of 7
items, 137 s), with the note that 14 of 30,745 compare points (``u_config.request_channels`` and
13 more) rest on 20,000 random cycles rather than a proof. So the Newton step's registers now
match the RTL.

``signoff run signoff/dwln_top.toml --only slack,clocks,electrical -j 8`` (about 14 minutes), each
OPEN on its pending row of the third routed top:

.. list-table::
   :header-rows: 1

   * - check
     - fourth routed top
     - third routed top
   * - setup at SS
     - -84.6 ps, 18 endpoints (``u_reorder/norm_ready[2]`` to ``held_words[5]``); ``act_ready`` -56.6 ps
     - -33.4 ps; ``act_ready`` -4.1 ps
   * - hold, functional
     - -39.2 ps SS, -26.9 ps TT (``pt_in_data[153]`` into the first stage), -29.4 ps FF (a reorder gather's scan input)
     - -79.8 ps SS, -60.6 ps FF
   * - hold, shift
     - -341.6 ps SS (``u_config/snapshot_request`` into ``u_core_control``'s synchronizer)
     - -282.7 ps
   * - slew, SS
     - 959 pins over 320 ps, worst 801.4 ps at ``u_pass_stage2/out_data[199]``'s D
     - 1,130, worst 951.5 ps
   * - capacitance, SS
     - 7 pins, worst 217.5 fF of 184.3
     - 7, worst 213.1 fF
   * - port skew, SS
     - 88.1 ps (``u_core_reset_sync`` at 633.1 ps against a mean of 544.9 ps), 100 registers over
     - 72.5 ps, 62 over
   * - clock slew, TT
     - 215.3 ps at ``scan_lockup_0_tile/CLK``, 6 pins over 60 ps
     - 154.4 ps, 2 pins

The pending rows were not rewritten to these figures, since the fourth routed top has no whole
run yet.

What the results point to
-------------------------

- Pass-through nets: the INVx13 drivers did not bring the nets across two tiles under the slew
  limit (777.6 ps at global route). A repeater between tiles 1 and 2, in a channel that holds
  cells, is the next step; the plain channel there is 2 um and its halos cover it whole.
- Hold: freeing the input ports' nets at the tree stage took its worst hold from -35.7 ps to
  -6.8 ps and the final top's from -80.5 ps to -40.0 ps at SS. The feeder's ``feed_data``
  registers sit on a branch of the tree that arrives 136 ps after the input's reference at global
  route.
- Setup: repair after routing is still missing from the final top; the ECO stage's detailed
  route has to be understood first.
- Routing: 930 violations, again mostly at the reorder SRAMs' east pin edge.
