Integration notes
=================

Veleta-DWLN is delivered as one hard macro, ``dwln_top``, 481.302 x 254.880 um
in ASAP7. It holds eight copies of the hardened tile ``dwln_tile`` (117.558 x
78.840 um), the 14 SRAM macros and the top's own logic. You place one copy
beside each matrix-engine cluster of the NPU. The ports, registers and
transfer rules are given in the interface specification
(``doc/interface.rst``) and the function in the specification
(``doc/plan.rst``).

The tile is signed off. The top is not. Its views come from the top of RTL
commit 4981df5 laid out with the flow of commit ffedbf1: 21 detailed-route
rounds, the ECO stage's threshold-voltage swaps and the spacing ECO. Its
whole sign-off run ended SIGNOFF OPEN (`Known limitations`_).

Views
-----

``make views`` builds the views of both levels from their final databases
into ``build/handoff/dwln_tile`` and ``build/handoff/dwln_top``. It reads the
tile from the folder that ``HANDOFF_TILE_DB`` names (``build/tile`` by
default) and the top from ``HANDOFF_TOP_DIR`` (``build/top``). It never runs a
stage of the flow, and it fails when a view is missing, is empty or fails its
check. The views described here were built on 2026-12-27 with ``make views``
from the build folder: the tile of the tile's passing sign-off run of
2026-12-27 and the top's final database. The scripts are
in ``flow/handoff``, and each session's log is kept in
``build/handoff/log``.

.. list-table::
   :header-rows: 1

   * - view
     - files (``dwln_top`` and ``dwln_tile`` alike)
     - how it is made
     - corner
     - what it rests on
   * - layout
     - ``dwln_top.gds``
     - the level's own GDS stage, which merges the cell layouts and, at the
       top, the tile's GDS; checked to hold one top cell and eight placed
       tiles with their layout
     - none
     - the platform's fakerams have no layout, so the 14 SRAM cells are empty
   * - abstract
     - ``dwln_top.lef``
     - ``write_abstract_lef -bloat_occupied_layers`` on the final database:
       signal pins, the VDD and VSS pins, and one obstruction over the block
       on every layer in use (M1 to M9 at the top, M1 to M5 in the tile)
     - none
     -
   * - timing models
     - ``dwln_top_ss.lib``, ``dwln_top_ff.lib``
     - top: ``write_timing_model``, below; tile: copied from the tile's view
       stage (``flow/tile/views.tcl``)
     - SS (0.63 V, 100 C), FF (0.77 V, 0 C)
     - the top's models rest on the tile's models and on the SRAMs'
       typical-only models, so every arc through an SRAM is an estimate
   * - netlists
     - ``dwln_top.v``, ``dwln_top_pg.v``
     - ``write_verilog``: for simulation without supply ports and without the
       cells that have no signal pin (fillers, decaps, taps); for LVS with
       VDD and VSS and every cell
     - none
     -
   * - parasitics
     - ``dwln_top_ss.spef``, ``_tt.spef``, ``_ff.spef``
     - OpenRCX on the final database with the platform's rules and the vias'
       resistance, as the flow's final stage extracts
     - SS, TT and FF, the corners that sign-off times
     - the platform has one set of extraction rules, so the three files hold
       the same extraction
   * - constraints
     - ``dwln_top_func_ss.sdc``, ``_func_ff.sdc``, ``_shift_ss.sdc``,
       ``_shift_ff.sdc``
     - OpenSTA's ``write_sdc`` after reading the final database, its SPEF and
       the project's SDC of the mode, with every port delay written as a
       number (below)
     - SS, FF
     - the clock arrival of that database at that corner
   * - slice report
     - ``dwln_tile_slices.rpt`` (tile only)
     - ``scripts/slice_report.tcl`` on the tile's final database
     - none
     - ``runs/tile-slices.rst``

Timing models
~~~~~~~~~~~~~

Each model of the top is written in an OpenROAD session that loads one corner
only, because with several corners loaded the fast model takes the slow
delays. It is written from the functional constraints without their
``set_driving_cell`` lines, since ``write_timing_model`` would count the
driving cell into every arc, and with the clocks propagated on the extracted
wires. The clock tree's latency is therefore in the clock-to-output, setup and
hold arcs, and ``clk`` and ``cfg_clk`` carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs. ``write_timing_model`` sets the constraints'
derates aside, so the models carry no on-chip variation and not the 10% that
the project's constraints put on the SRAMs. The models describe the
functional mode only.

