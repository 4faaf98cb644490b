Flat timing before the top is routed: the staging banks lead by 250 to 420 ps
=============================================================================

The top's routed netlist and parasitics are not written yet, so the flat
timing script was run on the top's databases with the placement estimate of
the top's wires (``FLAT_ESTIMATE``), the tile routed at 07:40 and its
extracted parasitics. None of these figures signs anything off. The run on the
placed top (04:54) only exercised the script, because that top has no clock
tree and its clock arrives 8 to 13 ns late. The run on the top after clock tree
synthesis (``6_cts.odb`` of 07:54) is the first that shows how the levels meet,
and the clock tree stage run again at 11:38 gives the same figures.

Staging reads miss hold in every tile
-------------------------------------

At SS every tile's staging read misses hold, by 160 to 268 ps, on all 1,024
read bits. The banks lead their tiles' registers by 314 to 422 ps, where the
specification plans 60 to 150 ps:

.. code-block:: text

   202.2   ^ g_tile[7].u_stage_bank/u_macro/clk (fakeram_256x128)
   398.4   v g_tile[7].u_stage_bank/u_macro/rd_out[1] (fakeram_256x128)
   419.0   v g_tile[7].u_tile/u_stage_port/read_data[1]$_DFF_P_/D
   363.9   ^ clkbuf_leaf_9_clk/Y (BUFx8_ASAP7_75t_L)
   492.9   ^ g_tile[7].u_tile/clkbuf_0_clk/Y (BUFx12f_ASAP7_75t_L)
   685.7   ^ g_tile[7].u_tile/u_stage_port/read_data[1]$_DFF_P_/CLK
           -268.0   slack (VIOLATED)

The clock tree stage placed the bank taps for a lead of 85 to 135 ps, taking
the tile's internal latency from its Liberty view:

.. code-block:: text

   cts: tile internal latency at SS 131.6 to 167.5 ps
   cts: g_tile\[7\].u_stage_bank/u_macro  302.9 ps at SS, 3 buffers, lead over its tile's registers 97.2 to 133.1 ps

The tile alone, timed on its own parasitics at SS with late derates, reaches
its registers 220 to 267 ps after its clock pin with an ideal clock input, and
245 to 291 ps behind a ``BUFx4``. Flat, the top's leaf buffer drives the tile's
pin with an 84 ps slew. The tile's root buffer then takes 129 ps, against 53 ps
alone, and the register of the path above sits 322 ps behind the leaf, against
245 ps behind an ideal clock pin. So the clock-tree-path figures of the tile's
Liberty (131.6 and 167.5 ps) fall about 100 ps short of the tile alone, and the
slew at the tile's pin adds about 75 ps more. The bank taps have to
be set against the tile's real latency, as this script measures it, and the
tile's view needs a closer look before the top uses it again.

.. list-table:: Staging paths after the top's clock tree, estimated top wires (ps)
   :header-rows: 1

   * - corner
     - read setup
     - read hold
     - write setup
     - write hold
     - bank lead
   * - SS
     - 858 to 984
     - -268 to -160
     - 153 to 233
     - 361 to 455
     - 310 to 422
   * - FF
     - 834 to 924
     - -162 to -84
     - 370 to 431
     - 258 to 318
     - 247 to 325

.. list-table:: Insertion delay of clk at SS after the top's clock tree (ps)
   :header-rows: 1

   * - registers
     - least
     - mean
     - largest
   * - top (8,238)
     - 215.7
     - 470.3
     - 552.2
   * - each tile (7,408)
     - 620.6
     - 637 to 713
     - 735.4
   * - SRAMs (14)
     - 215.7
     - 346.7
     - 496.0

The tile's own spread is 39 ps, while its mean moves by 76 ps from tile to
tile. Over all 67,502 registers the spread is 520 ps at SS and 410 ps at FF.
Setup is -258.6 ps at SS and -67.1 ps at FF, and hold -268.0 and -161.9 ps, on
a top whose timing repair follows later in its flow.

Names that the SPEF cannot resolve
----------------------------------

Every run fails before timing on the top's SPEF. The lockup latches and the
clock tap buffers drive nets that carry their own instance names
(``scan_lockup_0_tile``, ``sram_clock_7``, ``pass_clock_0``), so OpenSTA reads
the nets' inner nodes as pins of those cells:

.. code-block:: text

   Warning 1652: build/own/flat-cts/ss/estimate/top_placed.spef line 916716, pin scan_lockup_0_clock:0 not found.

That gives 1,376 warnings and leaves 172 drivers partially annotated, 36 of
them on the SRAMs' clocks. The nets need names of their own in the top's
scan and clock-tap scripts. The same names make the netlist illegal Verilog
for Yosys (``runs/scan-shift.rst``).

Unconstrained reset inputs
--------------------------

``check_setup`` reports ``rst_n`` and ``cfg_rst_n`` without an input delay,
so the first stages of both reset synchronizers are unconstrained endpoints.
The constraints give these ports only a ``set_max_delay -ignore_clock_latency``,
which OpenSTA does not time from a port that has no arrival.

Failing on bad inputs
---------------------

Without ``FLAT_ESTIMATE`` the run stops at once, because the routed top does
not exist yet:

.. code-block:: text

   flat_timing: FAIL: build/top/final.v is missing

With the tile's SPEF of the 02:07 build read against the netlist of 07:40,
every tile instance fails, and 21,363 drivers stay unannotated:

.. code-block:: text

   Warning 1650: build/own/flat-dev/dwln_tile.spef line 110672, net net3534 not found.
   flat_timing: FAIL: build/own/flat-dev/dwln_tile.spef read for g_tile[0].u_tile gave 28046 warnings or errors
   flat_timing: FAIL: 21363 drivers with loads are unannotated or partially annotated, see build/own/flat-bad/stale/annotation.txt

Not yet run
-----------

The flat run on the routed top (``make flat-timing``) waits for
``build/top/final.v`` and ``final.spef``. The top's routing stage of 11:48
stopped in global routing (GRT-0228), so neither exists yet. Each corner takes about 3.5 minutes
on four threads.
