Top placement: cells started in their spine gaps
================================================

The top leaves only 8% of its die to its own cells: 11,482 um2 of rows in ten
spine gaps between 3 and 57 um wide, and in the four stage channels, against
99,363 um2 of tiles and SRAMs. The density-driven global placer could not
place into that. Every attempt diverged after a few hundred to 2,500
iterations, with the overflow stuck between 0.4 and 1.1:

.. code-block:: text

         2300 |   0.4778 |  3.266630e+06 |  +18.13% |  1.79e+32 |
   [ERROR GPL-0305] RePlAce diverged during gradient descent calculation, resulting in an
   invalid step length (Inf or NaN).

The settings tried were target densities of 0.62, 0.7 and 0.9, bin grids of
64, 256 and 512, initial density penalties of 0.001 to 1, no initial place,
and a region confining all cells to the spine. After each failure about 95%
of the movable cells stood over the tiles or at the die's corners. The
quadratic initial placement puts a cell between the pins it connects, mostly
over a tile or an SRAM, and inside such a fixed area the density field pushes
it towards the die edge, never into a narrow gap.

``flow/top/place.tcl`` now keeps the quadratic placement only as an order. It
starts every cell in the spine gap that the floorplan sized for its unit,
spread over the gap by its quadratic x and y ranks, then legalizes, improves
wire length by swaps, repairs slew and capacitance and legalizes again. The
first version handed the gaps their cells in quadratic x order instead of by
unit. That split units across the spine: the reorder gathers, the
distributors and the Newton step each landed in three to five gaps, and
``repair_timing`` started from -657 ps and ran for 45 minutes without
finishing a pass, after which it was stopped and left out of this stage.

.. list-table::
   :header-rows: 1

   * - placement
     - result
     - worst setup at SS
   * - density-driven placer
     - GPL-0305, no placement
     -
   * - gaps filled in quadratic x order
     - placed, units split over 3 to 5 gaps
     - -657 ps before repair
   * - gaps filled by unit
     - placed
     - -350.9 ps

Both placed rows are with the provisional tile outline of 131.49 x 88.02 um
and the RTL of that time. The stage takes about 5 minutes, most of it in the
legalization of the buffers that repair sets over the tiles (up to 85 um of
move). ``optimize_mirroring`` and ``check_placement`` stop with a range error
on a database that keeps a group, so the stage channels' fence is dropped
after the last legalization. Timing is with ideal clocks and placement
parasitics only.
