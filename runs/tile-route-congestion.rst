Tile global routing: logic left behind by the incremental placement
===================================================================

The first global route of the two-lane tile (35,012 cells, 64% after the
clock tree) did not converge. A single pass without congestion iterations
showed the horizontal layers far over their capacity:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              206909        211402          102.17%            27 /  0 / 45603
   M4              245112        221703           90.45%            15 /  1 / 23346
   Total          1005551        724714           72.07%            44 / 10 / 69788
   [INFO GRT-0018] Total wirelength: 490294 um

Half-perimeter lengths grouped by unit put 160,000 um of horizontal span in
the two lanes' own gates, against 72,000 um of vertical span. One shadow
weight bit showed the cause. Its inverter sat at (8.5, 66.2) um, while both
flops that it joins, the shadow and the working weight bit of the same slice,
sat at (21.7, 50.5) um. The placement stage had fixed the slices after the
first global placement and then run ``global_placement -incremental``, which
kept the logic near the places where the first placement had put the flops.

Two faults were mended together in ``flow/tile/place.tcl``:

- The second global placement now starts from scratch around the fixed
  slices.
- ``scan_en`` had gone to the router with 7,492 pins on one net. The
  functional constraints hold it at 0, and ``repair_design`` leaves a constant
  net alone. The repair now runs with the case analysis lifted.

.. list-table::
   :header-rows: 1

   * - run
     - total overflow
     - M2 usage
     - M4 usage
     - wirelength (um)
   * - incremental placement around the slices
     - 69,788
     - 102%
     - 90%
     - 490,294
   * - full placement around the slices
     - 236
     - 44%
     - 37%
     - 229,938

Both rows are single global-route passes with 25% of every layer held back.
With its congestion iterations, the flow's own global route then finished
with no overflow. The placed worst setup slack rose from +29.5 ps to +82.5 ps
at SS, and the lanes' horizontal span fell to 24,000 um.