The top's ``min_clock_tree_path`` and ``max_clock_tree_path`` give the
earliest and latest arrival of each clock edge at the macro's registers, the
SRAM clock pins among them, with a tile's registers counted as its clock pin's
arrival plus the tile model's clock-tree paths. ``write_timing_model`` does
not give that where a tile is the earliest or latest sink: it ranks the sinks
with the tile's internal clock latency counted but writes only the delay to
the tile's pin. ``flow/handoff/top_model.tcl`` therefore measures the arrivals
in the model's own session, timed as the model's arcs are (derates set aside,
no driving cell, ideal edge at the pin), and writes them into the model's
clock-tree paths. In the same session it compares every clock-tree path of the
written model with those arrivals and with OpenSTA's ``report_clock_latency
-include_internal_latency``, and ``make views`` fails when any differs by more
than 0.5 ps. The tile holds no block with a clock latency of its own, so its
model's clock-tree paths are the network delays to its registers as
``write_timing_model`` writes them.

The tile's models are copied from the tile's own view stage, which wrote
them on 2026-12-27 from the signed-off database (rebuilt from an empty build
folder that day) with the view scripts that commit 87a6a67 holds and that
have not changed since. Their setup constraints are characterized at an 80 ps
input edge and their hold constraints at a sharp edge, and every data input
carries ``max_transition : 80.0`` (specification, section "Tile boundary").
Both levels' models list VDD and VSS as input pins without arcs.

Constraints
~~~~~~~~~~~

The project's SDCs count every port budget from the mean clock arrival at the
registers. They do this through procedures of the sign-off command
(``at_mean_arrival`` in ``/opt/signoff/sdc.tcl``), which name the register
nearest the mean as a ``-reference_pin``. The hand-off SDCs state each budget
from the clock edge at the macro's clock pin instead. An input delay gains
the reference register's clock arrival at that corner and an output delay
loses it, the early arrival for ``-min`` and the late one for ``-max``. For
example, the 470 ps input budget of ``act_data`` reads 1,081.5 ps (``-max``)
and 529.0 ps (``-min``) in ``dwln_top_func_ss.sdc``. That is why each corner
has its own file, and why the files hold only for the database they were
written from. They keep the project's drivers (``BUFx4_ASAP7_75t_L``), loads
(5 fF), derates and exceptions.

``make views`` reads every hand-off SDC again in a fresh ``sta`` session, with
the hand-off netlist and SPEF, in which sourcing anything from
``/opt/signoff`` fails. The worst setup and hold slack of the paths from the
inputs and of those to the outputs must agree within 0.5 ps with the slacks
under the project's SDC. In all eight files of this hand-off they agree to
0.1 ps.

Ports and budgets
-----------------

The table gives the pins of the hand-off abstract. In the functional mode
every ``-min`` delay is 0. In shift mode every clocked port has 5,000 ps, half
the 10 ns period. The budgets count from the mean clock arrival at the macro's
registers (`Clocks`_).

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - place
     - functional budget
   * - ``act_data[511:0]``, ``act_valid``, ``wgt_data[63:0]``, ``wgt_valid``
     - north
     - M7
     - x 158.544 to 232.656 um, 0.128 um apart, above the feeder
     - 470 ps input
   * - ``act_ready``, ``wgt_ready``
     - north
     - M7
     - in the same row
     - 470 ps output
   * - ``clk``, ``rst_n``
     - north
     - M7
     - x 240.656 and 240.848 um, at the die's centre line
     - clock; reset below
   * - ``out_valid``, ``out_last``, ``out_data[127:0]``
     - south
     - M7
     - x 228.176 to 253.136 um, 0.192 um apart
     - 375 ps output
   * - ``out_ready``
     - south
     - M7
     - in the same row
     - 375 ps input
   * - ``scan_en``, ``scan_in[7:0]``
     - south
     - M7
     - x 225.104 to 226.640 um
     - ``scan_in`` 468.75 ps input; ``scan_en`` constant in each mode
   * - ``scan_out[7:0]``
     - south
     - M7
     - x 479.248 to 480.592 um, below tile 7's scan outputs
     - 468.75 ps output
   * - ``pt_in_valid``, ``pt_in_data[511:0]``
     - west
     - M6
     - one bit a channel row, bits 0 to 255 over the south tile row, 256 to
       511 and valid over the north row (y 0.400 to 254.224 um)
     - 420 ps input
   * - ``pt_out_valid``, ``pt_out_data[511:0]``
     - east
     - M6
     - each bit at the height of its ``pt_in`` pin
     - 420 ps output
   * - ``cfg_clk``, ``cfg_rst_n``, ``ring_in_valid``, ``ring_in_data[31:0]``
     - west
     - M6
     - middle of the spine, y 123.088 to 131.792 um, 0.256 um apart
     - ring 2.0 ns input on ``cfg_clk``
   * - ``ring_out_valid``, ``ring_out_data[31:0]``
     - east
     - M6
     - middle of the spine, y 123.088 to 131.280 um
     - 2.0 ns output on ``cfg_clk``

