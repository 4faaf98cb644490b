Veleta-DWLN top floorplan
=========================

The top ``dwln_top`` holds the eight tiles in two rows of four, with a
horizontal spine between the rows that carries all 14 SRAM macros and nearly
all of the top's logic. Tiles 0 to 3 form the north row as drawn, tiles 4 to 7
the south row mirrored about the x axis, so that every tile's pin edge faces
the spine. The die has no margin: the tiles touch its north, south, west and
east edges, and the spine runs from the west edge to the east edge.

The gap figures below are those of the centre floorplan's trial to the global route (run
record "Ninth routed top"), and the rest those of the fifth routed top, unchanged since
(``runs/top-route-fifth.rst``), on the signed-off tile's abstract
(``build/tile/views``) and the frozen RTL with its recorded changes. The floorplan stage recomputes
them from the synthesized netlist and the abstracts at every run and prints
them (``floorplan: ...`` in ``build/top/floorplan.log``), so you read the
current outline there. At RTL freeze they fix the outline.

Outline
-------

.. list-table::
   :header-rows: 1

   * - quantity
     - value
     - derivation
   * - tile
     - 117.558 x 78.840 um
     - the tile's abstract
   * - channels in a row
     - 4.026, 3.018, 4.026 um
     - 4 um between tiles 0/1 and 2/3 (pass-through stages), 3 um between
       1/2 (pass-through repeaters), each tile on the 0.048 um M5 track pitch
   * - die width
     - 481.302 um
     - four tiles and three channels, rounded up to whole sites (0.054 um)
   * - spine height
     - 97.200 um
     - SRAM height (84 um), a 6 um routing band above and below the SRAMs
       and 1 um, rounded so that the die is whole rows (0.27 um)
   * - die height
     - 254.880 um
     - two tiles and the spine, 1.89 times narrower than wide

The four tiles and their channels set the width, since the spine's SRAMs and
pin-access strips need only 338 um of it. The height follows from the tile
and the spine.

Area and utilization
~~~~~~~~~~~~~~~~~~~~

The top's cells fill 52% of the area that tiles, SRAMs and halos leave free.
The free area is measured as the rows that remain after the cuts, and the cell
area counts every flop as the SDFHx1 scan flop that replaces it.

.. list-table::
   :header-rows: 1

   * - quantity
     - um2
   * - die
     - 122,674.3
   * - tiles and SRAMs
     - 99,363.0
   * - halos (pin-access strips, routing bands, macro and tile sides,
       tile pin edges)
     - 11,417.7
   * - free rows
     - 11,893.6
   * - top cells after scan replacement
     - 6,307.3
   * - of which pass-through stages and their repeaters
     - 553.5
   * - utilization of the free rows
     - 53.0%

Each spine gap is sized for the units that it holds (below): the free rows
that 52% asks for, less the rows of the stage channels, are shared out among
the gaps by their units' cell area, and a gap never drops below 3 um. The
pin-access strips take the rest of the spine's width:

.. code-block:: text

   strip = (die width - SRAM widths - gap widths) / 14 = 4.968 um

Halos beside a gap shorten its rows, so the stage measures the rows it has
cut and sizes the gaps again if the result is more than 0.3% off. If the
strip comes out under 3 um, the top has more cells than the outline holds at
52%, and the stage stops: you then widen the channels. Repair grows the
placed cells to 60.8% of the free rows (fifth routed top, placement stage).

Tiles and channels
------------------

The halos that cut the rows beside the tiles are 0.216 um in every channel.
Along a tile's pin edge the rows stay 1.08 um clear of the tile, which leaves
the tile's M5 pins room for their vias. The 4 um channels hold the
pass-through stages and nothing else. The 3 um channel between tiles 1 and 2
(and 5 and 6) holds one BUFx12f repeater for each pass-through bit, in the
row of the bit's pins, and nothing else: the net from the first stage's
output cell to the second stage crosses two tiles, about 240 um of M6 with
no room for a buffer over them, and with one INVx13 driver it reached 801 ps
of slew at SS on the fourth routed top, against the 320 ps limit. Its rows
are 2.57 um wide, so that a VDD and VSS pair of the 2.16 um M5 strap pattern
always crosses them. The plan had 2 um there, with no cells; the 1 um more
widens the die and the pin-access strips, and its rows count as free area,
so the spine's gaps get 0.6% fewer rows.

