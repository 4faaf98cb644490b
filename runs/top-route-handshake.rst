Top with the mended apply handshake
===================================

The RTL of commit 4981df5 changes the top's configuration block and core
control (``runs/apply-handshake.rst``), so the top was laid out again from
synthesis with the flow of the current commits, on tile views rebuilt from an
empty build folder. No ECO was run on an older top, since no routed top of the
earlier RTL is signed off and the flow rebuilds every stage from the RTL.

The tile, rebuilt with the flow of commit 43cc72b (8 threads; route 70 min,
ECO 60 min, about 2.5 h in all), passed its whole sign-off run again:

.. code-block:: text

   SIGNOFF PASS dwln_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults

``make scan-shift`` (8 chains, 7,408 flops) and ``make own-tile`` (SLVT 14.0%,
clock skew 54.2 ps at SS and 54.3 ps at FF) passed on it.

The top, from synthesis to its global route, took 25 minutes on 8 threads.

.. list-table::
   :header-rows: 1

   * - stage
     - copy-buffer flow, RTL before the fix (be7513f)
     - this run (43cc72b)
   * - cells after scan replacement
     - 42,013
     - 42,008
   * - placed: setup WNS (TNS), hold at SS
     - -25.5 (-68.2), -1.0 ps
     - -30.7 (-82.2), -3.2 ps
   * - after the tree
     - -60.1 (-655.8), -2.5 ps
     - -44.4 (-420.2), -0.7 ps
   * - global route: overflow
     - 455 tracks
     - 226 tracks (M2 4, M4 54, M5 49, M6 98, M7 21)
   * - global route: setup, hold, slew pins
     - -73.4, -27.8 ps, 483
     - -110.1 (-1,222.4), -51.2 ps, 540
   * - route stage, repair round 1
     - -33.7 (-171.0), -0.7 ps, 132
     - -57.7 (-629.0), +1.2 ps, 132
   * - route stage, repair round 2
     - -28.6 (-39.7), -9.7 ps, 38
     - -36.8 (-67.1), -5.2 ps, 20
   * - full global route after the repair
     - not run in the stage
     - 350 tracks; setup 0.0 ps as reported, hold -14.7 ps, 27 slew pins

The worst path on the global routes runs from ``u_core_control/cfg_groups[2]``
through the parameter store to ``u_distributor_1/north_record[0]`` in
distributor 1's gap (-110.1 ps), launched at 647.9 ps of clock latency and
captured at 566.9 ps, and the feeder's ``feed_data`` registers follow at -10 to
-39 ps. The new crossing from the configuration reset synchronizer into the
core's request synchronizer has 506.6 ps of its 900 ps bound left.

The route stage's report of setup after the full global route (``wns max
0.0``, against -36.8 ps at the end of the second repair round) was not checked
by a separate timing run, and the extracted routes read -128.1 ps (below).

Detailed route
--------------

The route stage ran from 00:41 to 02:40 on 8 threads, its detailed route
1 h 39 min (peak 25.0 GB). For the first time the full global route after the
repair ran inside the stage, and the detailed route converged in its twelve
rounds:

.. list-table:: Detailed-route violations by round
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
     - 38,782
     - 13,912
     - 12,097
     - 2,893
     - 1,567
     - 1,244
     - 1,082
     - 909
     - 696
     - 546
     - 399
     - 361

Against the earlier repaired routes, round 1 fell by 0.36 (0.42 from the
incremental routes, 0.29 with no repair), and round 3 fell to a quarter. The
361 left are 138 LEF rule markers on M2 to M5 and the vias, 82 metal spacing
and 54 shorts, 92% of them in two places: 183 at x 200 to 210 um, y 150 to
180 um (the north end of ``centre_west``, beside the feeder's stream pins)
and 126 at x 250 to 280 um, y 100 to 160 um (``centre_east``). The eighth
routed top ended with 390.

``runs/top_routed_handshake.png`` is the routed GDS.

Final stage
-----------

.. code-block:: text

   finish: func slow setup -128.1 ps (TNS -605.2 ps), hold -2.4 ps
   finish: func fast setup 50.0 ps (TNS 0.0 ps), hold -25.1 ps
   finish: shift slow hold -2.4 ps
   finish: shift fast hold -25.1 ps

Setup at SS on the extracted routes is worse than the eighth top's -53.9 ps,
and hold better (-2.4 and -25.1 ps against -32.8 and -27.1 ps). The ECO
stage, which repairs on the extracted routes, was not run.

Sign-off
--------

The sign-off run on this top ran in two parts side by side, on 2026-12-26:
``signoff run signoff/dwln_top.toml --only drc -j 4`` and every other check
but the function checks (bench, mutants and coverage, which passed on commit
366691a with the same RTL and testbench) with ``-j 6``. The second part
ended:

.. code-block:: text

   SIGNOFF FAIL dwln_top (not signed off): 17 passed; failed: crossings, ir, goals, record; open: routing, lvs, slack, clocks, electrical; not applicable: frozen, antenna, rebuilt, faults; not run: bench, coverage, mutants, drc

- ir: both drops pass (VDD 1.307%, 9.15 mV; VSS 1.251%), so the item failed
  only on its pending row, which is removed. The eighth top read 1.747%; the
  grid now keeps six stack rows a net over each SRAM.
- crossings: four unlisted crossings from the configuration reset
  synchronizer's two output registers into the core's request and snapshot
  synchronizers, which the mask of commit 4981df5 creates. Listed as a reset
  crossing (commit 7fd1141), ``--only crossings`` passes (7 of 7).
- goals: the bench figures were missing from this part, which left the
  function checks out.
- record: setup -128.1 ps against -53.9 ps recorded, cell area 8,550 um2
  against 8,147.9, wire length 1.384e6 um against 1.415e6, and 243 excepted
  endpoints against 235. ``scripts/record_figures.py`` takes only a whole
  run, so the record still holds the eighth top's figures.
- routing: 353 router markers in 22 of 27 items, 52 shorts. lvs: 33 shorts.
- slack: setup -128.1 ps at SS; hold -2.4 ps at SS, -14.4 ps at TT and
  -25.1 ps at FF, the same in shift.
- clocks: port skew 62.4 ps at SS (63 of 2,170 port registers over), 58.1 ps
  at TT and 55.0 ps at FF.
- electrical: 106 pins over the slew limit at SS, 19 at TT, 17 at FF.
- drc (the first part, 2,423 s): 7 of 10 rule items fail, 24 markers in the
  255 of 1,274 windows that the deck ran on (M4.S.2 10, V4.S.1-2-3 4, and 2
  each of M4.AUX.3, M4.S.1, M5.S.2, M6.AUX.3 and M6.S.1).
- gatesim (24 of 24), equiv, rtl, structure, sdc, constrained, exceptions,
  power, corners, parasitics, grid, macros, placement and size pass.

Own checks on this top: ``make flat-timing`` reads setup -128.1 ps at SS and
+49.0 ps at FF, hold -27.3 ps at SS and -25.1 ps at FF; ``make own-top``
reads an SLVT share of 14.9% and fails the clock report at SS (skew
238.2 ps, a register 171.1 ps from the mean), after which make did not run
the FF corner. ``make scan-shift-top`` was not run.
