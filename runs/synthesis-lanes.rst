First synthesis and the lane count
==================================

The tile was synthesized at full size with the flow's own recipe
(``flow/common/synth.sh`` with ``flow/tile/config.mk``: ASAP7 SS, LVT and SLVT,
no ABC, hierarchical) once at each legal lane count, from the RTL of commit
69f60e7 with only ``LANES`` changed.

.. list-table::
   :header-rows: 1

   * - LANES
     - cells
     - flops
     - SLVT share
     - against 26,000 planned
   * - 3
     - 43,981
     - 9,263
     - 17.5%
     - +69%
   * - 2
     - 35,012
     - 7,408
     - 18.6%
     - +35%

Synthesis log lines::

    synth: 43981 cells, 9263 flops, 7677 SLVT (17.5%)
    synth: 35012 cells, 7408 flops, 6526 SLVT (18.6%)

Both counts lie above the plan. At three lanes each lane takes about 8,800
cells, the normalizer 7,200, the partial sums 4,900 and the statistics table
2,200. The plan's flop estimate of 6,200 left out the column buffers and the
shadow weight registers that the review's case C2 added. Two lanes come
nearest the plan, so ``LANES`` is 2 from commit 85a5ee7 on. The run bound
scales with it (15C / L), and the testbench measures 672 and 2688 cycles
against 720 and 2880.

The top's units come to about 30,000 cells with the tiles as black boxes,
against the 17,000 planned, mostly in the statistics unit (about 16,000) and
the reorder unit (about 6,000). That count is from a rough mapping of the RTL
and stands until the top's own synthesis run is recorded.