Spine
-----

The spine holds, from west to east:

.. list-table::
   :header-rows: 1

   * - gap
     - width
     - units
     - cells (um2)
   * - configuration
     - 3.00 um
     - configuration registers, ring hop, configuration reset synchronizer
     - 59.5
   * - distributor_0 to _3
     - 3.00 um each
     - the parameter distributor of the column
     - 105.5 each
   * - column_0, _2, _3
     - 3.00 um each
     - the statistics column registers of the column's two tiles
     - 50.2 each
   * - centre_west
     - 40.50 um
     - column 1's statistics registers, feeder, reorder unit and its eight
       gathers, output skid buffer, weight-load assembly, core control, and
       the top's own cells (statistics broadcast registers, core reset
       synchronizer)
     - 2,403.1
   * - centre_east
     - 45.95 um
     - statistics unit: eight-way sum, scale, square, reciprocal square root
       and loop meter
     - 2,723.5

The SRAMs stand between the gaps. Columns 0 and 1 each have parameter macro
m, its distributor gap, staging banks m and m + 4 back to back, and the
column gap. The two reorder macros stand on either side of centre_west
with their pins facing it, so that the reorder unit's write data reaches both
macros' pins without crossing either, and the stream pins stand over a gap
as wide as the eighth routed top's. With the macros back to back east of
centre_west, as on the first eight routed tops, the write data crossed the
pair on M6 and dropped to the far macro's pins among the buses that cross
the pair, where 328 of the eighth routed top's 390 detailed-route violations
stood (run record "Eighth routed top"). With the reorder unit in a gap of its
own between the macros, as on the ninth, centre_west shrank to 14.4 um under
a stream row of 74.2 um, and the stream nets crowded the top of the spine
beside it (run record "Ninth routed top"). Columns 2 and 3 mirror this, staging banks first, then the distributor
gap, the parameter macro and the column gap. The mirror keeps every column's
staging banks under their own tiles. The centre logic needs 104 um of spine,
more than columns 1 and 2 leave between their SRAMs, so parameter macros 1
and 2 stand up to 18 um beyond their tiles' edges, on the neighbouring tile's
side.

Every fakeram has all its signal pins on one edge, at x = 0 on M4: read data
in the lowest 37 um, write data above it, and address, enables and clock at
the top. A 4.968 um pin-access strip in front of that edge is cut from the
rows. The orientations are:

.. list-table::
   :header-rows: 1

   * - macro
     - orientation
     - pin edge
     - reason
   * - staging bank of a north tile (0 to 3)
     - MX
     - west, read data at the top
     - read data next to its tile
   * - staging bank of a south tile (4 to 7)
     - MY
     - east, read data at the bottom
     - read data next to its tile, back to back with its partner
   * - parameter macro of columns 0 and 1
     - MY
     - east
     - pins towards the distributor gap
   * - parameter macro of columns 2 and 3
     - R0
     - west
     - pins towards the distributor gap
   * - even reorder macro
     - MY
     - east
     - pins towards centre_west
   * - odd reorder macro
     - R0
     - west
     - pins towards centre_west

The macros stand upright, since the spine is one macro tall with its bands and their M4
supply rails then run across the spine, where M5 straps cross them. The pin
edge is therefore vertical and cannot face a tile. What the flip can do is put
the read data, whose path (218 ps of access and the wire into a tile register)
is the tightest macro path, at the end of the pin edge next to the bank's own
tile. Measured from the tile edge, the mean read-data pin lies 19 um away,
against 66 um the other way up.

