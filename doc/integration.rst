Integration notes
=================

Veleta-DWLN is delivered as one hard macro, ``dwln_top``, which contains the
eight hardened tiles and all 14 SRAM macros. You place two copies in the NPU,
one beside each matrix-engine cluster. This document tells you how to connect
the macro, program it and check it in your own flow. The ports and registers
are specified in ``doc/interface.rst`` and the function in ``doc/plan.rst``.

Views
-----

``make views`` builds the hand-off views of both levels from a clean
checkout. The top's views are the ones you integrate. The tile's views are
included because the top's timing model was built from them and because a
flat timing run needs them. At present only the tile's views are built,
because the top is placed but not yet routed.

.. list-table::
   :header-rows: 1

   * - view
     - top
     - tile
   * - layout
     - ``build/top/final.gds``
     - ``build/tile/final.gds``
   * - abstract
     - ``build/top/views/dwln_top.lef``
     - ``build/tile/views/dwln_tile.lef``
   * - timing model, SS 0.63 V 100 C
     - ``build/top/views/dwln_top_ss.lib``
     - ``build/tile/views/dwln_tile_ss.lib``
   * - timing model, FF
     - ``build/top/views/dwln_top_ff.lib``
     - ``build/tile/views/dwln_tile_ff.lib``
   * - netlist
     - ``build/top/views/dwln_top.v``
     - ``build/tile/views/dwln_tile.v``
   * - parasitics
     - ``build/top/views/dwln_top.spef``
     - ``build/tile/views/dwln_tile.spef``
   * - constraints
     - ``constraints/dwln_top_func.sdc``, ``constraints/dwln_top_shift.sdc``
     - ``constraints/dwln_tile_func.sdc``, ``constraints/dwln_tile_shift.sdc``

Each Liberty file is written in an OpenROAD session with only its own corner
loaded, so that the fast view carries fast delays. The SRAM macros have a
typical view only, so every figure that passes through them is an estimate,
taken with a 10% derate.

Connecting the macro
--------------------

The activation and weight-load streams enter on the north edge and the output
stream leaves on the south edge, all on M7 near the centre. The pass-through
bus and the register ring enter on the west edge and leave on the east edge
on M6, so that two engines can abut with their rings and buses in line.
Supply is on the M8 and M9 mesh; place your pads or bumps along the spine at
about 25 um pitch and about 50 um elsewhere, because the IR-drop figures in
the run records assume those feed points. M8 and M9 over the macro carry only
power.

.. list-table:: Port budgets in functional mode
   :header-rows: 1

   * - interface
     - input delay
     - output delay
   * - ``act_*``, ``wgt_*``
     - 470 ps
     - 470 ps
   * - ``out_*``
     - 375 ps
     - 375 ps
   * - ``pt_*``
     - 420 ps
     - 420 ps
   * - ``ring_*`` (on ``cfg_clk``)
     - 2.0 ns
     - 2.0 ns
   * - other ports
     - 50% of the period
     - 50% of the period

The budgets count from the mean clock arrival at the macro's port registers.
``rst_n`` and ``cfg_rst_n`` are asynchronous and are synchronized inside, so
you may drive them from any clock. ``cfg_clk`` is asynchronous to ``clk``.

Programming a layer
-------------------

Every layer follows the same sequence:

1. Write ``CHANNELS`` and ``SHIFT`` over the ring, then write 1 to ``APPLY``.
   Check that the write came back with status 1. Status 3 means the channel
   count is illegal for the build (``ID`` bits 3 to 0 give ``LANES``).
2. Wait for ``wgt_ready``, then send exactly C weight records, 7C beats, in
   channel order.
3. Send the layer's activation beats, run by run, in the order of the
   specification. Results stream out on the output port, C words a run.

You may write the next layer's ``APPLY`` while runs are still being sent. The
block finishes the run in progress, stops taking activations, drains, and
then raises ``wgt_ready`` for the new weights. A run that you have begun must
be sent to its last beat, or the block waits for it.

Test
----

The macro has eight scan chains, shifted at 100 MHz with ``scan_en`` at 1.
Top chain i runs through the top's own flops and then through chain i of
tiles 0 to 7 in order. ``scan_en`` must be 0 in functional mode, and the
functional constraints hold it there by case analysis.
The functional constraints also drop the setup check through the tiles'
``scan_in`` pins (their hold check stays): the tile's timing view keeps the
scan input's setup arc whatever ``scan_en`` is, while the tile's own sign-off
compares its logic with ``scan_en`` at 0 and ``scan_in`` free, which shows
that no register or output of the tile depends on ``scan_in`` then. The
scan paths are timed in the shift mode.