Because the ring and the pass-through bus leave on the east edge at the height
at which they enter on the west edge, two engines can abut with both in line.
Every input is buffered at its pin, and every output leaves a buffer.

Supply
------

VDD and VSS are the M9 straps of the macro's mesh, 1.6 um wide at a pair pitch
of 4.0 um over the whole height of the die, and the abstract gives them as the
supply pins. M8 and M9 over the macro carry its power only, so route no signal
there.

The 2% static drop per rail that the specification allows the block is
divided between the levels, because their drops add. The IR figures assume
16 um pads on the M9 mesh at these places:

.. list-table::
   :header-rows: 1

   * - pad rows
     - pitch per rail
     - pads per rail
   * - two along the spine, VDD 12 um above and VSS 12 um below its middle
     - 25 um
     - 19
   * - two over each tile row, at 30% and 70% of its height
     - 50 um
     - 20 (10 a row)

The VSS rows are offset by half a pitch from the VDD rows. Each pad feeds
every M9 strap of its rail under it at three heights, 456 feed points a rail.
``scripts/top_power_sources.tcl`` computes them from the power grid, and the
``[power]`` table of ``signoff/dwln_top.toml`` holds them for sign-off's IR
check. With other feed points the figures below do not hold.

.. list-table::
   :header-rows: 1

   * - level
     - share of the drop
     - measured
   * - tile
     - 0.3%
     - 0.21% (1.48 mV), the tile's sign-off run
   * - top, from the pads to the tile and SRAM pins
     - 1.7%
     - 1.323% (9.26 mV) on VDD and 1.25% (8.75 mV) on VSS, the top's whole
       sign-off run

The SRAMs count 8 mW per 256 x 256 and 5 mW per 256 x 128 macro, both
estimates. The grid has six supply stack rows a net over each SRAM. Sign-off's
power figure for the top is 247.6 mW at TT on the sustained workload, an
estimate for the same reason.

Clocks
------

``clk`` is the core clock, 937.5 ps, and enters at the north centre on M7.
``cfg_clk`` is the configuration clock, 5.0 ns, asynchronous to ``clk``, and
enters at the west end of the spine on M6. Every crossing between them goes
through two-stage synchronizers inside the macro, so you need no phase
relation between the two. In shift mode both come from the tester at
100 MHz.

Balance your clock tree to the macro's ``clk`` pin with the model's
``min_clock_tree_path`` and ``max_clock_tree_path``. The port budgets count
from the mean arrival at the macro's own registers, so with the pin balanced
in this way they hold against your registers. The table gives the insertion
delay of the handed-over top, measured by
``make views`` in OpenSTA, one session per corner, as the earliest and latest
arrival after the rising edge and the mean of the two at each sink. The
columns "as the model" come from the model's own session on the final
database and its SPEF, timed as the model's arcs are: no derates, no driving
cell, an ideal edge at the clock pin. The model's clock-tree paths equal
their extremes (`Timing models`_). The columns "constraints" come from the
fresh session that checks each hand-off SDC, with its 5% derates and the
``BUFx4_ASAP7_75t_L`` driver on the clock port, which an integrator's timer
replaces with its own. A tile's registers count as its clock pin's arrival
plus the tile model's clock-tree paths (192.2 to 258.7 ps at SS, 123.3 to
182.2 ps at FF). The staging banks' SRAMs are clocked ahead of their tiles on
purpose, and the earliest of them sets ``min_clock_tree_path``.