A routing band of 6 um lies above and below every SRAM, counted as its halo,
so the rows there are cut. The SRAMs block M1 to M4 over their whole height,
and without the bands M6 alone carried the east-west buses over them, where
the centre needs about 1,500 tracks and M6 has about 1,300 (run record "Top
global routing: the spine has one horizontal layer over its SRAMs"). Each
band adds M2, M4 and M6 tracks along the whole spine. Since the bands are
halos, the free rows and the gaps keep their sizes under the utilization
rule and only the die grows, by 12.15 um in height.

Track budget
~~~~~~~~~~~~

The figures in this section come from the eighth routed top's global route, run again on its
tree-stage database with the settings of ``flow/top/groute.tcl`` on 4 threads (run record
"Eighth top's global route: the vertical overflow lies at the staging banks' pin edges"). The
rerun gave the flow's overflow of 2,489 exactly. Every net that goes east or west through a
column of the spine needs one track on a horizontal layer at each vertical line across the
column. For each column the table takes that line at every gcell edge (0.57 um) in the column and
lists the one with the least margin. The needed tracks are the global routes that cross the line
between y = 78.84 and 176.04 um, by the layer they were given. The free tracks are the router's
capacity there after the 0.25 adjustment on M2 to M4, the macros' obstructions and the supply
shapes. An SRAM's column includes its pin-access strip, and the margin is the free tracks less
the needed ones over all three layers.

=====================  ===============  =================  ===================  ======
column                 x (um)           needed M2/M4/M6    free M2/M4/M6        margin
=====================  ===============  =================  ===================  ======
configuration          0.00-3.00        191 / 43 / 39      1452 / 1137 / 1268   3584
parameter macro 0      3.00-41.22       133 / 177 / 282    242 / 189 / 1479     1318
distributor_0          41.22-44.22      496 / 398 / 472    1460 / 1137 / 1247   2478
staging bank 0         44.22-65.91      194 / 154 / 860    243 / 189 / 1469      693
staging bank 4         65.91-87.59      171 / 148 / 894    242 / 189 / 1479      697
column_0               87.59-90.59      241 / 237 / 646    1223 / 1318 / 1290   2707
parameter macro 1      90.59-128.81     206 / 179 / 941    242 / 189 / 1460      565
distributor_1          128.81-131.81    631 / 523 / 788    1262 / 1320 / 1286   1926
staging bank 1         131.81-153.50    221 / 182 / 1252   243 / 189 / 1247       24
staging bank 5         153.50-175.19    231 / 188 / 1312   242 / 189 / 1460      160
centre_west            175.19-216.12    950 / 873 / 772    1238 / 1137 / 1247   1027
even reorder macro     216.12-237.81    238 / 193 / 1346   242 / 189 / 1330      -16
odd reorder macro      237.81-259.50    221 / 175 / 1223   242 / 189 / 1466      278
centre_east            259.50-305.89    1070 / 915 / 803   1345 / 1137 / 1247    941
staging bank 2         305.89-327.57    221 / 178 / 1204   243 / 189 / 1469      298
staging bank 6         327.57-349.26    218 / 186 / 1280   242 / 189 / 1488      235
distributor_2          349.26-352.26    674 / 416 / 784    1248 / 1137 / 1247   1758
parameter macro 2      352.26-390.48    211 / 176 / 1024   242 / 189 / 1369      389
column_2               390.48-393.48    349 / 276 / 781    1273 / 1137 / 1247   2251
staging bank 3         393.48-415.16    195 / 162 / 1021   243 / 189 / 1479      533
staging bank 7         415.16-436.85    201 / 181 / 994    242 / 189 / 1466      521
distributor_3          436.85-439.85    624 / 388 / 692    1336 / 1505 / 1329   2466
parameter macro 3      439.85-478.07    143 / 174 / 555    242 / 189 / 1460     1019
column_3               478.07-481.30    122 / 73 / 177     1288 / 1318 / 1386   3620
=====================  ===============  =================  ===================  ======

Over an SRAM, M2 and M4 exist only in the two routing bands, about 240 and 190 free tracks, and
M6 carries 48 to 76% of what crosses. The gaps have more than 1,100 free tracks on each layer.
Two columns are short or nearly so: the even reorder macro (16 tracks short, 80 tracks of overflow
at the line) and staging bank 1 (24 to spare, 46 of overflow at its pin edge). At both, the
line lies at the macro's pin edge, where the nets that cross the pair on M6 meet the nets that
drop to the pins. Staging bank 5 follows with 160.

Over the tile rows only M6 crosses a tile, since the tile's abstract blocks M1 to M5. The
router's capacity gives M6 there 442 free tracks over a north tile and 433 over a south tile at
the tightest line, of 1,232 tracks in the tile's height; the pass-through bus and the top's
nets over the tiles take 221 to 265 of them. The channels between tiles have 1,006 to 1,165 free
M6 tracks, and their cells' own wiring uses M2 and M4 there.

=====================  =================  =================
column                 north row M6       south row M6
                       needed / free      needed / free
=====================  =================  =================
tile 0 and tile 4      232 / 442          233 / 433
channel 0/1 and 4/5    180 / 1116         109 / 1041
tile 1 and tile 5      265 / 442          241 / 433
channel 1/2 and 5/6    224 / 1162         176 / 1165
tile 2 and tile 6      246 / 442          240 / 433
channel 2/3 and 6/7    15 / 1006          2 / 1007
tile 3 and tile 7      239 / 442          221 / 433
=====================  =================  =================

The east-west budget does not explain the vertical overflow (M5 1,050 and M7 848), which lies
at the staging banks' pin edges. Each staging bank's 266 pins are on M4 in one column, and each
of their nets runs to a staging port of the tile, on M5 at the tile's edge. The global router
never takes a net below its lowest pin layer, so these nets run north and south on M5 and M7
only, and M3 in the pin-access strip is of no use to them. At the tile's end of a pin edge
nearly all 266 nets pass, where a 4.968 um strip offers 127 to 150 free tracks on M5 and M7
together at the worst row. M7 over the bank's own SRAM has about 260 free tracks a row there, of which the route
used 14 to 50. Unless the router is steered onto M7 over the SRAM, each strip would need about
10.2 um.

Pins
----

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - layer
     - place
   * - ``act_*``, ``wgt_*``, ``clk``, ``rst_n``
     - north
     - M7
     - ``clk`` and ``rst_n`` at the die's centre line, 0.192 um apart (3
       tracks); the streams straight above the ``centre_west`` gap, whose
       feeder and parameter store take them, 0.128 um apart (2 tracks),
       stepping over ``clk`` and ``rst_n`` where they reach them:
       ``act_data[511:0]``, ``act_valid``, ``act_ready``, ``wgt_valid``,
       ``wgt_ready``, ``wgt_data[63:0]``, 74.5 um in all
   * - ``out_*``
     - south
     - M7
     - centre, 0.192 um apart
   * - ``scan_en``, ``scan_in[7:0]``
     - south
     - M7
     - just west of the output stream
   * - ``scan_out[7:0]``
     - south
     - M7
     - below tile 7's scan outputs, which drive them without a buffer
   * - ``pt_in_*``
     - west
     - M6
     - one bit a channel row: bits 0 to 255 over the south row, 256 to 511 and
       valid over the north row
   * - ``pt_out_*``
     - east
     - M6
     - each bit at the height of its ``pt_in`` pin
   * - ``cfg_clk``, ``cfg_rst_n``, ``ring_in_*``
     - west
     - M6
     - middle of the spine, 0.256 um apart (4 tracks)
   * - ``ring_out_*``
     - east
     - M6
     - middle of the spine, 0.256 um apart

