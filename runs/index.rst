Runs
====

``runs.csv`` is the table of runs: stage reached, WNS, TNS, hold, overflow, DRC count and area,
one row for each stage that decided something. ``signoff.csv`` holds the figures of the last whole
sign-off run of each level, which the sign-off command's ``record`` check compares with; after a
run that is to stand, ``scripts/record_figures.py build/signoff/LEVEL/report.json`` writes them.
Each record below gives the tool's lines, the cause, the fix and the figures before and after.

Tile
----

.. list-table::
   :header-rows: 1

   * - record
     - what it decided
   * - ``synthesis-lanes.rst``
     - two lanes a tile, and the synthesis settings
   * - ``tile-place-repair.rst``, ``tile-cts-stitch.rst``, ``tile-hold.rst``
     - repair before legalization, chains stitched after the tree, hold repair
   * - ``tile-route-congestion.rst``
     - the tile's routing layers and adjustments
   * - ``tile-signoff-first.rst`` to ``tile-signoff-fourth.rst``
     - the tile's sign-off runs; the fourth passes, and the tile is signed off
   * - ``tile-slices.rst``
     - the slice report of the routed tile

RTL and testbench
-----------------

``apply-handshake.rst`` records the two faults of the apply handshake, their fix, and the tests
that failed before it and pass after it.

Routed tops
-----------

Every routed top so far has ended with detailed-route violations, so none is signed off. Each
pass fixed the cause that the one before it showed.

.. list-table::
   :header-rows: 1

   * - top
     - change
     - global-route overflow
     - detailed-route violations
     - setup, hold at SS
   * - first (``top-route-first.rst``)
     - the SRAM routing bands
     - did not finish
     - not routed
     -
   * - second (``top-route-second.rst``)
     - stream pins over the feeder, delay cells at their loads
     -
     - 19,582
     - -340.9, -134.2 ps
   * - third (``top-route-third.rst``)
     - spread placement, the ECO stage
     -
     - 1,516
     - -33.4, -80.5 ps
   * - fourth (``top-route-fourth.rst``)
     - both levels from an empty build folder
     - 2,347
     - 930
     - -84.6, -40.0 ps
   * - fifth (``top-route-fifth.rst``)
     - pass-through repeaters, repair on the global routes
     - 2,928
     - 2,862
     - -74.1, -45.3 ps
   * - sixth (``top-route-sixth.rst``)
     - twelve detailed-route rounds
     -
     - 973
     - -73.9, -45.7 ps
   * - seventh (``top-route-seventh.rst``)
     - port buffers, hold margins on the inputs
     - 2,965
     - 894
     - -96.5, -31.1 ps
   * - eighth (``top-route-eighth.rst``)
     - three supply stack rows over each SRAM, output port buffers
     - 2,489
     - 390
     - -53.9, -32.8 ps
   * - ninth (``top-route-ninth.rst``)
     - reorder SRAMs facing their unit, staging strips without M3, hold repair on the global
       routes, the tile's input budget, six stack rows
     - 839
     - stopped after four rounds at 31,996
     - not routed to the end
   * - centre floorplan (``top-route-ninth.rst``, ``top-route-centre.rst``)
     - reorder SRAMs on either side of the eighth top's centre gap; hold repair on the global
       routes behind the port buffers
     - 674
     - without the repair stopped after two rounds at 10,398; with it stopped after six at
       10,063
     - not routed to the end
   * - parameter copies trial (``top-route-centre.rst``)
     - copy buffers in their distributors' gaps, the same global-route settings in every stage
     - 455
     - detailed route started
     - not routed to the end
   * - mended handshake (``top-route-handshake.rst``)
     - the RTL with the mended apply handshake, a full global route after the route stage's
       repair, rebuilt tile views
     - 226 (350 after the repair)
     - 361 after twelve rounds
     - -128.1, -2.4 ps (FF -25.1 ps)
   * - mended handshake after its ECO stage (``top-eco-handshake.rst``)
     - threshold-voltage swaps on the routed database of the failing paths' cells, of the clock
       buffers that launch them (useful skew), of the capturing records and of the clock cells
       that capture the hold misses, no wire changed (an ECO with moved clock pins, sizing and a
       route of the touched nets read -154.1, -34.7 ps and was not kept)
     - 226
     - 361, unchanged
     - -53.2, +6.5 ps (FF -14.7 ps)
   * - wider distributor gaps (``top-eco-handshake.rst``)
     - the two inner distributor gaps 1.296 um wider, taken from the pin-access strips
     - 562
     - 22,693 after round 2, stopped
     - not routed
   * - 21 rounds and the spacing ECO (``top-route-spacing.rst``)
     - the mended handshake's top with 21 detailed-route rounds in place of twelve, then the
       supply stacks taken out at the M3 gaps that the router left beside them
     - 226 (350 after the repair)
     - 69 after 21 rounds; M3 gaps under 18 nm 14, none after the spacing ECO
     - -54.5, +8.0 ps (FF -14.7 ps), the final stage's own timing; sign-off not run
   * - finer ECO passes and sign-off (``top-eco-signoff.rst``)
     - the same routes; the ECO stage's fine setup passes, slew pass and second hold passes
       (127 threshold-voltage swaps in all), then the spacing ECO; whole sign-off run, views and
       own checks
     - 226 (350 after the repair)
     - 69 after 21 rounds (sign-off: 55 markers, 6 shorts)
     - -47.3, +2.6 ps (FF -14.7 ps), sign-off

Studies that decided the floorplan and the grid: ``top-route-congestion.rst``,
``top-place-units.rst``, ``top-place-gaps.rst``, ``top-place-spread.rst``,
``top-pdn-channels.rst``, ``top-overflow-map.rst`` and ``top-clock-trunk.rst``. The whole sign-off
runs of the top are in ``top-signoff-first.rst``, ``top-signoff-fourth.rst`` and the later tops'
own records; ``flat-timing.rst`` and ``scan-shift.rst`` describe the project's own checks, and
``handoff-model-clock.rst`` the clock-tree paths of the top's timing models and their check.
