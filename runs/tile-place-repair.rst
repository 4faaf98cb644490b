Tile placement: setup repair after legalization
===============================================

The first placements of the full tile (three lanes, 46,162 cells after
hierarchical synthesis, 60% utilization) missed the placed-timing target of
-47 ps at SS on the lanes' accumulate stage and the normalizer's first
multiply:

.. code-block:: text

   g_lane[0].u_lane/accumulator[23]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_L)  866.96  923.90  -56.94 (VIOLATED)
   u_normalizer/product_low[33]$_DFF_P_/D (SDFHx1_ASAP7_75t_L)        887.44  935.23  -47.79 (VIOLATED)

The accumulate path runs from ``products[16]`` through 26 cells (the seven-way
sum, the bias select and the 26-bit add), and ends on a 100 ps slew into the
accumulator flop, whose setup then grows to 42 ps. Wire adds little, so the
path is one for sizing and flavor swaps, not for the RTL.

``repair_timing`` was first run before legalization. It reported a worst slack
of +0.1 ps, but after ``detailed_placement`` the tile read -47.8 ps again, the
normalizer path unchanged to the hundredth. Run on the legal placement and
followed by a second legalization, the same repair held.

.. list-table::
   :header-rows: 1

   * - placement stage
     - WNS (ps)
     - TNS (ps)
     - worst hold (ps)
     - area (um2)
   * - no setup repair
     - -56.9
     - -1,498
     - 7.3
     - 6,996
   * - repair, then legalization
     - -47.8
     - -903
     - 7.3
     - 6,998
   * - legalization, repair, legalization
     - -2.9
     - -4.3
     - 7.3
     - 7,000

``flow/tile/place.tcl`` now legalizes, repairs and legalizes again. The
repair resized 121 cells, 96 of them by a flavor swap to SLVT, and added
seven buffers. The later RTL (three lanes at 43,981 cells, then two lanes at
35,012) placed with positive slack in this order, the worst path +39.7 ps and
+29.5 ps. Timing is with ideal clocks and placement parasitics only.