Pass-through bus
----------------

Stage 1 stands in the channels between tiles 0/1 and 4/5, stage 2 between
2/3 and 6/7. The floorplan finds each bit's flops by following the net from
``pt_in`` into ``u_pass_stage1`` and back from ``pt_out`` into
``u_pass_stage2``, and places them in the channel row of the bit's pins: the
flop at the west end of the row, the stage's output driver at the east end,
sized to x4 because its net crosses a whole tile with no room for a repeater.
Every bit runs straight from west to east on M6, 118 um from its pin to stage
1, 245 um to stage 2, and 118 um on to its pin. Placement keeps the bus nets
as they are and fences the channels for the stage cells during legalization.
At SS after placement the worst slacks are 386 ps into stage 1, 483 ps into
stage 2 and 257 ps out of stage 2.

Clocks
------

``clk`` enters at the north centre on M7 and ``cfg_clk`` at the middle of the
spine's west end on M6, where the configuration block sits. The clock tree is
not built yet. It has to follow these rules:

- The top's tree is balanced against the tile's insertion delay from the tile's
  Liberty, which the tile's ``clk`` pin carries.
- The SRAM clock pins come off the tree before clock tree synthesis and are
  hung on the register tree after it. Parameter and reorder macros are tapped
  ahead of the top registers that drive them.