.. list-table::
   :header-rows: 1

   * - clock
     - sinks
     - SS, as the model
     - SS, constraints
     - FF, as the model
     - FF, constraints
   * - ``clk``
     - top registers (8,262)
     - 482.8 to 622.8 ps, mean 539.3 ps
     - 480.7 to 678.9 ps, mean 563.4 ps
     - 301.9 to 409.5 ps, mean 344.4 ps
     - 295.7 to 440.1 ps, mean 354.3 ps
   * - ``clk``
     - tile registers (8 tiles)
     - 395.6 to 580.9 ps, mean 490.4 ps
     - 407.3 to 621.7 ps, mean 513.9 ps
     - 256.3 to 419.8 ps, mean 341.9 ps
     - 258.5 to 441.6 ps, mean 351.4 ps
   * - ``clk``
     - SRAM clock pins (14)
     - 344.1 to 534.3 ps, mean 437.3 ps
     - 348.7 to 586.0 ps, mean 460.9 ps
     - 206.7 to 338.2 ps, mean 276.2 ps
     - 205.2 to 365.2 ps, mean 285.7 ps
   * - ``clk``
     - model's clock-tree paths, rise
     - 344.1 to 622.8 ps
     -
     - 206.7 to 419.8 ps
     -
   * - ``clk``
     - model's clock-tree paths, fall
     - 362.3 to 664.2 ps
     -
     - 214.9 to 450.7 ps
     -
   * - ``cfg_clk``
     - registers (93)
     - 65.8 to 75.4 ps, mean 70.6 ps
     - 71.5 to 90.3 ps, mean 80.8 ps
     - 40.5 to 48.6 ps, mean 44.4 ps
     - 42.8 to 56.4 ps, mean 49.3 ps
   * - ``cfg_clk``
     - model's clock-tree paths, rise
     - 65.8 to 75.4 ps
     -
     - 40.5 to 48.6 ps
     -

