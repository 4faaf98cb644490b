Second whole sign-off run of the tile
=====================================

The tile was rebuilt from synthesis with the flow of commit aac3f9d and put
through a whole ``signoff run`` of ``signoff/dwln_tile.toml`` (4 jobs, about
17 minutes). Two faults of the first run were mended before it. The final
stage wrote its database after extraction, which drops the router's patches,
so the layout lost its corner-spacing patches and six M2 end segments. It now
writes first. The clock-tree and routing stages also repair hold in shift mode.

.. list-table::
   :header-rows: 1

   * - figure
     - first run
     - this run
   * - checks passed
     - 16
     - 24 (six of them fail only on pending rows that can now go)
   * - setup slack, SS
     - -8.7 ps
     - +2.8 ps
   * - hold slack, func
     - +8.2 ps
     - met at SS, TT and FF
   * - hold slack, shift, SS
     - -36.8 ps
     - -37.3 ps (128 staging read bits)
   * - slew misses, SS
     - 83
     - 41 (worst 357.9 ps against 320)
   * - router markers
     - 12,170
     - 0
   * - mutants, tile draw
     - 25 of 30
     - 27 of 30
   * - power, IR drop
     - 11.4 mW, 0.21%
     - 11.4 mW, IR passes

Lines from the report::

    OPEN  slack        fail hold/shift/SS: -0.037275 ns (at least 0), stage_rdata[1] to u_stage_port/read_data[1]$_DFF_P_/D
    OPEN  electrical   fail slew/func/SS: 41 pins over; worst u_normalizer/_08621_/B 0.3579 ns (at most 0.32)
    PASS  gatesim      18 of 18 items passed
    FAIL  routing      fail pending/*: nothing fails under the pending row dwln_tile:routing: remove the row

The flow's own final timing still reads hold misses of -22.5 ps on port
registers (shift[0] from cfg_shift[0], stage_wdata[27] from scan_in[1]) that
sign-off does not see, while sign-off sees the shift-mode misses on the
staging read bits that the flow reads as met. The ECO stage cleared every
flow-visible hold endpoint with 163 delay buffers, but its detailed route
stopped with a segmentation fault, so it is not in the hand-off yet.