- Each staging bank is tapped 60 to 150 ps ahead of its tile's registers at
  SS: more lead fails the read hold at SS, less fails the write hold at FF.
- The functional SDC is read again after the tree, so that the port delays
  count from the registers' mean clock arrival.

Power grid
----------

.. list-table::
   :header-rows: 1

   * - layer
     - shapes
     - where
   * - M1, M2
     - 0.018 um rails on every row
     - spine gaps and stage channels
   * - M5
     - VDD and VSS straps, 0.12 um, 0.072 um apart, pair pitch 2.16 um
     - spine and channels, and over the SRAMs
   * - M6
     - straps, 0.288 um, 0.096 um apart, pair pitch 5.4 um
     - spine only
   * - M8, M9
     - straps, 1.6 um, 0.4 um apart, pair pitch 4.0 um
     - the whole die

The rails join M5 through stacked vias at every crossing, and M5 joins M6;
the spacing ECO stage (``flow/top/spacing.tcl``) takes out the rail stacks
whose M3 landing stands under 18 nm from a signal wire that the router left
there (13 on the top rebuilt on 2026-12-27, ``runs/top-route-spacing.rst``).
Since M6 and M8 both run east to west, M5 joins the mesh directly, through
stacked vias across M6 and M7. Each stack has two rows of cuts: a stack as
tall as the 1.6 um M8 strap left a 1.5 um pad on M6 at every M5 strap, which
blocked three quarters of the M6 tracks over the spine and the tiles (same
run record); two rows leave a pad of 0.13 um. The tiles' M5 supply straps join M8 the same
way, and the SRAMs' M4 rails join the M5 straps that cross them. Over an SRAM
the M5 straps join M8 on six strap rows a net only, spread evenly over its
height, since M6 is the only horizontal layer there and each row of stacks
takes three to four M6 tracks; with a stack at every crossing, 21 rows a net
took about 150 of an SRAM's 1,312 M6 tracks (``flow/top/pdn.tcl``). An SRAM's
M5 straps then carry its current at most 7 um along the strap. Three rows a
net, as on the eighth routed top, left the SRAMs' static drop at 12.2 mV, over
the limit: the stacks' via resistance sets it (``runs/top-route-eighth.rst``). The vias from
M5 up to M8 are cut at a 0.078 um pitch and those between M8 and M9 at
0.114 um, since pdngen's default arrays break the deck's via spacing there.
Any 4 um channel is wider than one M5 pair pitch and its pair, so every
channel that holds cells carries a VDD and a VSS strap. The block's supply
pins are the M9 straps at the die edge.

IR drop
~~~~~~~

Static drop may be 2% per rail: 0.3% inside the tile and 1.7% from the pads
to the tile and SRAM pins. The SRAMs count 8 mW per 256 x 256 and 5 mW per
256 x 128 macro, 82 mW in the spine. The supply enters at 16 um pads on the
M9 mesh:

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

The VSS rows are offset by half a pitch from the VDD rows. Each pad feeds the
mesh at every M9 strap of its rail under it, at three heights across the pad,
456 feed points per rail. ``make top-sources`` writes them as the ``[power]``
table's ``sources.VDD`` and ``sources.VSS`` (``build/top/power_sources.toml``)
for the sign-off configuration. The drop has not been analysed yet: it needs
the routed top and its workload's power.

