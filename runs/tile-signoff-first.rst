First whole sign-off run of the tile
====================================

The first routed tile (two lanes, the flow of commit 410bf3a with the routing
stage of that time) was put through a whole ``signoff run`` of
``signoff/dwln_tile.toml``, with the files copied aside so that the flow could
go on. It took about 19 minutes on 4 cores. The verdict was SIGNOFF FAIL, with
16 checks passed. This record lists what it showed.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup slack, func, SS
     - -8.7 ps (15 endpoints, norm_ready into the normalizer's queue)
   * - hold slack, func, SS / FF
     - +8.2 / +4.0 ps
   * - hold slack, shift, SS
     - -36.8 ps (the 128 staging read bits)
   * - clock latency and skew, SS
     - 242 ps and 38 ps
   * - power on the workload
     - 11.4 mW
   * - static IR drop
     - 0.21% (limit 0.3%)
   * - utilization, core
     - 65.5% of 116.5 x 77.8 um
   * - router and DRC markers
     - 12,170 and 13,783

Lines from the report::

    FAIL  structure    fail drivers: ... scan_out[0]
    FAIL  equiv        fail registers: 2 of 7408 registers' next states differ from the synthesised netlist: g_lane[0].u_lane.result_word[112], g_lane[1].u_lane.result_word[112]
    FAIL  slack        fail hold/shift/SS: -0.036779 ns (at least 0), stage_rdata[1] to u_stage_port/read_data[1]
    FAIL  electrical   fail slew/func/SS: 83 pins over; worst u_normalizer/_07606_/B 0.3846 ns (at most 0.32)
    FAIL  routing      fail rules/Corner_Spacing/M3: 2768 ...
    FAIL  drc          fail rule/M3.S.6: 994 of 'Min. corner-to-corner spacing between two M3 : 20nm'
    PASS  ir           ir_drop_pct 0.21
    PASS  clocks, sdc, constrained, exceptions, crossings, placement, grid, power

Diagnosis
---------

The structure, equiv and rtl misses have one cause. Synthesis uses the
tie-low net named ``scan_out[0]`` as a constant for other loads, and the
chain stitcher moved the port to chain 0 but left the net with its name, so
every netlist written from the database joins the constant to chain 0. The
scan shift simulation found the same fault. The stitcher now renames such a
net, and the tile's ECO stage renames it on a database built before the fix.

The routing and DRC markers are corner-to-corner spacing on M2 to M4, which
the router's own checker also reports. The slew misses are long nets from the
normalizer and the partial-sum unit that the flow did not repair after
routing. The hold misses in shift mode come from the specification's 0 ps
minimum input delay, which the flow's hold repair in functional mode does
not see.

Not yet clean, and listed in ``signoff/pending``: structure, equiv, rtl,
routing, drc, lvs (six wires missing from the GDS, which was streamed from an
earlier state of the database), slack, electrical, gatesim (the testbench
judged an output before the first reset had acted; with that fixed in the
testbench, gatesim passes all 16 items on the same netlists),
mutants at the tile level (25 of 30) and record.
