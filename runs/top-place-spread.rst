Top placement spread evenly in the gaps, clock gates on earlier taps
====================================================================

These runs rebuilt the top from synthesis to global routing on 2026-12-23, with the RTL and flow
of commits 2960c39 to 931d6e1 and the signed-off tile's views. They aim at the patch of
``centre_west`` where the first routed top kept 16,956 of its 19,582 violations
(``runs/top-route-second.rst``). Densities are cell area over the gap's box, in 5 um bands from
the gap's foot, read from the databases by a short OpenROAD query.

Causes
------

1. **Density.** The Nesterov step stops on divergence (GPL-0324) and leaves the feeder drawn to
   the top of ``centre_west``, under the stream pins. After placement the gap's bands ran from
   38% at the foot to 88% at the top, and after the tree stage from 42% to 101%.
2. **Hold cells.** The tree stage added 4,411 delay cells (444 um2), 1,970 of them in the reorder
   unit's gathers, mostly on scan hops. The tree builder hangs a clock gate on the tree like a
   register, so the registers behind a gate took the clock about 100 ps after the free registers
   (at FF 487 ps against 382 ps in one gather).
3. **The two centre gaps.** Pulling every cell back into its own unit's gap put all of the
   reorder unit into ``centre_west``, so its wires to the odd bank's pins crossed the reorder
   SRAMs on M6. The global route then overflowed by 4,849, with 1,729 of it in one 10 um column
   over the SRAMs (x 220 to 230 um).

Fixes
-----

- After the Nesterov step, ``spread_in_gaps`` (``flow/top/place.tcl``) keeps the step's order and
  spreads each gap's cells evenly over the gap's rows. It ranks them by y, then by x in bands of
  about 5 um. The two centre gaps share their cells according to where the step left them, each
  up to ``gap_fill`` (62%) of its rows. Every other cell stays in its unit's gap, since free choice
  put gather cells in the distributor gaps and the reorder unit's ready logic read -153.5 ps.
  improve_placement no longer follows the spread, because its swaps drew the feeder back under the
  pins (86% in the top band).
- ``balance_clock_gates`` (``flow/top/clocks.tcl``) moves each gate to the register tree's tap
  that brings its registers' mean arrival nearest the free registers' mean at SS. Taps on the
  macro tree were left out, because their long wires balanced at SS but left a gather's registers
  87 ps late at FF.
- The tree stage repairs hold without margin (it was 10 ps). The new ECO stage repairs after
  routing with the margin.
- The reciprocal square root's ``exponent`` keeps its binary encoding (``doc/plan.rst``, "RTL
  freeze"). Yosys's FSM pass had recoded it one-hot, and that was the cause of sign-off's ``rtl``
  miss on u_rsqrt.

Results
-------

.. list-table::
   :header-rows: 1

   * - step
     - previous pass (647d00d)
     - own gaps, margin 10
     - own gaps, rows, no swaps
     - shared centre gaps (931d6e1)
   * - placed WNS, SS
     - 0.0 ps
     - 0.0 ps
     - 0.0 ps
     - -51.0 ps (``held_words``)
   * - centre_west after the tree
     - 75%, bands 42 to 101%
     - 80%, bands 67 to 101%
     - 74%, bands 64 to 81%
     - 72%, bands 54 to 86%
   * - delay cells after the tree
     - 4,411 (444 um2)
     - 4,229 (429 um2)
     - 1,750 (177 um2)
     - 1,974 (198 um2)
   * - tree stage, SS
     - WNS -45.4 ps, hold -27.0 ps
     - WNS -44.7 ps, hold -25.7 ps
     - WNS -38.7 ps, hold -15.6 ps
     - WNS -33.2 ps, hold -36.3 ps
   * - global route overflow
     - 3,293
     - not run
     - 4,849 (M6 2,421)
     - 2,643 (M5 950, M7 937, M6 577)
   * - global route, SS
     - WNS -130.5 ps, hold -129.2 ps
     - not run
     - WNS -124.2 ps, hold -52.3 ps
     - WNS -9.1 ps, hold -72.9 ps

``scripts/congestion_map.py`` on the last global route found horizontal overflow 459 (1,027
before) and a worst 30 x 20 um window of 85 at x 220, y 150 um (209 before)
(``runs/top_congestion_third.png``). What remains lies at the mouth of the reorder SRAMs (x 220 to
230 um, 159) and in the stage channels beside ``distributor_1`` and ``distributor_2``. The free
registers' skew at SS is still 90.4 ps (502.5 to 592.9 ps), because the register tree itself
spreads. The hold left after the tree stage (RSZ-0066) is on the first pass-through stage, whose
input nets cross a tile and take no buffer.

ECO stage
---------

``flow/top/eco.tcl`` was tried once on a copy of the first routed database (flow of 647d00d). On
the extracted wires, repair_design mended all 1,322 slew violations (917 cells resized, 1,029
buffers), and setup went from -340.9 ps to -30.6 ps. Hold repair stopped after 29 cells
(RSZ-0064) at -74.8 ps on the first pass-through stage. In all, 3,714 cells were added and
17,841 nets touched. The run was stopped during the incremental global route, so its detailed
route has not run.

Not done
--------

The route stage went on into detailed routing (8 threads) from the last global route. Its first
round ended with 42,945 violations in 27 min 25 s (62,858 in the previous pass, 105,115 in the
first), 1,421,827 um of wire. M6 had the most (4,520 metal spacing, 3,229 shorts), then M2 (5,938
end-of-line keep-outs, 2,515 shorts) and M3 (3,133 metal spacing). The second round ended with
13,424 (34,006 in the previous pass) in 32 min 57 s. The third round had reached 30% with 8,687
after 25 minutes when the run was stopped, before the session's end. No routed database of this
placement exists yet, and the router writes its violation report only at its end, so these
violations have not been mapped.

Commit 60d326f then changed ``balance_clock_gates`` to put the gates back on their best taps only
when its rounds end with gates still moving. In the tree stage above, which ran before that change,
the rounds had ended with none moving, and restoring four gates took the worst gated mean from
22.1 to 26.3 ps. No tree stage has run with the change yet. Neither the ECO stage nor sign-off has
run on these databases, so ``signoff/pending`` still gives
the figures of the first routed top.