Placement
---------

The free rows are 8% of the die, in ten gaps and four channels, and the
density-driven global placer does not converge there (run record "Top
placement: cells started in their spine gaps").
The placement stage therefore starts every cell in the gap of its unit, in the
order that a quadratic placement gives it, and legalizes. From there, with
every cell legal in its gap, the Nesterov placer converges (bins of 128 by
128, a starting density penalty of 0.0001, target density 0.70) and pulls
connected cells together. That step stops on divergence and leaves the
feeder packed under the stream pins, so the stage then spreads each gap's
cells evenly over its rows in the order the step gave them. The two centre
gaps share their cells by where the step left them, each up to 62% of its
rows (``gap_fill``), so that the reorder unit's cells at the odd bank's pins
stay east of the reorder SRAMs. The stage then legalizes, repairs slew and
capacitance and legalizes once more (run record "Top global routing: the
spine has one horizontal layer over its SRAMs"). The scan chains are stitched there: top chain
i runs from ``scan_in[i]`` through a strip of the top's flops, configuration
domain first and each synchronizer's two stages together, into chain i of
tile 0. A lockup latch follows the last flop of a clock domain, and the last
latch of a chain stands at tile 0's scan input, so that the long wire to the
tile lies ahead of it and repair can buffer it. Where chain i leaves tile k
for tile k + 1, a lockup latch stands at tile k + 1's scan input: 56 latches
in all, open while the clock is low, so that the receiving tile's first flop
takes the bit half a period after the sending tile's last flop launched it,
whatever the skew between the two tiles. Setup repair waits for the
clock tree.

.. list-table:: Placed top at SS, ideal clocks, placement parasitics
   :header-rows: 1

   * - figure
     - value
   * - top cells after synthesis
     - 40,536 (8,308 flops, 15.1% SLVT)
   * - cells after placement and repair
     - 43,250 and 8,935 taps, after 2,705 repair buffers
   * - worst setup slack
     - +34.7 ps (``u_reorder/held_words[6]``, from tile 3)
   * - setup TNS
     - 0
   * - worst hold slack
     - -2.9 ps (ring inputs to the ring hop, for the tree's hold repair)

Checks
------

``make top-ci`` runs the flow through placement and then
``scripts/check_top_floorplan.tcl``. Each stage stops on a constraint that
matches nothing, an unconstrained endpoint, an illegal macro or an open
supply. The check reads the placed top and fails on any of these:

.. list-table::
   :header-rows: 1

   * - check
     - rule
   * - settings
     - routing up to the limits' top layer (M7), utilization target 52%
   * - outline
     - 1.7 to 2.3 times as wide as tall, core equal to die
   * - tile rows
     - tiles 0 to 3 R0 on the north edge, 4 to 7 MX on the south edge, in
       columns
   * - spine height
     - SRAM height, two routing bands (``sram_band``) and 1 um, to within one row
   * - channels
     - at most 10 um
   * - SRAM places
     - all 14 in the spine; each column's SRAMs within 20 um of their tile;
       staging banks MX (north) or MY (south) with the read data nearer their
       tile; parameter macros upright; reorder macros within 15% of the die
       width of its centre
   * - keep-outs
     - no cell within 3 um of an SRAM's pin edge, only stage cells and taps
       in the stage channels, and only repeaters and taps between tiles 1 and 2
   * - pass-through stages
     - 513 flops of each stage in its channels
   * - pass-through repeaters
     - 513 repeaters in the channels between tiles 1 and 2 and 5 and 6
   * - channel supply
     - a VDD and a VSS strap on M5 down each of the six channels between tiles
   * - pins
     - every signal pin on its planned edge and layer, the streams and clock
       within 20% of the die width of the centre
   * - supply pins
     - on M9 only
   * - utilization
     - 52% +/- 3 of the free rows, with the cell area that the floorplan
       recorded; placed cells at most 70%