The latest sink is a top register at SS
(``u_param_store/u_distributor_1/south_record[1]``) and tile 1's registers at
FF (237.6 ps to the tile's clock pin and 182.2 ps inside it); the earliest is
tile 2's staging bank SRAM at both corners.

Sign-off reads a mean arrival at the port registers of 563.7 ps at SS and
354.4 ps at FF for ``clk`` and 80.8 ps and 49.3 ps for ``cfg_clk`` on the same
database, from its own extraction.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - active
     - minimum low time
   * - ``rst_n``
     - ``clk``
     - low
     - three periods of ``clk``
   * - ``cfg_rst_n``
     - ``cfg_clk``
     - low
     - two periods of ``cfg_clk``

Both resets are asynchronous and are sampled by a two-stage synchronizer on
their own clock, so you may assert and release each at any time and
independently of the other. At power-up, ``cfg_rst_n`` must be low by the
time ``rst_n`` is released, because the configuration registers hold no
defined value before their reset. Hold ``rst_n`` low for at least three
periods of ``clk`` and ``cfg_rst_n`` for at least two periods of ``cfg_clk``.
A pulse whose edges land in the synchronizer's setup or hold window is sampled
low at one edge fewer than it spans, and the RTL misbehaves on a
core reset that is sampled low at one edge only. The constraints keep a
900 ps bound from each reset pin to the synchronizers that it reaches and no
hold check. What each reset does at the ports, cycle by cycle, is given in the
interface specification, section "Resets at the ports".
The pass-through stages and the ring's forwarding register have no reset.

Programming a layer
-------------------

Every layer follows the same sequence:

1. Write ``CHANNELS`` and ``SHIFT`` over the ring, then write 1 to ``APPLY``.
   Check that the write came back with status 1. Status 3 means that the
   channel count is illegal for the build (``ID`` bits 3 to 0 give
   ``LANES``).
2. Wait for ``wgt_ready``, then send exactly C weight records, 7C beats, in
   channel order.
3. Send the layer's activation beats, run by run, in the order of the
   specification. The results stream out on the output port, C words a run.

Write the next layer's ``APPLY`` only after every weight beat of the previous
layer has transferred, or after a core reset, and offer no first beat of a run
from then until ``STATUS.BUSY`` has read 0. Runs begun before the ``APPLY``
belong to the previous layer, later ones to the new layer. The block finishes
the run in progress, stops taking activations, drains, and then raises
``wgt_ready`` for the new weights. A run that you have begun must
be sent to its last beat, or the block waits for it.

Pass-through bus
----------------

``pt_out_valid`` and ``pt_out_data`` repeat ``pt_in_valid`` and
``pt_in_data`` exactly two ``clk`` cycles later, through two register stages.
Stage 1 stands in the channels between tiles 0 and 1 and between tiles 4 and
5, stage 2 between tiles 2 and 3 and between tiles 6 and 7, with a repeater
for each bit in the channels between tiles 1 and 2 and 5 and 6. Each bit runs
straight from west to east on M6 at its pin's height. The bus has no
backpressure and no reset, and it passes its data whatever its valid bit is.
Give it 420 ps in front of ``pt_in`` and 420 ps behind ``pt_out``. The
testbench measures a latency of exactly two cycles.

Scan
----

The macro has eight scan chains, from ``scan_in[i]`` to ``scan_out[i]``,
shifted at 100 MHz on both clocks with ``scan_en`` at 1. ``scan_en`` must be 0
in the functional mode, and the functional constraints hold it there by case
analysis. Top chain i runs through a strip of the top's own flops, core-clock
flops first and configuration flops last, and then through chain i of tiles 0
to 7 in order. A lockup latch (DLLx1, open while its clock is low) stands where
a chain leaves the configuration flops and at the scan input of every tile,
so that the receiving flop takes the bit half a period after it was launched,
whatever the skew between the two trees.

.. list-table:: Chains of the top
   :header-rows: 1

   * - chain
     - flops
     - lockup latches
     - returns the pattern
   * - 0
     - 8,444 (1,036 in the top, 926 in each tile)
     - 9
     - as shifted in
   * - 1, 2, 4, 5 and 6
     - 8,444 each (1,036 in the top, 926 in each tile)
     - 8
     - as shifted in
   * - 3 and 7
     - 8,445 each (1,037 in the top, 926 in each tile)
     - 8
     - inverted

``make scan-shift-top`` shifted 16,906 cycles at 10 ns through all eight
chains of the handed-over top's routed netlist (67,554 flops) with no
mismatch (``runs/top-eco-signoff.rst``).
The functional constraints drop the setup check through the tiles'
``scan_in`` pins and keep the hold check there, because the tile's model
keeps the scan input's setup arc whatever ``scan_en`` is. The scan paths are
timed in the shift mode.

Tile input transition
---------------------

Every data input of a tile has a transition budget of 80 ps at every corner,
which the tile's models carry as ``max_transition``. This concerns you only
if you time the top with the tile's views or flat, or rebuild the top. The
top was built against these views and holds every net into a tile pin to the
budget, but its routed wires miss it at a few pins: 16 of the 2,576 tile data
inputs see a slower edge at SS and 1 at FF, the worst 115.8 ps at SS at tile
3's ``feed_data[44]`` (``make views``, functional checks). The top's models,
which time the tiles through the tile's models, are optimistic on those paths.
Flat timing of the same top (``make flat-timing``) reads setup -47.3 ps and
hold -18.1 ps at SS, and hold -14.7 ps at FF.

Bit slices
----------

The tile's lane window, weight, accumulator and normalize registers are placed
in bit-ordered slices by the placement stage (``flow/tile/slices.tcl``).
``scripts/slice_report.tcl`` compares every scripted flop of a tile database
with its recorded site. On the routed tile all 3,108 scripted flops are on
their sites, the worst at 0.000 um against the 1 um limit. ``make views``
keeps the report as ``dwln_tile_slices.rpt``, and ``runs/tile-slices.rst``
records the run.

Known limitations
-----------------

The design is not signed off. The tile passes sign-off. The top fails, and
each miss stands in ``signoff/pending`` with its figure:

.. list-table::
   :header-rows: 1

   * - item
     - handed-over top
   * - detailed routing
     - 69 router violations after 21 rounds (sign-off: 55 markers, 6
       shorts), most at the edge of the reorder unit's odd-bank SRAM in
       ``centre_east`` and beside the feeder's stream pins at the north end
       of ``centre_west``
   * - DRC and LVS
     - 2 markers of one rule (M4.AUX.3) in the drc deck's sampled windows,
       the same with another draw; 3 shorts
   * - timing
     - setup -47.3 ps at SS on seven records of distributor 1; hold met at SS
       and TT, -14.7 ps at FF (3 endpoints)
   * - slew
     - 53 pins over the limit at SS, 17 at TT and 17 at FF
   * - clocks
     - port skew 70.2 ps at SS against 46.9 ps (one port register over)
   * - flat timing
     - setup -47.3 ps and hold -18.1 ps at SS, hold -14.7 ps at FF

The static IR drop passes (1.323%). The views have these limits as well:

- The SRAMs are the platform's fakerams: a typical-only Liberty and an
  abstract without layout. Every figure that passes through an SRAM is an
  estimate, and you must merge your own SRAM layouts into the GDS.
- The timing models carry no on-chip variation and no SRAM derate, and they
  cover the functional mode only.
- The three SPEF files of a level hold one extraction.
- The hand-off SDCs hold only for the database and corner they were written
  from, and must be written again (``make views``) after any rebuild.
- The tile's own constraints drive its inputs from a BUFx4 cell, whose edge
  is sharper than the 80 ps budget, so the tile was not signed off at the
  budget edge (specification, section "Tile boundary").
- The clock-tree paths are scalars, measured with an ideal edge at the clock
  pin and without derates: your tree's edge and your derates come on top.

Not run on the hand-off views themselves: DRC and LVS (sign-off ran them on
the same databases), simulation of the hand-off netlists (the scan shift ran
on the flow's netlist of the same top), a typical-corner model, and any timer
other than OpenSTA.
