Scan shift through the tile and the top
=======================================

The scan shift simulation was extended from the tile to the top, whose eight
chains each run through a strip of the top's flops and then through chain i of
tiles 0 to 7. Icarus shifts the tile's 1,868 cycles at 37,700 cells in about
40 seconds, so the top (345,000 cells, 16,910 cycles) would take about half an
hour. The top therefore runs in Verilator. Its first build, with four
simulation threads, stopped inside Verilator:

.. code-block:: text

   %Error: Internal Error: ../V3TSP.cpp:355: No unmarked edges found in tour

The model now runs on one thread, the tile module is kept out of line, and
the generated C++ is compiled without optimization. The kit's clock-gate model
takes its clock from a timing-check net that Verilator leaves undriven, so
under Verilator the clock gates, like the flops and latches, are modelled from
the kit's Liberty.

.. list-table:: Verilator on the placed top (4 build jobs)
   :header-rows: 1

   * - build
     - Verilator (s)
     - C++ build (s)
     - shift of 16,910 cycles (s)
   * - four threads
     - stopped at V3TSP
     -
     -
   * - one thread, C++ at -Os
     - 300
     - 159
     - 4.6
   * - one thread, DFG passes off, C++ at -O0
     - 233
     - 32
     - 9

The whole top run takes 4.5 to 5.5 minutes.

Netlists that did not read
--------------------------

The routed tile of 02:07 failed before any shift, because the tie-low net
still had the name of ``scan_out[0]``:

.. code-block:: text

   scan_shift: net scan_out[0] is driven by _128_/L and output2317/Y
   scan_shift: FAIL: 1 nets have more than one driver

The tile rebuilt at 07:40 with the corrected stitcher has one driver there.

The placed top's netlist did not read into Yosys, because every lockup latch
drives a net of its own instance name (``scan_lockup_0_tile`` is both), which
Verilog does not allow within one module:

.. code-block:: text

   build/own/flat-dev/top_place.v:56679: ERROR: Failed to detect width for identifier \scan_lockup_0_tile!

The same names make the lockup nets' SPEF nodes read as pins of the latches
(``runs/flat-timing.rst``). The latch outputs need names of their own in
``flow/top/chains.tcl``. The clock tree stage adds 163 more such nets (the
tap buffers ``sram_clock_*`` and ``pass_clock_*``). To go on, copies of the
netlists with those nets renamed (``_q`` added) were simulated.

Results
-------

.. list-table::
   :header-rows: 1

   * - netlists
     - simulator
     - chains
     - flops in a chain
     - result
   * - tile, routed 07:40
     - Icarus
     - 8
     - 926
     - PASS, 0 mismatches
   * - top placed (04:54, lockup nets renamed), tile routed 02:07 (tie net renamed)
     - Verilator
     - 8
     - 1,038 or 1,039 top flops, then 8 x 926 (8,446 or 8,447)
     - PASS, 0 mismatches
   * - top after its clock tree (07:54, 172 nets renamed), tile routed 07:40
     - Verilator
     - 8
     - the same
     - PASS, 0 mismatches, 4.4 minutes

On the top, chain 0 has two lockup latches (leaving the ``cfg_clk`` flops and
ahead of tile 0), and chains 1 to 7 one each, ahead of tile 0. Every chain
enters and leaves each tile at the tile's own ``scan_in[i]`` and
``scan_out[i]``, in tile order. Chains 1, 3, 5 and 7 hold an odd number of
flops and return the pattern inverted. The script notes that none of the 56
crossings from one tile to the next has a lockup latch, although the
specification asks for one at every tile boundary. There the last tile flop's
QN drives the next tile's first flop through buffers only, so shift-mode hold
between tiles rests on the two tile trees arriving together.

Broken chains
-------------

Two broken copies of the placed top show that the script fails. In the first,
the SI pin of ``u_reorder/u_out_skid/out_data[82]`` was moved to the QN net of
the flop two places earlier in chain 4, and the trace stops:

.. code-block:: text

   scan_shift: FAIL: chain 4 forks after u_reorder/u_out_skid/spare_1[125]$_DFF_P_: u_reorder/u_out_skid/out_data[76]$_DFFE_PP_/SI, u_reorder/u_out_skid/out_data[82]$_DFFE_PP_/SI

In the second, ``u_stats/u_scale/scale_sum[0][71]`` in chain 5 was clocked
through an inverter. The chain is whole and every clock pin comes from
``clk``, so only the simulation shows it. The pattern arrives one cycle early:

.. code-block:: text

   scan_shift: chain 5 cycle 8452: expected 1, saw 0
   scan_shift: chain 5: walking 1 due at scan_out[5] in cycle 8453 as 0, seen 1; 8463 cycles compared, 4228 mismatches
   scan_shift: FAIL: 4228 mismatches at scan_out

Not yet run
-----------

The routed top is not written yet, so ``make scan-shift-top`` has not run on
``build/top/final.v``. Verilator is a two-state
simulator, so the top run cannot show an unknown value on a chain, as Icarus
can for the tile.

Top chains with lockup latches between tiles
--------------------------------------------

With the flow of commit 651cc03 the placement stage puts a lockup latch at
every crossing from one tile's chain into the next tile's (56 in all). The
top placed in a trial run against views of the tile after its clock tree
(its netlist written from ``5_place.odb``), with the routed tile's netlist
of 18:35 on 2026-12-22 below its eight instances, flushed in Verilator
(4 build jobs):

.. code-block:: text

   scan_shift: chain 0: 8446 flops, 9 lockup latches, not inverting
   scan_shift: chain 0: 1038 in top, 926 in g_tile[0].u_tile, ... 926 in g_tile[7].u_tile
   scan_shift: chain 7: 8447 flops, 8 lockup latches, inverting
   scan_shift: PASS: 8 chains, 67572 flops, longest 8447

Each chain has one latch ahead of tile 0, seven between tiles, and chain 0
one more where it leaves the ``cfg_clk`` flops; the script noted no crossing
without a latch. This is not the routed top, which does not exist yet.

Top after its clock tree, chains starting in the core domain
------------------------------------------------------------

Since commit 20db867 every top chain starts with core-clock flops and ends
with any configuration flops of its strip, so that every ``scan_in`` feeds the
core domain, as both SDCs now say. The top of the flow of 7208156 after its
clock tree (netlist written from ``6_cts.odb`` on 2026-12-23), with the
tile's netlist after its ECO stage below its eight instances, flushed in
Verilator (4 build jobs):

.. code-block:: text

   scan_shift: 352280 cells, 67572 scan flops, 687 clock gates, 68 latches
   scan_shift: clocked cells: 96 on cfg_clk, 68231 on clk
   scan_shift: chain 0: 8446 flops, 9 lockup latches, not inverting
   scan_shift: chain 2: 8446 flops, 8 lockup latches, not inverting
   scan_shift: PASS: 8 chains, 67572 flops, longest 8447

Chains 0, 1, 4 and 7 pass through configuration flops and have a ninth latch
where they leave them. This is the top before routing; the routed top does
not exist yet.
