Clock-tree paths of the top's timing models
===========================================

The FF model that ``make views`` built for the top after its ECO stage (commit 0923047) gave
``clk`` a ``max_clock_tree_path`` of 237.6 ps, below every one of the top's own registers (295.7 ps
and up with the hand-off constraints' derates and driver). This record finds the cause, mends the
model script and rebuilds the top's views from the same database (``build/top/final.odb``); no
layout, ECO or sign-off run changed. Every session here loaded one corner and used 4 threads.

What the timer reads
--------------------

A scratch session loaded the FF corner as ``flow/handoff/top_model.tcl`` does (the tile's FF model,
the top's FF SPEF, the functional constraints without ``set_driving_cell``, propagated clocks) and
ran ``report_clock_latency -clock clk -include_internal_latency`` with the derates set aside, as
``write_timing_model`` sets them aside:

.. code-block:: text

   rise -> rise
       min     max
      0.00    0.00 source latency
    206.68         network latency g_tile[2].u_stage_bank/u_macro/clk
            237.61 network latency g_tile[1].u_tile/clk
      0.00  182.23 internal clock latency
   ---------------
    206.68  419.84 latency

The model's 237.61 ps is the network latency alone. OpenSTA's ``write_timing_model`` takes each
clock's extremes from the timer's clock-delay search, which ranks the sinks by their latency with
a block's internal clock latency (the tile model's clock-tree path) counted, and then writes only
the delay to the sink's pin. At FF the latest sink is tile 1's clock pin, so the model stopped at
the pin and left the 182.23 ps inside the tile out. At SS the latest sink is a top register
(``u_param_store/u_distributor_1/south_record[1]``, 621.67 ps; tile 1 reaches 322.2 + 258.7 =
580.9 ps), so the SS model's figures were right on this database, though made the same way. The
earliest sink at both corners is tile 2's staging bank SRAM, which has no internal latency.

The issue's SS comparison, 621.6 ps in the model against 677.7 ps at the latest register, is not
this fault: the 677.7 ps comes from the fresh session that checks the hand-off SDC, with 5% late
derate (621.67 x 1.05 = 652.75 ps) and the BUFx4 driver on the clock port (25.0 ps more). The
model carries neither, as none of its arcs do.

The tile's models hold no block with a clock latency of its own. The same comparison, run once
from a scratch script on the tile's final database with the tile's view constraints, found each of
their clock-tree paths equal to the tile registers' arrivals (SS 192.21 to 258.66 ps, FF 123.28 to
182.23 ps rising).

The mend
--------

``flow/handoff/top_model.tcl`` still writes the model with ``write_timing_model``, into the work
folder. It then sets the derates aside, measures every register clock pin's earliest and latest
arrival after each edge of each clock, counts a tile's pin as its arrival plus the tile model's
clock-tree path of the same side and edge, and writes these extremes into the model's
``min_clock_tree_path`` and ``max_clock_tree_path``. In the same session it compares each
clock-tree path of the written model with the measured extremes and with the timer's
``report_clock_latency -include_internal_latency``, and fails on a difference of more than 0.5 ps
(``flow/handoff/clock_tree_paths.tcl``).

The check, run on the models of the earlier ``make views`` (``HANDOFF_CHECK_LIB``):

.. code-block:: text

   check_model: clk max_clock_tree_path rise: model 237.61 ps, latest arrival 419.84 ps at g_tile[1].u_tile/clk, timer's latency 419.84 ps: DIFFERS
   check_model: clk max_clock_tree_path fall: model 253.34 ps, latest arrival 450.74 ps at g_tile[1].u_tile/clk, timer's latency 450.74 ps: DIFFERS
   check_model: FAIL: 2 clock-tree paths of dwln_top_ff.lib differ from the register arrivals or the timer's latency by more than 0.5 ps

Its six other arcs agreed, and the SS model of that build passed at SS (``check_model:
dwln_top_ss.lib: every clock-tree path within 0.5 ps of the register arrivals and the timer's
latency``).

The rebuilt views
-----------------

``make views`` on 2026-12-26, on the same databases: all 14 views of the tile and all 13 of the
top pass. The tile's files and the top's layout, abstract, netlists and SDCs came out equal to
the earlier build's, and the SPEF files differ only in their date line. The top's models differ
only in their clock-tree paths:

.. list-table::
   :header-rows: 1

   * - arc
     - SS before
     - SS now
     - FF before
     - FF now
   * - ``clk`` ``min_clock_tree_path``, rise / fall
     - 344.06 / 362.25 ps
     - 344.06 / 362.25 ps
     - 206.68 / 214.86 ps
     - 206.68 / 214.86 ps
   * - ``clk`` ``max_clock_tree_path``, rise / fall
     - 621.67 / 663.06 ps
     - 621.67 / 663.06 ps
     - 237.61 / 253.34 ps
     - 419.84 / 450.74 ps
   * - ``cfg_clk`` clock-tree paths, rise
     - 65.62 to 75.39 ps
     - 65.62 to 75.39 ps
     - 40.29 to 48.67 ps
     - 40.29 to 48.67 ps

The figures in the new models differ from the tool's by at most 0.0002 ps where they agreed
(the falling edge's time taken from the clock's waveform). In the model's session at FF the
sinks read, after the rising edge: top registers 301.9 to 408.8 ps, tile registers 256.3 to
419.8 ps, SRAM clock pins 206.7 to 337.6 ps; at SS 481.6 to 621.7, 395.6 to 580.9 and 344.1 to
533.2 ps. The integration notes' table gives these beside the constraint sessions' figures.
