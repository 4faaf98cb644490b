Tile clock tree: scan chains stitched by clock net
==================================================

The first clock tree of the tile (three lanes, 9,263 flops) needed 4,129
hold buffers for 2,820 endpoints at SS and FF, and the tile grew from 60% to
66% utilization:

.. code-block:: text

   [INFO RSZ-0046] Found 2820 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 4129 hold buffers.

Of the buffers' final loads, 2,589 were SI pins and 175 D pins. The chains
had been stitched by location alone, so that neighbours in a chain often sat
on different branches of the tree: a free branch and a gated slice row can
differ by up to about 90 ps of insertion at SS, and the QN-to-SI hop has no
logic to cover the difference.

``flow/common/scan.tcl`` now groups each chain's strip by clock net before
the serpentine walk, so that a chain leaves one clock net only where the
strip's flops on it are used up. A strip holds 52 to 73 clock nets.

.. list-table::
   :header-rows: 1

   * - run
     - flops
     - hold endpoints
     - hold buffers
     - buffers per flop
   * - by location
     - 9,263
     - 2,820
     - 4,129
     - 0.45
   * - by clock net, then location
     - 7,408
     - 454
     - 976
     - 0.13
   * - the same, after the full placement around the slices
     - 7,408
     - 794
     - 1,252
     - 0.17

The first two runs are on different netlists, because the RTL went from three
lanes to two between them, so only the rate per flop compares. The third is
the two-lane tile once its logic was placed from scratch around the slices
(``tile-route-congestion.rst``). Every repair used a 10 ps hold margin at both
corners.
